import re
import sys

SCALES = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

vcd_name, macro_cell_port, out_name = sys.argv[1:4]
scopes = []
ids = {}
scale = None
first = last = None
previous = {}
toggles = {}

with open(vcd_name) as vcd:
    # HEADER
    for line in vcd:
        words = line.split()
        if words[:1] == ["$timescale"]:
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            if match:
                scale = int(match.group(1)) * SCALES[match.group(2)]
        if words[:2] == ["$scope", "module"]:
            scopes.append(words[2])
        elif words[:1] == ["$upscope"]:
            scopes.pop()
        elif words[:1] == ["$var"] and words[4] == macro_cell_port and len(words) > 5 and words[5].startswith("["):
            # The macro's own port, one scope below the design; its model repeats it one level down.
            if len(scopes) == 3 and words[3] not in ids.values():
                ids[scopes[-1]] = words[3]
        elif "$enddefinitions" in line:
            break
    if scale is None:
        sys.exit("no timescale in %s" % vcd_name)
    if not ids:
        sys.exit("no %s port of a macro in %s" % (macro_cell_port, vcd_name))
    watched = {code: instance for instance, code in ids.items()}
    for instance in ids:
        toggles[instance] = [0] * 64

    # VALUE CHANGES
    for line in vcd:
        if line[0] == "#":
            time = int(line[1:])
            if first is None:
                first = time
            last = time
        elif line[0] == "b":
            value, code = line[1:].split()
            if code not in watched:
                continue
            if "x" in value or "z" in value:
                sys.exit("unknown value on %s at %s" % (watched[code], last))
            bits = int(value, 2)
            if code in previous:
                changed = bits ^ previous[code]
                counts = toggles[watched[code]]
                while changed:
                    low = changed & -changed
                    counts[low.bit_length() - 1] += 1
                    changed ^= low
            previous[code] = bits

window_ns = (last - first) * scale
if window_ns <= 0:
    sys.exit("empty window in %s" % vcd_name)
with open(out_name, "w") as out:
    for instance in sorted(toggles):
        out.write("%s %.3f %s\n" % (instance, window_ns, " ".join(str(count) for count in toggles[instance])))
print("%d macros, window %.3f ns, %d toggles" % (len(toggles), window_ns, sum(sum(t) for t in toggles.values())))
