#!/usr/bin/env bash
# Writes the 120 MHz grade's sources: revision 2 as make metal_src writes it, then the grade's own
# timing patch, with a design description at the grade's clock periods.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/efw120/src}
timing_patch=eco/efw120_timing.patch
python=${PYTHON:-python3}

PYTHON=$python bash eco/metal_src.sh "$out" > /dev/null

# TIMING PATCH
if [ -f "$timing_patch" ]; then
  patch -s -p1 -d "$out" < "$timing_patch"
  if find "$out" -name '*.orig' -o -name '*.rej' | grep -q .; then
    echo "GRADE SOURCES the timing patch left .orig or .rej files"
    exit 1
  fi
fi

# DESIGN DESCRIPTION
$python - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open(f"{out}/design.json"))
periods = {"clk": 8.333, "s_axil_aclk": 16.666}
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]
design["flow"]["sdc"] = ["constraints/efw120/flow.sdc"]
# The bench's clocks run at the grade's period.
design["bench"]["plusargs"] = [f"{run} +period_ns=8.333" for run in design["bench"]["plusargs"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PY
echo "GRADE SOURCES written to $out"
