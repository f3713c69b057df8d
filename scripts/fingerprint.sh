#!/usr/bin/env bash
# ==============================================================================
# fingerprint.sh   Hashes of a layout's netlist, cells, pins and wires
# ==============================================================================
# Usage: fingerprint.sh DATABASE SYNTH_NETLIST OUTDIR
# Prints one line a part: name, SHA-256 and line count. The synthesized
# netlist is read without its src attributes, which hold the checkout's path.
set -uo pipefail

fail() {
  echo "FINGERPRINT FAIL: $*" >&2
  exit 1
}

[ $# -eq 3 ] || fail "usage: fingerprint.sh DATABASE SYNTH_NETLIST OUTDIR"
database=$1
netlist=$2
out=$3
for file in "$database" "$netlist"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"

echo "read_db $database
write_def $out/layout.def" > "$out/write_def.tcl"
openroad -no_init -exit -threads 1 "$out/write_def.tcl" > "$out/write_def.log" 2>&1 ||
  fail "openroad could not write the DEF, see $out/write_def.log"

part() {
  local name=$1
  shift
  local text
  text=$("$@") || fail "$name could not be read"
  local lines
  lines=$(printf '%s\n' "$text" | wc -l)
  [ "$lines" -gt 1 ] || fail "$name is empty"
  printf '%-12s %s %9d\n' "$name" "$(printf '%s\n' "$text" | sha256sum | cut -d' ' -f1)" "$lines"
}

section() {
  awk -v name="$1" '$1 == name { inside = 1 } inside { print } inside && $1 == "END" && $2 == name { exit }' "$out/layout.def"
}

part synthesis  sed -e 's/(\* src = "[^"]*" \*)//g' -e '/^ *$/d' "$netlist"
part die        grep -E '^(DIEAREA|ROW) ' "$out/layout.def"
part components section COMPONENTS
part pins       section PINS
part nets       section NETS
part specialnets section SPECIALNETS
