#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-4}
CI_DIR=build/ci
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=$CI_DIR/$name.log
  if "$@" >"$log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log $log)"
    tail -n 25 "$log"
    failed=$((failed + 1))
  fi
}

# An own check must fail on a bad input and say why.
expect_failure() {
  local says=$1
  shift
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output"
  if [ "$status" -eq 0 ]; then
    echo "the check passed a bad input"
    return 1
  fi
  grep -q -- "$says" <<<"$output"
}

# A long step runs beside the others, and its result is taken up later by finish.
start() {
  local name=$1
  shift
  ( "$@" >"$CI_DIR/$name.run.log" 2>&1; echo $? >"$CI_DIR/$name.status" ) &
}

finished() {
  local name=$1
  while [ ! -f "$CI_DIR/$name.status" ]; do sleep 5; done
  cat "$CI_DIR/$name.run.log"
  return "$(cat "$CI_DIR/$name.status")"
}

finish() {
  step "$1" finished "$1"
}

# MODEL AND VECTORS
vectors_fresh() {
  local folder case_name
  for scenario in tests/cases/*.json; do
    case_name=$(basename "$scenario" .json)
    folder=$CI_DIR/vectors/$case_name
    "$PYTHON" model/gen_vectors.py "$scenario" --output "$folder" || return 1
    diff -r -q "tests/cases/$case_name" "$folder" || return 1
  done
}

step model "$PYTHON" tests/test_model.py
step vectors vectors_fresh

# SIGN-OFF ON SOURCES
# The three-level derivative's bench on its patched copies, with every case at three levels.
# Its sign-off corners name the kit update's extraction rules, which must exist before it starts.
step efw3_src make efw3_src eco_rules
start efw3_function signoff run signoff/efw3.toml --only lock,design,bench \
  --out build/signoff/ci-efw3-function -j 3
# The two-megapixel derivative's bench on its patched copies, with every case at 1920 pixels.
step efw2mp_src make efw2mp_src
start efw2mp_function signoff run signoff/efw2mp.toml --only lock,design,bench \
  --out build/signoff/ci-efw2mp-function -j 3
step signoff_function signoff run signoff/efw.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function -j "$JOBS"
# The revised block's bench on its patched copies, with the revision 2 cases.
step metal_bench make metal_bench

# FLOW THROUGH PLACEMENT
# Synthesis runs the clock-gate test-pin check; each stage fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
step flow make flow
step signoff_early signoff run signoff/efw.toml --early build/flow/3_place.odb \
  --out build/signoff/ci-early -j "$JOBS"

# The 120 MHz grade through placement, on the kit update, and its constraints at 8.333 ns.
step efw120_flow make efw120_place
step efw120_early signoff run signoff/efw120.toml --early build/efw120/flow/3_place.odb \
  --out build/signoff/ci-efw120-early -j "$JOBS"

# The derivative through placement, and its constraints on its synthesized netlist.
step efw3_flow make efw3_place
step efw3_early signoff run signoff/efw3.toml --early build/efw3/synth/efw.v \
  --out build/signoff/ci-efw3-early -j "$JOBS"
finish efw3_function

# The two-megapixel derivative is synthesized, not placed, and its constraints are read on that netlist.
step efw2mp_synth make efw2mp_synth
step efw2mp_early signoff run signoff/efw2mp.toml --early build/efw2mp/synth/efw.v \
  --out build/signoff/ci-efw2mp-early -j "$JOBS"
finish efw2mp_function

# The synthesized netlists and placed databases of efw, efw120 and efw3, and the derivative
# efw2mp's synthesized netlist, against the release build's digests, so that a flow change or a step that does not repeat shows at the landing.
step digests scripts/digests.sh check

# The sign-off feed points must follow the floorplan.
feed_points_fresh() {
  ODB=build/flow/2_floorplan.odb OUT=$CI_DIR/efw.feed.toml \
    openroad -no_init -no_splash -exit scripts/feed_points.tcl || return 1
  diff -q signoff/efw.feed.toml "$CI_DIR/efw.feed.toml"
}
step feed_points feed_points_fresh

# SIMULATION CHECKS
step xcheck_rtl scripts/xcheck.sh rtl
step xcheck_netlist scripts/xcheck.sh netlist build/synth/efw.v
step scan_shift scripts/scan_shift.sh build/flow/4_scan.odb build/flow/scan_chains.txt
step long_stalls scripts/long_stalls.sh

# CLOCK GATING
step gated_flops env NETLIST=build/synth/efw.v openroad -no_init -no_splash -exit scripts/gated_flops.tcl
step gate_idle_rtl scripts/gate_idle.sh rtl
step gate_idle_synth scripts/gate_idle.sh netlist build/synth/efw.v
step antenna_strict_cases scripts/antenna_strict_test.sh

# OWN CHECKS ON BAD INPUTS
gate_tied_low() {
  local netlist=$CI_DIR/gate_tied_low.v
  "$PYTHON" - build/synth/efw.v "$netlist" <<'PY' || return 1
import re, sys
text = open(sys.argv[1]).read()
bad, count = re.subn(r"\.SCE\(scan_en\)", ".SCE(1'b0)", text, count=1)
assert count == 1, "no clock gate on scan_en to break"
open(sys.argv[2], "w").write(bad)
PY
  NETLIST=$netlist openroad -no_init -no_splash -exit scripts/check_clock_gates.tcl
}
step bad_clock_gate expect_failure "CLOCK GATES FAIL" gate_tied_low

narrow_halo() {
  local settings=$CI_DIR/settings_bad.tcl
  sed -e 's/^set macro_halo .*/set macro_halo 20.0/' flow/settings.tcl >"$settings"
  FLOW_SETTINGS=$settings ODB=build/flow/3_place.odb FLOORPLAN_ODB=build/flow/2_floorplan.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}
