#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

CAP_SCALE = 1.08
# Sign-off scales the capacitance of the kit's rules by these at its slow (max RC) and fast
# (min RC) corners, but reads a corner's own rules as given, so the raised rules are written
# once more for each of those corners with the same scale on every layer.
CORNER_SCALES = {"max": 1.12, "min": 0.88}
RAISED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
LIBERTY = KIT / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
TECH_LEF = KIT / "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
RCX_RULES = KIT / "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
WIRE_RC = Path(__file__).resolve().parent.parent / "flow/wire_rc.tcl"

# A delay cell passes its input unchanged like a buffer, but its unloaded delay is
# this many times that of the buffer family at the same drive.
DELAY_CELL_RATIO = 1.5


# LIBERTY
def liberty_groups(text, start=0, end=None):
    # (kind, name, body start, body end) of each group directly inside text[start:end]
    end = len(text) if end is None else end
    pattern = re.compile(r"([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"^\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else None


def table(text):
    loads = [float(value) for value in re.search(r"index_2\s*\(\"([^\"]*)\"", text).group(1).split(",")]
    rows = re.search(r"values\s*\((.*?)\);", text, re.S).group(1)
    first_row = [float(value) for value in re.findall(r"\"([^\"]*)\"", rows)[0].split(",")]
    return loads, first_row


def read_cells(path):
    text = path.read_text()
    library = next(liberty_groups(text))
    cells = {}
    for kind, name, body_start, body_end in liberty_groups(text, library[2], library[3]):
        if kind != "cell":
            continue
        body = text[body_start:body_end]
        groups = list(liberty_groups(body))
        if any(group[0] in ("ff", "latch", "statetable", "test_cell") for group in groups):
            continue
        pins = [group for group in groups if group[0] == "pin"]
        directions = [attribute(body[group[2]:group[3]], "direction") for group in pins]
        if sorted(directions) != ["input", "output"]:
            continue
        output = pins[directions.index("output")]
        input_name = pins[directions.index("input")][1]
        pin_body = body[output[2]:output[3]]
        function = attribute(pin_body, "function")
        if function is None or attribute(pin_body, "three_state") is not None:
            continue
        function = function.replace(" ", "").replace("(", "").replace(")", "")
        if function == input_name:
            sense = "identity"
        elif function in ("!" + input_name, input_name + "'"):
            sense = "inversion"
        else:
            continue
        timing = next(group for group in liberty_groups(pin_body) if group[0] == "timing")
        timing_body = pin_body[timing[2]:timing[3]]
        resistances = []
        intrinsic = []
        for arc in ("cell_rise", "cell_fall"):
            arc_group = next(group for group in liberty_groups(timing_body) if group[0] == arc)
            loads, delays = table(timing_body[arc_group[2]:arc_group[3]])
            resistances.append((delays[-1] - delays[-2]) / (loads[-1] - loads[-2]))
            intrinsic.append(delays[0])
        cells[name] = {
            "sense": sense,
            "family": attribute(body, "cell_footprint") or name,
            # kohm, from the delay slope against load at the sharpest input edge
            "resistance": sum(resistances) / 2,
            "intrinsic": sum(intrinsic) / 2,
        }
    return cells


def classify(cells):
    families = {}
    for name, cell in cells.items():
        families.setdefault((cell["sense"], cell["family"]), []).append(name)
    for members in families.values():
        members.sort(key=lambda name: cells[name]["resistance"], reverse=True)

    # The buffer family is the identity family with the shortest unloaded delay.
    identity = [key for key in families if key[0] == "identity"]
    if not identity:
        raise SystemExit("KIT UPDATE FAIL: no buffer in the Liberty file")
    buffer_key = min(identity, key=lambda key: min(cells[n]["intrinsic"] for n in families[key]))
    buffers = families[buffer_key]

    classes = {"buffer": [], "inverter": [], "delay cell": []}
    for key, members in sorted(families.items()):
        if key[0] == "inversion":
            classes["inverter"].append(members)
        elif key == buffer_key:
            classes["buffer"].append(members)
        else:
            weakest = members[0]
            reference = min(buffers, key=lambda name: abs(cells[name]["resistance"] - cells[weakest]["resistance"]))
            ratio = cells[weakest]["intrinsic"] / cells[reference]["intrinsic"]
            kind = "delay cell" if ratio >= DELAY_CELL_RATIO else "buffer"
            classes[kind].append(members)
    return classes, buffers


def banned_cells(cells):
    # The lowest drive of each family is banned. Its replacement is the next drive up in the
    # family, and for a delay family, whose only drive is banned, the weakest allowed buffer.
    classes, buffers = classify(cells)
    banned = {}
    for kind, families in classes.items():
        for members in families:
            weakest = members[0]
            allowed = [name for name in members[1:]
                       if cells[name]["resistance"] < cells[weakest]["resistance"]]
            banned[weakest] = {"kind": kind, "replacement": allowed[0] if allowed else None}
    allowed_buffers = [name for name in buffers if name not in banned]
    if not allowed_buffers:
        raise SystemExit("KIT UPDATE FAIL: the update bans every buffer")
    for entry in banned.values():
        if entry["replacement"] is None:
            entry["replacement"] = allowed_buffers[0]
    missing = [kind for kind in classes if not any(e["kind"] == kind for e in banned.values())]
    if missing:
        raise SystemExit("KIT UPDATE FAIL: no banned cell of class " + ", ".join(missing))
    return banned


# EXTRACTION RULES
def layer_numbers(tech_lef):
    # OpenRCX numbers the routing layers from 1 upwards in the technology LEF's order.
    numbers = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:3] == ["TYPE", "ROUTING", ";"]:
            numbers[layer] = len(numbers) + 1
    return numbers


