#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "MODEL CHECK FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: $0 VIEWS_DIR [MODEL_DIR]"
views_dir=$1
model_dir=${2:-$1}
out_dir=${OUT_DIR:-build/model_check}
threads=${THREADS:-3}
corners=${CORNERS:-slow typ fast}
# The hold uncertainty of the block's clocks, so that a model error within it is covered by margin
# that the constraints already carry.
tolerance=${TOLERANCE:-0.05}

for corner in $corners; do
  for input in "$views_dir/efw.v" "$views_dir/efw.lef" "$views_dir/efw_$corner.spef" "$views_dir/efw_func.sdc" \
    "$model_dir/efw_$corner.lib"; do
    [ -s "$input" ] || fail "missing or empty $input"
  done
done
rm -rf "$out_dir"

# BLOCK AND MODEL SESSIONS
session() {
  local step=$1 corner=$2
  local status=0
  mkdir -p "$out_dir/$corner"
  CHECK_STEP=$step CORNER=$corner OUT_DIR=$out_dir/$corner NETLIST=$views_dir/efw.v SPEF=$views_dir/efw_$corner.spef \
    ABSTRACT=$views_dir/efw.lef MODEL=$model_dir/efw_$corner.lib CHIP_SDC=$views_dir/efw_func.sdc \
    openroad -no_init -no_splash -exit -threads 1 scripts/model_check.tcl >"$out_dir/$corner/$step.log" 2>&1 || status=$?
  echo "$status" >"$out_dir/$corner/$step.status"
}

for corner in $corners; do
  for step in flat model; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n || true
    done
    session "$step" "$corner" &
  done
done
wait

# COMPARISON
failed=""
for corner in $corners; do
  ran=yes
  for step in flat model; do
    if [ "$(cat "$out_dir/$corner/$step.status")" != 0 ]; then
      tail -n 3 "$out_dir/$corner/$step.log"
      failed="$failed $corner/$step"
      ran=no
    fi
  done
  [ "$ran" = yes ] || continue
  CHECK_STEP=compare CORNER=$corner OUT_DIR=$out_dir/$corner TOLERANCE=$tolerance \
    openroad -no_init -no_splash -exit -threads 1 scripts/model_check.tcl >"$out_dir/$corner/compare.log" 2>&1 \
    || failed="$failed $corner"
  grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^license\|^$" "$out_dir/$corner/compare.log" || true
done
[ -z "$failed" ] || fail "$failed"
echo "MODEL CHECK PASS"
