#!/usr/bin/env python3
# ==============================================================================
# check_power_grade.py   Power and IR drop of a layout scaled to a faster grade
# ==============================================================================
"""Scale a sign-off run's power and static drop to a shorter clock period.

Usage: check_power_grade.py REPORT PERIOD_NS GRADE_PERIOD_NS LIMIT_PCT

REPORT is the report.json of a whole sign-off run of the layout at PERIOD_NS,
whose power and ir checks passed. Every milliwatt is scaled by
PERIOD_NS / GRADE_PERIOD_NS, leakage included, which overstates the power at
the shorter period, and the drop with it.
"""
import json
import sys


def fail(message):
    print(f"POWER-GRADE FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: check_power_grade.py REPORT PERIOD_NS GRADE_PERIOD_NS LIMIT_PCT")
path = sys.argv[1]
try:
    period, grade_period, limit = (float(value) for value in sys.argv[2:])
except ValueError:
    fail(f"periods and limit must be numbers: {sys.argv[2:]}")
if period <= 0 or grade_period <= 0 or grade_period > period:
    fail(f"the grade's period {grade_period} ns must be positive and at most {period} ns")

try:
    with open(path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"{path} not read: {error}")

if report.get("release") is None or report.get("verdict") in (None, "PARTIAL"):
    fail(f"{path} is not the report of a whole sign-off run (verdict {report.get('verdict')})")
checks = report.get("checks", {})
for name in ("power", "ir"):
    status = checks.get(name, {}).get("status")
    if status != "pass":
        fail(f"the {name} check of {path} reads {status}, not pass")

figures = report.get("figures", {})
for name in ("power_mw", "ir_drop_pct"):
    if not isinstance(figures.get(name), (int, float)):
        fail(f"{path} gives no figure {name}")

scale = period / grade_period
power = figures["power_mw"] * scale
drop = figures["ir_drop_pct"] * scale
print(f"at {period} ns: {figures['power_mw']:.2f} mW, drop {figures['ir_drop_pct']:.3f}%")
print(f"scaled by {scale:.4f} to {grade_period} ns: {power:.2f} mW, drop {drop:.3f}% against {limit}%")
if drop > limit:
    fail(f"the scaled drop {drop:.3f}% is over {limit}%")
print(f"POWER-GRADE PASS: drop {drop:.3f}% at {grade_period} ns, limit {limit}%")
