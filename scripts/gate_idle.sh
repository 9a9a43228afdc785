#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "GATE_IDLE FAIL $*"
  exit 1
}

[ $# -le 1 ] || fail "usage: $0 [SOURCE_ROOT]"
source_root=$(realpath -m "${1:-.}")
out_dir=${OUT_DIR:-build/sim/gate_idle}
library=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_1024x64_c2_bm_bist
threads=3

sources=()
for source in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources+=("$source_root/$source")
done
for input in "${sources[@]}" tb/efw_tb.sv tests/clock_gate_idle.sv tests/cases/workload/beats.hex \
  "$library/sg13g2_sram/verilog/$sram.v" "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$input" ] || fail "missing or empty $input"
done

rm -rf "$out_dir"
mkdir -p "$out_dir"

# CLOCK GATE MODEL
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

# BUILD
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module efw_tb --Mdir "$out_dir/obj" -o bench \
  "${sources[@]}" tb/efw_tb.sv tests/clock_gate_idle.sv "$out_dir/clock_gate.v" \
  "$library/sg13g2_sram/verilog/$sram.v" "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$out_dir/build.log" 2>&1 || { tail -n 20 "$out_dir/build.log"; fail "Verilator build (log $out_dir/build.log)"; }

# WORKLOAD RUNS
# The first run gives the idle window, and the second counts the gated clock edges inside it.
# The bench's generators are seeded, so both runs are the same up to the window's end.
passed() {
  grep -q "^BENCH PASS$" "$1" && ! grep -q "^BENCH FAIL\|^ERROR\|%Error\|Assertion failed" "$1"
}

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name && $3 ~ /^[0-9]+$/ { value = $3 } END { if (value == "") exit 1; print value }' \
    "$2"
}

"$out_dir/obj/bench" +test=workload >"$out_dir/workload.log" 2>&1 || fail "workload run exit $? (log $out_dir/workload.log)"
passed "$out_dir/workload.log" || fail "workload run did not pass (log $out_dir/workload.log)"
idle_start=$(figure idle_start_ns "$out_dir/workload.log") || fail "no FIGURE idle_start_ns in $out_dir/workload.log"
idle_end=$(figure idle_end_ns "$out_dir/workload.log") || fail "no FIGURE idle_end_ns in $out_dir/workload.log"
[ "$idle_start" -lt "$idle_end" ] || fail "empty idle window $idle_start to $idle_end ns"

"$out_dir/obj/bench" +test=workload +gate_start_ns="$idle_start" +gate_end_ns="$idle_end" >"$out_dir/window.log" 2>&1 \
  || fail "window run exit $? (log $out_dir/window.log)"
passed "$out_dir/window.log" || fail "window run did not pass (log $out_dir/window.log)"
[ "$(figure idle_start_ns "$out_dir/window.log")" = "$idle_start" ] \
  && [ "$(figure idle_end_ns "$out_dir/window.log")" = "$idle_end" ] \
  || fail "the window run moved the idle window (logs $out_dir/workload.log and $out_dir/window.log)"

# VERDICT
# The plan closes every root gate with the stream stalled and the output FIFO empty. A gate
# that never ticked in the whole run means that the probe watches the wrong net.
grep "^GATE " "$out_dir/window.log" || true
awk -v start="$idle_start" -v end="$idle_end" '
  $1 == "GATE" && NF == 9 && $3 == "edges" && $5 == "window_edges" && $8 == start && $9 == end {
    gates++
    if ($4 == 0) { print "GATE_IDLE " $2 " never ticked in the run"; bad++ }
    if ($6 != 0) { print "GATE_IDLE " $2 " ticked " $6 " times in the idle window"; bad++ }
    next
  }
  $1 == "GATE" { print "GATE_IDLE unreadable line: " $0; bad++ }
  END { if (gates != 8) { print "GATE_IDLE " gates + 0 " of 8 gates reported"; bad++ } exit bad > 0 }
' "$out_dir/window.log" || fail "a root gate is open in the idle window $idle_start to $idle_end ns (log $out_dir/window.log)"
echo "GATE_IDLE idle window $idle_start to $idle_end ns, every root gate closed"
echo "GATE_IDLE PASS"
