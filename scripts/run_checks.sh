#!/usr/bin/env bash
# Project checks
#
# Two groups run side by side: the flow and what reads its results, and the
# function checks on the RTL. Each check writes its log to build/checks/. A
# check that cannot run counts as failed. The last line counts the checks that
# passed and failed.

set -u
cd "$(dirname "$0")/.."

logs=build/checks
rm -rf "$logs"
mkdir -p "$logs"

# Run one named check and record its outcome.
check() {
  local name=$1
  shift
  local started=$SECONDS
  echo "check $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $name" >> "$logs/outcomes"
    echo "check $name: passed in $((SECONDS - started)) s"
  else
    echo "failed $name" >> "$logs/outcomes"
    echo "check $name: FAILED in $((SECONDS - started)) s, last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed "s/^/    $name: /"
  fi
}

# Run signoff, which exits 0 for PARTIAL and OPEN and 1 for FAIL.
signoff_check() {
  local out=$1
  shift
  signoff run "$@" --out "$out" -j 2 || return 1
}

# flow and the checks that read its databases
flow_checks() {
  check tech-lists make check-tech
  check tech-lists-bad make check-tech-bad
  check partition-global make ci-partition
  check partition-early signoff_check build/checks/early_partition signoff/mlsd_partition.toml --early build/mlsd_partition/global.odb
  check partition-placed make partition-place
  check partition-floorplan-targets make check-layout-partition
  check partition-floorplan-targets-bad make check-layout-bad
  check scan-partition tests/scan/run.sh partition
  check scan-partition-bad bash -c 'tests/scan/run.sh partition --bad; test $? -eq 1'
  check antenna-gds-cases make antenna-gds-cases
  check partition-match-cases make partition-match-cases
  check top-synth make top-synth
  check top-early signoff_check build/checks/early_top signoff/mlsd.toml --early build/mlsd/synth/mlsd.v
  check xcheck tests/xcheck/run.sh
}

# function checks on the RTL
function_checks() {
  check model python3 model/test_model.py
  check formal tests/formal/run.sh
  check formal-bad bash -c 'tests/formal/run.sh --bad; test $? -eq 1'
  check lock signoff lock
  check bench-top signoff_check build/checks/signoff_top signoff/mlsd.toml --only lock,design,bench
  check bench-partition signoff_check build/checks/signoff_partition signoff/mlsd_partition.toml --only lock,design,bench
  check coverage-top signoff_check build/checks/coverage_top signoff/mlsd.toml --only coverage
  check coverage-partition signoff_check build/checks/coverage_partition signoff/mlsd_partition.toml --only coverage
  check mutants signoff_check build/checks/signoff_mutants signoff/mlsd.toml --only mutants
}

flow_checks &
flow_group=$!
function_checks &
function_group=$!
wait $flow_group $function_group

passed=$(grep -c '^passed' "$logs/outcomes")
failed=$(grep -c '^failed' "$logs/outcomes")
if [ "$failed" -gt 0 ]; then
  echo "failed: $(grep '^failed' "$logs/outcomes" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
