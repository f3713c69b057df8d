#!/usr/bin/env python3
# ==============================================================================
# metal_changes.py   Nets whose wires a metal-only change redrew, layer by layer
# ==============================================================================
# Compares the fingerprint listings (scripts/layout_fingerprint.tcl) of a
# metal ECO's start and result. Each listing file holds one line per shape,
# led by its net's name. A net has changed on a layer where its lines there
# differ. The report gives the nets changed on each layer and in all, those
# whose pins the change moved (PIN_CHANGES, one net name a line, written by
# metal_eco/metal_eco.tcl) apart from those that the router redrew on its
# own, and it fails where an instance differs or a net changed on a layer
# outside --layers.
import argparse
import os
import sys
from collections import defaultdict

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
LAYERS = tuple(name for pair in zip(METALS, CUTS + ("",)) for name in pair if name)


def read_lines(path):
    """Lines of one listing file, or None where it is missing."""
    if not os.path.isfile(path):
        return None
    with open(path, encoding="ascii") as handle:
        return handle.read().splitlines()


def by_net(lines):
    """Shape lines grouped by net, each group sorted."""
    nets = defaultdict(list)
    for line in lines:
        words = line.split(" ", 1)
        nets[words[0]].append(line)
    for shapes in nets.values():
        shapes.sort()
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets whose wires changed between two fingerprint listings.")
    parser.add_argument("start", help="listing folder of the start")
    parser.add_argument("result", help="listing folder of the result")
    parser.add_argument("pin_changes", help="nets whose pins the change moved, one a line")
    parser.add_argument("--layers", default="", help="comma-separated layers on which nets may change")
    args = parser.parse_args()

    failures = []
    allowed = [name for name in args.layers.split(",") if name]
    unknown = [name for name in allowed if name not in LAYERS]
    if unknown:
        failures.append(f"--layers names unknown layers: {' '.join(unknown)}")

    pin_lines = read_lines(args.pin_changes)
    if pin_lines is None:
        failures.append(f"{args.pin_changes} is missing")
        pin_lines = []
    pin_nets = {line.strip() for line in pin_lines if line.strip()}
    if not pin_nets and not failures:
        failures.append(f"{args.pin_changes} names no net")

    # Instances must stand as in the start
    start_instances = read_lines(os.path.join(args.start, "instances.txt"))
    result_instances = read_lines(os.path.join(args.result, "instances.txt"))
    if start_instances is None or result_instances is None:
        failures.append("instances.txt is missing from a listing")
    elif sorted(start_instances) != sorted(result_instances):
        gone = len(set(start_instances) - set(result_instances))
        new = len(set(result_instances) - set(start_instances))
        failures.append(f"instances differ: {gone} of the start changed or gone, {new} new or changed")

    changed_on = defaultdict(set)
    layer_counts = []
    for layer in LAYERS:
        for kind in ("signal", "special"):
            name = f"{layer}.{kind}.txt"
            start = read_lines(os.path.join(args.start, name))
            result = read_lines(os.path.join(args.result, name))
            if start is None or result is None:
                failures.append(f"{name} is missing from a listing")
                continue
            before = by_net(start)
            after = by_net(result)
            nets = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net))
            for net in nets:
                changed_on[net].add(layer)
            layer_counts.append((layer, kind, len(nets), len(start), len(result)))
            if nets and layer not in allowed:
                failures.append(f"{len(nets)} nets changed on {layer} ({kind}), outside --layers: "
                                + " ".join(nets[:10]))

    changed = set(changed_on)
    by_router = sorted(changed - pin_nets)
    unrouted = sorted(pin_nets - changed)

    print(f"{'layer':10} {'kind':8} {'nets changed':>12} {'shapes start':>13} {'shapes result':>14}")
    for layer, kind, count, start, result in layer_counts:
        print(f"{layer:10} {kind:8} {count:12d} {start:13d} {result:14d}")
    print(f"nets whose wires changed: {len(changed)}")
    print(f"  of them with pins moved by the change: {len(changed & pin_nets)}")
    print(f"  redrawn by the router alone: {len(by_router)} {' '.join(by_router)}")
    print(f"nets with pins moved and no wire changed: {len(unrouted)} {' '.join(unrouted)}")
    layers = sorted({layer for net in changed for layer in changed_on[net]}, key=LAYERS.index)
    print(f"layers changed: {', '.join(layers) if layers else 'none'}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"metal_changes: FAIL ({len(failures)})")
        return 1
    print("metal_changes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
