#!/usr/bin/env bash
# ==============================================================================
# ci.sh   Checks that every landing must pass
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export NUM_CORES=${NUM_CORES:-8}
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    | /'
  fi
}

# Tools
tools() {
  local missing=0
  for tool in signoff yosys openroad sta iverilog vvp verilator python3 patch klayout; do
    if ! command -v "$tool" > /dev/null; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  [ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "PDK_ROOT has no ihp-sg13g2"; missing=1; }
  # The flow's stages run in a mount namespace of their own (flow/fixed_path.sh).
  local share=(unshare -m)
  [ "$(id -u)" -eq 0 ] || share=(unshare -r -m)
  "${share[@]}" true || { echo "no mount namespace for flow/fixed_path.sh"; missing=1; }
  [ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || { echo "FLOW_HOME has no flow"; missing=1; }
  return $missing
}

# signoff's verdict line must be the last line of its output
signoff_verdict() {
  local expected=$1
  shift
  signoff "$@" | tee /dev/stderr | tail -n 1 | grep -q "^$expected "
}

step tools             tools
step cases             make --no-print-directory check-cases
step model             make --no-print-directory model-check
step signoff-function  signoff_verdict "SIGNOFF PARTIAL" run signoff/overlay_engine.toml \
                         --only lock,design,bench,mutants,coverage -j "$NUM_CORES" --out build/signoff/ci_function
step prove-rtl         make --no-print-directory prove-rtl
step prove-rtl-bad     make --no-print-directory prove-rtl-bad
step prove-rtl-input-empty-bad make --no-print-directory prove-rtl-input-empty-bad
step reset-x-rtl       make --no-print-directory check-reset-x
step reset-x-bad       make --no-print-directory check-reset-x-bad
step bench-bad         make --no-print-directory check-bench-bad
step dr5-bad           make --no-print-directory check-dr5-bad
step electrical-reader make --no-print-directory check-electrical-reader
step power-grade-bad   make --no-print-directory check-power-grade-bad
step antenna-gds-bad   make --no-print-directory check-antenna-gds-bad
step synth             make --no-print-directory synth
step flow              make --no-print-directory ci-flow
step dropin            make --no-print-directory check-dropin FINGERPRINT_DB=build/flow/3_3_detail_place.odb \
                         FINGERPRINT_DIR=build/ci/dropin DROPIN_REFERENCE=runs/fingerprints/base_1_3.txt
step dropin-bad        make --no-print-directory check-dropin-bad BASE_FINAL_DB=build/flow/3_3_detail_place.odb
step dr5               make --no-print-directory check-dr5
step read-path         make --no-print-directory check-read-path
step read-path-bad     make --no-print-directory check-read-path-bad
step reset-x-netlist   make --no-print-directory check-reset-x-netlist
step constraints-bad   make --no-print-directory check-constraints-bad
step floorplan-bad     make --no-print-directory check-floorplan-bad
step tm2-bad           make --no-print-directory check-tm2-bad
step scan-shift        make --no-print-directory check-scan-shift
step signoff-early     signoff_verdict "SIGNOFF PARTIAL" run signoff/overlay_engine.toml \
                         --early build/flow/3_3_detail_place.odb --out build/signoff/ci_early
step signoff-early-150 signoff_verdict "SIGNOFF PARTIAL" run signoff/overlay_engine_150.toml \
                         --early build/flow/3_3_detail_place.odb --out build/signoff/ci_early_150

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
