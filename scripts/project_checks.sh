#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 base|eco|metal|efw120|efw3|efw2mp SOURCE_DIR LOG_DIR"
[ $# -eq 3 ] || { echo "PROJECT CHECKS FAIL $usage"; exit 1; }
variant=$1
source_dir=$2
log_dir=$3
failed=""
case $variant in
  base|eco|metal|efw120|efw3|efw2mp) ;;
  *) echo "PROJECT CHECKS FAIL unknown variant $variant, $usage"; exit 1 ;;
esac
mkdir -p "$log_dir"

check() {
  local name=$1
  shift
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS $name: $(tail -n 1 "$log_dir/$name.log")"
  else
    echo "FAIL $name: $(tail -n 1 "$log_dir/$name.log")"
    failed="$failed $name"
  fi
}

# 120 MHZ GRADE AND DERIVATIVES
# Each reads its own settings, flow folder and functional SDC. FLOW_DIR and REPORT_SDC are set
# here because make exports the frozen design's to every recipe. The derivatives run at 103 MHz,
# so they keep the frozen design's functional SDC.
grade_dir=${GRADE_DIR:-build/efw120}
efw3_dir=${EFW3_DIR:-build/efw3}
efw2mp_dir=${EFW2MP_DIR:-build/efw2mp}
grade=()
case $variant in
  efw120)
    grade=(GRADE=efw120 FLOW_DIR="$grade_dir/flow" REPORT_SDC=constraints/efw120/func.sdc
      FUNC_SDC=constraints/efw120/func.sdc)
    ;;
  efw3)
    grade=(GRADE=efw3 FLOW_DIR="$efw3_dir/flow" REPORT_SDC=constraints/func.sdc FUNC_SDC=constraints/func.sdc)
    ;;
  efw2mp)
    grade=(GRADE=efw2mp FLOW_DIR="$efw2mp_dir/flow" REPORT_SDC=constraints/func.sdc FUNC_SDC=constraints/func.sdc)
    ;;
esac

# CLOCK TREE AND SCAN
check clock_skew env "${grade[@]}" ODB="$source_dir/efw.odb" SPEF="$source_dir/efw.spef" \
  openroad -no_init -no_splash -exit scripts/clock_skew.tcl
# The metal ECO lengthens two chains and writes its own chain list.
case $variant in
  metal)  chain_list=$source_dir/scan_chains.txt ;;
  efw120) chain_list=$grade_dir/flow/scan_chains.txt ;;
  efw3)   chain_list=$efw3_dir/flow/scan_chains.txt ;;
  efw2mp) chain_list=$efw2mp_dir/flow/scan_chains.txt ;;
  *)      chain_list=${FLOW_DIR:-build/flow}/scan_chains.txt ;;
esac
check scan_shift env OUT_DIR="build/sim/scan_shift-$variant" \
  scripts/scan_shift.sh "$source_dir/efw.odb" "$chain_list"

# NETLIST
revision=()
case $variant in
  metal)  revision=(EXPECT_ID=45465702 DESIGN_JSON="${METAL_DIR:-build/metal}/src/design.json") ;;
  efw120) revision=(EXPECT_ID=45465702 DESIGN_JSON="$grade_dir/src/design.json") ;;
  efw3)   revision=(EXPECT_ID=45465703 DESIGN_JSON="$efw3_dir/src/design.json") ;;
  efw2mp) revision=(EXPECT_ID=45465704 DESIGN_JSON="$efw2mp_dir/src/design.json") ;;
esac
check xcheck env "${revision[@]}" OUT_DIR="build/sim/xcheck-$variant" scripts/xcheck.sh netlist "$source_dir/efw.v"
check gated_flops env "${grade[@]}" NETLIST="$source_dir/efw.v" openroad -no_init -no_splash -exit scripts/gated_flops.tcl
# Kit-update banned cells, as make efw3 checks them
if [ "$variant" = efw3 ] || [ "$variant" = efw2mp ]; then
  check banned_cells "${PYTHON_EXE:-python3}" eco/check_banned.py "$source_dir/efw.v" \
    "${ECO_DIR:-build/eco}/banned_cells.txt"
