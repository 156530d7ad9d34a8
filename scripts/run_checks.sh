#!/usr/bin/env bash
# Project checks
#
# Each check runs with its log in build/checks/. A check that cannot run
# counts as failed. The last line counts the checks that passed and failed.

set -u
cd "$(dirname "$0")/.."

logs=build/checks
mkdir -p "$logs"
passed=0
failed=0
failures=()

# run one named check and count it
check() {
  local name=$1
  shift
  local started=$SECONDS
  echo "check $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "check $name: passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check $name: FAILED in $((SECONDS - started)) s, last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Reads the verdict of a signoff run, which exits 0 for PARTIAL and OPEN.
signoff_check() {
  local out=$1
  shift
  signoff run "$@" --out "$out" -j 4 || return 1
}

check model python3 model/test_model.py
check lock signoff lock
check tech-lists make check-tech
check tech-lists-bad make check-tech-bad
check bench-top signoff_check build/checks/signoff_top signoff/mlsd.toml --only lock,design,bench
check bench-partition signoff_check build/checks/signoff_partition signoff/mlsd_partition.toml --only lock,design,bench
check mutants signoff_check build/checks/signoff_mutants signoff/mlsd.toml --only mutants
check partition-global make ci-partition
check partition-placed make partition-place
check partition-floorplan-targets make check-layout-partition
check partition-floorplan-targets-bad make check-layout-bad
check partition-early signoff_check build/checks/early_partition signoff/mlsd_partition.toml --early build/mlsd_partition/global.odb
check top-synth make top-synth
check top-early signoff_check build/checks/early_top signoff/mlsd.toml --early build/mlsd/synth/mlsd.v
check xcheck tests/xcheck/run.sh

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
