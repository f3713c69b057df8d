#!/usr/bin/env bash
# ==============================================================================
# signoff_all.sh   Whole sign-off run and the project's own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
log_dir=build/signoff_all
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

check signoff            signoff run signoff/overlay_engine.toml -j "${NUM_CORES:-8}" --record
check scan-shift         make --no-print-directory check-scan-shift SCAN_NETLIST=build/flow/6_final.v
check reset-x-netlist    make --no-print-directory check-reset-x-netlist
check dr5                make --no-print-directory check-dr5
check floorplan          make --no-print-directory check-floorplan CHECK_DB=build/flow/6_final.odb
check clock-tree         make --no-print-directory check-clock-tree
check tm2                make --no-print-directory check-tm2

tail -n 1 "$log_dir/signoff.log"
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every check passed"
