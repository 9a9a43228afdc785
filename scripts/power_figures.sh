#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "POWER FIGURES FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 NETLIST VIEWS_DIR"
netlist=$(realpath -m "$1")
views_dir=$(realpath -m "$2")
sdc=$(realpath -m "${FUNC_SDC:-constraints/func.sdc}")
out_dir=${OUT_DIR:-build/power/figures}
threads=${THREADS:-3}
corners="typ slow"
limit_pct=15

for corner in $corners; do
  [ -s "$views_dir/efw_$corner.spef" ] || fail "missing $views_dir/efw_$corner.spef (make views)"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

# DUMPS AND THE TYPICAL SHARE
# The idle share check simulates the workload and dumps both windows, which every corner reuses.
OUT_DIR=$out_dir/dumps THREADS=$threads scripts/idle_power.sh "$netlist" "$views_dir/efw_typ.spef" "$sdc" \
  >"$out_dir/idle_power.log" 2>&1 || { tail -n 5 "$out_dir/idle_power.log"; fail "idle power share (log $out_dir/idle_power.log)"; }
grep "^IDLE_POWER full_mw\|^IDLE_POWER PASS" "$out_dir/idle_power.log"

# SRAM READ DATA TOGGLES
for window in full idle; do
  python3 scripts/sram_dout_toggles.py "$out_dir/dumps/$window.vcd" A_DOUT "$out_dir/$window.toggles" \
    || fail "no read data toggles in the $window dump"
done

# POWER BY CORNER AND WINDOW
session() {
  local corner=$1 window=$2
  local status=0
  CORNER=$corner WINDOW=$window NETLIST=$netlist SPEF=$views_dir/efw_$corner.spef SDC=$sdc \
    VCD=$out_dir/dumps/$window.vcd TOGGLES=$out_dir/$window.toggles REPORT=$out_dir/${corner}_$window.power.rpt THREADS=1 \
    openroad -no_init -no_splash -exit -threads 1 scripts/idle_power.tcl >"$out_dir/${corner}_$window.log" 2>&1 || status=$?
  echo "$status" >"$out_dir/${corner}_$window.status"
}

for corner in $corners; do
  for window in full idle; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n || true
    done
    session "$corner" "$window" &
  done
done
wait

failed=""
for corner in $corners; do
  for window in full idle; do
    [ "$(cat "$out_dir/${corner}_$window.status")" = 0 ] || failed="$failed ${corner}_$window"
    grep "^POWER $window total_mw" "$out_dir/${corner}_$window.log" >"$out_dir/${corner}_$window.figures" || true
    [ -s "$out_dir/${corner}_$window.figures" ] || failed="$failed ${corner}_$window"
  done
done
[ -z "$failed" ] || fail "power runs$failed (logs in $out_dir)"

# The typical run here must repeat the idle share check's own figures.
typical=$(awk '{for (i = 1; i < NF; i++) if ($i == "cells_mw") print $(i + 1)}' "$out_dir/typ_full.figures")
checked=$(awk '$2 == "full_mw" {print $3}' "$out_dir/idle_power.log")
[ "$typical" = "$checked" ] || fail "typical full-load figure $typical mW differs from the idle share check's $checked mW"

# TABLE
figure() {
  awk -v name="$2" '{for (i = 1; i < NF; i++) if ($i == name) print $(i + 1)}' "$out_dir/$1.figures"
}
status=0
for corner in $corners; do
  full_cells=$(figure "${corner}_full" cells_mw)
  full_sram=$(figure "${corner}_full" macro_mw)
  full_estimate=$(figure "${corner}_full" read_data_estimate_mw)
  idle_cells=$(figure "${corner}_idle" cells_mw)
  idle_sram=$(figure "${corner}_idle" macro_mw)
  idle_leakage=$(figure "${corner}_idle" macro_leakage_mw)
  idle_estimate=$(figure "${corner}_idle" read_data_estimate_mw)
  echo
  echo "POWER FIGURES corner $corner (mW; routed netlist, extracted parasitics, workload windows)"
  awk -v fc="$full_cells" -v fs="$full_sram" -v fe="$full_estimate" -v ic="$idle_cells" -v is="$idle_sram" \
    -v il="$idle_leakage" -v ie="$idle_estimate" -v limit="$limit_pct" 'BEGIN {
      printf "  %-38s %10s %10s\n", "", "full load", "idle"
      printf "  %-38s %10.3f %10.3f\n", "standard cells", fc, ic
      printf "  %-38s %10.3f %10.3f\n", "SRAMs (Liberty internal and leakage)", fs, is
      printf "  %-38s %10.3f %10.3f\n", "SRAM read data nets (estimate)", fe, ie
      printf "  %-38s %10.4f\n", "SRAM leakage in the idle figure", il
      share = 100 * ic / fc
      printf "  idle share of standard-cell power %.2f%% (limit %d%%)\n", share, limit
      exit !(share <= limit)
    }' || status=1
done
[ "$status" -eq 0 ] || fail "idle standard-cell power over $limit_pct% of full load"
echo "POWER FIGURES PASS"
