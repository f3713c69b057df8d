#!/usr/bin/env python3
# ==============================================================================
# make_case.py   Small fingerprint listings for metal_eco/metal_changes.py
# ==============================================================================
# Writes a start listing and a result listing into FOLDER/start and
# FOLDER/result, with the nets of the change in FOLDER/pin_changes.txt.
#   good    n1 redrawn on Metal3 and Via2 (its pins moved), n3 on Metal2 by
#           the router alone
#   metal5  as good, and n2 redrawn on Metal5
#   moved   as good, and one instance moved by a site
import os
import sys

LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def write(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w", encoding="ascii") as handle:
            handle.write("".join(line + "\n" for line in sorted(lines)))


def main():
    case, folder = sys.argv[1], sys.argv[2]
    start = {f"{layer}.{kind}.txt": [] for layer in LAYERS for kind in ("signal", "special")}
    start["instances.txt"] = ["u1 sg13g2_inv_1 1000 2000 R0", "u2 sg13g2_nand2_1 5000 2000 R0"]
    start["Metal2.signal.txt"] = ["n1 100 100 900 300 200", "n3 100 500 900 700 200"]
    start["Via2.signal.txt"] = ["n1 Via2_XY 800 200"]
    start["Metal3.signal.txt"] = ["n1 800 100 1000 2000 200"]
    start["Metal5.signal.txt"] = ["n2 0 0 5000 1640 1640"]
    start["Metal5.special.txt"] = ["VDD 0 0 9000 2200 2200"]

    result = {name: list(lines) for name, lines in start.items()}
    result["Metal3.signal.txt"] = ["n1 800 100 1000 2480 200"]
    result["Via2.signal.txt"] = ["n1 Via2_XY 800 200", "n1 Via2_XY 800 2380"]
    result["Metal2.signal.txt"] = ["n1 100 100 900 300 200", "n3 100 980 900 1180 200"]
    if case == "metal5":
        result["Metal5.signal.txt"] = ["n2 0 480 5000 2120 1640"]
    elif case == "moved":
        result["instances.txt"] = ["u1 sg13g2_inv_1 1480 2000 R0", "u2 sg13g2_nand2_1 5000 2000 R0"]
    elif case != "good":
        sys.exit(f"make_case.py: unknown case {case}")

    write(os.path.join(folder, "start"), start)
    write(os.path.join(folder, "result"), result)
    with open(os.path.join(folder, "pin_changes.txt"), "w", encoding="ascii") as handle:
        handle.write("n1\n")


if __name__ == "__main__":
    main()
