#!/usr/bin/env bash
# ============================================================================
# early_detect.sh
# Detection enabled before the memory load, RTL and netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-build/flow/final/racon_top.v}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
verilator_seeds=${VERILATOR_SEEDS:-1 2 3 4}
jobs=${JOBS:-1}
work=build/checks/early_detect
mkdir -p "$work"

for name in SIM_COMMAND SIM_TWO_STATE_ZERO SIM_TWO_STATE_RANDOM; do
  if [ -z "${!name:-}" ]; then
    echo "early-detect: FAIL, $name is not set; the make include of tools/ sets it"
    exit 2
  fi
done
liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ -z "${PDK_ROOT:-}" ] || [ ! -f "$liberty" ]; then
  echo "early-detect: FAIL, standard cell Liberty not found (PDK_ROOT=${PDK_ROOT:-unset})"
  exit 2
fi
if [ ! -f "$netlist" ]; then
  echo "early-detect: FAIL, netlist $netlist is missing"
  exit 2
fi

misses=()
failures=()

# Judges one run: expect is pass or fail, and a failed early order is a miss
judge() {
  local name=$1 expect=$2 code=$3 log=$4
  local result=fail
  local detail
  if [ "$code" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -qE '^BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    result=pass
  fi
  if [ "$result" = pass ]; then
    detail=$(grep -m1 -oE 'early_detect.loaded +ok +.*' "$log" | sed -E 's/early_detect.loaded +ok +//')
  else
    detail=$(grep -m1 -E '^BENCH FAIL|%Error|Assertion failed' "$log" || echo "no bench verdict, exit $code")
  fi
  printf '%-40s %-5s (expected %s)  %s\n' "$name" "$result" "$expect" "$detail"
  if [ "$result" != "$expect" ]; then
    if [ "$expect" = pass ] && [[ "$name" == */early/* ]]; then
      misses+=("$name")
    else
      failures+=("$name")
    fi
  fi
}

# The planted fault must fail on the retune word, not on something else
judge_planted() {
  local name=$1 code=$2 log=$3
  judge "$name" fail "$code" "$log"
  if ! grep -qE '^BENCH FAIL early_detect.retune\[0\]: .*expected word 55f' "$log"; then
    failures+=("$name (not failed on the retune word)")
  fi
}

# ----------------------------------------------------------------------------
# RTL, two-state starts of the four-state simulator
# ----------------------------------------------------------------------------

# Starts are zero (the reset values) or random with a seed
sim_run() {
  local name=$1 start=$2
  shift 2
  local log=$work/rtl/${name//\//.}.log
  local options
  if [ "$start" = zero ]; then
    options=$SIM_TWO_STATE_ZERO
  else
    options=${SIM_TWO_STATE_RANDOM//SEED/$start}
  fi
  mkdir -p "$work/rtl"
  # shellcheck disable=SC2086
  timeout 300 $SIM_COMMAND -f tb/bench.f --top racon_tb --timescale 1ns/1ps --seed 1 $options \
    +test=early_detect +period_ns=7.1428 "$@" > "$log" 2>&1
  code=$?
  log_file=$log
}

for start in zero $seeds; do
  sim_run "sim/early/$start" "$start"
  judge "rtl/sim/early/$start" pass "$code" "$log_file"
  sim_run "sim/recover/$start" "$start" +rewrite_control
  judge "rtl/sim/recover/$start" pass "$code" "$log_file"
done
sim_run sim/planted/zero zero +rewrite_control +plant_cal_word
judge_planted rtl/sim/planted/zero "$code" "$log_file"

# ----------------------------------------------------------------------------
# RTL and netlist in Verilator, as the sign-off runs the bench
# ----------------------------------------------------------------------------

# Builds when a source is newer than the binary
verilator_build() {
  local dir=$1 list=$2
  shift 2
  local binary=$dir/obj/racon_tb
  local stale=0
  if [ ! -x "$binary" ]; then
    stale=1
  else
    for source in $list $(sed -e 's#//.*##' -e '/^[-+]/d' -e '/^[[:space:]]*$/d' "$list" tb/unit/sram_models.f); do
      if [ -f "$source" ] && [ "$source" -nt "$binary" ]; then
        stale=1
      fi
    done
  fi
  if [ $stale -eq 1 ]; then
    if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal "$@" \
        --top-module racon_tb -Mdir "$dir/obj" -o racon_tb -f "$list" > "$dir/build.log" 2>&1; then
      echo "early-detect: FAIL, bench build failed, see $dir/build.log"
      exit 1
    fi
  fi
}

verilator_run() {
  local dir=$1 name=$2 start=$3
  shift 3
  local init
  if [ "$start" = zero ]; then
    init="+verilator+rand+reset+0"
  else
    init="+verilator+rand+reset+2 +verilator+seed+$start"
  fi
  log_file=$dir/${name//\//.}.log
  # shellcheck disable=SC2086
  timeout 1800 "$dir/obj/racon_tb" $init +test=early_detect +period_ns=7.1428 "$@" > "$log_file" 2>&1
  code=$?
}

rtl_dir=$work/verilator
mkdir -p "$rtl_dir"
verilator_build "$rtl_dir" tb/bench.f
for start in zero $verilator_seeds; do
  verilator_run "$rtl_dir" "early/$start" "$start"
  judge "rtl/verilator/early/$start" pass "$code" "$log_file"
  verilator_run "$rtl_dir" "recover/$start" "$start" +rewrite_control
  judge "rtl/verilator/recover/$start" pass "$code" "$log_file"
done

# Cells become logic from the Liberty functions, with no delay. The clock
# gate and the clock mux stay instances and take the bench's models.
net_dir=$work/netlist
mkdir -p "$net_dir"
if ! cmp -s "$netlist" "$net_dir/netlist.v"; then
  cp "$netlist" "$net_dir/netlist.v"
fi
cat > "$net_dir/flatten.ys" <<EOF
read_liberty -ignore_miss_func $liberty
blackbox sg13g2_mux2_1
read_verilog $net_dir/netlist.v
hierarchy -top racon_top
flatten
opt_clean -purge
write_verilog -noattr $net_dir/netlist_flat.v
EOF
if [ ! -f "$net_dir/netlist_flat.v" ] || [ "$net_dir/netlist.v" -nt "$net_dir/netlist_flat.v" ]; then
  if ! yosys -q -l "$net_dir/flatten.log" "$net_dir/flatten.ys" > /dev/null 2>&1; then
    echo "early-detect: FAIL, netlist flattening failed, see $net_dir/flatten.log"
    exit 1
  fi
fi
{
  echo "// Written by scripts/early_detect.sh"
  echo "-f tb/unit/sram_models.f"
  echo "tb/unit/sg13g2_slgcp_1.sv"
  echo "tb/unit/sg13g2_mux2_1.sv"
  echo "tb/unit/sg13g2_io_pads.sv"
  echo "$net_dir/netlist_flat.v"
  sed -e '1,/^-f rtl\/files.f/d' tb/bench.f
} > "$net_dir/bench.f.new"
if cmp -s "$net_dir/bench.f.new" "$net_dir/bench.f"; then
  rm "$net_dir/bench.f.new"
else
  mv "$net_dir/bench.f.new" "$net_dir/bench.f"
fi
verilator_build "$net_dir" "$net_dir/bench.f" -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

for start in zero $verilator_seeds; do
  verilator_run "$net_dir" "early/$start" "$start"
  judge "netlist/early/$start" pass "$code" "$log_file"
  verilator_run "$net_dir" "recover/$start" "$start" +rewrite_control
  judge "netlist/recover/$start" pass "$code" "$log_file"
done
verilator_run "$net_dir" planted/zero zero +rewrite_control +plant_cal_word
judge_planted netlist/planted/zero "$code" "$log_file"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ ${#failures[@]} -gt 0 ]; then
  echo "early-detect: FAIL, ${failures[*]}"
  exit 1
fi
if [ ${#misses[@]} -gt 0 ]; then
  echo "early-detect: FAIL, no retune in the early order: ${misses[*]}; every recovery run passed and the planted word was caught"
  exit 1
fi
echo "early-detect: PASS, the early order and the recovery retune in every run on the RTL and $netlist; the planted word was caught"
exit 0
