#!/usr/bin/env bash
# Four-state reset check of the synthesized netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

levels=()
bad=0
seed=1
for argument in "$@"; do
  case "$argument" in
    partition|top) levels+=("$argument") ;;
    --bad) bad=1 ;;
    --seed=*) seed=${argument#--seed=} ;;
    *)
      echo "usage: tests/xcheck/run.sh [partition] [top] [--bad] [--seed=N]"
      echo "FAIL xcheck: unknown argument $argument"
      exit 2
      ;;
  esac
done
[ ${#levels[@]} -eq 0 ] && levels=(partition top)

build=${BUILD:-build}
partition_netlist=$build/mlsd_partition/synth/mlsd_partition.v
top_netlist=$build/mlsd/synth/mlsd.v
work=build/xcheck
mkdir -p "$work"

# check the tools and the kit
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL xcheck: $tool not found"; exit 1; }
done
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_files=(
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || { echo "FAIL xcheck: kit model $file not found (is PDK_ROOT set?)"; exit 1; }
done

# Print "kind name" for every SRAM and clock gate in the first module of a netlist.
# Cells in submodules (the partition's lanes) are counted on stderr but not listed.
list_cells() {
  awk '
    /^endmodule/ { module++ }
    $1 ~ /^(RM_IHPSG13_(1P|2P)_|sg13g2_slgcp_)/ {
      if (module == 0) print $1, $2
      else nested++
    }
    END { if (nested) print nested " SRAM or clock gate cells in submodules are not watched" > "/dev/stderr" }
  ' "$1"
}

# Write the watch list of internal control pins for the cells of one netlist.
# Writes are checked for a known address only while the port is enabled for writing.
write_pins() {
  local netlist=$1 prefix=$2 label=$3 kind name path text port
  while read -r kind name; do
    path="$prefix.$name "
    text="${label}${name#\\}"
    case "$kind" in
      sg13g2_slgcp_*)
        echo "    watch(OUTPUTS + $pins, \"$text GATE\", $path.GATE);"
        pins=$((pins + 1))
        ;;
      RM_IHPSG13_*)
        for port in A B; do
          if [ "$port" = B ] && [[ "$kind" == RM_IHPSG13_1P_* ]]; then continue; fi
          for pin in MEN WEN REN; do
            echo "    watch(OUTPUTS + $pins, \"$text ${port}_$pin\", $path.${port}_$pin);"
            pins=$((pins + 1))
          done
          echo "    if ($path.${port}_MEN === 1'b1 && $path.${port}_WEN === 1'b1)"
          echo "      watch(OUTPUTS + $pins, \"$text ${port}_ADDR at a write\", ^$path.${port}_ADDR);"
          pins=$((pins + 1))
        done
        ;;
    esac
  done < <(list_cells "$netlist")
}

# Remove the reset of one register in a copy of a netlist
remove_reset() {
  local source=$1 target=$2 cell=$3
  CELL="$cell " awk '
    index($0, ENVIRON["CELL"]) { inside = 1 }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); edited++ }
    inside && /\);/ { inside = 0 }
    { print }
    END { exit edited == 1 ? 0 : 1 }
  ' "$source" > "$target"
}

