#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "IDLE_POWER FAIL $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: $0 NETLIST SPEF [SDC]"
netlist=$(realpath -m "$1")
spef=$(realpath -m "$2")
sdc=$(realpath -m "${3:-${FUNC_SDC:-constraints/func.sdc}}")
out_dir=${OUT_DIR:-build/power/idle}
library=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
threads=${THREADS:-4}
limit_pct=15

# DESIGN_JSON names the revised block's sources, with their own bench and cases.
design_json=${DESIGN_JSON:-design.json}
read -r -a bench < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
vectors=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' "$design_json")

# BENCH CLOCK
# A speed grade's bench runs carry its core clock period, and the activity runs here take it as
# well. Without one the bench runs at the design's own period. The power runs stop on an SDC
# whose core clock differs, since the power would then be figured at another frequency.
period=$(python3 -c 'import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
periods = {next((arg.split("=", 1)[1] for arg in run.split() if arg.startswith("+period_ns=")), "") for run in runs}
print(periods.pop() if len(periods) == 1 else "several")' "$design_json")
[ "$period" != several ] || fail "the bench runs in $design_json differ in +period_ns"
clock_args=()
[ -z "$period" ] || clock_args=("+period_ns=$period")
bench_period=${period:-$(python3 -c 'import json, sys
print(*[clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"])' "$design_json")}

[ -s "$netlist" ] || fail "missing or empty $netlist"
grep -q "^module efw" "$netlist" || fail "$netlist has no module efw"

# SRAM MODELS
# One model for each SRAM macro that the netlist instantiates.
sram_models=()
for sram in $(grep -oE 'RM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist' "$netlist" | sort -u); do
  sram_models+=("$library/sg13g2_sram/verilog/$sram.v")
done
[ ${#sram_models[@]} -gt 0 ] || fail "$netlist instantiates no SRAM"

for input in "$spef" "$sdc" "${bench[@]}" tests/idle_power_dump.sv "$vectors/workload/beats.hex" \
  "$library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "${sram_models[@]}" "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$input" ] || fail "missing or empty $input"
done

rm -rf "$out_dir"
mkdir -p "$out_dir"

# CELL MODELS
# Yosys writes the cells from the typical Liberty but leaves out the clock gate, which gets its own model.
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

# BUILD
# Verilator runs the bench because Icarus cannot read it (unpacked array parameters). Cell instance
# names begin with an underscore, which Verilator leaves out of a dump unless told otherwise.
start=$(date +%s)
verilator --binary --timing --trace --trace-underscore -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -DFUNCTIONAL --top-module efw_tb --Mdir "$out_dir/obj" -o bench \
  "${bench[@]}" tests/idle_power_dump.sv "$netlist" "$out_dir/cells.v" "$out_dir/clock_gate.v" \
  "${sram_models[@]}" "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$out_dir/build.log" 2>&1 || { tail -n 20 "$out_dir/build.log"; fail "Verilator build (log $out_dir/build.log)"; }
built=$(date +%s)
echo "IDLE_POWER build $((built - start)) s"
[ -z "$period" ] || echo "IDLE_POWER bench clock period $period ns"

# WORKLOAD RUN
# The plain run gives the verdict and the window times. The bench's generators are seeded, so
# the two dump runs repeat it exactly up to the end of their window.
status=0
"$out_dir/obj/bench" +test=workload +vectors="$vectors" "${clock_args[@]}" >"$out_dir/workload.log" 2>&1 || status=$?
ran=$(date +%s)
echo "IDLE_POWER workload run $((ran - built)) s"
grep "^FIGURE\|^BENCH" "$out_dir/workload.log" || true
[ "$status" -eq 0 ] || fail "workload run exit $status (log $out_dir/workload.log)"
if grep -q "^BENCH FAIL\|^ERROR\|%Error\|Assertion failed" "$out_dir/workload.log" \
  || ! grep -q "^BENCH PASS$" "$out_dir/workload.log"; then
  fail "workload run did not pass (log $out_dir/workload.log)"
fi

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name && $3 ~ /^[0-9]+$/ { value = $3 } END { if (value == "") exit 1; print value }' \
    "$out_dir/workload.log"
}
full_start=$(figure full_start_ns) || fail "no FIGURE full_start_ns in $out_dir/workload.log"
full_end=$(figure full_end_ns) || fail "no FIGURE full_end_ns in $out_dir/workload.log"
idle_start=$(figure idle_start_ns) || fail "no FIGURE idle_start_ns in $out_dir/workload.log"
idle_end=$(figure idle_end_ns) || fail "no FIGURE idle_end_ns in $out_dir/workload.log"
[ "$full_start" -lt "$full_end" ] && [ "$full_end" -le "$idle_start" ] && [ "$idle_start" -lt "$idle_end" ] \
  || fail "windows out of order: full $full_start to $full_end ns, idle $idle_start to $idle_end ns"

# ACTIVITY DUMPS
dump() {
  local window=$1
  local log=$out_dir/$window.log
  "$out_dir/obj/bench" +test=workload +vectors="$vectors" "${clock_args[@]}" +dump_file="$out_dir/$window.vcd" \
    +dump_start_ns="$2" +dump_end_ns="$3" >"$log" 2>&1 || return 1
  grep -q "^DUMP END" "$log" && ! grep -q "^BENCH FAIL\|^ERROR\|^DUMP FAIL\|%Error" "$log" || return 1
  # The simulator traces the bench's real variables with the design, and the timer's VCD reader
  # stops on a real value, so those value changes are dropped.
  sed -i '/^r/d' "$out_dir/$window.vcd"
}

dump full "$full_start" "$full_end" &
full_job=$!
dump idle "$idle_start" "$idle_end" &
idle_job=$!
full_status=0
idle_status=0
wait "$full_job" || full_status=$?
wait "$idle_job" || idle_status=$?
[ "$full_status" -eq 0 ] || fail "full-load dump (log $out_dir/full.log)"
[ "$idle_status" -eq 0 ] || fail "idle dump (log $out_dir/idle.log)"
dumped=$(date +%s)
echo "IDLE_POWER dumps $((dumped - ran)) s, $(du -m "$out_dir/full.vcd" | cut -f1) MB and $(du -m "$out_dir/idle.vcd" | cut -f1) MB"

# POWER
power() {
  local window=$1
  WINDOW=$window NETLIST=$netlist SPEF=$spef SDC=$sdc BENCH_PERIOD_NS=$bench_period VCD=$out_dir/$window.vcd \
    REPORT=$out_dir/$window.power.rpt \
    THREADS=$((threads / 2)) openroad -no_init -no_splash -exit -threads $((threads / 2)) scripts/idle_power.tcl \
    >"$out_dir/$window.openroad.log" 2>&1
}

power full &
full_job=$!
power idle &
idle_job=$!
full_status=0
idle_status=0
wait "$full_job" || full_status=$?
wait "$idle_job" || idle_status=$?
grep -h "^POWER" "$out_dir/full.openroad.log" "$out_dir/idle.openroad.log" || true
[ "$full_status" -eq 0 ] || fail "full-load power (log $out_dir/full.openroad.log)"
[ "$idle_status" -eq 0 ] || fail "idle power (log $out_dir/idle.openroad.log)"
finished=$(date +%s)
echo "IDLE_POWER power $((finished - dumped)) s"

# VERDICT
result() {
  awk -v window="$1" '$1 == "POWER" && $2 == window { for (i = 3; i < NF; i++) if ($i == "cells_mw") value = $(i + 1) }
    END { if (value == "") exit 1; print value }' "$out_dir/$1.openroad.log"
}
full_mw=$(result full) || fail "no standard-cell power for the full-load window"
idle_mw=$(result idle) || fail "no standard-cell power for the idle window"
share_pct=$(awk -v full="$full_mw" -v idle="$idle_mw" 'BEGIN { if (full > 0) printf "%.2f", 100 * idle / full; else print "none" }')
[ "$share_pct" != none ] || fail "no standard-cell power at full load"

echo "IDLE_POWER full window $full_start to $full_end ns, idle window $idle_start to $idle_end ns"
echo "IDLE_POWER full_mw $full_mw idle_mw $idle_mw share_pct $share_pct limit_pct $limit_pct"
awk -v share="$share_pct" -v limit="$limit_pct" 'BEGIN { exit !(share <= limit) }' \
  || fail "idle standard-cell power is $share_pct% of full load, over $limit_pct%"
echo "IDLE_POWER PASS"
