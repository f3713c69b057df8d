#!/usr/bin/env bash
# ==============================================================================
# check_scan_shift.sh   Scan shift simulation of a stitched netlist
# ==============================================================================
# Usage: check_scan_shift.sh OUTDIR NETLIST [CHAIN_REPORT]
# The chain report is the one that the stitch stage writes, by default
# build/flow/reports/scan_chains.rpt.
set -uo pipefail

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: check_scan_shift.sh OUTDIR NETLIST [CHAIN_REPORT]"
out=$1
netlist=$2
root=$(cd "$(dirname "$0")/.." && pwd)
report=${3:-$root/build/flow/reports/scan_chains.rpt}
mkdir -p "$out" || fail "cannot create $out"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "$netlist" "$report" "$cells" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------
# The summary table of the report holds one row a chain and a total.
chains=$(awk '$1 == "chain" && $2 == "clock" { table = 1; next }
              table && $1 == "total" { exit }
              table && NF == 5 { print $1, $2, $3 }' "$report")
total=$(awk '$1 == "total" { print $2; exit }' "$report")
[ "$(echo "$chains" | wc -l)" -eq 8 ] || fail "$report does not list eight chains"

plusargs=()
core_min=0
core_max=0
sum=0
for chain in 0 1 2 3 4 5 6 7; do
  row=$(echo "$chains" | awk -v chain=$chain '$1 == chain')
  [ -n "$row" ] || fail "$report has no row for chain $chain"
  read -r _ clock length <<< "$row"
  [[ $length =~ ^[0-9]+$ ]] && [ "$length" -gt 0 ] || fail "chain $chain has length '$length'"
  expected_clock=core_clk
  [ $chain -eq 7 ] && expected_clock=cfg_clk
  [ "$clock" = "$expected_clock" ] || fail "chain $chain is on $clock, not $expected_clock"
  if [ $chain -lt 7 ]; then
    core_min=$(( core_min == 0 || length < core_min ? length : core_min ))
    core_max=$(( length > core_max ? length : core_max ))
  fi
  sum=$((sum + length))
  plusargs+=("+length$chain=$length")
done
[ $((core_max - core_min)) -le 1 ] || fail "core_clk chains run from $core_min to $core_max flops"
[ "$sum" = "$total" ] || fail "chain lengths add up to $sum, the report's total is $total"

# Every scan flop of the netlist must be in a chain, but for the spare
# flops (spare_*), which wait unconnected for a metal-only change.
counts=$(awk '/^ *sg13g2_/ { spare = ($2 ~ /^\\?spare_/) }
              /\.SCD\(/ { if (spare) spares++; else flops++ }
              END { print flops + 0, spares + 0 }' "$netlist")
read -r scan_flops spare_flops <<< "$counts"
echo "scan flops: $scan_flops in chains expected, $spare_flops spare"
[ "$scan_flops" -eq "$sum" ] || fail "the netlist has $scan_flops scan flops and the chains $sum"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Icarus gives the kit's flops a zero clock-to-output delay, so a flop
# clocked a delta later, behind a gate or a tree buffer, takes the bit that
# its neighbor has just loaded. The run-time copy of the models gives every
# flop output 0.1 ns.
awk '/^module / { flop = ($2 ~ /^sg13g2_s?df/) }
     flop && /^[ \t]*buf \(Q(_N)?, / { sub(/buf \(/, "buf #(0.1) ("); delayed++ }
     { print }
     END { print "// delayed flop outputs: " delayed }' "$cells" > "$out/sg13g2_stdcell_delayed.v"
flop_models=$(grep -c '^module sg13g2_s\?df' "$cells")
flop_outputs=$(awk '/^module / { flop = ($2 ~ /^sg13g2_s?df/) }
                    flop && /^[ \t]*buf \(Q(_N)?, / { count++ } END { print count + 0 }' "$cells")
delayed=$(grep -c 'buf #(0.1) (Q' "$out/sg13g2_stdcell_delayed.v")
[ "$flop_models" -gt 0 ] && [ "$delayed" -ge "$flop_models" ] && [ "$delayed" -eq "$flop_outputs" ] ||
  fail "the delayed cell models have $delayed delayed outputs for $flop_models flop models"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$root/scripts/scan_shift_tb.v" "${models[@]}" "$out/sg13g2_stdcell_delayed.v" "$netlist" \
  > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  fail "compile error, see $out/compile.log"
}

start=$SECONDS
timeout 1800 vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$out/sim.log"
echo "simulation: $((SECONDS - start)) s, log in $out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
last=$(grep '^SCAN' "$out/sim.log" | tail -n 1)
[[ $last == "SCAN PASS"* ]] || fail "no pass line from the bench"
