#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "VIEWS FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 SOURCE_DIR VIEWS_DIR"
source_dir=$1
views_dir=$2
work_dir=$views_dir/work
threads=${THREADS:-3}
export SOURCE_DIR=$source_dir VIEWS_DIR=$views_dir RCX_RULES=${RCX_RULES:-} FUNC_SDC=${FUNC_SDC:-constraints/func.sdc}

for input in "$source_dir/efw.odb" "$source_dir/efw.v" "$source_dir/efw.gds" "$FUNC_SDC" constraints/shift.sdc; do
  [ -s "$input" ] || fail "missing or empty $input"
done
[ -z "$RCX_RULES" ] || [ -s "$RCX_RULES" ] || fail "missing extraction rules $RCX_RULES"

rm -rf "$views_dir"
mkdir -p "$work_dir"

# COPIES
cp "$source_dir/efw.gds" "$source_dir/efw.v" "$views_dir/"

# ABSTRACT AND PARASITICS
VIEWS_STEP=extract openroad -no_init -no_splash -exit -threads 1 scripts/views.tcl >"$work_dir/extract.log" 2>&1 \
  || { tail -n 5 "$work_dir/extract.log"; fail "extraction (log $work_dir/extract.log)"; }
grep "^VIEWS" "$work_dir/extract.log"

# The SPEF header takes the commit's date instead of the run's, so that two builds of one commit
# give the same files.
epoch=${SOURCE_DATE_EPOCH:-$(git log -1 --format=%ct 2>/dev/null || true)}
if [ -n "$epoch" ]; then
  stamp=$(LC_ALL=C date -u -d "@$epoch" '+%H:%M:%S %A %B %d, %Y')
  for corner in slow typ fast; do
    sed -i "1,10s/^\*DATE .*/*DATE \"$stamp\"/" "$views_dir/efw_$corner.spef"
  done
fi

# PORT SLOPES, THEN CORNERS AND MODES
# One single-threaded session each, at most $threads at a time.
session() {
  local step=$1 mode=$2 corner=$3
  local status=0
  VIEWS_STEP=$step MODE=$mode CORNER=$corner openroad -no_init -no_splash -exit -threads 1 scripts/views.tcl \
    >"$work_dir/${step}_${mode}_$corner.log" 2>&1 || status=$?
  echo "$status" >"$work_dir/${step}_${mode}_$corner.status"
}

run_sessions() {
  local step=$1 modes=$2 mode corner status failed=""
  for mode in $modes; do
    for corner in slow typ fast; do
      while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n || true
      done
      session "$step" "$mode" "$corner" &
    done
  done
  wait
  for mode in $modes; do
    for corner in slow typ fast; do
      status=$(cat "$work_dir/${step}_${mode}_$corner.status" 2>/dev/null || echo none)
      grep -h "^VIEWS" "$work_dir/${step}_${mode}_$corner.log" || true
      [ "$status" = 0 ] || failed="$failed ${step}_${mode}_$corner"
    done
  done
  [ -z "$failed" ] || fail "sessions$failed (logs in $work_dir)"
}

run_sessions slopes func
run_sessions corner "func shift"

# SDC FOR EACH MODE
VIEWS_STEP=sdc openroad -no_init -no_splash -exit -threads 1 scripts/views.tcl >"$work_dir/sdc.log" 2>&1 \
  || { tail -n 5 "$work_dir/sdc.log"; fail "chip constraints (log $work_dir/sdc.log)"; }

for view in efw.gds efw.v efw.lef efw_slow.lib efw_typ.lib efw_fast.lib efw_slow.spef efw_typ.spef efw_fast.spef \
  efw_func.sdc efw_shift.sdc; do
  [ -s "$views_dir/$view" ] || fail "no $views_dir/$view"
  printf "VIEWS %-16s %12d bytes\n" "$view" "$(stat -c %s "$views_dir/$view")"
done
echo "VIEWS PASS $views_dir"
