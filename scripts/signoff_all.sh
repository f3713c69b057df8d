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
release=2_0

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
# Sign-off runs
# ------------------------------------------------------------------------------
# Both layouts of release 2.0, each judged at 137 MHz against the
# specification's limits and at 150 MHz against the limits of that grade.
# The runs go side by side, each on its share of the threads, and are read
# when the own checks are done.
configs=(overlay_engine overlay_engine_eco overlay_engine_150 overlay_engine_150_eco)
share=$(( threads / ${#configs[@]} > 0 ? threads / ${#configs[@]} : 1 ))
declare -A runs
for config in "${configs[@]}"; do
  signoff run "signoff/$config.toml" -j "$share" --out "build/signoff/$config" \
    "${run_flags[@]}" > "$log_dir/signoff-$config.log" 2>&1 &
  runs[$config]=$!
done

# The antenna ratios on both GDS files (scripts/check_antenna_gds.sh), which
# take over half an hour each, go side by side with the runs too.
declare -A antenna
for target in check-antenna-gds check-antenna-gds-eco; do
  make --no-print-directory $target > "$log_dir/$target.log" 2>&1 &
  antenna[$target]=$!
done

collect() {
  local config=$1
  echo "=== signoff $config"
  if wait "${runs[$config]}"; then
    echo "    pass"
  else
    echo "    FAIL, see $log_dir/signoff-$config.log"
    failed+=("signoff-$config")
  fi
}

# The layout's own fingerprint, once committed; a release run needs it.
own_fingerprint() {
  local revision=$1 layout=$2
  local reference=runs/fingerprints/${revision}_${release}.txt
  if [ -f "$reference" ] || [ "${run_flags[0]}" = --release ]; then
    check $revision-fingerprint make --no-print-directory check-fingerprint FINGERPRINT_DB=$layout.odb \
                                  FINGERPRINT_DIR=build/fingerprint_$revision FINGERPRINT_REFERENCE=$reference
  else
    echo "=== $revision-fingerprint"
    echo "    skipped: $reference is not committed yet"
  fi
}

# ------------------------------------------------------------------------------
# Base revision
# ------------------------------------------------------------------------------
own_fingerprint base $base
check base-dropin        make --no-print-directory check-dropin FINGERPRINT_DB=$base.odb \
                           FINGERPRINT_DIR=build/dropin_base DROPIN_REFERENCE=runs/fingerprints/base_1_3.txt
check fingerprint-bad    make --no-print-directory check-fingerprint-bad
check dropin-bad         make --no-print-directory check-dropin-bad BASE_FINAL_DB=$base.odb
check scan-shift         make --no-print-directory check-scan-shift SCAN_NETLIST=$base.v SCAN_REPORT=$base_chains
check reset-x-netlist    make --no-print-directory check-reset-x-netlist
check dr5                make --no-print-directory check-dr5
check read-path          make --no-print-directory check-read-path READ_PATH_NETLIST=$base.v
check read-path-bad      make --no-print-directory check-read-path-bad
check floorplan          make --no-print-directory check-floorplan CHECK_DB=$base.odb
check clock-tree         make --no-print-directory check-clock-tree CLOCK_TREE_DB=$base.odb
check spares-bad         make --no-print-directory check-spares-bad
check tm2                make --no-print-directory check-tm2 FINAL_GDS=$base.gds
check base-port-slack    make --no-print-directory port-slack-grades PORT_SLACK_DB=$base.odb \
                           PORT_SLACK_SPEF=$base.spef PORT_SLACK_DIR=build/port_slack/base
check port-slack-bad     make --no-print-directory port-slack-bad PORT_SLACK_DB=$base.odb PORT_SLACK_SPEF=$base.spef

# ------------------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------------------
own_fingerprint eco $eco
check eco-dropin         make --no-print-directory check-dropin FINGERPRINT_DB=$eco.odb \
                           FINGERPRINT_DIR=build/dropin_eco DROPIN_REFERENCE=runs/fingerprints/eco_1_3.txt
check eco-scan-shift     make --no-print-directory check-scan-shift SCAN_NETLIST=$eco.v SCAN_REPORT=$base_chains
check eco-read-path      make --no-print-directory check-read-path READ_PATH_NETLIST=$eco.v
check eco-clock-wires    make --no-print-directory check-clock-wires CLOCK_WIRES_START=$base.odb \
                           CLOCK_WIRES_REVISION=$eco.odb CLOCK_WIRES_GROW=
check eco-floorplan      make --no-print-directory check-floorplan-eco ECO_LAYOUT=$eco
check eco-sram-placement make --no-print-directory check-sram-placement ECO_LAYOUT=$eco
check eco-clock-tree     make --no-print-directory check-clock-tree CLOCK_TREE_DB=$eco.odb
check eco-tm2            make --no-print-directory check-tm2 FINAL_GDS=$eco.gds
check eco-port-slack     make --no-print-directory port-slack-grades PORT_SLACK_DB=$eco.odb \
                           PORT_SLACK_SPEF=$eco.spef PORT_SLACK_DIR=build/port_slack/eco

# ------------------------------------------------------------------------------
# Verdicts and disturbance
# ------------------------------------------------------------------------------
# The disturbance check reads the frozen figures of the 137 MHz ECO run,
# made against the base revision.
for config in "${configs[@]}"; do
  collect "$config"
done
for target in check-antenna-gds check-antenna-gds-eco; do
  echo "=== $target"
  if wait "${antenna[$target]}"; then
    echo "    pass"
  else
    echo "    FAIL, see $log_dir/$target.log"
    failed+=("$target")
  fi
done
check antenna-gds-bad    make --no-print-directory check-antenna-gds-bad
check eco-sizing-bad     make --no-print-directory check-eco-sizing-bad
check base-power-150     make --no-print-directory check-power-grade POWER_REPORT=build/signoff/overlay_engine/report.json
check eco-power-150      make --no-print-directory check-power-grade POWER_REPORT=build/signoff/overlay_engine_eco/report.json
check power-grade-bad    make --no-print-directory check-power-grade-bad
check eco-disturbance    make --no-print-directory check-disturbance \
                           ECO_REPORT=build/signoff/overlay_engine_eco/report.json BASE_FINAL_DB=$base.odb

for config in "${configs[@]}"; do
  echo "$config: $(tail -n 1 "$log_dir/signoff-$config.log")"
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every check passed"