step bad_floorplan expect_failure "FAIL settings:halo" narrow_halo

unmatched_constraint() {
  local folder=$CI_DIR/bad_sdc
  mkdir -p "$folder"
  cp constraints/*.sdc build/flow/1_synth.v "$folder"/
  echo "set_false_path -from [get_ports s_axis_tkeep]" >>"$folder/flow.sdc"
  FLOW_DIR=$folder SDC_FILE=$folder/flow.sdc openroad -no_init -no_splash -exit flow/floorplan.tcl
}
step bad_constraint expect_failure "problems" unmatched_constraint

# A VSS patch laid on a VDD Metal5 shape is the bad input of the grid short check.
grid_short() {
  local script=$CI_DIR/grid_short.tcl
  cat >"$script" <<'TCL'
read_db build/flow/2_floorplan.odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer} { set strap $box }
  }
}
set patch [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $patch $layer [$strap xMin] [$strap yMin] [expr {[$strap xMin] + 2000}] [$strap yMax] STRIPE
write_db $::env(BAD_ODB)
TCL
  BAD_ODB=$CI_DIR/grid_short.odb openroad -no_init -no_splash -exit "$script" || return 1
  ODB=$CI_DIR/grid_short.odb openroad -no_init -no_splash -exit scripts/check_grid_shorts.tcl
}
step bad_grid_short expect_failure "GRID SHORTS FAIL" grid_short

# A placed database whose m_axis_tready buffer has been taken out is the bad input of the
# port buffer check.
port_unbuffered() {
  local script=$CI_DIR/port_unbuffered.tcl
  cat >"$script" <<'TCL'
read_db build/flow/3_place.odb
set port_net [[[ord::get_db_block] findBTerm m_axis_tready] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
$port_net setDoNotTouch 0
set inner_net [[$buffer findITerm X] getNet]
foreach iterm [$inner_net getITerms] {
  if {[$iterm getInst] eq $buffer} continue
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbInst_destroy $buffer
write_db $::env(BAD_ODB)
TCL
  BAD_ODB=$CI_DIR/port_unbuffered.odb openroad -no_init -no_splash -exit "$script" || return 1
  ODB=$CI_DIR/port_unbuffered.odb openroad -no_init -no_splash -exit scripts/check_port_buffers.tcl
}
step bad_port_buffers expect_failure "PORT BUFFERS FAIL" port_unbuffered

# A control flop that lost its reset is the bad input of the four-state check.
reset_lost() {
  local netlist=$CI_DIR/reset_lost.v
  "$PYTHON" - build/synth/efw.v "$netlist" <<'PY' || return 1
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(\\u_recombine\.count\[0\]\$_DFF_PN0_ +\([^;]*?\.RESET_B\()[^)]*(\))"
bad, count = re.subn(pattern, r"\g<1>1'b1\g<2>", text, count=1, flags=re.S)
assert count == 1, "no reset pin found on u_recombine.count[0]"
open(sys.argv[2], "w").write(bad)
PY
  OUT_DIR=$CI_DIR/xcheck_bad scripts/xcheck.sh netlist "$netlist"
}
step bad_xcheck expect_failure "XCHECK FAIL" reset_lost

# A chain with one link cut is the bad input of the scan shift check.
chain_cut() {
  local netlist=$CI_DIR/chain_cut.v
  "$PYTHON" - build/sim/scan_shift/efw_scan.v "$netlist" <<'PY' || return 1
import re, sys
text = open(sys.argv[1]).read()
bad, count = re.subn(r"\.SCD\((?!scan_in)[^)]+\)", ".SCD(1'b0)", text, count=1)
assert count == 1, "no chain link to cut"
open(sys.argv[2], "w").write(bad)
PY
  OUT_DIR=$CI_DIR/scan_bad scripts/scan_shift.sh "$netlist" build/flow/scan_chains.txt
}
step bad_scan_shift expect_failure "SCAN FAIL" chain_cut

# A netlist with every gate bypassed is the bad input of the gating check.
gates_bypassed() {
  local netlist=$CI_DIR/gates_bypassed.v
  "$PYTHON" - build/synth/efw.v "$netlist" <<'PY' || return 1
import re, sys
text = open(sys.argv[1]).read()
names = re.findall(r"\.GCLK\(([^)]+)\)", text)
assert names, "no clock gate output found"
for name in set(names):
    text = re.sub(r"\.GCLK\(" + re.escape(name) + r"\)", ".GCLK()", text)
    text = re.sub(r"\.CLK\(" + re.escape(name) + r"\)", ".CLK(clk)", text)
open(sys.argv[2], "w").write(text)
PY
  NETLIST=$netlist openroad -no_init -no_splash -exit scripts/gated_flops.tcl
}
step bad_gated_flops expect_failure "GATED FLOPS FAIL" gates_bypassed

# An RTL copy with the test pin of one root gate tied high is the bad input of the idle gate check.
gate_left_open() {
  local root=$CI_DIR/gate_open
  mkdir -p "$root/rtl"
  cp rtl/*.sv "$root/rtl/"
  "$PYTHON" - "$root/rtl/efw.sv" <<'PY' || return 1
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(efw_clock_gate u_gate_out_mem \(.*?\.test_enable *\()scan_en(\))"
bad, count = re.subn(pattern, r"\g<1>1'b1\g<2>", text, count=1, flags=re.S)
assert count == 1, "no test pin on u_gate_out_mem to tie high"
open(sys.argv[1], "w").write(bad)
PY
  OUT_DIR=$CI_DIR/gate_idle_bad scripts/gate_idle.sh rtl "$root"
}
step bad_gate_idle expect_failure "u_gate_out_mem rose" gate_left_open

# The locked bench, whose sink never stalls longer than 8 cycles, is the bad input of the long stall check.
sink_stalls_short() {
  OUT_DIR=$CI_DIR/long_stalls_locked scripts/long_stalls.sh --as-locked
}
step bad_long_stalls expect_failure "no stall longer than 200 cycles" sink_stalls_short

# A build folder whose derivative netlist has one line more is the bad input of the digest check.
digest_changed() {
  local folder=$CI_DIR/digests_bad
  local file
  for file in synth/efw.v flow/3_place.odb efw120/synth/efw.v efw120/flow/3_place.odb \
    efw3/synth/efw.v efw3/flow/3_place.odb efw2mp/synth/efw.v; do
    mkdir -p "$folder/$(dirname "$file")"
    ln -sf "$(pwd)/build/$file" "$folder/$file"
  done
  rm "$folder/efw3/synth/efw.v"
  { cat build/efw3/synth/efw.v; echo "// changed"; } >"$folder/efw3/synth/efw.v"
  scripts/digests.sh check "$folder"
}
step bad_digests expect_failure "DIGESTS FAIL $CI_DIR/digests_bad/efw3/synth/efw.v differs" digest_changed

# KIT-UPDATE ECO
# The banned list and raised rules from the installed kit, their check, and each ECO check on a bad input.
step eco_rules make eco_rules
step eco_bad_inputs make eco_bad_inputs

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
