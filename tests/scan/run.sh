#!/usr/bin/env bash
# Scan shift simulation of the placed or routed netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/scan/run.sh [partition] [top] [--bad[=short|open|invert|swap]]"
  echo "         [--partition-netlist=V] [--top-netlist=V] [--partition-report=R] [--top-report=R]"
  echo "         [--work=DIR] [--margin=N] [--seed=N] [--timeout=S]"
}

build=${BUILD:-build}
levels=()
bad=""
partition_netlist=$build/mlsd_partition/placed.v
top_netlist=$build/mlsd/placed.v
partition_report=""
top_report=""
work=$build/scan
margin=256
seed=1
limit=1800
for argument in "$@"; do
  case "$argument" in
    partition|top) levels+=("$argument") ;;
    --bad) bad=short ;;
    --bad=short|--bad=open|--bad=invert|--bad=swap) bad=${argument#--bad=} ;;
    --partition-netlist=*) partition_netlist=${argument#*=} ;;
    --top-netlist=*) top_netlist=${argument#*=} ;;
    --partition-report=*) partition_report=${argument#*=} ;;
    --top-report=*) top_report=${argument#*=} ;;
    --work=*) work=${argument#*=} ;;
    --margin=*) margin=${argument#*=} ;;
    --seed=*) seed=${argument#*=} ;;
    --timeout=*) limit=${argument#*=} ;;
    -h|--help) usage; exit 0 ;;
    *)
      usage
      echo "FAIL scan: unknown argument $argument"
      exit 2
      ;;
  esac
