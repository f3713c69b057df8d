#!/usr/bin/env python3
"""Compare the routed wires of two DEF files net by net.

Usage: compare_routes.py A.def B.def
Prints the number of nets in each, the nets whose wires or vias differ, and
exits 1 when any net differs, 2 when a file has no NETS section.
"""
import hashlib
import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        print(f"{path}: no NETS section")
        sys.exit(2)
    result = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[1]
        result[name] = hashlib.sha256(entry.encode()).hexdigest()
    return result


a, b = nets(sys.argv[1]), nets(sys.argv[2])
differ = sorted(n for n in set(a) | set(b) if a.get(n) != b.get(n))
print(f"nets: {len(a)} and {len(b)}; differing: {len(differ)}")
for name in differ[:20]:
    print(f"  {name}")
sys.exit(1 if differ else 0)
