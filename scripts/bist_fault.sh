#!/usr/bin/env bash
# ============================================================================
# bist_fault.sh
# Memory fault BIST runs on the RTL and a netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-build/flow/final/racon_top.v}
fault_address=${FAULT_ADDRESS:-5a}
jobs=${JOBS:-4}
work=build/checks/bist_fault
mkdir -p "$work"

liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ -z "${PDK_ROOT:-}" ] || [ ! -f "$liberty" ]; then
  echo "bist-fault: FAIL, standard cell Liberty not found (PDK_ROOT=${PDK_ROOT:-unset})"
  exit 2
fi
if [ ! -f "$netlist" ]; then
  echo "bist-fault: FAIL, netlist $netlist is missing"
  exit 2
fi

failures=()

# Judges one run log: expect is pass or fail
judge() {
  local name=$1 expect=$2 code=$3 log=$4
  local result=fail
  if [ "$code" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=pass
  fi
  printf '%-34s %-5s (expected %s)  %s\n' "$name" "$result" "$expect" \
    "$(grep -m1 -E '^BISTFAULT' "$log" | sed 's/^BISTFAULT //')"
  if [ "$result" != "$expect" ]; then
    failures+=("$name")
    grep -m3 -E '^BENCH FAIL|^CHECK .* FAIL|%Error' "$log" | sed 's/^/    /'
  fi
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

rtl_dir=$root/build/tb/verilator
BUILD_DIR=$rtl_dir JOBS=$jobs scripts/run_bench.sh "+test=bistfault +memory_fault=$fault_address" \
  > "$work/rtl_fault.out" 2>&1
judge rtl/fault "pass" $? "$rtl_dir/test_bistfault_memory_fault_$fault_address.log"

BUILD_DIR=$rtl_dir JOBS=$jobs scripts/run_bench.sh bistfault > "$work/rtl_no_fault.out" 2>&1
judge rtl/no_fault "fail" $? "$rtl_dir/test_bistfault.log"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Cells become logic from the Liberty functions, with no delay. The clock
# gate and the clock mux stay instances and take the bench's models, which
# hold the gate's latch the way the silicon does.
net_dir=$work/netlist
mkdir -p "$net_dir"
cp "$netlist" "$net_dir/netlist.v"
cat > "$net_dir/flatten.ys" <<EOF
read_liberty -ignore_miss_func $liberty
blackbox sg13g2_mux2_1
read_verilog $net_dir/netlist.v
hierarchy -top racon_top
flatten
opt_clean -purge
write_verilog -noattr $net_dir/netlist_flat.v
EOF
if ! yosys -q -l "$net_dir/flatten.log" "$net_dir/flatten.ys" > /dev/null 2>&1; then
  echo "bist-fault: FAIL, netlist flattening failed, see $net_dir/flatten.log"
  exit 1
fi

{
  echo "// Written by scripts/bist_fault.sh"
  echo "-f tb/unit/sram_models.f"
  echo "tb/unit/sg13g2_slgcp_1.sv"
  echo "tb/unit/sg13g2_mux2_1.sv"
  echo "tb/unit/sg13g2_io_pads.sv"
  echo "$net_dir/netlist_flat.v"
  sed -e '1,/^-f rtl\/files.f/d' tb/bench.f
} > "$net_dir/bench.f"

if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-split 20000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module racon_tb -Mdir "$net_dir/obj" -o racon_tb -f "$net_dir/bench.f" \
    > "$net_dir/build.log" 2>&1; then
  echo "bist-fault: FAIL, netlist bench build failed, see $net_dir/build.log"
  exit 1
fi

# Three random starts and all ones, as the sign-off's gate-level runs
for start in seed1 seed2 seed3 ones; do
  case $start in
    ones) init="+verilator+rand+reset+1 +verilator+seed+1" ;;
    *) init="+verilator+rand+reset+2 +verilator+seed+${start#seed}" ;;
  esac
  log=$net_dir/fault.$start.log
  # shellcheck disable=SC2086
  "$net_dir/obj/racon_tb" $init +test=bistfault +memory_fault=$fault_address +period_ns=7.1428 \
    > "$log" 2>&1
  judge "netlist/fault/$start" "pass" $? "$log"
done

# Another word, and the plain BIST run with the fault bind left off
log=$net_dir/fault_c3.seed2.log
"$net_dir/obj/racon_tb" +verilator+rand+reset+2 +verilator+seed+2 +test=bistfault +memory_fault=c3 \
  +period_ns=7.1428 > "$log" 2>&1
judge netlist/fault_c3/seed2 "pass" $? "$log"

log=$net_dir/bist.seed1.log
"$net_dir/obj/racon_tb" +verilator+rand+reset+2 +verilator+seed+1 +test=bist +period_ns=7.1428 \
  > "$log" 2>&1
judge netlist/bist/seed1 "pass" $? "$log"

log=$net_dir/no_fault.seed1.log
"$net_dir/obj/racon_tb" +verilator+rand+reset+2 +verilator+seed+1 +test=bistfault +period_ns=7.1428 \
  > "$log" 2>&1
judge netlist/no_fault/seed1 "fail" $? "$log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ ${#failures[@]} -gt 0 ]; then
  echo "bist-fault: FAIL, ${failures[*]}"
  exit 1
fi
echo "bist-fault: PASS, code_ram fault at $fault_address reported on the RTL and on $netlist, and missed without it"
exit 0