def scale(value, factor):
    return repr(float(value) * factor)


def raise_rules(source, layers, factor):
    # A table row holds spacing, coupling capacitance, fringe capacitance and resistance.
    # RESOVER tables carry resistance only and stay as they are.
    out = []
    scaled = {}
    metal = None
    in_table = False
    for line in source.splitlines(keepends=True):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
            metal = int(words[1]) if words[2] != "RESOVER" else None
            heading = " ".join(words)
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and metal in layers and len(words) == 4:
            line = " ".join([words[0], scale(words[1], factor), scale(words[2], factor), words[3]]) + "\n"
            key = (metal, heading)
            scaled[key] = scaled.get(key, 0) + 1
        out.append(line)
    return "".join(out), scaled


# FLOW WIRE VALUES
def raise_wire_rc(source, layers, factor):
    # flow/wire_rc.tcl lists each layer as "LAYER resistance capacitance" inside wire_layers, and
    # the average signal and clock values as {resistance capacitance}. The averages stand for
    # Metal2 to Metal5, the routing layers, so they scale with them.
    out = []
    changed = []
    for line in source.splitlines(keepends=True):
        row = re.match(r"(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$", line)
        average = re.match(r"(\s*set\s+wire_(?:signal|clock)\s+\{\s*\S+\s+)(\S+)(\s*\}.*)$", line, re.S)
        if row and row.group(2) in layers:
            line = row.group(1) + row.group(2) + row.group(3) + row.group(4) + row.group(5) \
                + "%.6E" % (float(row.group(6)) * factor) + row.group(7)
            changed.append(line.strip())
        elif average:
            line = average.group(1) + "%.6E" % (float(average.group(2)) * factor) + average.group(3)
            changed.append(line.strip())
        out.append(line)
    return "".join(out), changed


def main():
    parser = argparse.ArgumentParser(description="Writes the kit update's banned cells, extraction rules "
                                     "and wire values from the installed kit.")
    parser.add_argument("--out", default="build/eco", help="folder for the banned list and raised views")
    parser.add_argument("--liberty", type=Path, default=LIBERTY)
    parser.add_argument("--rules", type=Path, default=RCX_RULES)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for path in (args.liberty, TECH_LEF, args.rules, WIRE_RC):
        if not path.is_file():
            raise SystemExit(f"KIT UPDATE FAIL: {path} not found")

    # BANNED CELLS
    cells = read_cells(args.liberty)
    banned = banned_cells(cells)
    with open(out / "banned_cells.txt", "w") as file:
        for name in sorted(banned):
            file.write(name + "\n")
    with open(out / "cell_swaps.txt", "w") as file:
        for name in sorted(banned):
            file.write(f"{name} {banned[name]['replacement']}\n")
    for name in sorted(banned):
        entry = banned[name]
        print(f"BANNED {name:24s} {entry['kind']:10s} drive {cells[name]['resistance']:.2f} kohm"
              f"  unloaded {1000 * cells[name]['intrinsic']:.0f} ps  -> {entry['replacement']}")

    # EXTRACTION RULES
    numbers = layer_numbers(TECH_LEF)
    missing = [layer for layer in RAISED_LAYERS if layer not in numbers]
    if missing:
        raise SystemExit("KIT UPDATE FAIL: no routing layer " + " ".join(missing) + " in " + str(TECH_LEF))
    raised_numbers = {numbers[layer] for layer in RAISED_LAYERS}
    rules, scaled = raise_rules(args.rules.read_text(), raised_numbers, CAP_SCALE)
    (out / "rcx_raised.rules").write_text(rules)
    names = {number: layer for layer, number in numbers.items()}
    for (metal, heading), rows in sorted(scaled.items()):
        print(f"RULES {names[metal]:7s} {heading:32s} {rows:3d} rows x{CAP_SCALE}")
    for number in sorted(raised_numbers):
        if not any(metal == number for metal, _ in scaled):
            raise SystemExit(f"KIT UPDATE FAIL: no capacitance table for {names[number]} in {args.rules}")

    # CORNER RULES
    every_metal = set(numbers.values())
    for corner, factor in CORNER_SCALES.items():
        corner_rules, corner_scaled = raise_rules(rules, every_metal, factor)
        if not corner_scaled:
            raise SystemExit(f"KIT UPDATE FAIL: no capacitance table scaled for the {corner} corner")
        (out / f"rcx_raised_{corner}.rules").write_text(corner_rules)
        print(f"RULES {corner} RC corner: {sum(corner_scaled.values())} rows in {len(corner_scaled)} tables "
              f"x{factor} on the raised rules, into rcx_raised_{corner}.rules")

    # FLOW WIRE VALUES
    wire_rc, changed = raise_wire_rc(WIRE_RC.read_text(), RAISED_LAYERS, CAP_SCALE)
    header = f"# Written by eco/kit_update.py from flow/wire_rc.tcl, Metal2 to Metal5 capacitance x{CAP_SCALE}\n"
    (out / "wire_rc.tcl").write_text(header + wire_rc)
    for line in changed:
        print("WIRE RC " + line)
    if len(changed) < len(RAISED_LAYERS) + 2:
        raise SystemExit(f"KIT UPDATE FAIL: {WIRE_RC} sets {len(changed)} of the wire values to raise")

    print(f"KIT UPDATE {len(banned)} cells banned, {sum(scaled.values())} capacitance rows in "
          f"{len(scaled)} tables and {len(changed)} wire values raised, in {out}")


if __name__ == "__main__":
    sys.exit(main())
