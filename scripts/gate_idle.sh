#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "GATE_IDLE FAIL $*"
  exit 1
}

usage="usage: $0 rtl [SOURCE_ROOT] | $0 netlist NETLIST"
[ $# -ge 1 ] && [ $# -le 2 ] || fail "$usage"
mode=$1
out_dir=${OUT_DIR:-build/sim/gate_idle-$mode}
library=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

# DESIGN_JSON names the revised block's sources, with their own bench and cases.
design_json=${DESIGN_JSON:-design.json}
read -r -a bench < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
vectors=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' "$design_json")

# BENCH CLOCK
# A speed grade's bench runs carry its core clock period, and every run here takes it as well.
# Without one the bench keeps its own period.
period=$(python3 -c 'import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
periods = {next((arg.split("=", 1)[1] for arg in run.split() if arg.startswith("+period_ns=")), "") for run in runs}
print(periods.pop() if len(periods) == 1 else "several")' "$design_json")
[ "$period" != several ] || fail "the bench runs in $design_json differ in +period_ns"
clock_args=()
[ -z "$period" ] || clock_args=("+period_ns=$period")

case $mode in
  rtl)
    source_root=$(realpath -m "${2:-.}")
    read -r -a design < <(python3 -c 'import json, sys
print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[2]))["files"]))' "$source_root" "$design_json")
    tests=("workload" "stalls +seed=1" "stalls +seed=2" "stalls +seed=3" "regs" "framing" "config" "resets +seed=1")
    ;;
  netlist)
    [ $# -eq 2 ] || fail "$usage"
    design=("$(realpath -m "$2")")
    grep -q "^module efw" "${design[0]}" || fail "${design[0]} has no module efw"
    tests=("workload" "regs")
    ;;
  *)
    fail "$usage"
    ;;
esac

# PYRAMID DEPTH
# The level-2 line buffer puts a tenth SRAM on the coarse memory gate. The depth is read from
# the RTL top that DESIGN_JSON names, also for a netlist, so that the count is not taken from the
# netlist under test.
top_source=$(python3 -c 'import json, os, sys
print(*[name for name in json.load(open(sys.argv[1]))["files"] if os.path.basename(name) == "efw.sv"])' "$design_json")
[ -n "$top_source" ] || fail "efw.sv is not in the files of $design_json"
[ "$mode" = netlist ] || top_source=$source_root/$top_source
[ -s "$top_source" ] || fail "missing or empty $top_source"
levels=$(sed -n -E 's/^ *parameter int +LEVELS *= *([0-9]+).*/\1/p' "$top_source")
case $levels in
  2) coarse_srams=2 ;;
  3) coarse_srams=3 ;;
  *) fail "no LEVELS of 2 or 3 in $top_source" ;;
esac

# MEMORY MACROS
# The macros and the alignment buffer's SRAM count are read from the RTL as well. The alignment
# buffer is three 1024x64, or two 2048x64 in the two-megapixel derivative.
rtl_files=()
for name in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json"); do
  if [ "$mode" = netlist ]; then
    rtl_files+=("$name")
  else
    rtl_files+=("$source_root/$name")
  fi
done
for input in "${rtl_files[@]}"; do
  [ -s "$input" ] || fail "missing or empty $input"
done
mapfile -t macros < <(grep -ohE "\bRM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist\b" "${rtl_files[@]}" | sort -u)
[ "${#macros[@]}" -gt 0 ] || fail "no SRAM macro in the RTL of $design_json"
align_srams=3
for macro in "${macros[@]}"; do
  [ "$macro" != RM_IHPSG13_1P_2048x64_c2_bm_bist ] || align_srams=2
done
srams=$((4 + coarse_srams + align_srams))
macro_models=()
for macro in "${macros[@]}"; do
  macro_models+=("$library/sg13g2_sram/verilog/$macro.v")
done

for input in "${design[@]}" "${bench[@]}" tests/clock_gate_idle.sv "$vectors/workload/beats.hex" \
  "$library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "${macro_models[@]}" "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$input" ] || fail "missing or empty $input"
done

rm -rf "$out_dir"
mkdir -p "$out_dir"

# CELL MODELS
# Yosys writes the netlist's cells from the typical Liberty but leaves out the clock gate, which
# gets its own model. The RTL instantiates only the clock gate and the SRAM.
models=("$out_dir/clock_gate.v")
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
if [ "$mode" = netlist ]; then
  yosys -q -l "$out_dir/cells.log" -p "
    read_liberty -ignore_miss_func $library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $out_dir/cells.v" || fail "cell models (log $out_dir/cells.log)"
  models+=("$out_dir/cells.v")