done
[ ${#levels[@]} -eq 0 ] && levels=(partition top)
[ -n "$partition_report" ] || partition_report=$(dirname "$partition_netlist")/reports/scan_chains.rpt
[ -n "$top_report" ] || top_report=$(dirname "$top_netlist")/reports/scan_chains.rpt

# check the tools and the kit
for tool in iverilog vvp timeout python3; do
  command -v "$tool" >/dev/null || { echo "FAIL scan: $tool not found"; exit 2; }
done
python3 -c 'import numpy' 2>/dev/null || { echo "FAIL scan: python3 has no numpy"; exit 2; }

# Icarus 12 leaves the delayed clock and data nets of the kit's flop models open.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL scan: Icarus Verilog 13 or later is needed, found '${version:-none}'"
  exit 2
fi
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=(
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${sram_files[@]}"; do
  [ -f "$file" ] || { echo "FAIL scan: kit model $file not found (is PDK_ROOT set?)"; exit 2; }
done
models=("$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
mkdir -p "$work" || { echo "FAIL scan: cannot create $work"; exit 2; }

# the flow's name pattern for the registers that may not end a chain
first_stage=$(sed -n 's/^set synchronizer_first_stage  *\([^ ]*\) *$/\1/p' flow/settings.tcl)
[ -n "$first_stage" ] || { echo "FAIL scan: no synchronizer_first_stage in flow/settings.tcl"; exit 2; }

# Give every flop and latch output 0.1 ns of delay in a copy of the cell models. With
# zero delay, a flop behind more clock buffers than its neighbour takes the neighbour's
# new value and the chain loses bits.
awk '
  /^module / { cell = $2 }
  cell ~ /^sg13g2_(s?df|dl[hl])/ && /^\tbuf \(Q, int_fwire_IQ\);/ { sub(/buf \(Q/, "buf #0.1 (Q"); edited++ }
  cell ~ /^sg13g2_(s?df|dl[hl])/ && /^\tbuf \(Q_N, int_fwire_IQN\);/ { sub(/buf \(Q_N/, "buf #0.1 (Q_N"); edited++ }
  cell ~ /^sg13g2_sdfrbpq_1$/ && /#0.1/ { scan_flop++ }
  { print }
  END { if (edited < 14 || scan_flop != 1) exit 1 }
' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v" ||
  { echo "FAIL scan: could not add output delays to the cell models"; exit 2; }

# run one level; returns 0 when every chain passed, 1 when a chain failed, 2 when it could not run
run_level() {
  local level=$1 run_dir netlists=() reports=() prepared=() defines=() chain=0 start status cycles
  if [ -n "$bad" ]; then
    run_dir=$work/${level}_bad_$bad
  else
    run_dir=$work/$level
  fi
  rm -rf "$run_dir"
  mkdir -p "$run_dir"
  echo "== $level"

  if [ "$level" = partition ]; then
    netlists=("$partition_netlist")
    reports=("$partition_report")
    chain=2
  else
    netlists=("$top_netlist" "$partition_netlist")
    reports=("$top_report" "$partition_report")
    defines=(-DSCAN_TOP)
    chain=17
  fi
  for file in "${netlists[@]}" "${reports[@]}"; do
    if [ ! -s "$file" ]; then
      echo "FAIL scan $level: $file is missing"
      return 2
    fi
    echo "input $file ($(date -r "$file" '+%F %T'))"
  done

  # copies that Icarus reads, with one chain broken in the failing run
  start=$SECONDS
  prepared=("$run_dir/$(basename "${netlists[0]}" .v)_${level}.v")
  local bad_options=()
  [ -n "$bad" ] && bad_options=(--bad "$bad" --bad-chain "$chain")
  python3 tests/scan/scan_chains.py prepare --netlist "${netlists[0]}" --models "${models[@]}" \
    ${netlists[1]:+--partition-netlist "${netlists[1]}"} --output "${prepared[0]}" "${bad_options[@]}" ||
    { echo "FAIL scan $level: could not prepare ${netlists[0]}"; return 2; }
  if [ "$level" = top ]; then
    prepared+=("$run_dir/mlsd_partition.v")
    python3 tests/scan/scan_chains.py prepare --netlist "$partition_netlist" --models "${models[@]}" \
      --output "${prepared[1]}" || { echo "FAIL scan $level: could not prepare $partition_netlist"; return 2; }
  fi

  # trace the chains of the netlist that is simulated, against the flow's report
  echo "tracing the chains"
  python3 tests/scan/scan_chains.py trace --netlist "${prepared[0]}" --models "${models[@]}" \
    ${prepared[1]:+--partition-netlist "${prepared[1]}"} --report "${reports[0]}" \
    ${reports[1]:+--partition-report "${reports[1]}"} --first-stage "$first_stage" \
    --json "$run_dir/chains.json" ||
    { echo "FAIL scan $level: could not trace the chains"; return 2; }
  cycles=$(python3 -c 'import json, sys
chains = json.load(open(sys.argv[1]))["chains"].values()
print(max(max(c["traced"], c["expected"] or 0) for c in chains) + int(sys.argv[2]))' "$run_dir/chains.json" "$margin") ||
    { echo "FAIL scan $level: no chain lengths"; return 2; }
  echo "prepared and traced in $((SECONDS - start)) s"

  # compile; the kit models draw sorry messages on their timing paths
  echo "compiling with iverilog"
  start=$SECONDS
  timeout "$limit" iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s scan_tb -o "$run_dir/scan.vvp" \
    tests/scan/scan_tb.sv "${prepared[@]}" "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
    "${sram_files[@]}" > "$run_dir/compile.log" 2>&1
  status=$?
  grep -v -e "sorry: ifnone with an edge-sensitive path" "$run_dir/compile.log" > "$run_dir/compile_filtered.log"
  if [ $status -ne 0 ] || [ ! -s "$run_dir/scan.vvp" ]; then
    head -20 "$run_dir/compile_filtered.log"
    [ $status -eq 124 ] && echo "FAIL scan $level: compile timed out after $limit s"
    echo "FAIL scan $level: compile failed (exit $status), see $run_dir/compile.log"
    return 2
  fi
  echo "compiled in $((SECONDS - start)) s"

  echo "shifting $cycles cycles"
  start=$SECONDS
  timeout "$limit" vvp -n "$run_dir/scan.vvp" +cycles="$cycles" +random="$margin" +seed="$seed" \
    +trace="$run_dir/trace.txt" 2>&1 | tee "$run_dir/run.log"
  status=${PIPESTATUS[0]}
  echo "simulated in $((SECONDS - start)) s"
  if [ "$status" -ne 0 ] || ! grep -q "^scan: trace written" "$run_dir/run.log"; then
    [ "$status" -eq 124 ] && echo "FAIL scan $level: simulation timed out after $limit s"
    echo "FAIL scan $level: simulation ended without a trace (exit $status)"
    return 2
  fi

  python3 tests/scan/scan_chains.py check --expected "$run_dir/chains.json" --trace-file "$run_dir/trace.txt" |
    tee "$run_dir/check.log"
  status=${PIPESTATUS[0]}
  [ "$status" -gt 1 ] && { echo "FAIL scan $level: could not check the trace"; return 2; }
  if [ -n "$bad" ]; then
    echo "broken chain: $chain$([ "$bad" = swap ] && echo " and $((chain + 1))") ($bad);" \
      "failing chains: $(grep -oE '^FAIL chain [0-9]+' "$run_dir/check.log" | awk '{print $3}' | paste -sd' ')"
  fi
  return "$status"
}

passed=()
failed=()
broken=()
for level in "${levels[@]}"; do
  run_level "$level"
  case $? in
    0) passed+=("$level") ;;
    1) failed+=("$level") ;;
    *) broken+=("$level") ;;
  esac
done

if [ ${#broken[@]} -gt 0 ]; then
  echo "FAIL scan: could not run ${broken[*]}${failed[*]:+, chains failed in ${failed[*]}}"
  exit 2
elif [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL scan: chains failed in ${failed[*]}"
  exit 1
fi
echo "PASS scan: ${passed[*]}"
