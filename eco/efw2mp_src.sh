#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/efw2mp/src}
python=${PYTHON:-python3}
width=1920
lines_max=1088

PYTHON=$python bash eco/efw3_src.sh "$out" > /dev/null

# DERIVATIVE PATCHES
patch -s -p1 -d "$out" < eco/efw2mp.patch
patch -s -p1 -d "$out" < eco/efw2mp_bench.patch
if find "$out" -name '*.orig' -o -name '*.rej' | grep -q .; then
  echo "EFW2MP SOURCES a patch left .orig or .rej files"
  exit 1
fi
if ! grep -qE "LINE_WIDTH += *$width;" "$out/rtl/efw_pkg.sv"; then
  echo "EFW2MP SOURCES the package does not set LINE_WIDTH = $width"
  exit 1
fi
if ! grep -qE "LINES_MAX += *$lines_max;" "$out/rtl/efw_pkg.sv"; then
  echo "EFW2MP SOURCES the package does not set LINES_MAX = $lines_max"
  exit 1
fi

# CASES
# The derivative's own scenarios give cuts and line errors in rows and columns, and the stream
# case is a frame of the largest height. They replace the copies of the same name, and the
# other cases are regenerated from their released scenarios at the new width.
rm -rf "$out/tests/cases/efw2mp"
cp tests/cases/efw2mp/*.json "$out/tests/cases/"
scenarios=()
for scenario in "$out"/tests/cases/*.json; do
  scenarios+=("$scenario")
done
$python model/gen_vectors.py --levels 3 --revision 2 --width "$width" --lines-max "$lines_max" "${scenarios[@]}"

# DESIGN DESCRIPTION
# The macros are those that the patched RTL names, so the alignment buffer's 2048x64 joins the
# 1024x64 of the line buffers.
$python - "$out" <<'PY'
import json, re, sys
from pathlib import Path
out = sys.argv[1]
design = json.load(open(f"{out}/design.json"))
text = "".join(Path(name).read_text() for name in design["files"])
design["macros"] = sorted(set(re.findall(r"\bRM_IHPSG13_1P_\w+_bm_bist\b", text)))
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PY
echo "EFW2MP SOURCES written to $out"
