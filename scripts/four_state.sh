#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Four-state bring-up simulation of the RTL
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RACON_CHECKS_DIR:-$root/build/checks}/four_state
cd "${RACON_SOURCES:-$root}"

if [ -z "${SIM_COMMAND:-}" ]; then
  echo "four-state: FAIL, SIM_COMMAND is not set; it must name the simulator command"
  exit 2
fi

seed=${SEED:-1}
run_limit_s=${RUN_LIMIT_S:-40}
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

cat > "$work/files.f" <<EOF
// Written by scripts/four_state.sh
-f tb/unit/sram_models.f
tb/unit/sg13g2_slgcp_1.sv
tb/unit/sg13g2_mux2_1.sv
tb/unit/sg13g2_io_pads.sv
-f rtl/files.f
tb/racon_tb_pkg.sv
tb/racon_ring_host.sv
tb/four_state_tb.sv
EOF

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Sets code, seconds and log for one run of the bench
run() {
  local name=$1
  shift
  log="$work/$name.log"
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$run_limit_s" $SIM_COMMAND -f "$work/files.f" --top four_state_tb --timescale 1ns/1ps \
    --seed "$seed" +images="$root/tests/cases/chip/latency" "$@" > "$log" 2>&1
  code=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  if [ "$code" -eq 124 ]; then
    echo "$name: stopped after ${run_limit_s} s"
  fi
  echo "$name: exit $code in $seconds s, log $log"
  grep -E '^FOUR-STATE|FOUR-STATE FAIL|BENCH FAIL' "$log" | sed 's/^/  /'
}

first_failure() {
  grep -m1 -oE '(FOUR-STATE|BENCH) FAIL.*' "$1" || echo "no failure line"
}

total_start=$(date +%s)

# Clean bring-up
run clean
clean_ok=0
if [ "$code" -eq 0 ] && grep -q '^FOUR-STATE PASS' "$log" \
    && ! grep -qE 'FOUR-STATE FAIL|BENCH FAIL' "$log"; then
  clean_ok=1
fi
clean_summary=$(grep -m1 -oE 'PASS [0-9]+ core edges' "$log" | sed 's/PASS //' || true)
clean_failure=$(first_failure "$log")

# Detection before the memories and no second reset. The RTL takes an
# unknown condition in an if statement as false, so this order has not
# been seen to reach a pin; its outcome is reported and not judged.
run early_detect +early_detect
if grep -qE 'FOUR-STATE FAIL.*unknown' "$work/early_detect.log"; then
  early_note="early detection made an output unknown"
else
  early_note="early detection left the outputs known and ended with: $(first_failure "$work/early_detect.log" | sed -e 's/^FOUR-STATE FAIL //' -e 's/ at [0-9.]* ns$//')"
fi

# An undriven ring_din must reach ring_dout as unknown
run x_ring_din +x_pad=ring_din
bad_ok=0
if [ "$code" -ne 0 ] && [ "$code" -ne 124 ] \
    && grep -qE 'FOUR-STATE FAIL.*(unknown: ring_dout|unknown control output)' "$log"; then
  bad_ok=1
fi
bad_failure=$(first_failure "$log")

total=$(( $(date +%s) - total_start ))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ $clean_ok -ne 1 ]; then
  echo "four-state: FAIL, clean bring-up: $clean_failure (${total} s)"
  exit 1
fi
if [ $bad_ok -ne 1 ]; then
  echo "four-state: FAIL, ring_din driven unknown was not caught: $bad_failure (${total} s)"
  exit 1
fi
echo "four-state: PASS, no unknown control output over $clean_summary; unknown ring_din caught; $early_note (${total} s)"
exit 0
