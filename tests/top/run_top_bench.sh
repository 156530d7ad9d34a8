#!/bin/bash
# Build and run the top-level unit bench; run from the repository root.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# collect the sources, packages first
shopt -s nullglob
partition_packages=("$root"/rtl/partition/*_pkg.sv)
partition_modules=()
for file in "$root"/rtl/partition/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) partition_modules+=("$file") ;;
  esac
done
if [ ${#partition_modules[@]} -eq 0 ]; then
  echo "FAIL: no partition RTL in rtl/partition"
  exit 1
fi

echo "generating vectors from the model"
python3 "$root/tests/top/make_vectors.py" "$build/vectors" "$@"

echo "building with verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mlsd_top -Mdir "$build/obj" +define+FUNCTIONAL \
  "${partition_packages[@]}" \
  "$root"/rtl/common/*.sv \
  "${partition_modules[@]}" \
  "$root"/rtl/top/*.sv \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/models/sg13g2_slgcp_1.sv" \
  "$root/tests/top/tb_mlsd_top.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "FAIL: build"
    exit 1
  }

echo "running"
"$build/obj/Vtb_mlsd_top" +vectors="$build/vectors" | tee "$build/run.log"
grep -q "^PASS$" "$build/run.log"
