#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LONG_STALLS FAIL $*"
  exit 1
}

usage="usage: $0 [--as-locked]"
variant=""
case $# in
  0) ;;
  1) [ "$1" = --as-locked ] || fail "$usage"; variant=locked ;;
  *) fail "$usage" ;;
esac
out_dir=${OUT_DIR:-build/sim/long_stalls${variant:+-$variant}}
library=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

# DESIGN_JSON names the revised block's sources, with their own bench and cases.
design_json=${DESIGN_JSON:-design.json}
read -r -a design < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
read -r -a bench < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
vectors=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' "$design_json")
recombine=""
bench_index=""
for index in "${!design[@]}"; do
  [ "$(basename "${design[$index]}")" != efw_recombine.sv ] || recombine=${design[$index]}
done
for index in "${!bench[@]}"; do
  [ "$(basename "${bench[$index]}")" != efw_tb.sv ] || bench_index=$index
done
[ -n "$recombine" ] || fail "efw_recombine.sv is not in the files of $design_json"
[ -n "$bench_index" ] || fail "efw_tb.sv is not in the bench files of $design_json"
bench_source=${bench[$bench_index]}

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

for input in "${design[@]}"; do
  [ -s "$input" ] || fail "missing or empty $input"
done

# MEMORY MODELS
# Every SRAM macro that the RTL names gets its model, the 2048x64 of the two-megapixel
# derivative as well as the 1024x64.
mapfile -t macros < <(grep -ohE "\bRM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist\b" "${design[@]}" | sort -u)
[ "${#macros[@]}" -gt 0 ] || fail "no SRAM macro in the RTL of $design_json"
macro_models=()
for macro in "${macros[@]}"; do
  macro_models+=("$library/sg13g2_sram/verilog/$macro.v")
done

for input in "${bench[@]}" tests/sink_stall_watch.sv "$vectors/stalls/beats.hex" \
  "${macro_models[@]}" "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$input" ] || fail "missing or empty $input"
done

depth=$(sed -n -E 's/^ *localparam int +DEPTH += *([0-9]+);.*/\1/p' "$recombine")
[[ $depth =~ ^[0-9]+$ ]] || fail "no single output FIFO DEPTH in $recombine"

rm -rf "$out_dir"
mkdir -p "$out_dir"

# BENCH COPY
# The sink declares its stall class with an initializer inside a forever loop, which makes it
# static: drawn once, it never picks a long stall. The copy declares it automatic and changes
# nothing else. --as-locked keeps the bench as it is.
pattern='^( *)int unsigned draw = next_random\(sink_random\) % 100;$'
matches=$(grep -c -E "$pattern" "$bench_source" || true)
[ "$matches" -eq 1 ] || fail "the sink's draw declaration matches $matches lines of $bench_source, expected one"
cp "$bench_source" "$out_dir/efw_tb.sv"
if [ -z "$variant" ]; then
  sed -i -E "s/$pattern/\\1automatic int unsigned draw = next_random(sink_random) % 100;/" "$out_dir/efw_tb.sv"
  changed=$(diff "$bench_source" "$out_dir/efw_tb.sv" | grep -c "^[<>]" || true)
  [ "$changed" -eq 2 ] || fail "the bench copy differs from $bench_source in other than the draw line"
fi
bench[bench_index]=$out_dir/efw_tb.sv

# CELL MODELS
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
  +define+OUTPUT_FIFO_DEPTH="$depth" --top-module efw_tb --Mdir "$out_dir/obj" -o bench \
  "$out_dir/clock_gate.v" "${macro_models[@]}" \
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${design[@]}" "${bench[@]}" \
  tests/sink_stall_watch.sv >"$out_dir/build.log" 2>&1 \
  || { tail -n 20 "$out_dir/build.log"; fail "Verilator build (log $out_dir/build.log)"; }

# RUNS
seeds=(1 2 3)
failed=()
for seed in "${seeds[@]}"; do
  log=$out_dir/stalls_seed_$seed.log
  if ! "$out_dir/obj/bench" +test=stalls +seed="$seed" +vectors="$vectors" "${clock_args[@]}" >"$log" 2>&1; then
    echo "stalls seed $seed: exit status not zero (log $log)"
    failed+=("$seed")
  elif ! grep -q "^BENCH PASS$" "$log" || grep -q "^BENCH FAIL\|^ERROR\|%Error\|Assertion failed" "$log"; then
    echo "stalls seed $seed: the bench failed (log $log)"
    failed+=("$seed")
  fi
done
[ "${#failed[@]}" -eq 0 ] || fail "the bench failed at stalls seed ${failed[*]} (logs in $out_dir)"

# VERDICT
longest=0
over_fifo=0
over_long=0
for seed in "${seeds[@]}"; do
  log=$out_dir/stalls_seed_$seed.log
  result=$(awk '
    $1 == "SINK_STALLS" && NF == 11 && $2 == "fifo_depth" && $4 == "stalls" && $6 == "longest" \
      && $8 == "over_fifo" && $10 == "over_200" { print $7, $9, $11; lines++ }
    END { exit lines != 1 }
  ' "$log") || fail "no single SINK_STALLS line at stalls seed $seed (log $log)"
  read -r run_longest run_over_fifo run_over_long <<<"$result"
  echo "stalls seed $seed: $(grep "^SINK_STALLS" "$log")"
  if [ "$run_longest" -gt "$longest" ]; then
    longest=$run_longest
  fi
  over_fifo=$((over_fifo + run_over_fifo))
  over_long=$((over_long + run_over_long))
done

summary="longest $longest cycles, $over_fifo stalls over the $depth-beat output FIFO, $over_long over 200 cycles"
[ "$over_long" -gt 0 ] || fail "no stall longer than 200 cycles with output pending at stalls seeds ${seeds[*]}: $summary"
echo "LONG_STALLS PASS every run passed the bench with the sink stalled: $summary"
