#!/usr/bin/env bash
# ============================================================================
# run_detector.sh
# Runs the detection chain unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
list="$root/tb/unit/detector.f"
cases="$root/tests/cases/unit_detector"
build_dir=${BUILD_DIR:-$root/build/unit_detector}
log="$build_dir/detector.log"

mkdir -p "$build_dir"

# SIM_COMMAND selects the team simulator, else Verilator builds the bench
if [ -n "${SIM_COMMAND:-}" ]; then
  status=0
  $SIM_COMMAND -F "$list" --top detector_tb --timescale 1ns/1ps +cases="$cases" "$@" > "$log" 2>&1 || status=$?
else
  object_dir="$build_dir/verilator"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps --top-module detector_tb \
      -Mdir "$object_dir" -F "$list" > "$build_dir/build.log" 2>&1; then
    echo "build failed, see $build_dir/build.log"
    exit 1
  fi
  status=0
  "$object_dir/Vdetector_tb" +cases="$cases" "$@" > "$log" 2>&1 || status=$?
fi

grep -E '^CHECK|^DETECTOR' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^DETECTOR PASS$' "$log"; then
  echo "failed, see $log"
  exit 1
fi
