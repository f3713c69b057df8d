#!/usr/bin/env bash
# ==============================================================================
# check_bench.sh   One testbench run in Verilator on given RTL
# ==============================================================================
# Usage: check_bench.sh OUTDIR RTL_FILE... +test=NAME [+PLUSARG...]
set -uo pipefail

fail() {
  echo "CHECK-BENCH FAIL: $*"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 3 ] || fail "usage: check_bench.sh OUTDIR RTL_FILE... +test=NAME [+PLUSARG...]"
mkdir -p "$1" || fail "cannot create $1"
out=$(cd "$1" && pwd)
shift

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
rtl=()
while [ $# -gt 0 ] && [[ $1 != +* ]]; do
  [ -f "$1" ] || fail "missing $1"
  rtl+=("$(realpath "$1")")
  shift
done
plusargs=("$@")
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files given"
[[ ${plusargs[0]:-} == +test=* ]] || fail "the first plusarg must be +test=NAME"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
bench=$root/tb/overlay_engine_tb.sv
sram=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
for file in "$bench" "$sram" "$sram_core" "$cells" "$primitives" "$root/design.json"; do
  [ -f "$file" ] || fail "missing $file"
done

# The bench runs at the first clock's period, as in sign-off.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$root/design.json") || fail "no clock period in design.json"
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "clock period '$period' in design.json"

# ------------------------------------------------------------------------------
# Clock gate cell
# ------------------------------------------------------------------------------
# The RTL instantiates the kit's sg13g2_slgcp_1. Only that cell and its latch
# primitive are taken from the kit, because the full cell library slows the
# Verilator build for no gain.
{
  awk '/^primitive ihp_latch /, /^endprimitive/' "$primitives"
  awk '/^`celldefine/ { held = $0; next }
       /^module sg13g2_slgcp_1 / { keep = 1; print held }
       keep { print }
       keep && /^endmodule/ { print "`endcelldefine"; keep = 0 }' "$cells"
} > "$out/clock_gate_cell.v"
grep -q '^module sg13g2_slgcp_1 ' "$out/clock_gate_cell.v" &&
  grep -q '^primitive ihp_latch ' "$out/clock_gate_cell.v" ||
  fail "sg13g2_slgcp_1 or ihp_latch not found in the kit's cell models"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
rm -rf "$out/obj"
timeout 600 verilator --timing --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module overlay_engine_tb -o bench \
  "$sram" "$sram_core" "$out/clock_gate_cell.v" "${rtl[@]}" "$bench" \
  > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  fail "Verilator build error or time-out, see $out/build.log"
}
timeout 1200 make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  fail "C++ compile error or time-out, see $out/build.log"
}
[ -x "$out/obj/bench" ] || fail "no bench executable in $out/obj"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
# The bench reads its cases from tests/cases, relative to the project root.
log=$out/sim.log
seconds=300
cd "$root" || fail "cannot enter $root"
timeout $seconds "$out/obj/bench" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1
status=$?
grep -m 10 '^ERROR' "$log"
grep -E '^run |^BENCH (PASS|FAIL)$' "$log"
echo "log in $log"

[ $status -ne 124 ] || fail "time-out after $seconds s"
if grep -q '^BENCH FAIL$' "$log"; then
  echo "CHECK-BENCH FAIL: ${plusargs[*]}: the bench failed"
  exit 1
fi
[ $status -eq 0 ] || fail "the bench stopped with status $status"
! grep -q '%Error' "$log" || fail "Verilator reported an error during the run"
last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "no verdict line from the bench"
echo "CHECK-BENCH PASS: ${plusargs[*]}"
