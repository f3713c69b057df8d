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

# ------------------------------------------------------------------------------
# Spare cells and chain members
# ------------------------------------------------------------------------------
# A cell is an unused spare when a tie cell (outputs, no input) drives every
# input pin and no output has a load. The test is made on connections alone,
# so a spare taken into the logic by a metal-only change counts as logic. An
# open input is taken as used, because no cell of the kit may float one.
awk -v kit="$cells" '
  # Pin directions of the kit cells
  FILENAME == kit {
    if ($1 == "module") { module = $2; sub(/\(.*/, "", module); next }
    if ($1 == "endmodule") { module = ""; next }
    if (module != "" && ($1 == "input" || $1 == "output" || $1 == "inout")) {
      line = $0
      sub(/^[ \t]*(input|output|inout)[ \t]*/, "", line)
      count = split(line, names, /[ \t,;]+/)
      for (i = 1; i <= count; i++) {
        if (names[i] == "") continue
        direction[module, names[i]] = $1
        pins[module] = pins[module] " " names[i]
        if ($1 == "output") outputs[module]++; else inputs[module]++
      }
    }
    next
  }

  # Netlist statements, one instance each
  { text = text " " $0 }
  !/;/ { next }
  {
    statement = text
    text = ""
    split(statement, words, " ")
    if (words[1] == "output") {
      port = words[words[2] ~ /^\[/ ? 3 : 2]
      sub(/;$/, "", port)
      output_port[port] = 1
      next
    }
    if (words[1] == "assign") {
      source = statement
      sub(/^.*=[ \t]*/, "", source)
      sub(/[ \t]*;.*$/, "", source)
      assigned[source] = 1
      next
    }
    if (!((words[1]) in pins)) next
    cell++
    master[cell] = words[1]
    name[cell] = words[2]
    while (match(statement, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
      connection = substr(statement, RSTART + 1, RLENGTH - 2)
      statement = substr(statement, RSTART + RLENGTH)
      pin = connection
      sub(/\(.*/, "", pin)
      net = connection
      sub(/^[^(]*\(/, "", net)
      gsub(/[ \t]/, "", net)
      if (net == "") continue
      net_of[cell, pin] = net
      if (direction[words[1], pin] == "output" && !inputs[words[1]]) tie_net[net] = 1
      if (direction[words[1], pin] != "output") loads[net]++
    }
  }

  function loaded(net,   base) {
    base = net
    sub(/\[[0-9]+\]$/, "", base)
    return loads[net] || (net in assigned) || (base in output_port)
  }

  # Unused spares, and the clock of every other scan flop
  END {
    for (i = 1; i <= cell; i++) {
      kind = master[i]
      if (!inputs[kind] || !outputs[kind]) continue
      unused = 1
      count = split(pins[kind], list, " ")
      for (p = 1; p <= count && unused; p++) {
        net = ((i, list[p]) in net_of) ? net_of[i, list[p]] : ""
        if (direction[kind, list[p]] == "output")
          unused = net == "" || !loaded(net)
        else
          unused = net != "" && (net in tie_net)
      }
      if (unused) {
        print "SPARE", kind, name[i]
      } else if (direction[kind, "SCD"] == "input") {
        clock = ((i, "CLK") in net_of) ? net_of[i, "CLK"] : ""
        print "FLOP", name[i], clock == "" ? "open" : (clock in tie_net) ? "tied" : "net"
      }
    }
  }' "$cells" "$netlist" > "$out/cells.txt" || fail "cannot read $netlist"

spare_kinds=$(awk '$1 == "SPARE" { print $2 }' "$out/cells.txt" | LC_ALL=C sort | uniq -c |
              awk '{ printf "%s%d %s", (NR > 1 ? ", " : ""), $1, $2 }')
spares=$(grep -c '^SPARE ' "$out/cells.txt")
scan_flops=$(grep -c '^FLOP ' "$out/cells.txt")
echo "unused spare cells: $spares${spare_kinds:+ ($spare_kinds)}"
echo "scan flops: $scan_flops in chains expected"

# Every scan flop in use must be listed on a chain with its clock pin off the
# ties, and the report must list nothing else.
awk '$1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && NF == 5 { flop = $5; gsub(/\\/, "", flop); print flop }' \
  "$report" | LC_ALL=C sort > "$out/chain_flops.txt"
awk '$1 == "FLOP" { flop = $2; gsub(/\\/, "", flop); print flop }' "$out/cells.txt" | LC_ALL=C sort > "$out/scan_flops.txt"
faults=0
while read -r flop; do
  echo "SCAN FAIL: scan flop $flop is on no chain of $report"
  faults=$((faults + 1))
done < <(LC_ALL=C comm -23 "$out/scan_flops.txt" "$out/chain_flops.txt")
while read -r flop; do
  echo "SCAN FAIL: chain flop $flop is no scan flop in use in $netlist"
  faults=$((faults + 1))
done < <(LC_ALL=C comm -13 "$out/scan_flops.txt" "$out/chain_flops.txt")
while read -r _ flop clock; do
  echo "SCAN FAIL: scan flop ${flop#\\} has its clock pin $clock"
  faults=$((faults + 1))
done < <(awk '$1 == "FLOP" && $3 != "net"' "$out/cells.txt")
[ "$faults" -eq 0 ] || fail "$faults faults in the scan flops in use"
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
