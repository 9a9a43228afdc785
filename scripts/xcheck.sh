#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
library=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

case $mode in
  rtl)     source_root=$(realpath -m "${2:-.}") ;;
  netlist) netlist=$(realpath -m "${2:-build/synth/efw.v}") ;;
  *)       echo "usage: $0 rtl [SOURCE_ROOT] | netlist [NETLIST]" >&2; exit 2 ;;
esac

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

out_dir=${OUT_DIR:-build/sim/xcheck-$mode}
rm -rf "$out_dir"
mkdir -p "$out_dir"

# DESIGN FILES
# DESIGN_JSON names the revised block's sources.
if [ "$mode" = rtl ]; then
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
  source_paths=""
  for source in $sources; do
    source_paths+=" $source_root/$source"
  done
  # shellcheck disable=SC2086
  design_files=($source_paths)
  for input in "${design_files[@]}"; do
    [ -f "$input" ] || fail "missing source $input"
  done
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  design_files=("$netlist")
fi

# MEMORY MODELS
# Every SRAM macro that the design names gets its model and Liberty view, so the two-megapixel
# derivative's 2048x64 joins the 1024x64 of the released levels.
mapfile -t srams < <(grep -ohE "\bRM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist\b" "${design_files[@]}" | sort -u)
[ "${#srams[@]}" -gt 0 ] || fail "no SRAM macro in ${design_files[*]}"
models=(
  "$library/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$library/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
sram_libraries=""
for sram in "${srams[@]}"; do
  models+=("$library/sg13g2_sram/verilog/$sram.v")
  sram_libraries+="read_liberty -lib $library/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib; "
done
models+=("$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done

# RTL ELABORATION
# Icarus 13 cannot parse the named assignment pattern in efw_recombine, so the RTL reaches it
# through Yosys: elaborated and processed, not optimized, and with the assertions removed
# because the bench checks those and they fire on unknown inputs during reset.
if [ "$mode" = rtl ]; then
  netlist=$out_dir/efw_rtl.v
  yosys -q -l "$out_dir/yosys.log" -p "
    read_liberty -lib $library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    $sram_libraries
    read_slang $source_paths --top efw
    hierarchy -top efw
    proc
    bwmuxmap
    chformal -remove
    opt_clean
    write_verilog -noattr $netlist" || fail "RTL elaboration (log $out_dir/yosys.log)"
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"

# SIMULATION
# The kit's cell models give "sorry: ifnone with an edge-sensitive path" for their specify
# blocks, which have no delays here, so those lines are dropped from the compile log.
status=0
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out_dir/xcheck.vvp" \
  tests/xcheck_tb.sv "$netlist" "${models[@]}" >"$out_dir/compile_raw.log" 2>&1 || status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out_dir/compile_raw.log" \
  | tee "$out_dir/compile.log" || true
[ "$status" -eq 0 ] || fail "compile exit $status (log $out_dir/compile.log)"

# EXPECT_ID names the identifier of the revised block.
vvp -n "$out_dir/xcheck.vvp" ${EXPECT_ID:++id=$EXPECT_ID} >"$out_dir/sim.log" 2>&1 || status=$?
grep "^XCHECK" "$out_dir/sim.log" || true

# VERDICT
[ "$status" -eq 0 ] || fail "simulator exit $status (log $out_dir/sim.log)"
if grep -q "^XCHECK FAIL" "$out_dir/sim.log" || ! grep -q "^XCHECK PASS" "$out_dir/sim.log"; then
  fail "$mode (log $out_dir/sim.log)"
fi
echo "XCHECK PASS $mode"
