#!/usr/bin/env bash
# ============================================================================
# bist_fault.sh
# Memory fault BIST runs on the RTL, netlists and mutants
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=netlist
if [ "${1:-}" = "--mutants" ]; then
  mode=mutants
  mutated=${2:-}
fi
netlist=${1:-build/flow/final/racon_top.v}
fault_address=${FAULT_ADDRESS:-5a}
jobs=${JOBS:-4}
work=build/checks/bist_fault
mkdir -p "$work"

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
# Mutants of the sign-off
# ----------------------------------------------------------------------------

# The mutated design is the flat netlist that the sign-off's mutation check
# writes, with the unmutated top and the net list beside it. A mutant is
# chosen at run time with +signoff_mutant=N, and N equal to the number of
# mutants selects none.
if [ "$mode" = mutants ]; then
  if [ -z "$mutated" ] || [ ! -f "$mutated" ]; then
    echo "bist-fault: FAIL, mutated design '${mutated}' is missing (give the sign-off's mutants/mutated.v)"
    exit 2
  fi
  mutants_dir=$(cd "$(dirname "$mutated")" && pwd)
  for companion in rtl30.sv nets.v; do
    if [ ! -f "$mutants_dir/$companion" ]; then
      echo "bist-fault: FAIL, $companion is missing beside $mutated"
      exit 2
    fi
  done
  width=$(grep -oE 'module signoff_select\(output \[[0-9]+:0\]' "$mutated" | grep -oE '[0-9]+' | head -1)
  if [ -z "$width" ]; then
    echo "bist-fault: FAIL, no mutant selector found in $mutated"
    exit 2
  fi
  none=$(( width + 1 ))

  mutant_dir=$work/mutants
  mkdir -p "$mutant_dir"
  {
    echo "// Written by scripts/bist_fault.sh"
    echo "-f tb/unit/sram_models.f"
    echo "tb/unit/sg13g2_slgcp_1.sv"
    echo "tb/unit/sg13g2_mux2_1.sv"
    echo "tb/unit/sg13g2_io_pads.sv"
    sed -e 's#//.*##' -e '/^[[:space:]]*$/d' -e '/racon_top.sv/d' rtl/files.f
    echo "$mutants_dir/rtl30.sv"
    echo "$mutants_dir/nets.v"
    echo "$mutants_dir/$(basename "$mutated")"
    sed -e '1,/^-f rtl\/files.f/d' tb/bench.f
  } > "$mutant_dir/bench.f"

  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MODDUP -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module racon_tb -Mdir "$mutant_dir/obj" -o racon_tb -f "$mutant_dir/bench.f" \
      > "$mutant_dir/build.log" 2>&1; then
    echo "bist-fault: FAIL, mutated design bench build failed, see $mutant_dir/build.log"
    exit 1
  fi

  # The design without a mutant must pass with the fault and fail without
  # it. Mutant 105 clears the any-fail bit and must be caught. Mutant 10
  # removes the read compare of dl_ram_0, which a code_ram fault cannot show,
  # so it is run and listed, not judged.
  run_mutant() {
    local name=$1 number=$2 fault=$3
    local log=$mutant_dir/$name.log
    # shellcheck disable=SC2086
    "$mutant_dir/obj/racon_tb" +verilator+rand+reset+2 +verilator+seed+1 +test=bistfault $fault \
      +period_ns=7.1428 +signoff_mutant=$number > "$log" 2>&1
    echo $?
  }

  code=$(run_mutant none "$none" "+memory_fault=$fault_address")
  judge "mutants/none/fault" "pass" "$code" "$mutant_dir/none.log"
  code=$(run_mutant none_no_fault "$none" "")
  judge "mutants/none/no_fault" "fail" "$code" "$mutant_dir/none_no_fault.log"
  code=$(run_mutant mutant105 105 "+memory_fault=$fault_address")
  judge "mutants/105/fault" "fail" "$code" "$mutant_dir/mutant105.log"
  grep -m1 -E '^BENCH FAIL' "$mutant_dir/mutant105.log" | sed 's/^/    /'
  code=$(run_mutant mutant10 10 "+memory_fault=$fault_address")
  printf '%-34s %-5s (not judged)     %s\n' "mutants/10/fault" \
    "$(grep -qx 'BENCH PASS' "$mutant_dir/mutant10.log" && echo pass || echo fail)" \
    "$(grep -m1 -E '^BISTFAULT' "$mutant_dir/mutant10.log" | sed 's/^BISTFAULT //')"

  if [ ${#failures[@]} -gt 0 ]; then
    echo "bist-fault: FAIL, ${failures[*]}"
    exit 1
  fi
  echo "bist-fault: PASS, code_ram fault at $fault_address catches mutant 105 of $mutated and passes without a mutant"
  exit 0
fi

liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ -z "${PDK_ROOT:-}" ] || [ ! -f "$liberty" ]; then
  echo "bist-fault: FAIL, standard cell Liberty not found (PDK_ROOT=${PDK_ROOT:-unset})"
  exit 2
fi
if [ ! -f "$netlist" ]; then
  echo "bist-fault: FAIL, netlist $netlist is missing"
  exit 2
fi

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