fi

# BUILD
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module efw_tb --Mdir "$out_dir/obj" -o bench \
  "${models[@]}" "${macro_models[@]}" \
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${design[@]}" "${bench[@]}" \
  tests/clock_gate_idle.sv >"$out_dir/build.log" 2>&1 \
  || { tail -n 20 "$out_dir/build.log"; fail "Verilator build (log $out_dir/build.log)"; }

# RUNS
run() {
  local log=$out_dir/$(tr ' +=' '_' <<<"$1").log
  # shellcheck disable=SC2086
  "$out_dir/obj/bench" +test=$1 +vectors="$vectors" "${clock_args[@]}" >"$log" 2>&1 || { echo "exit $? (log $log)"; return 1; }
  grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL\|^ERROR\|%Error\|Assertion failed" "$log" \
    || { echo "the bench failed (log $log)"; return 1; }
}

pids=()
for test in "${tests[@]}"; do
  run "$test" &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ "$status" -eq 0 ] || fail "a run failed"

# VERDICT
# The plan closes every root gate and every SRAM clock from the sixth quiet edge on, and through
# the whole idle window of the workload run. Leaf gates on an ungated clock (the register port)
# may still open, and those below a closed root gate see no clock. A named gate or SRAM that
# never rose in a run means that its probe watches the wrong net.
verdict() {
  local log=$1
  awk -v mode="$mode" -v log_name="$log" -v coarse_srams="$coarse_srams" -v align_srams="$align_srams" \
    -v srams_expected="$srams" '
    BEGIN {
      split("u_gate_if u_gate_front u_gate_front_mem u_gate_coarse u_gate_coarse_mem u_gate_weight u_gate_out u_gate_out_mem", roots, " ")
      for (i in roots) want[roots[i]] = 1
      want["sram_front_mem"] = 4
      want["sram_coarse_mem"] = coarse_srams
      want["sram_out_mem"] = align_srams
    }
    $1 == "GATE_WATCH" && NF == 13 && $2 == "gate_cells" && $6 == "srams" && $8 == "closed_cycles" && $10 == "idle_cycles" {
      watch++; gates = $3; srams = $7; closed = $9; idle = $11
      next
    }
    $1 == "GATE" && NF == 12 && $3 == "cells" && $5 == "edges" && $7 == "closed_edges" && $11 == "idle_edges" {
      seen[$2] = 1
      if ($2 == "leaf") next
      if (!($2 in want)) { print "GATE_IDLE " log_name ": unexpected group " $2; bad++; next }
      if ($4 != want[$2]) { print "GATE_IDLE " log_name ": " $2 " has " $4 " cells, expected " want[$2]; bad++ }
      if ($6 == 0) { print "GATE_IDLE " log_name ": " $2 " never rose in the run"; bad++ }
      if ($8 != 0) { print "GATE_IDLE " log_name ": " $2 " rose " $8 " times with every root gate due closed"; bad++ }
      if ($12 != 0) { print "GATE_IDLE " log_name ": " $2 " rose " $12 " times in the idle window"; bad++ }
      next
    }
    $1 == "GATE" { print "GATE_IDLE " log_name ": unreadable line: " $0; bad++ }
    END {
      if (watch != 1) { print "GATE_IDLE " log_name ": no GATE_WATCH line"; exit 1 }
      for (name in want) if (!(name in seen)) { print "GATE_IDLE " log_name ": no line for " name; bad++ }
      if (mode == "rtl" && (gates != 8 || ("leaf" in seen))) { print "GATE_IDLE " log_name ": " gates " gate cells in the RTL, expected 8"; bad++ }
      if (mode == "netlist" && !("leaf" in seen)) { print "GATE_IDLE " log_name ": no leaf gate in the netlist"; bad++ }
      if (srams != srams_expected) { print "GATE_IDLE " log_name ": " srams " SRAMs, expected " srams_expected; bad++ }
      if (closed == 0) { print "GATE_IDLE " log_name ": no closed cycle in the run"; bad++ }
      if (log_name ~ /workload/ && idle == 0) { print "GATE_IDLE " log_name ": no idle window in the workload run"; bad++ }
      exit bad > 0
    }
  ' "$log"
}

for test in "${tests[@]}"; do
  log=$out_dir/$(tr ' +=' '_' <<<"$test").log
  grep "^GATE" "$log" || true
  verdict "$log" || status=1
done
[ "$status" -eq 0 ] || fail "a root gate or SRAM clock ran while the plan has it closed, or a probe is missing"
echo "GATE_IDLE PASS $mode: every root gate and SRAM clock closed from the sixth quiet edge on and through the idle window"
