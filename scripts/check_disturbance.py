#!/usr/bin/env python3
# ==============================================================================
# check_disturbance.py   Instances the ECO touched against the base
# ==============================================================================
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tempfile

LIMIT_PERCENT = 4.0
FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")

# Fill and tap cells are counted apart, because they are no part of the
# logic that the ECO may disturb.
COUNT_SCRIPT = """
read_db {%s}
set all 0
set fill 0
set tap 0
set spare 0
foreach inst [[ord::get_db_block] getInsts] {
  incr all
  switch [[$inst getMaster] getType] {
    CORE_SPACER  { incr fill }
    CORE_WELLTAP { incr tap }
  }
  if {[string match {%s*} [$inst getName]]} {
    incr spare
  }
}
puts "instances $all $fill $tap $spare"
"""


def fail(text):
    print(f"FAIL  disturbance {text}")
    print("check_disturbance: FAIL")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def base_counts(database, spare_prefix):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(COUNT_SCRIPT % (database, spare_prefix))
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script.name],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not count {database}: {error}")
    finally:
        os.unlink(script.name)
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "instances":
            return [int(word) for word in words[1:]]
    fail(f"openroad gave no instance count for {database} (exit {run.returncode})")


parser = argparse.ArgumentParser()
parser.add_argument("--report", default="build/signoff/overlay_engine_eco/report.json")
parser.add_argument("--base", default="build/flow/6_final.odb")
parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of the base without fill")
parser.add_argument("--revision", help="the revised database, whose new spare cells are counted apart")
parser.add_argument("--spare-prefix", default="spare_")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Frozen figures of the ECO run
# ------------------------------------------------------------------------------
try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"can't read {args.report}: {error}")
if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
    fail(f"{args.report} is not a signoff report")

frozen = report["checks"].get("frozen")
if not isinstance(frozen, dict):
    fail(f"{args.report} holds no frozen check")
if frozen.get("status") not in ("pass", "fail"):
    fail(f"the frozen check of {args.report} did not run (status {frozen.get('status')})")

figures = frozen.get("figures")
if not isinstance(figures, dict):
    fail(f"{args.report} gives no frozen figures")
touched = {}
for name in FIGURES:
    entry = figures.get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    if not isinstance(value, int) or isinstance(value, bool) or value < 0:
        fail(f"{args.report} gives no count for {name}")
    touched[name] = value

# The report must have compared against this very base database.
listed = report.get("inputs")
if not isinstance(listed, dict):
    fail(f"{args.report} lists no inputs")
inputs = {os.path.realpath(path): digest for path, digest in listed.items()}
base_key = os.path.realpath(args.base)
if base_key not in inputs:
    fail(f"{args.report} was not made against {args.base}")
if not os.path.isfile(args.base) or sha256(args.base) != inputs[base_key]:
    fail(f"{args.base} is not the database that {args.report} compared against")

# ------------------------------------------------------------------------------
# Base count and limit
# ------------------------------------------------------------------------------
every, fill, tap, base_spares = base_counts(args.base, args.spare_prefix)
logic = every - fill - tap
if logic <= 0:
    fail(f"{args.base} holds no instance besides fill and tap cells")

# Spare cells that the revision adds are counted apart from the change.
spares = 0
if args.revision:
    if os.path.realpath(args.revision) not in inputs:
        fail(f"{args.report} was not made on {args.revision}")
    revision_spares = base_counts(args.revision, args.spare_prefix)[3]
    spares = revision_spares - base_spares
    if spares < 0 or spares > touched["cells_added"]:
        fail(f"{spares} new spare cells against {touched['cells_added']} cells added")

# A removed instance is counted as touched too, since the hand-off gives the
# count of every instance that the ECO changed. signoff leaves fill and
# antenna cells and unconnected cells out of its figures.
total = sum(touched.values()) - spares
allowed = int(logic * args.limit // 100)

print(f"Disturbance from {args.report} ({report.get('name')}, verdict {report.get('verdict')})")
for name in FIGURES:
    print(f"  {name.replace('_', ' '):<16} {touched[name]:>8,}")
print(f"  {'spare cells':<16} {spares:>8,}  (new in the revision, counted apart)")
print(f"  {'touched':<16} {total:>8,}")
print(f"Base database {args.base}")
print(f"  {'instances':<30} {every:>8,}")
print(f"  {'fill cells':<30} {fill:>8,}")
print(f"  {'tap cells':<30} {tap:>8,}")
print(f"  {'without fill and tap cells':<30} {logic:>8,}")
print(f"Touched {total:,} is {100.0 * total / every:.2f}% of all {every:,} instances "
      f"and {100.0 * total / logic:.2f}% of the {logic:,} without fill and tap cells")

if total * 100 > logic * args.limit:
    fail(f"{total:,} instances touched, above {args.limit:g}% of {logic:,} ({allowed:,})")
print(f"PASS  disturbance {total:,} instances touched, within {args.limit:g}% of {logic:,} ({allowed:,})")
print("check_disturbance: PASS")
