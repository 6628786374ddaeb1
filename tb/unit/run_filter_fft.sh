#!/usr/bin/env bash
# ============================================================================
# run_filter_fft.sh
# Runs the filter and FFT unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
list="$root/tb/unit/filter_fft.f"
cases="$root/tests/cases/unit_filter_fft"
build_dir=${BUILD_DIR:-$root/build/unit_filter_fft}
seed=${SEED:-1}

# Arguments are tap counts
taps_list=("$@")
if [ ${#taps_list[@]} -eq 0 ]; then
  taps_list=(3 4 5)
fi

mkdir -p "$build_dir"
status=0

for taps in "${taps_list[@]}"; do
  log="$build_dir/taps$taps.log"

  # SIM_COMMAND selects the team simulator, else Verilator builds the bench
  if [ -n "${SIM_COMMAND:-}" ]; then
    if ! $SIM_COMMAND -F "$list" --top filter_fft_tb --timescale 1ns/1ps -G TAPS="$taps" \
        --seed "$seed" +cases="$cases" +seed="$seed" > "$log" 2>&1; then
      status=1
    fi
  else
    object_dir="$build_dir/verilator_taps$taps"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module filter_fft_tb \
        -GTAPS="$taps" -Mdir "$object_dir" -F "$list" > "$build_dir/build_taps$taps.log" 2>&1; then
      echo "TAPS $taps: build failed, see $build_dir/build_taps$taps.log"
      status=1
      continue
    fi
    if ! "$object_dir/Vfilter_fft_tb" +cases="$cases" +seed="$seed" > "$log" 2>&1; then
      status=1
    fi
  fi

  grep -E '^(TAPS|latency|bin mismatches|order errors|filter_fft:)' "$log" || true
  if ! grep -qE '^filter_fft: [0-9]+ passed, 0 failed$' "$log"; then
    echo "TAPS $taps: failed, see $log"
    status=1
  fi
done

exit $status
