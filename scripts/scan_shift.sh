#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-${FLOW_DIR:-build/flow}/4_scan.odb}
chain_list=${2:-${FLOW_DIR:-build/flow}/scan_chains.txt}
out_dir=${OUT_DIR:-build/sim/scan_shift}
library=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
jobs=${JOBS:-4}

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

rm -rf "$out_dir"
mkdir -p "$out_dir"

# NETLIST
case $design in
  *.odb)
    [ -f "$design" ] || fail "missing database $design"
    netlist=$out_dir/efw_scan.v
    ODB=$design NETLIST=$netlist openroad -no_init -no_splash -exit -threads 1 \
      scripts/scan_shift.tcl >"$out_dir/openroad.log" 2>&1 || fail "write_verilog (log $out_dir/openroad.log)"
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac
[ -f "$netlist" ] || fail "missing netlist $netlist"
grep -q "scan_in" "$netlist" || fail "$netlist has no scan_in port"

# SRAM MODELS
# One model for each SRAM macro that the netlist instantiates.
sram_models=()
for sram in $(grep -oE 'RM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist' "$netlist" | sort -u); do
  sram_models+=("$library/sg13g2_sram/verilog/$sram.v")
done
[ ${#sram_models[@]} -gt 0 ] || fail "$netlist instantiates no SRAM"

# CHAIN LENGTHS
# The list's rows are "chain domain length first last" under one header line. With "none",
# the bench finds each length by shifting.
plusargs=()
if [ "$chain_list" != none ]; then
  [ -f "$chain_list" ] || fail "missing chain list $chain_list"
  awk '$1 ~ /^[0-9]+$/ { printf "%d %x\n", $1, $3 }' "$chain_list" | sort -n \
    | awk '$1 != NR - 1 { bad = 1 } { print $2 } END { exit bad || NR != 12 }' \
    >"$out_dir/lengths.hex" || fail "$chain_list does not list chains 0 to 11"
  plusargs+=("+lengths=$out_dir/lengths.hex")
fi

# CELL MODELS
# Yosys writes the cells from Liberty but leaves out the clock gate, which gets its own model.
yosys -q -l "$out_dir/cells.log" -p "
  read_liberty -ignore_miss_func $library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out_dir/cells.v" || fail "cell models (log $out_dir/cells.log)"

cat >"$out_dir/clock_gate.v" <<'VERILOG'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

# BUILD AND RUN
start=$(date +%s)
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module scan_shift_tb --Mdir "$out_dir/obj" -o scan_shift \
  tests/scan_shift_tb.sv "$netlist" "$out_dir/cells.v" "$out_dir/clock_gate.v" \
  "${sram_models[@]}" "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$out_dir/build.log" 2>&1 || { tail -n 20 "$out_dir/build.log"; fail "Verilator build (log $out_dir/build.log)"; }
built=$(date +%s)

status=0
"$out_dir/obj/scan_shift" "${plusargs[@]}" >"$out_dir/sim.log" 2>&1 || status=$?
finished=$(date +%s)
grep "^SCAN" "$out_dir/sim.log" || true
echo "SCAN build $((built - start)) s, run $((finished - built)) s"

# VERDICT
[ "$status" -eq 0 ] || fail "simulator exit $status (log $out_dir/sim.log)"
if grep -q "^SCAN FAIL" "$out_dir/sim.log" || ! grep -q "^SCAN PASS" "$out_dir/sim.log"; then
  fail "$design (log $out_dir/sim.log)"
fi
echo "SCAN PASS $design"
