#!/usr/bin/env bash
# ==============================================================================
# prove_rtl.sh   Sequential equivalence of an RTL folder with release 1.3
# ==============================================================================
# Usage: prove_rtl.sh OUT_DIR RTL_DIR
#
# Release 1.3 is taken with one allowed difference and no other:
# release_1_3_input_empty.patch, STATUS.INPUT_EMPTY while an ROI is half
# written, is applied to its copy before the miters are built.

set -u -o pipefail

out=${1:?output folder}
formal=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$formal")
release=2fe8efe
start=$SECONDS

fail() {
  echo "RTL-EQUIV FAIL: $*"
  exit 1
}

rtl=$(cd "${2:?RTL folder}" 2> /dev/null && pwd) || fail "no RTL folder ${2:-}"
for tool in yosys yosys-abc python3 git timeout stdbuf patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
sram_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
[ -f "$sram_lib" ] || fail "SRAM Liberty not found under PDK_ROOT ($sram_lib)"

# Each engine stops after this many seconds
limit=${PROVE_SECONDS:-900}

# equiv_top.sv holds both reset ports low for 16 steps, and the replay
# writes 10 time units a step
opening_steps=16
step_time=10

rm -rf "$out"
mkdir -p "$out/release" "$out/full" "$out/cut"

# ------------------------------------------------------------------------------
# Release 1.3 from git and the RTL under test
# ------------------------------------------------------------------------------
file_list() {
  python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'
}

release_list=$(git -C "$project" show "$release:design.json" | file_list) ||
  fail "design.json of release 1.3 not read from git"
gold_files=""
for name in $release_list; do
  mkdir -p "$out/release/$(dirname "$name")"
  git -C "$project" show "$release:$name" > "$out/release/$name" ||
    fail "$name of release 1.3 not read from git"
  gold_files="$gold_files $out/release/$name"
done
allowed=$formal/release_1_3_input_empty.patch
[ -f "$allowed" ] || fail "$allowed not found"
patch -s -d "$out/release" -p1 < "$allowed" ||
  fail "the allowed difference ($(basename "$allowed")) does not apply to release 1.3"

gate_list=$(file_list < "$project/design.json") || fail "design.json not read"
gate_files=""
for name in $gate_list; do
  [ -f "$rtl/${name#rtl/}" ] || fail "$rtl/${name#rtl/} not found"
  gate_files="$gate_files $rtl/${name#rtl/}"
done

# First-level modules whose file is unchanged. The top, the reset
# synchronizer and the clock gate are never cut, and a module with
# parameters is cut only while the top that sets them is unchanged.
same() {
  cmp -s "$out/release/rtl/$1.v" "$rtl/$1.v"
}

changed=""
for name in $release_list; do
  module=$(basename "$name" .v)
  same "$module" || changed="$changed $module"
done
changed=${changed# }

cut_modules=""
if same clock_gate; then
  for name in $release_list; do
    module=$(basename "$name" .v)
    case $module in overlay_engine | reset_sync | clock_gate) continue ;; esac
    same "$module" || continue
    if grep -q '^ *parameter' "$rtl/$module.v" && ! same overlay_engine; then
      continue
    fi
    cut_modules="$cut_modules $module"
  done
