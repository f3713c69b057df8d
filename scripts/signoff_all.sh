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
# Sign-off runs
# ------------------------------------------------------------------------------
# Release 1.3 is the metal-only change on both layouts of release 1.2. An
# ordinary run judges all four layouts, since the 1.3 frozen tables and the
# result-stream ECO's table against base 1.2 rest on the 1.2 layouts; the
# release run judges the two 1.3 configurations against the release bars.
# The runs go side by side, each on its share of the threads, and are read
# when the own checks are done.
if [ "${1:-}" = --release ]; then
  configs=(overlay_engine overlay_engine_eco)
else
  configs=(overlay_engine_1_2 overlay_engine_eco_1_2 overlay_engine overlay_engine_eco)
fi
share=$(( threads / ${#configs[@]} > 0 ? threads / ${#configs[@]} : 1 ))
declare -A runs
for config in "${configs[@]}"; do
  signoff run "signoff/$config.toml" -j "$share" --out "build/signoff/$config" \
    "${run_flags[@]}" > "$log_dir/signoff-$config.log" 2>&1 &
  runs[$config]=$!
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

# ------------------------------------------------------------------------------
# Base revision 1.2
# ------------------------------------------------------------------------------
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
# ECO revision 1.2
# ------------------------------------------------------------------------------
check eco-fingerprint    make --no-print-directory check-fingerprint FINGERPRINT_DB=$eco.odb \
                           FINGERPRINT_DIR=build/fingerprint_eco FINGERPRINT_REFERENCE=runs/fingerprints/eco_1_2.txt
check eco-scan-shift     make --no-print-directory check-scan-shift SCAN_NETLIST=$eco.v SCAN_REPORT=$base_chains
check eco-clock-wires    make --no-print-directory check-clock-wires CLOCK_WIRES_START=$base.odb \
                           CLOCK_WIRES_REVISION=$eco.odb CLOCK_WIRES_GROW=
check eco-floorplan      make --no-print-directory check-floorplan-eco ECO_LAYOUT=$eco
check eco-sram-placement make --no-print-directory check-sram-placement ECO_LAYOUT=$eco
check eco-clock-tree     make --no-print-directory check-clock-tree CLOCK_TREE_DB=$eco.odb
check eco-tm2            make --no-print-directory check-tm2 FINAL_GDS=$eco.gds

# ------------------------------------------------------------------------------
# Release 1.3, both revisions
# ------------------------------------------------------------------------------
# Each 1.3 layout against the committed fingerprint of its 1.2 start, with
# only the masks of the change allowed to differ, and its nets changed from
# the wires; then the checks of shift, clock wires (no net grows), clock
# tree, floorplan, SRAM placement and TopMetal2 on the 1.3 layout.
m_layers=$(make --no-print-directory -s metal-eco-layers)
for revision in base eco; do
  metal=build/metal_eco/$revision/6_final
  if [ $revision = base ]; then start=$base; else start=$eco; fi
  check m-$revision-fingerprint   make --no-print-directory check-fingerprint FINGERPRINT_DB=$metal.odb \
                                    FINGERPRINT_DIR=build/fingerprint_metal_$revision \
                                    FINGERPRINT_REFERENCE=runs/fingerprints/${revision}_1_2.txt \
                                    FINGERPRINT_LAYERS=$m_layers
  # The release's own fingerprint, once committed; a release run needs it.
  if [ -f runs/fingerprints/${revision}_1_3.txt ] || [ "${1:-}" = --release ]; then
    check m-$revision-fingerprint-1-3 make --no-print-directory check-fingerprint FINGERPRINT_DB=$metal.odb \
                                    FINGERPRINT_DIR=build/fingerprint_metal_${revision}_1_3 \
                                    FINGERPRINT_REFERENCE=runs/fingerprints/${revision}_1_3.txt
  else
    echo "=== m-$revision-fingerprint-1-3"
    echo "    skipped: runs/fingerprints/${revision}_1_3.txt is not committed yet"
  fi
  check m-$revision-wire-changes  python3 metal_eco/metal_changes.py \
                                    build/metal_eco/$revision/fingerprint_start/listing \
                                    build/fingerprint_metal_$revision/listing \
                                    build/metal_eco/$revision/reports/pin_changes.txt --layers "$m_layers"
  check m-$revision-scan-shift    make --no-print-directory check-scan-shift SCAN_NETLIST=$metal.v \
                                    SCAN_REPORT=$base_chains
  check m-$revision-clock-wires   make --no-print-directory check-clock-wires CLOCK_WIRES_START=$start.odb \
                                    CLOCK_WIRES_REVISION=$metal.odb CLOCK_WIRES_GROW=
  check m-$revision-clock-tree    make --no-print-directory check-clock-tree CLOCK_TREE_DB=$metal.odb
  check m-$revision-sram-placement make --no-print-directory check-sram-placement ECO_LAYOUT=$metal
  check m-$revision-tm2           make --no-print-directory check-tm2 FINAL_GDS=$metal.gds
done
check m-base-floorplan   make --no-print-directory check-floorplan CHECK_DB=build/metal_eco/base/6_final.odb
check m-eco-floorplan    make --no-print-directory check-floorplan-eco ECO_LAYOUT=build/metal_eco/eco/6_final

# ------------------------------------------------------------------------------
# Verdicts and disturbance
# ------------------------------------------------------------------------------
# Each disturbance check reads the frozen figures of a run made against that
# revision's own start: ECO 1.2 against base 1.2, and each 1.3 revision
# against its 1.2 layout.
for config in "${configs[@]}"; do
  collect "$config"
done
if [ "${1:-}" != --release ]; then
  check eco-disturbance  make --no-print-directory check-disturbance \
                           ECO_REPORT=build/signoff/overlay_engine_eco_1_2/report.json BASE_FINAL_DB=$base.odb
fi
check m-base-disturbance make --no-print-directory check-disturbance \
                           ECO_REPORT=build/signoff/overlay_engine/report.json BASE_FINAL_DB=$base.odb
check m-eco-disturbance  make --no-print-directory check-disturbance \
                           ECO_REPORT=build/signoff/overlay_engine_eco/report.json BASE_FINAL_DB=$eco.odb

for config in "${configs[@]}"; do
  echo "$config: $(tail -n 1 "$log_dir/signoff-$config.log")"
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every check passed"
