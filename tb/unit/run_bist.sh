#!/usr/bin/env bash
# ============================================================================
# run_bist.sh
# Runs the memory BIST unit testbench
# ============================================================================

# With the argument "planted" the bench makes one access beside a BIST enable
# change, and the run passes only if the enable check reports exactly that.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

variant=${1:-clean}
list=tb/unit/bist_tb.f
build_dir=${BUILD_DIR:-$root/build/unit_bist}
log="$build_dir/$variant.log"

case "$variant" in
  clean)   plusargs=() ;;
  planted) plusargs=(+plant_access) ;;
  *)       echo "run_bist: unknown variant $variant (clean or planted)"; exit 2 ;;
esac

mkdir -p "$build_dir"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# SIM_COMMAND selects the team simulator, else Verilator builds the bench
status=0
if [ -n "${SIM_COMMAND:-}" ]; then
  # shellcheck disable=SC2086
  $SIM_COMMAND -f "$list" --top bist_tb --timescale 1ns/1ps --seed "${SEED:-1}" "${plusargs[@]}" \
    > "$log" 2>&1 || status=$?
else
  object_dir="$build_dir/verilator"
  if ! verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps --top-module bist_tb \
      -Mdir "$object_dir" -f "$list" > "$build_dir/build.log" 2>&1; then
    echo "build failed, see $build_dir/build.log"
    exit 1
  fi
  "$object_dir/Vbist_tb" "${plusargs[@]}" > "$log" 2>&1 || status=$?
fi

grep -E '^BIST|^BENCH|BIST-ENABLE FAIL' "$log" | grep -v 'check bound to' || true
bound=$(grep -c 'BIST-ENABLE check bound to' "$log" || true)
echo "enable check bound to $bound memory ports"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$variant" = clean ]; then
  if [ "$status" -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ] \
      || grep -qE 'BENCH FAIL|BIST-ENABLE FAIL|%Error|ERROR:' "$log"; then
    echo "run_bist: FAIL, see $log"
    exit 1
  fi
  echo "run_bist: PASS"
  exit 0
fi

# The planted access must be the first failure and the only one of the check
first=$(grep -m1 -E 'BENCH FAIL|BIST-ENABLE FAIL|%Error|ERROR:' "$log" || true)
reports=$(grep -c 'BIST-ENABLE FAIL' "$log" || true)
if [ "$status" -ne 0 ] && [ "$reports" -eq 1 ] \
    && [[ "$first" == *"BIST-ENABLE FAIL bist_tb.coef_ram."*"at the edge after"* ]]; then
  echo "run_bist: PASS, the planted access on coef_ram was reported"
  exit 0
fi
echo "run_bist: FAIL, the planted access was not reported as expected (exit $status, $reports reports), see $log"
exit 1
