#!/usr/bin/env bash
# Table SRAM model comparison
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=${1:?usage: sram_model_compare.sh OUTPUT_FOLDER [none|mask|data] [VIEW...]}
damage=${2:-none}
shift $(( $# > 2 ? 2 : $# ))
views=("$@")
[[ ${#views[@]} -gt 0 ]] || views=(functional timing)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macro=RM_IHPSG13_1P_256x64_c2_bm_bist
bench_model=$root/tb/hsr_sram_model.sv
testbench=$root/tb/sram_compare/hsr_sram_compare_tb.sv

for path in "$kit/$macro.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$bench_model" "$testbench"; do
  [[ -f $path ]] || { echo "FAIL missing $path"; exit 1; }
done
command -v verilator >/dev/null || { echo "FAIL verilator is not installed"; exit 1; }
mkdir -p "$out"

# Rename the bench model, so that it can stand beside the kit's model of the same name
copy=$out/bench_sram.sv
sed "s/^module $macro (/module hsr_bench_sram (/" "$bench_model" > "$copy"
grep -q '^module hsr_bench_sram ($' "$copy" || { echo "FAIL the bench model's module line was not found"; exit 1; }
cp "$copy" "$out/bench_sram_intact.sv"

# Damage the copy for a selftest
case $damage in
  none) ;;
  mask) sed -i 's/memory\[address\] <= memory\[address\] & ~mask | data & mask;/memory[address] <= data;/' "$copy" ;;
  data) sed -i "s/assign A_DOUT = read_data;/assign A_DOUT = read_data ^ 64'h0000_0000_0002_0000;/" "$copy" ;;
  *) echo "FAIL unknown damage $damage"; exit 1 ;;
esac
if [[ $damage != none ]] && cmp -s "$out/bench_sram_intact.sv" "$copy"; then
  echo "FAIL the $damage damage did not change the copy"
  exit 1
fi
echo "sram compare: tb/hsr_sram_model.sv ($damage damage) against $kit/$macro.v"

# Build and run each view of the kit's model; Verilator ignores the timing view's specify block
status=0
for view in "${views[@]}"; do
  case $view in
    functional) defines=(-DFUNCTIONAL) ;;
    timing) defines=() ;;
    *) echo "FAIL unknown view $view"; exit 1 ;;
  esac
  echo "sram compare: building the $view view"
  rm -rf "$out/$view"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "${defines[@]}" \
    --top-module hsr_sram_compare_tb -Mdir "$out/$view" -o compare \
    "$copy" "$testbench" "$kit/$macro.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/${view}_build.log" 2>&1 \
    || { tail -n 30 "$out/${view}_build.log"; echo "FAIL $view view: build"; exit 1; }
  "$out/$view/compare" | tee "$out/$view.log"
  if grep -qx "COMPARE PASS" "$out/$view.log" && ! grep -q "^MISMATCH\|^FAIL\|^COMPARE FAIL" "$out/$view.log"; then
    echo "PASS $view view"
  else
    echo "FAIL $view view: see $out/$view.log"
    status=1
  fi
done
exit $status
