#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

USAGE = "check_rules.py KIT_RULES RAISED_RULES TECH_LEF [--scale 1.08] [--layers Metal2 ...]"


def routing_layers(tech_lef):
    order = []
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer not in order:
            order.append(layer)
    return {name: index + 1 for index, name in enumerate(order)}


def close(value, expected):
    return math.isclose(value, expected, rel_tol=1e-9, abs_tol=1e-18)


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("kit")
    parser.add_argument("raised")
    parser.add_argument("tech_lef")
    parser.add_argument("--scale", type=float, default=1.08)
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"])
    args = parser.parse_args()

    for path in (args.kit, args.raised, args.tech_lef):
        if not Path(path).is_file():
            print(f"RULES FAIL: {path} not found")
            return 1
    numbers = routing_layers(args.tech_lef)
    unknown = [layer for layer in args.layers if layer not in numbers]
    if unknown:
        print("RULES FAIL: not routing layers in the technology LEF: " + " ".join(unknown))
        return 1
    raised_metals = {numbers[layer]: layer for layer in args.layers}

    kit_lines = Path(args.kit).read_text().splitlines()
    raised_lines = Path(args.raised).read_text().splitlines()
    problems = []
    if len(kit_lines) != len(raised_lines):
        problems.append(f"{len(raised_lines)} lines against the kit's {len(kit_lines)}")

    # TABLE BY TABLE
    metal = None
    resistance_only = False
    in_table = False
    scaled = {layer: 0 for layer in args.layers}
    unchanged = 0
    for number, (kit, raised) in enumerate(zip(kit_lines, raised_lines), start=1):
        words = kit.split()
        if words[:1] == ["Metal"] and len(words) >= 3 and words[1].isdigit():
            metal = int(words[1])
            resistance_only = words[2] == "RESOVER"
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and metal in raised_metals and not resistance_only:
            try:
                old = [float(word) for word in words]
                new = [float(word) for word in raised.split()]
            except ValueError:
                problems.append(f"line {number}: unparsed row '{raised}'")
                continue
            if len(old) != 4 or len(new) != 4:
                problems.append(f"line {number}: {len(new)} columns, 4 expected")
                continue
            if old[0] != new[0] or old[3] != new[3]:
                problems.append(f"line {number}: spacing or resistance changed: '{kit}' -> '{raised}'")
            for column, name in ((1, "coupling"), (2, "fringe")):
                if not close(new[column], old[column] * args.scale):
                    ratio = new[column] / old[column] if old[column] else float("nan")
                    problems.append(f"line {number}: {raised_metals[metal]} {name} {old[column]} -> "
                                    f"{new[column]} (x{ratio:.6f}, x{args.scale} expected)")
                elif old[column] != 0:
                    scaled[raised_metals[metal]] += 1
            continue
        if kit != raised:
            problems.append(f"line {number}: changed outside the raised capacitance: '{kit}' -> '{raised}'")
        else:
            unchanged += 1

    for layer, count in scaled.items():
        if count == 0:
            problems.append(f"no capacitance value of {layer} was scaled")
    if problems:
        for problem in problems[:20]:
            print("  " + problem)
        print(f"RULES FAIL: {len(problems)} differences from the kit's rules scaled by {args.scale} on "
              + " ".join(args.layers))
        return 1
    counts = ", ".join(f"{layer} {count}" for layer, count in scaled.items())
    print(f"RULES PASS: capacitance values x{args.scale} ({counts}), {unchanged} other lines unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
