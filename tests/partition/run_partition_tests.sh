#!/usr/bin/env bash
# Partition unit bench runner
#
# Usage, from the repository root:
#   tests/partition/run_partition_tests.sh [LANE_MULTIPLIERS ...] [-- scenario ...]
# Each run counts as passed only when it exits cleanly and prints its PASS line.

set -u
cd "$(dirname "$0")/../.."

multipliers=()
scenarios=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    scenarios=("$@")
    break
  fi
  multipliers+=("$1")
  shift
done
[ ${#multipliers[@]} -eq 0 ] && multipliers=(2)
[ ${#scenarios[@]} -eq 0 ] && scenarios=(alone alternating round_robin16 random_gaps restart backpressure noisy_config)

build=${PARTITION_BUILD:-build/partition}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Generate the vectors from the model
echo "generating vectors"
python3 tests/partition/make_partition_vectors.py --out "$build/vectors" "${scenarios[@]}" || { echo "FAIL vector generation"; exit 1; }

failures=0

# Check the multiplier wrapper on its own
echo "building the multiplier bench"
rm -rf "$build/obj_multiplier"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module multiplier_tb \
    --Mdir "$build/obj_multiplier" -o multiplier_tb rtl/common/mlsd_multiplier.sv tests/partition/multiplier_tb.sv \
    > "$build/obj_multiplier.build.log" 2>&1; then
  "$build/obj_multiplier/multiplier_tb" > "$build/multiplier.log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL)" "$build/multiplier.log"
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$build/multiplier.log"; then
    echo "FAIL multiplier bench, see $build/multiplier.log"
    failures=$((failures + 1))
  fi
else
  echo "FAIL multiplier bench build, see $build/obj_multiplier.build.log"
  failures=$((failures + 1))
fi

for lanes in "${multipliers[@]}"; do
  objects=$build/obj_lm$lanes
  rm -rf "$objects"
  echo "building the bench for LANE_MULTIPLIERS=$lanes"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module partition_tb -GLANE_MULTIPLIERS="$lanes" +define+FUNCTIONAL \
      --Mdir "$objects" -o partition_tb \
      rtl/partition/mlsd_partition_pkg.sv rtl/common/mlsd_multiplier.sv rtl/common/mlsd_sram_2p.sv \
      rtl/common/mlsd_clock_gate.sv $(ls rtl/partition/*.sv | grep -v _pkg) \
      tests/models/sg13g2_slgcp_1.sv tests/partition/partition_tb.sv \
      "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      > "$objects.build.log" 2>&1; then
    echo "FAIL build for LANE_MULTIPLIERS=$lanes, see $objects.build.log"
    failures=$((failures + 1))
    continue
  fi
  for scenario in "${scenarios[@]}"; do
    log=$build/lm${lanes}_$scenario.log
    echo "running $scenario with LANE_MULTIPLIERS=$lanes"
    # Stop a run that hangs after 15 minutes, which then fails on its exit status
    # shellcheck disable=SC2046
    timeout 900 "$objects/partition_tb" +vectors=$build/vectors/$scenario $(cat $build/vectors/${scenario}_config.txt) > "$log" 2>&1
    status=$?
    grep -E "^(schedule|survivor loop|covariance final|symbols processed|state sources|midway|FAIL|PASS)" "$log" | head -20
    if [ $status -ne 0 ] || ! grep -q "^PASS" "$log"; then
      echo "FAIL $scenario LANE_MULTIPLIERS=$lanes (exit $status), see $log"
      grep -m 5 -E "Error|Assertion" "$log"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -eq 0 ]; then
  echo "PASS all partition runs"
else
  echo "FAIL $failures partition runs"
  exit 1
fi
