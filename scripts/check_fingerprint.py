#!/usr/bin/env python3
# ==============================================================================
# check_fingerprint.py   Layout fingerprint against its reference, layer by layer
# ==============================================================================
import argparse
import re
import sys

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
LAYERS = tuple(name for pair in zip(METALS, CUTS + ("",)) for name in pair if name)

# Items in the order that scripts/layout_fingerprint.tcl writes them
WORDS = ("design", "units")
AREAS = ("die", "core")
COUNTED = ("instances", "pins") + tuple(f"{layer}.{kind}" for layer in LAYERS for kind in ("signal", "special"))
ITEMS = WORDS + AREAS + COUNTED

HASH = re.compile(r"^[0-9a-f]{64}$")
NUMBER = re.compile(r"^-?[0-9]+$")


def read(path, errors):
    """Items of a fingerprint file, with every fault added to errors."""
    try:
        with open(path, encoding="ascii") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        errors.append(f"{path} can't be read ({error})")
        return {}

    items = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        name = words[0]
        where = f"{path}, line {number}"
        if name not in ITEMS:
            errors.append(f"{where}: unknown item {name}")
            continue
        if name in items:
            errors.append(f"{where}: {name} is given twice")
            continue
        values = words[1:]
        if name in WORDS:
            good = len(values) == 1 and (name != "units" or NUMBER.match(values[0]))
        elif name in AREAS:
            good = len(values) == 4 and all(NUMBER.match(value) for value in values)
        else:
            good = len(values) == 2 and values[0].isdigit() and HASH.match(values[1])
        if not good:
            errors.append(f"{where}: {name} can't be parsed: {line.strip()}")
            continue
        items[name] = values

    missing = [name for name in ITEMS if name not in items]
    if missing:
        errors.append(f"{path} misses {' '.join(missing)}")
    return items


def main():
    parser = argparse.ArgumentParser(description="Compares a layout fingerprint with its reference.")
    parser.add_argument("fingerprint", help="fingerprint of the layout under check")
    parser.add_argument("reference", help="committed fingerprint it must match")
    parser.add_argument("--layers", default="",
                        help="comma-separated layers that may differ, such as the masks of a metal-only ECO")
    parser.add_argument("--items", default=None,
                        help="comma-separated items that alone are compared, such as the pins and outline of a drop-in")
    args = parser.parse_args()

    failures = 0

    def result(ok, name, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL':5} {name:18} {text}")
        if not ok:
            failures += 1

    # Arguments and files
    allowed = [name for name in args.layers.split(",") if name]
    unknown = [name for name in allowed if name not in LAYERS]
    if unknown:
        result(False, "layers", f"--layers names unknown layers: {' '.join(unknown)}")

    # An empty --items is refused because it would compare nothing and pass.
    compared = ITEMS
    if args.items is not None:
        named = [name for name in args.items.split(",") if name]
        unknown = [name for name in named if name not in ITEMS]
        compared = [name for name in ITEMS if name in named]
        if unknown:
            result(False, "items", f"--items names unknown items: {' '.join(unknown)}")
        if not named:
            result(False, "items", "--items names no item")
        if allowed:
            result(False, "items", "--items and --layers can't be given together")

    errors = []
    new = read(args.fingerprint, errors)
    reference = read(args.reference, errors)
    for error in errors:
        result(False, "file", error)
    if failures:
        print(f"check_fingerprint: FAIL ({failures})")
        return 1

    # Items
    differing = []
    for name in ITEMS:
        if name not in compared:
            print(f"{'-':5} {name:18} not compared")
            continue
        value = new[name]
        was = reference[name]
        layer = name.split(".")[0] if "." in name else None
        same = value == was
        if name in COUNTED:
            text = f"{int(value[0]):9d} (reference {int(was[0])})"
        else:
            text = " ".join(value) if same else f"{' '.join(value)} (reference {' '.join(was)})"

        if same:
            if layer in allowed:
                text += ", unchanged though allowed to change"
            result(True, name, text)
            continue

        if layer and layer not in differing:
            differing.append(layer)
        if layer in allowed:
            result(True, name, text + ", changed (allowed)")
        else:
            result(False, name, text + (", listing differs" if name in COUNTED else ""))

    # Summary
    if args.items is not None:
        changed = [name for name in compared if new[name] != reference[name]]
        print(f"compared items that differ: {', '.join(changed) if changed else 'none'}")
        print(f"items not compared: {len(ITEMS) - len(compared)} of {len(ITEMS)}")
    else:
        print(f"layers that differ: {', '.join(differing) if differing else 'none'}")
    if allowed:
        outside = [layer for layer in differing if layer not in allowed]
        print(f"layers outside --layers that differ: {', '.join(outside) if outside else 'none'}")
        unchanged = [layer for layer in allowed if layer not in differing]
        print(f"layers allowed to differ but unchanged: {', '.join(unchanged) if unchanged else 'none'}")

    if failures:
        print(f"check_fingerprint: FAIL ({failures})")
        return 1
    print("check_fingerprint: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
