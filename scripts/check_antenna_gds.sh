#!/usr/bin/env bash
# ==============================================================================
# check_antenna_gds.sh   Cumulative antenna ratios measured on a GDS
# ==============================================================================
# Usage: check_antenna_gds.sh OUTDIR GDS TOPCELL [ODB]
#
# Runs a stricter copy of the kit's KLayout antenna deck (IHP SG13G2,
# rule_decks/antenna.drc, rules 7.1 Ant.a to Ant.i) on the GDS, with the
# metal and gates inside the SRAM macros, which check_antennas does not see.
# The kit's deck counts a net as protected when any diffusion joins it,
# through any metal; the copy counts a diode or a driver only from the
# layer at which the metal joins it, so a gate's metal area on each layer
# counts while no diffusion is joined at or below that layer. The copy is
# made at run time, in OUTDIR, by three substitutions in the kit's deck,
# and each of them must take. The limits are the deck's own (Ant.b 200).
#
# Every gate that the report names is listed. A gate stands where all of its
# items are cumulative metal ratios (Ant.b) of at most 220: the copy counts
# no diode or driver that a higher metal joins, which the kit's deck counts,
# and up to 220 against the limit of 200 its reading may stand. Every other
# gate is a fault and fails the check; so does a missing tool, deck, report
# or report section, a KLayout error or a value that the reader does not
# know. With ODB given, each listed gate is named by the instance that holds
# it (scripts/name_antenna_gates.tcl).
set -uo pipefail

fail() {
  echo "ANTENNA-GDS FAIL: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: check_antenna_gds.sh OUTDIR GDS TOPCELL [ODB]"
out=$1
gds=$2
top=$3
odb=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-4}
allowance=220

command -v klayout >/dev/null || fail "klayout is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
for file in "$gds" "$deck_dir/antenna.drc" "$deck_dir/sg13g2_tech_default.json"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -z "$odb" ] || [ -f "$odb" ] || fail "missing $odb"
mkdir -p "$out" || fail "cannot create $out"
# KLayout takes a relative report path from the GDS's folder.
out=$(readlink -f "$out")
gds=$(readlink -f "$gds")
[ -z "$odb" ] || odb=$(readlink -f "$odb")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log" "$out/gates.txt" "$out/names.txt"

# ------------------------------------------------------------------------------
# The stricter deck
# ------------------------------------------------------------------------------
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc" || fail "cannot write $out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the deck's diode flag was not replaced"
grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$out/strict.drc" || fail "the deck's per-layer ratio takes no diode"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc" || fail "the deck's per-layer area was not replaced"
grep -q "^script_dir = '$deck_dir'" "$out/strict.drc" || fail "the deck's script_dir was not replaced"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
echo "ANTENNA-GDS: KLayout ran $(( $(date +%s) - start )) s on $gds ($top), exit $status"
[ $status -eq 0 ] || { tail -n 20 "$out/klayout.log"; fail "KLayout exited with $status"; }
grep -q -i -E '^(ERROR|.*: ERROR)' "$out/klayout.log" && fail "KLayout logged an error ($out/klayout.log)"
grep -q 'Executing rule Ant.i' "$out/klayout.log" || fail "the deck did not reach rule Ant.i ($out/klayout.log)"
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
python3 "$root/scripts/antenna_report.py" "$out/antenna.lyrdb" "$top" "$out/gates.txt" "$allowance"
status=$?
[ $status -le 1 ] || fail "the report $out/antenna.lyrdb could not be read"
if [ -n "$odb" ] && [ -s "$out/gates.txt" ]; then
  ANTENNA_GATES=$out/gates.txt ANTENNA_ODB=$odb \
    openroad -no_init -exit "$root/scripts/name_antenna_gates.tcl" > "$out/names.log" 2>&1 \
    || { tail -n 20 "$out/names.log"; fail "the faulty gates could not be named"; }
  grep '^gate ' "$out/names.log" | tee "$out/names.txt"
fi
if [ $status -ne 0 ]; then
  fail "antenna faults in $gds (report $out/antenna.lyrdb)"
fi
echo "ANTENNA-GDS PASS: no antenna fault in $gds, $(wc -l < "$out/gates.txt") gates standing at a cumulative ratio of at most $allowance"
