#!/usr/bin/env bash
# Writes the revised block's sources into a folder of their own: copies of the RTL, the bench and
# the cases with the DONE change applied, and a design description that points at them.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/metal/src}
python=${PYTHON:-python3}

rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl tb "$out/"
cp -r tests/cases "$out/tests/"
cp design.json "$out/"

# PATCHES
patch -s -p1 -d "$out" < eco/done.patch
if [ -f eco/done_bench.patch ]; then
  patch -s -p1 -d "$out" < eco/done_bench.patch
fi
if find "$out" -name '*.orig' -o -name '*.rej' | grep -q .; then
  echo "METAL SOURCES a patch left .orig or .rej files"
  exit 1
fi

# CASES
# Revision 2 changes only status.hex, whose STATUS value gains DONE in every case that has a
# whole frame. Those cases are regenerated. regs has no whole frame, so no flush ends in it and
# its files are the same under both revisions.
cp eco/cases/*.json "$out/tests/cases/"
scenarios=()
for name in config config_old framing model_basic model_framing model_reset resets stalls stream workload; do
  scenarios+=("$out/tests/cases/$name.json")
done
for scenario in eco/cases/*.json; do
  scenarios+=("$out/tests/cases/$(basename "$scenario")")
done
$python model/gen_vectors.py --revision 2 "${scenarios[@]}"

# DESIGN DESCRIPTION
$python - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open(f"{out}/design.json"))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{out}/{name}" for name in design["bench"]["data"]]
# The bench reads tests/cases under the project root unless +vectors names another folder.
runs = design["bench"]["plusargs"] + ["+test=done"]
design["bench"]["plusargs"] = [f"{run} +vectors={out}/tests/cases" for run in runs]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PY
echo "METAL SOURCES written to $out"