# run one level
run_level() {
  local level=$1 run_dir=$work/$level defines=() netlists=() start status
  [ $bad -eq 1 ] && run_dir=$work/${level}_bad
  rm -rf "$run_dir"
  mkdir -p "$run_dir"
  if [ $bad -eq 1 ]; then
    echo "== $level, one control register without reset"
  else
    echo "== $level"
  fi

  for netlist in "$partition_netlist" $([ "$level" = top ] && echo "$top_netlist"); do
    if [ ! -s "$netlist" ]; then
      echo "FAIL xcheck $level: $netlist is missing, run make BUILD=$build partition-synth top-synth first"
      return 1
    fi
    make -s -q BUILD="$build" "$netlist" 2>/dev/null
    case $? in
      0) ;;
      1) echo "warning: $netlist is older than its sources" ;;
      *) echo "warning: make could not tell whether $netlist is up to date" ;;
    esac
  done

  # netlists, with the reset of one register removed in the bad run
  if [ "$level" = partition ]; then
    netlists=("$partition_netlist")
    if [ $bad -eq 1 ]; then
      echo "removing the reset of readback_ready"
      remove_reset "$partition_netlist" "$run_dir/mlsd_partition.v" '\readback_ready$_DFF_PN0_' ||
        { echo "FAIL xcheck $level: could not edit the netlist"; return 1; }
      netlists=("$run_dir/mlsd_partition.v")
    fi
  else
    defines+=(-DXCHECK_TOP)
    netlists=("$run_dir/mlsd.v" "$partition_netlist")

    # Drop the parameters that synthesis leaves on the partition instances, because
    # the partition netlist has none and Icarus refuses to override them.
    awk '
      /^ *mlsd_partition #\($/ { print "  mlsd_partition"; skipping = 1; dropped++; next }
      skipping && /^ *\) *[A-Za-z_0-9]+ *\($/ { print "  " $2 " ("; skipping = 0; next }
      skipping { next }
      { print }
      END { print dropped " partition parameter lists dropped" > "/dev/stderr" }
    ' "$top_netlist" > "$run_dir/mlsd.v"
    if [ $bad -eq 1 ]; then
      echo "removing the reset of u_merge.bits_valid"
      mv "$run_dir/mlsd.v" "$run_dir/mlsd_reset.v"
      remove_reset "$run_dir/mlsd_reset.v" "$run_dir/mlsd.v" '\u_merge.bits_valid$_DFF_PN0_' ||
        { echo "FAIL xcheck $level: could not edit the netlist"; return 1; }
    fi
  fi

  # watch list of SRAM enables, SRAM write addresses and clock gate enables
  pins=0
  partitions=0
  {
    echo "  always @(negedge clk) begin"
    if [ "$level" = partition ]; then
      write_pins "$partition_netlist" dut ""
    else
      write_pins "$top_netlist" dut ""
      for instance in $(grep -oE '\bu_partition_[0-9]+ \(' "$top_netlist" | cut -d' ' -f1 | sort -u); do
        write_pins "$partition_netlist" "dut.$instance" "$instance."
        partitions=$((partitions + 1))
      done
    fi
    echo "  end"
  } > "$run_dir/xcheck_pins.svh"
  echo "watching $pins internal control pins"
  if [ "$level" = top ] && [ $partitions -eq 0 ]; then
    echo "FAIL xcheck $level: no partition instance found in $top_netlist"
    return 1
  fi

  # compile; the kit models draw sorry messages on their timing paths
  echo "compiling with iverilog"
  start=$SECONDS
  iverilog -g2012 -DFUNCTIONAL -DXCHECK_PINS "${defines[@]}" -I "$run_dir" -Pxcheck_tb.PINS=$pins \
    -s xcheck_tb -o "$run_dir/xcheck.vvp" tests/xcheck/xcheck_tb.sv "${netlists[@]}" "${kit_files[@]}" \
    > "$run_dir/compile.log" 2>&1
  status=$?
  grep -v -e "sorry: ifnone with an edge-sensitive path" "$run_dir/compile.log" > "$run_dir/compile_filtered.log"
  if [ $status -ne 0 ] || [ ! -s "$run_dir/xcheck.vvp" ]; then
    head -20 "$run_dir/compile_filtered.log"
    echo "FAIL xcheck $level: compile failed, see $run_dir/compile.log"
    return 1
  fi
  echo "compiled in $((SECONDS - start)) s"

  echo "simulating"
  start=$SECONDS
  timeout 900 vvp -n "$run_dir/xcheck.vvp" +seed="$seed" 2>&1 | tee "$run_dir/run.log"
  status=${PIPESTATUS[0]}
  echo "simulated in $((SECONDS - start)) s"
  if [ "$status" -ne 0 ] || ! grep -q "^PASS xcheck" "$run_dir/run.log"; then
    grep -q "^FAIL xcheck" "$run_dir/run.log" || echo "FAIL xcheck $level: simulation ended without a result (exit $status)"
    return 1
  fi
}

failed=()
for level in "${levels[@]}"; do
  run_level "$level" || failed+=("$level")
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "PASS xcheck: ${levels[*]}"
else
  echo "FAIL xcheck: ${failed[*]}"
  exit 1
fi
