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
sram=RM_IHPSG13_1P_1024x64_c2_bm_bist
threads=${THREADS:-4}

read -r -a design < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

for input in "${design[@]}" "${bench[@]}" tests/sink_stall_watch.sv tests/cases/stalls/beats.hex \
  "$library/sg13g2_sram/verilog/$sram.v" "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$input" ] || fail "missing or empty $input"
done

depth=$(sed -n -E 's/^ *localparam int +DEPTH += *([0-9]+);.*/\1/p' rtl/efw_recombine.sv)
[[ $depth =~ ^[0-9]+$ ]] || fail "no single output FIFO DEPTH in rtl/efw_recombine.sv"

rm -rf "$out_dir"
mkdir -p "$out_dir"

# BENCH COPY
# The sink declares its stall class with an initializer inside a forever loop, which makes it
# static: drawn once, it never picks a long stall. The copy declares it automatic and changes
# nothing else. --as-locked keeps the bench as it is.
pattern='^( *)int unsigned draw = next_random\(sink_random\) % 100;$'
matches=$(grep -c -E "$pattern" tb/efw_tb.sv || true)
[ "$matches" -eq 1 ] || fail "the sink's draw declaration matches $matches lines of tb/efw_tb.sv, expected one"
cp tb/efw_tb.sv "$out_dir/efw_tb.sv"
if [ -z "$variant" ]; then
  sed -i -E "s/$pattern/\\1automatic int unsigned draw = next_random(sink_random) % 100;/" "$out_dir/efw_tb.sv"
  changed=$(diff tb/efw_tb.sv "$out_dir/efw_tb.sv" | grep -c "^[<>]" || true)
  [ "$changed" -eq 2 ] || fail "the bench copy differs from tb/efw_tb.sv in other than the draw line"
fi

copied=0
for index in "${!bench[@]}"; do
  if [ "${bench[$index]}" = tb/efw_tb.sv ]; then
    bench[index]=$out_dir/efw_tb.sv
    copied=1
  fi
done
[ "$copied" -eq 1 ] || fail "tb/efw_tb.sv is not in the bench files of design.json"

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
  "$out_dir/clock_gate.v" "$library/sg13g2_sram/verilog/$sram.v" \
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${design[@]}" "${bench[@]}" \
  tests/sink_stall_watch.sv >"$out_dir/build.log" 2>&1 \
  || { tail -n 20 "$out_dir/build.log"; fail "Verilator build (log $out_dir/build.log)"; }

# RUNS
seeds=(1 2 3)
failed=()
for seed in "${seeds[@]}"; do
  log=$out_dir/stalls_seed_$seed.log
  if ! "$out_dir/obj/bench" +test=stalls +seed="$seed" >"$log" 2>&1; then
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