fi

# LAYOUT
check topmetal2 "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py "$source_dir/efw.gds" efw
check antenna_strict env OUT_DIR="build/signoff/antenna_strict-$variant" \
  scripts/antenna_strict.sh "$source_dir/efw.gds" efw

# POWER
check idle_power env "${revision[@]}" "${grade[@]}" OUT_DIR="build/power/idle-$variant" \
  scripts/idle_power.sh "$source_dir/efw.v" "$source_dir/efw.spef"

# CLOCK GATING
# The kit-update ECO changes no RTL, so the RTL and the synthesized netlist are checked with the
# frozen design only. The metal ECO's revised RTL and its synthesis are checked with it. The
# 120 MHz grade and the three-level derivative are each checked on their own copies and
# synthesis, and with their own bench for the long sink stalls.
check gate_idle env "${revision[@]}" OUT_DIR="build/sim/gate_idle-$variant" scripts/gate_idle.sh netlist "$source_dir/efw.v"
if [ "$variant" = base ]; then
  check gate_idle_rtl env OUT_DIR=build/sim/gate_idle-rtl scripts/gate_idle.sh rtl
  check long_stalls env OUT_DIR=build/sim/long_stalls scripts/long_stalls.sh
  check gate_idle_synth env OUT_DIR=build/sim/gate_idle-synth \
    scripts/gate_idle.sh netlist "${SYNTH_DIR:-build/synth}/efw.v"
fi
if [ "$variant" = metal ]; then
  check gate_idle_rtl env "${revision[@]}" OUT_DIR=build/sim/gate_idle-metal-rtl scripts/gate_idle.sh rtl
  check gate_idle_synth env "${revision[@]}" OUT_DIR=build/sim/gate_idle-metal-synth \
    scripts/gate_idle.sh netlist "${METAL_DIR:-build/metal}/synth/efw.v"
fi
if [ "$variant" = efw120 ]; then
  check gate_idle_rtl env "${revision[@]}" OUT_DIR=build/sim/gate_idle-efw120-rtl scripts/gate_idle.sh rtl
  check long_stalls env DESIGN_JSON="$grade_dir/src/design.json" OUT_DIR=build/sim/long_stalls-efw120 \
    scripts/long_stalls.sh
  check gate_idle_synth env "${revision[@]}" OUT_DIR=build/sim/gate_idle-efw120-synth \
    scripts/gate_idle.sh netlist "$grade_dir/synth/efw.v"
fi
if [ "$variant" = efw3 ]; then
  check gate_idle_rtl env "${revision[@]}" OUT_DIR=build/sim/gate_idle-efw3-rtl scripts/gate_idle.sh rtl
  check long_stalls env DESIGN_JSON="$efw3_dir/src/design.json" OUT_DIR=build/sim/long_stalls-efw3 \
    scripts/long_stalls.sh
  check gate_idle_synth env "${revision[@]}" OUT_DIR=build/sim/gate_idle-efw3-synth \
    scripts/gate_idle.sh netlist "$efw3_dir/synth/efw.v"
fi
if [ "$variant" = efw2mp ]; then
  check gate_idle_rtl env "${revision[@]}" OUT_DIR=build/sim/gate_idle-efw2mp-rtl scripts/gate_idle.sh rtl
  check long_stalls env DESIGN_JSON="$efw2mp_dir/src/design.json" OUT_DIR=build/sim/long_stalls-efw2mp \
    scripts/long_stalls.sh
  check gate_idle_synth env "${revision[@]}" OUT_DIR=build/sim/gate_idle-efw2mp-synth \
    scripts/gate_idle.sh netlist "$efw2mp_dir/synth/efw.v"
fi

if [ -n "$failed" ]; then
  echo "PROJECT CHECKS FAIL ($variant):$failed"
  exit 1
fi
echo "PROJECT CHECKS PASS ($variant)"
