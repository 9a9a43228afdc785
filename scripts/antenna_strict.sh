#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "ANTENNA_STRICT FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 GDS TOPCELL"
gds=$(realpath -m "$1")
top_cell=$2
out_dir=$(realpath -m "${OUT_DIR:-build/signoff/antenna_strict}")
threads=${THREADS:-2}
time_limit_min=${TIME_LIMIT_MIN:-120}
python=${PYTHON_EXE:-python3}
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -s "$gds" ] || fail "missing or empty $gds"
[ -s "$decks/antenna.drc" ] || fail "missing $decks/antenna.drc"
command -v klayout >/dev/null || fail "klayout not on PATH"

rm -rf "$out_dir"
mkdir -p "$out_dir"
deck=$out_dir/strict.drc
report=$out_dir/antenna.lyrdb
log=$out_dir/klayout.log

# STRICT DECK
# The kit's deck takes any diode on the finished net as protection, and so misses a gate whose
# diode is joined only by a higher metal. The copy made here counts a layer's area unless a
# diode is already joined at that layer, and applies the limit without diode everywhere.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$deck"

# A kit update that moves these lines would leave the plain deck, so each edit is looked for.
grep -q "put('has_diode', 0)" "$deck" || fail "strict deck: the diode flag edit did not apply"
grep -q '{ "d" => diode, var =>' "$deck" || fail "strict deck: the per-layer diode edit did not apply"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$deck" || fail "strict deck: the per-layer area edit did not apply"
grep -q "^script_dir = '$decks'" "$deck" || fail "strict deck: the rule value folder edit did not apply"

# DECK RUN
start=$(date +%s)
status=0
timeout -k 60 "${time_limit_min}m" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$report" -rd log=/dev/null -rd threads="$threads" >"$log" 2>&1 || status=$?
echo "ANTENNA_STRICT klayout $(( $(date +%s) - start )) s, $threads threads, exit $status"
# klayout can ignore the first signal while it computes, hence the kill a minute later (137).
[ "$status" -ne 124 ] && [ "$status" -ne 137 ] || fail "klayout stopped after $time_limit_min minutes (log $log)"
[ "$status" -eq 0 ] || { tail -n 20 "$log"; fail "klayout exit $status (log $log)"; }
grep -q "Executing rule Ant.i" "$log" || fail "the deck did not reach its last rule (log $log)"
[ -s "$report" ] || fail "no report $report"

# REPORT
"$python" - "$report" <<'PY'
import re
import sys
import xml.etree.ElementTree as ElementTree

# The closing notes let an antenna ratio up to 220 stand against the kit's limit of 200. We
# apply that to the cumulative metal rules (Ant.b), whose markers carry the ratio, and only
# where the report gives the limit as 200. Any other marker, or one without a ratio, fails.
LIMIT = 200.0
ALLOWED = 220.0

METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METAL_RATIO]
            + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIA_RATIO])


def stop(message):
    print(f"ANTENNA_STRICT FAIL {message}")
    sys.exit(1)


try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except ElementTree.ParseError as error:
    stop(f"unreadable report: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    stop("the report has no categories or items")

limits = {}
for category in root.iter("category"):
    name = category.findtext("name", "").strip("'")
    match = re.search(r"(\d+(?:\.\d+)?)\.?$", category.findtext("description", "").strip())
    if name:
        limits[name] = float(match.group(1)) if match else None
missing = [name for name in EXPECTED if name not in limits]
if missing:
    stop("rules missing from the report: " + " ".join(missing))

gates = {}
for item in root.find("items").findall("item"):
    rule = item.findtext("category", "").strip("'")
    if rule not in limits:
        stop(f"marker of an unknown rule {rule!r}")
    values = {}
    polygon = None
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif text.startswith("polygon: ") or text.startswith("box: "):
            polygon = text
        else:
            stop(f"unparsed value {text!r} in a marker of {rule}")
    if polygon is None:
        stop(f"a marker of {rule} has no shape")
    points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[0-9.]+,-?[0-9.]+", polygon)]
    if not points:
        stop(f"unparsed shape {polygon!r}")
    where = (round(sum(x for x, _ in points) / len(points), 3), round(sum(y for _, y in points) / len(points), 3))

    kind, _, layer = rule.partition("_")
    key = METAL_RATIO.get(layer) if kind in ("Ant.b", "Ant.e") else VIA_RATIO.get(layer)
    ratio = values.get(key) if key else None
    stands = kind == "Ant.b" and limits[rule] == LIMIT and ratio is not None and ratio <= ALLOWED
    gate = gates.setdefault(where, {"rules": [], "worst": None, "over": False})
    gate["rules"].append(rule)
    if ratio is not None and (gate["worst"] is None or ratio > gate["worst"][1]):
        gate["worst"] = (rule, ratio)
    gate["over"] = gate["over"] or not stands

markers = sum(len(gate["rules"]) for gate in gates.values())
order = {layer: index for index, layer in enumerate(list(METAL_RATIO) + list(VIA_RATIO))}
over = 0
for (x, y), gate in sorted(gates.items(), key=lambda entry: -entry[1]["worst"][1] if entry[1]["worst"] else 0):
    over += gate["over"]
    first = min(gate["rules"], key=lambda rule: order.get(rule.partition("_")[2], -1))
    worst = f"worst {gate['worst'][0]} ratio {gate['worst'][1]:.1f}" if gate["worst"] else "no ratio"
    verdict = "OVER" if gate["over"] else f"within {ALLOWED:g}"
    print(f"ANTENNA_STRICT gate at ({x:.3f}, {y:.3f}) um: from {first}, {len(gate['rules'])} markers, {worst}, {verdict}")
print(f"ANTENNA_STRICT total: {markers} markers on {len(gates)} gates, {over} over the allowance")
if over:
    stop(f"{over} gates over an antenna ratio of {ALLOWED:g} or with a marker that has no allowance")
print("ANTENNA_STRICT PASS")
PY
