"""Reads the report of scripts/check_antenna_gds.sh.

Usage: antenna_report.py REPORT.lyrdb TOPCELL GATES.txt ALLOWANCE

Prints the count of items in each rule's category and each gate that an
item names, once, with the rule of its largest cumulative ratio, and writes
the gates to GATES.txt (one line each: x y rule ratio status, in um).

A gate stands where each of its items is of a cumulative metal rule
(Ant.b_*) and reads at most ALLOWANCE, the reading up to which the stricter
copy of the deck may exceed the kit's limit of 200; every other gate is a
fault. Exit 0 with no fault, 1 with faults, and 2 where the report can't be
read: a missing section, another top cell, an unknown category or value, or
an item without its gate.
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


def main(path, top, faults_path, allowance):
    try:
        allowance = float(allowance)
    except ValueError:
        unreadable(f"the allowance {allowance!r} is not a number")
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
        ratio = values.get(CUMULATIVE.get(layer, ""), None)
        if category.startswith("Ant.b_") and ratio is None:
            unreadable(f"an item of {category} has no cumulative ratio")
        stands = category.startswith("Ant.b_") and ratio <= allowance
        entry = gates.setdefault(polygon, {"category": category, "ratio": ratio, "stands": True})
        if ratio is not None and (entry["ratio"] is None or ratio > entry["ratio"]):
            entry["category"], entry["ratio"] = category, ratio
        entry["stands"] = entry["stands"] and stands

    for name in CATEGORIES:
        if counts[name]:
            print(f"  {name:<16} {counts[name]:6d} items")
    faults = [g for g in gates.values() if not g["stands"]]
    print(f"ANTENNA-GDS report: {sum(counts.values())} items, {len(faults)} faulty gates, "
          f"{len(gates) - len(faults)} standing (cumulative ratio at most {allowance:g})")

    def order(item):
        ratio = item[1]["ratio"]
        return (item[1]["stands"], -(ratio if ratio is not None else float("inf")), item[0])

    with open(faults_path, "w") as listing:
        for (x, y), gate in sorted(gates.items(), key=order):
            ratio = "-" if gate["ratio"] is None else f"{gate['ratio']:.1f}"
            status = "stands" if gate["stands"] else "fault"
            listing.write(f"{x:.3f} {y:.3f} {gate['category']} {ratio} {status}\n")
            print(f"  gate at {x:.3f} {y:.3f}: {gate['category']}, ratio {ratio}, {status}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        unreadable(__doc__)
    main(*sys.argv[1:])
