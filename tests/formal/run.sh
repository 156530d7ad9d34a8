#!/usr/bin/env bash
# Formal check of the slot registers
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

task=prove
for argument in "$@"; do
  case "$argument" in
    --bad) task=bad ;;
    *)
      echo "usage: tests/formal/run.sh [--bad]"
      echo "FAIL formal: unknown argument $argument"
      exit 2
      ;;
  esac
done

# check the tools
for tool in sby yosys yosys-abc; do
  command -v "$tool" >/dev/null || { echo "FAIL formal: $tool not found"; exit 1; }
done

work=${FORMAL_WORK:-build/formal}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Run one task from the folder of the .sby file, which names its sources relative to there
if [ "$task" = bad ]; then
  echo "== slot_reads with a lane reader one cycle after the gain step, must fail"
else
  echo "== slot_reads"
fi
start=$SECONDS
(cd tests/formal && timeout 600 sby -f --prefix "$work/slot_reads" slot_reads.sby "$task") > "$work/slot_reads_$task.log" 2>&1
status=$?
echo "finished in $((SECONDS - start)) s, log in $work/slot_reads_$task.log"
grep -E "summary: engine_0|failed assertion|DONE" "$work/slot_reads_$task.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'

if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/slot_reads_$task.log"; then
  echo "PASS formal"
  exit 0
fi
echo "FAIL formal: slot_reads $task"
exit 1
