#!/usr/bin/env python3
# ==============================================================================
# first_difference.py   First compared port that differs in a trace
# ==============================================================================

import sys


def read_vcd(path):
    names = {}
    changes = {}
    scope = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                names[".".join(scope + [fields[4]])] = fields[3]
            elif fields[0].startswith("#"):
                time = int(fields[0][1:])
            elif fields[0].startswith("b"):
                changes.setdefault(fields[1], []).append((time, fields[0][1:]))
            elif fields[0][0] in "01xz":
                changes.setdefault(fields[0][1:], []).append((time, fields[0][0]))
    return names, changes


def value_at(history, time):
    value = None
    for when, bits in history:
        if when > time:
            break
        value = bits
    return value


def main():
    vcd_path, ports_path, step_time = sys.argv[1], sys.argv[2], int(sys.argv[3])
    names, changes = read_vcd(vcd_path)
    ports = [line.strip().split("/", 1)[1] for line in open(ports_path) if "/" in line]
    times = sorted({when for history in changes.values() for when, _ in history})

    found = []
    for port in ports:
        gold = names.get("equiv_top.u_miter.gold." + port)
        gate = names.get("equiv_top.u_miter.gate." + port)
        if gold is None or gate is None:
            continue
        for time in times:
            gold_value = value_at(changes.get(gold, []), time)
            gate_value = value_at(changes.get(gate, []), time)
            if gold_value != gate_value:
                found.append((time, port, gold_value, gate_value))
                break

    if not found:
        print("no compared port differs in the trace")
        return 1
    found.sort()
    first = found[0][0]
    for time, port, gold_value, gate_value in found:
        if time == first:
            print("step %d: %s is %s in release 1.3 and %s in rtl/"
                  % (time // step_time, port, gold_value, gate_value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
