#!/usr/bin/env bash
# ==============================================================================
# signoff_all.sh   Whole sign-off run and the project's own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
log_dir=build/signoff_all
threads=${NUM_CORES:-8}
base=build/flow/6_final
base_chains=build/flow/reports/scan_chains.rpt
eco=build/eco/6_final

# A release run compares its figures with the record, which an ordinary run
# writes, so only the ordinary run records.
run_flags=(--record)
case "${1:-}" in
  "")        ;;
  --release) run_flags=(--release) ;;
  *)         echo "signoff_all: unknown argument $1"; exit 2 ;;
esac

mkdir -p "$log_dir"
failed=()

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "    pass"
  else
    echo "    FAIL, see $log_dir/$name.log"
    failed+=("$name")
  fi
}

# ------------------------------------------------------------------------------
# Base revision
# ------------------------------------------------------------------------------
# The two sign-off runs go side by side, each on half the threads, and are
# read when the own checks are done.
half=$(( threads > 1 ? threads / 2 : 1 ))
signoff run signoff/overlay_engine_1_2.toml -j "$half" --out build/signoff/overlay_engine_1_2 \
  "${run_flags[@]}" > "$log_dir/signoff.log" 2>&1 &
base_run=$!
signoff run signoff/overlay_engine_eco_1_2.toml -j "$half" --out build/signoff/overlay_engine_eco_1_2 \
  "${run_flags[@]}" > "$log_dir/eco-signoff.log" 2>&1 &
eco_run=$!

collect() {
  local name=$1 run=$2
  echo "=== $name"
  if wait "$run"; then
    echo "    pass"
  else
    echo "    FAIL, see $log_dir/$name.log"
    failed+=("$name")
  fi
}

check fingerprint        make --no-print-directory check-fingerprint FINGERPRINT_DB=$base.odb \
                           FINGERPRINT_REFERENCE=runs/fingerprints/base_1_2.txt
check fingerprint-bad    make --no-print-directory check-fingerprint-bad
check scan-shift         make --no-print-directory check-scan-shift SCAN_NETLIST=$base.v SCAN_REPORT=$base_chains
check reset-x-netlist    make --no-print-directory check-reset-x-netlist
check dr5                make --no-print-directory check-dr5
check floorplan          make --no-print-directory check-floorplan CHECK_DB=$base.odb
check clock-tree         make --no-print-directory check-clock-tree CLOCK_TREE_DB=$base.odb
check spares-bad         make --no-print-directory check-spares-bad
check tm2                make --no-print-directory check-tm2 FINAL_GDS=$base.gds

# ------------------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------------------
# The disturbance check reads the frozen figures of the ECO's sign-off run,
# made against the base revision, so it comes after it.
check eco-fingerprint    make --no-print-directory check-fingerprint FINGERPRINT_DB=$eco.odb \
                           FINGERPRINT_DIR=build/fingerprint_eco FINGERPRINT_REFERENCE=runs/fingerprints/eco_1_2.txt
check eco-scan-shift     make --no-print-directory check-scan-shift SCAN_NETLIST=$eco.v SCAN_REPORT=$base_chains
check eco-clock-wires    make --no-print-directory check-clock-wires CLOCK_WIRES_START=$base.odb \
                           CLOCK_WIRES_REVISION=$eco.odb CLOCK_WIRES_GROW=
check eco-floorplan      make --no-print-directory check-floorplan-eco ECO_LAYOUT=$eco
check eco-sram-placement make --no-print-directory check-sram-placement ECO_LAYOUT=$eco
check eco-clock-tree     make --no-print-directory check-clock-tree CLOCK_TREE_DB=$eco.odb
check eco-tm2            make --no-print-directory check-tm2 FINAL_GDS=$eco.gds
collect signoff "$base_run"
collect eco-signoff "$eco_run"
check eco-disturbance    make --no-print-directory check-disturbance \
                           ECO_REPORT=build/signoff/overlay_engine_eco_1_2/report.json

tail -n 1 "$log_dir/signoff.log"
tail -n 1 "$log_dir/eco-signoff.log"
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every check passed"
