#!/usr/bin/env bash
# ============================================================================
# run_ci.sh
# Landing check steps in two lanes, with times
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.result

# ----------------------------------------------------------------------------
# One step: a make target with its own log and result
# ----------------------------------------------------------------------------

step() {
  local name=$1 begin seconds status
  shift
  begin=$(date +%s)
  echo "=== $name started"
  if make --no-print-directory "$name" "$@" > "$log_dir/$name.log" 2>&1; then
    status=passed
  else
    status=FAILED
  fi
  seconds=$(( $(date +%s) - begin ))
  echo "$status $seconds" > "$log_dir/$name.result"
  echo "=== $name $status after $seconds s"
  [ "$status" = passed ]
}

# A step that needs a failed step's output is counted as failed, not run
not_run() {
  echo "not run: $2 failed" > "$log_dir/$1.log"
  echo "FAILED 0" > "$log_dir/$1.result"
  echo "=== $1 FAILED, not run because $2 failed"
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The sign-off's function groups read only the sources, so they run beside
# the flow: release 1.0's groups in one lane and those of the newest patched
# design in another, each with 6 cores, with which the sign-off builds its
# benches at once. The flow lane keeps to the other 3. Equivalence and the
# early sign-off read the placed design, which they do not rebuild.
flow_threads="SYNTH_THREADS=3 LAYOUT_THREADS=3 EQUIVALENCE_THREADS=3 SIGNOFF_JOBS=3"
start=$(date +%s)

(
  step model-check
  step bench-signoff SIGNOFF_JOBS=6
) &
release_lane=$!

(
  step eco12-function SIGNOFF_JOBS=6
) &
patched_lane=$!

(
  if step ci-flow $flow_threads; then
    step equivalence $flow_threads
    step early $flow_threads
  else
    not_run equivalence ci-flow
    not_run early ci-flow
  fi
) &
flow_lane=$!

wait $release_lane $patched_lane $flow_lane
total=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Logs and summary
# ----------------------------------------------------------------------------

steps="model-check bench-signoff eco12-function ci-flow equivalence early"

# Every log of a failed step in full, the end of the others
for name in $steps; do
  status=FAILED
  [ -f "$log_dir/$name.result" ] && read -r status seconds < "$log_dir/$name.result"
  echo
  echo "=== $name: $status, log $log_dir/$name.log"
  if [ "$status" = passed ]; then
    tail -n 12 "$log_dir/$name.log"
  else
    cat "$log_dir/$name.log"
  fi
done

echo
printf '%-16s %-8s %8s\n' step result seconds
passed=0
failed=0
for name in $steps; do
  status=FAILED
  seconds=-
  [ -f "$log_dir/$name.result" ] && read -r status seconds < "$log_dir/$name.result"
  printf '%-16s %-8s %8s\n' "$name" "$status" "$seconds"
  if [ "$status" = passed ]; then
    passed=$(( passed + 1 ))
  else
    failed=$(( failed + 1 ))
  fi
done
printf '%-16s %-8s %8s\n' total "" "$total"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