fi
cut_modules=${cut_modules# }
echo "changed from release 1.3: ${changed:-none}"

# ------------------------------------------------------------------------------
# Miters
# ------------------------------------------------------------------------------
build() {
  local folder=$1 modules=$2
  GOLD_FILES=$gold_files GATE_FILES=$gate_files CUT_MODULES=$modules OUT_DIR=$folder \
    yosys -q -l "$folder/miter.log" -c "$formal/build_miter.tcl" > /dev/null 2>&1 &&
    [ -s "$folder/miter.aig" ] && [ -s "$folder/miter.aim" ] && [ -s "$folder/gold.outputs" ]
}

build "$out/full" "" || fail "miter not built, see $out/full/miter.log"

sram_outputs=$(grep -c '/u_bank[0-7]\.u_sram\.A_DOUT$' "$out/full/gold.inputs")
[ "$sram_outputs" = 8 ] || fail "expected 8 cut SRAM outputs, found $sram_outputs"
sram_pins=$(grep -c '/u_bank[0-7]\.u_sram\.' "$out/full/gold.outputs")
ports=$(( $(grep -c / "$out/full/gold.outputs") - sram_pins ))
full_cut="8 SRAMs cut (A_DOUT shared, $sram_pins pin ports compared), $ports output ports compared"

# ------------------------------------------------------------------------------
# Engines, run side by side
# ------------------------------------------------------------------------------
# full.dprove    signal correspondence, induction, interpolation, short PDR
# full.pdr       property directed reachability
# full.bmc3      bounded search, which can find a difference but never pass
# cut.dprove     as full.dprove with unchanged modules also cut
engine() {
  local name=$1 model=$2 script=$3
  timeout "$limit" stdbuf -oL yosys-abc \
    -c "read_aiger $model/miter.aig; $script; write_cex -a $out/$name.cex" \
    > "$out/$name.log" 2>&1
  echo $? > "$out/$name.exit"
}

declare -A running
engine full.dprove "$out/full" "dprove -v" &
running[full.dprove]=$!
engine full.pdr "$out/full" "pdr -v -T $((limit - 20))" &
running[full.pdr]=$!
engine full.bmc3 "$out/full" "bmc3 -v -T $((limit - 20))" &
running[full.bmc3]=$!
if [ -n "$changed" ] && [ -n "$cut_modules" ]; then
  ( build "$out/cut" "$cut_modules" && engine cut.dprove "$out/cut" "dprove -v" ||
      echo build > "$out/cut.dprove.exit" ) &
  running[cut.dprove]=$!
fi

stop_engines() {
  local name
  for name in "${!running[@]}"; do
    echo "$name: stopped after $((SECONDS - start)) s"
    pkill -TERM -P "${running[$name]}" 2> /dev/null
    kill "${running[$name]}" 2> /dev/null
  done
  wait 2> /dev/null
}
trap 'stop_engines; exit 1' INT TERM

# Replay a counterexample on one miter and list the first compared ports
# that differ
replay() {
  local model=$out/$1 cex=$2 trace=$3
  [ -s "$cex" ] || return 1
  { printf '1\nb0\n'; grep -v '^#' "$cex"; printf '.\n'; } > "$trace.aiw"
  yosys -q -l "$trace.log" -p "read_rtlil $model/miter.il;
    sim -r $trace.aiw -map $model/miter.aim -multiclock -zinit -scope equiv_top -vcd $trace.vcd" \
    > /dev/null 2>&1 &&
    python3 "$formal/first_difference.py" "$trace.vcd" "$model/gold.outputs" "$step_time" \
      > "$trace.txt"
}

# Verdict of one finished engine: pass, difference or undecided
verdict() {
  local name=$1 log=$out/$1.log
  if [ ! -s "$log" ]; then
    echo undecided
  elif grep -q 'Networks are equivalent' "$log" || grep -q 'Property proved' "$log"; then
    echo pass
  elif grep -qi 'Networks are not equivalent' "$log" || grep -q 'was asserted in frame' "$log"; then
    echo difference
  else
    echo undecided
  fi
}

decision=""
while [ -z "$decision" ] && [ ${#running[@]} -gt 0 ]; do
  sleep 5
  for name in "${!running[@]}"; do
    [ -s "$out/$name.exit" ] || continue
    unset "running[$name]"
    result=$(verdict "$name")
    echo "$name: $result after $((SECONDS - start)) s (exit $(cat "$out/$name.exit"))"
    case $name/$result in
      */pass) decision=$name ;;
      full.*/difference) decision=$name ;;
      cut.*/difference)
        replay cut "$out/$name.cex" "$out/cut_difference" &&
          sed 's/^/  at the cut: /' "$out/cut_difference.txt" ;;
    esac
    [ -n "$decision" ] && break
  done
done
stop_engines

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if [ -z "$decision" ]; then
  depth=$(grep -o 'No output asserted in *[0-9]* frames' "$out/full.bmc3.log" | tail -1 | awk '{print $5}')
  cut_port=""
  [ -s "$out/cut_difference.txt" ] &&
    cut_port=$(head -1 "$out/cut_difference.txt" | sed 's/^step [0-9]*: \([^ ]*\) .*/\1/')
  fail "undecided after $((SECONDS - start)) s: no engine proved the miter, bmc3 found" \
       "no difference in ${depth:-an unknown number of} steps, which is a bounded check" \
       "only${cut_port:+, and the cut miter differs at $cut_port}"
fi

if [ "$(verdict "$decision")" = pass ]; then
  method="ABC ${decision#*.}"
  [ "${decision#*.}" = dprove ] && method="$method (signal correspondence and induction)"
  what=$full_cut
  [ "${decision%%.*}" = cut ] &&
    what="$full_cut; also cut, as unchanged from release 1.3: $cut_modules"
  echo "RTL-EQUIV PASS: $rtl equals release 1.3 ($release) with its one allowed difference" \
       "($(basename "$allowed")) at every step from a zero start" \
       "and an opening reset, proved by $method on a clk2fflogic miter; $what;" \
       "$((SECONDS - start)) s"
  exit 0
fi

# A difference: replay the counterexample and name the first port that differs
replay full "$out/$decision.cex" "$out/difference" ||
  fail "$decision reports a difference that its replay does not show (see $out/difference.log)"
cat "$out/difference.txt"
step=$(head -1 "$out/difference.txt" | sed 's/^step \([0-9]*\):.*/\1/')
port=$(head -1 "$out/difference.txt" | sed 's/^step [0-9]*: \([^ ]*\) .*/\1/')
fail "counterexample from ${decision#*.}, $port differs at step $step, core_clk edge" \
     "$(( (step + 1) / 2 )) (the opening reset covers edges 1 to $((opening_steps / 2)));" \
     "trace $out/difference.vcd"
