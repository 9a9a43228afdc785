#!/usr/bin/env bash
# Writes the three-level derivative's sources: revision 2 as make metal_src writes it, then the
# derivative's patch (LEVELS = 3, ID 0x45465703), with every case regenerated at three levels.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/efw3/src}
python=${PYTHON:-python3}

PYTHON=$python bash eco/metal_src.sh "$out" > /dev/null

# DERIVATIVE PATCHES
for name in eco/efw3.patch $(ls eco/efw3_*.patch 2>/dev/null || true); do
  patch -s -p1 -d "$out" < "$name"
done
if find "$out" -name '*.orig' -o -name '*.rej' | grep -q .; then
  echo "EFW3 SOURCES a patch left .orig or .rej files"
  exit 1
fi
if ! grep -q "parameter int LEVELS = 3" "$out/rtl/efw.sv"; then
  echo "EFW3 SOURCES the top does not default to three levels"
  exit 1
fi

# CASES
# The model takes the depth from the RTL top of the project, so it is given here.
scenarios=()
for scenario in "$out"/tests/cases/*.json; do
  scenarios+=("$scenario")
done
$python model/gen_vectors.py --levels 3 --revision 2 "${scenarios[@]}"
echo "EFW3 SOURCES written to $out"
