#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds and runs every top-level testbench run
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

list=${BENCH_LIST:-tb/bench.f}
period_ns=${PERIOD_NS:-7.1428}
seed=${SEED:-1}
jobs=${JOBS:-4}

# SIM_COMMAND selects the team simulator, else Verilator builds the bench
if [ -n "${SIM_COMMAND:-}" ]; then
  simulator=team
else
  simulator=verilator
fi
build_dir=${BUILD_DIR:-$root/build/tb/$simulator}
mkdir -p "$build_dir"

# Runs are the arguments (test names, or whole plusargs), else the plusargs
# of design.json
runs=()
if [ $# -gt 0 ]; then
  for name in "$@"; do
    case "$name" in
      +*) runs+=("$name") ;;
      *) runs+=("+test=$name") ;;
    esac
  done
else
  while IFS= read -r entry; do
    runs+=("$entry")
  done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

binary="$build_dir/obj/racon_tb"
if [ "$simulator" = verilator ]; then
  sources=$(sed -e 's#//.*##' -e '/^[-+]/d' -e '/^[[:space:]]*$/d' "$list" rtl/files.f)
  stale=0
  if [ ! -x "$binary" ]; then
    stale=1
  else
    for source in $list rtl/files.f $sources; do
      if [ "$source" -nt "$binary" ]; then
        stale=1
      fi
    done
  fi
  if [ $stale -eq 1 ]; then
    echo "building with Verilator in $build_dir"
    build_start=$(date +%s)
    if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal \
        --top-module racon_tb -Mdir "$build_dir/obj" -o racon_tb -f "$list" \
        > "$build_dir/build.log" 2>&1; then
      echo "build failed, see $build_dir/build.log"
      exit 1
    fi
    echo "built in $(( $(date +%s) - build_start )) s"
  fi
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
total_wall=0
printf '%-24s %-6s %12s %10s\n' run result sim_us wall_s
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build_dir/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  set +e
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$binary" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    $SIM_COMMAND -f "$list" --top racon_tb --timescale 1ns/1ps --seed "$seed" \
      $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  fi
  code=$?
  set -e
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  total_wall=$(echo "$total_wall + $wall" | bc)

  result=FAIL
  last_bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ $code -eq 0 ] && [ "$last_bench" = "BENCH PASS" ] \
      && ! grep -qE '^BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    result=PASS
  fi
  sim_ns=$(grep -oE 'at [0-9.]+ ns' "$log" | tail -1 | grep -oE '[0-9.]+' || echo 0)
  printf '%-24s %-6s %12.1f %10.2f\n' "$name" "$result" "$(echo "$sim_ns / 1000" | bc -l)" "$wall"
  grep -E '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ "$result" != PASS ]; then
    grep -m1 -E '^BENCH FAIL|%Error|Assertion failed' "$log" | sed 's/^/    /' || true
    status=1
  fi
done
printf 'total wall time %.2f s for %d runs\n' "$total_wall" "${#runs[@]}"

exit $status
