#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

USAGE = "usage: check_banned.py NETLIST BANNED_LIST"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 2
    netlist, banned_list = (Path(name) for name in sys.argv[1:])
    for path in (netlist, banned_list):
        if not path.is_file():
            print(f"BANNED FAIL: {path} not found")
            return 1
    banned = {line.strip() for line in banned_list.read_text().splitlines() if line.strip()}
    if not banned:
        print(f"BANNED FAIL: {banned_list} names no cell")
        return 1

    masters = Counter()
    instances = {}
    for master, name in INSTANCE.findall(netlist.read_text()):
        if master in KEYWORDS:
            continue
        masters[master] += 1
        if master in banned:
            instances.setdefault(master, []).append(name)
    if not masters:
        print(f"BANNED FAIL: no cell instance found in {netlist}")
        return 1

    total = sum(masters.values())
    if instances:
        for master in sorted(instances):
            shown = ", ".join(instances[master][:5])
            print(f"  {master}: {len(instances[master])} ({shown})")
        print(f"BANNED FAIL: {sum(len(names) for names in instances.values())} of {total} instances "
              f"in {netlist} are banned cells")
        return 1
    print(f"BANNED PASS: none of {total} instances in {netlist} is one of the {len(banned)} banned cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
