"""Reads the report of scripts/check_antenna_gds.sh.

Usage: antenna_report.py REPORT.lyrdb TOPCELL FAULTS.txt

Prints the count of items in each rule's category and each faulty gate once,
with its largest cumulative ratio, and writes the gates to FAULTS.txt (one
line each: x y rule ratio, in um). Exit 0 with no item, 1 with items, and 2
where the report can't be read: a missing section, another top cell, an
unknown category or value, or an item without its gate.
"""
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Every category that the deck writes; each must be in the report.
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{r}_{m}" for m in LAYERS for r in "be"]
              + [f"Ant.{r}_{v}" for v in VIAS for r in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
# The cumulative ratio that each metal category reads
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}


def unreadable(message):
    print(f"ANTENNA-GDS report: {message}")
    sys.exit(2)


def category_names(node, prefix=""):
    names = []
    for category in node.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        names.append(name)
        sub = category.find("categories")
        if sub is not None:
            names += category_names(sub, name + ".")
    return names


def main(path, top, faults_path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        unreadable(f"{path}: {error}")
    if root.findtext("top-cell") != top:
        unreadable(f"{path} is of top cell {root.findtext('top-cell')!r}, not {top!r}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        unreadable(f"{path} has no categories or no items section")
    known = category_names(categories)
    missing = [name for name in CATEGORIES if name not in known]
    if missing:
        unreadable(f"{path} lacks the categories {', '.join(missing)}")
    unknown = [name for name in known if name not in CATEGORIES]
    if unknown:
        unreadable(f"{path} holds unknown categories {', '.join(unknown)}")

    counts = {name: 0 for name in CATEGORIES}
    gates = {}
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        if category not in counts:
            unreadable(f"an item of unknown category {category!r}")
        counts[category] += 1
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"(polygon|box): \((.*)\)", text)
            if match:
                points = [tuple(float(c) for c in p.split(",")) for p in match.group(2).split(";")]
                polygon = (min(p[0] for p in points), min(p[1] for p in points))
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = re.fullmatch(r"(float|edge-pair|edge): .*", text)
            if match:
                continue
            unreadable(f"an item of {category} holds an unknown value {text!r}")
        if polygon is None:
            unreadable(f"an item of {category} has no gate polygon")
        layer = category.split("_", 1)[1] if "_" in category else None
        ratio = values.get(CUMULATIVE.get(layer, ""), float("nan"))
        key = polygon
        if key not in gates or not ratio <= gates[key][1]:
            gates[key] = (category, ratio)

    for name in CATEGORIES:
        if counts[name]:
            print(f"  {name:<16} {counts[name]:6d} items")
    print(f"ANTENNA-GDS report: {sum(counts.values())} items, {len(gates)} faulty gates")
    with open(faults_path, "w") as faults:
        for (x, y), (category, ratio) in sorted(gates.items(), key=lambda g: -g[1][1]
                                               if g[1][1] == g[1][1] else 0):
            line = f"{x:.3f} {y:.3f} {category} {ratio:.1f}"
            faults.write(line + "\n")
            print(f"  gate at {x:.3f} {y:.3f}: {category}, ratio {ratio:.1f}")
    sys.exit(1 if gates else 0)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        unreadable(__doc__)
    main(*sys.argv[1:])
