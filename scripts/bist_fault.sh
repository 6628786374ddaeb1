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

# An ECO names its patched copy of rtl/ and tb/ and its own work folder
sources=${BIST_FAULT_SOURCES:-.}
work=${BIST_FAULT_OUT:-build/checks/bist_fault}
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

  # The design without a mutant must pass with each fault and fail without
  # it. Mutant 105 clears the any-fail bit and mutant 10 removes the read
  # compare of dl_ram_0, so each must be caught by a fault in a memory that
  # it changes. A code_ram fault cannot show mutant 10.
  run_mutant() {
    local name=$1 number=$2 expect=$3
    shift 3
    local log=$mutant_dir/${name//\//.}.log
    "$mutant_dir/obj/racon_tb" +verilator+rand+reset+2 +verilator+seed+1 +test=bistfault "$@" \
      +period_ns=7.1428 +signoff_mutant="$number" > "$log" 2>&1
    judge "mutants/$name" "$expect" $? "$log"
    if [ "$expect" = fail ]; then
      grep -m1 -E '^BENCH FAIL' "$log" | sed 's/^/    /'
    fi
  }

  run_mutant none/code_ram/fault "$none" pass +memory_fault="$fault_address"
  run_mutant none/code_ram/no_fault "$none" fail
  run_mutant none/dl_ram_0/fault "$none" pass +fault_memory=dl_ram_0 +memory_fault="$fault_address"
  run_mutant none/dl_ram_0/no_fault "$none" fail +fault_memory=dl_ram_0
  run_mutant 105/code_ram/fault 105 fail +memory_fault="$fault_address"
  run_mutant 105/dl_ram_0/fault 105 fail +fault_memory=dl_ram_0 +memory_fault="$fault_address"
  run_mutant 10/dl_ram_0/fault 10 fail +fault_memory=dl_ram_0 +memory_fault="$fault_address"

  if [ ${#failures[@]} -gt 0 ]; then
    echo "bist-fault: FAIL, ${failures[*]}"
    exit 1
  fi
  echo "bist-fault: PASS, faults at $fault_address catch mutants 10 and 105 of $mutated and pass without a mutant"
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

if [ ! -f "$sources/tb/bench.f" ] || [ ! -f "$sources/rtl/files.f" ]; then
  echo "bist-fault: FAIL, no bench and RTL in $sources"
  exit 2
fi
sources=$(cd "$sources" && pwd)

# ----------------------------------------------------------------------------
# Bench lists
# ----------------------------------------------------------------------------

# The lists name their files from the folder that holds rtl/ and tb/, and
# the bench runs from the project root, so the lists are written out with
# whole paths. A netlist can stand in for the RTL list.
bench_list() {
  local list=$1 design=${2:-}
  local line
  while IFS= read -r line || [ -n "$line" ]; do
    line=${line%%//*}
    line=${line#"${line%%[![:space:]]*}"}
    line=${line%"${line##*[![:space:]]}"}
    case $line in
      "") ;;
      "-f rtl/files.f") if [ -n "$design" ]; then echo "$design"; else bench_list rtl/files.f; fi ;;
      "-f "*) bench_list "${line#-f }" "$design" ;;
      [-+/\$]*) echo "$line" ;;
      *) echo "$sources/$line" ;;
    esac
  done < "$sources/$list"
}

# Rewritten only when the content changes, so that a build stays current
write_list() {
  local target=$1
  shift
  { echo "// Written by scripts/bist_fault.sh"; "$@"; } > "$target.new"
  if cmp -s "$target.new" "$target"; then rm "$target.new"; else mv "$target.new" "$target"; fi
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# The release keeps its bench build; an ECO's goes to its own work folder
if [ "$sources" = "$root" ]; then
  rtl_dir=$root/build/tb/verilator
  rtl_list=tb/bench.f
else
  rtl_dir=$(cd "$work" && pwd)/rtl
  rtl_list=$work/bench.f
  mkdir -p "$rtl_dir"
  write_list "$rtl_list" bench_list tb/bench.f
fi
rtl_bench() {
  BUILD_DIR=$rtl_dir BENCH_LIST=$rtl_list JOBS=$jobs scripts/run_bench.sh "$1"
}

rtl_bench "+test=bistfault +memory_fault=$fault_address" > "$work/rtl_fault.out" 2>&1
judge rtl/fault "pass" $? "$rtl_dir/test_bistfault_memory_fault_$fault_address.log"

rtl_bench "+test=bistfault" > "$work/rtl_no_fault.out" 2>&1
judge rtl/no_fault "fail" $? "$rtl_dir/test_bistfault.log"

rtl_bench "+test=bistfault +fault_memory=dl_ram_0 +memory_fault=$fault_address" > "$work/rtl_dl_ram_0_fault.out" 2>&1
judge rtl/dl_ram_0/fault "pass" $? "$rtl_dir/test_bistfault_fault_memory_dl_ram_0_memory_fault_$fault_address.log"

rtl_bench "+test=bistfault +fault_memory=dl_ram_0" > "$work/rtl_dl_ram_0_no_fault.out" 2>&1
judge rtl/dl_ram_0/no_fault "fail" $? "$rtl_dir/test_bistfault_fault_memory_dl_ram_0.log"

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

write_list "$net_dir/bench.f" bench_list tb/bench.f "$(cd "$net_dir" && pwd)/netlist_flat.v"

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

  log=$net_dir/dl_ram_0_fault.$start.log
  # shellcheck disable=SC2086
  "$net_dir/obj/racon_tb" $init +test=bistfault +fault_memory=dl_ram_0 +memory_fault=$fault_address \
    +period_ns=7.1428 > "$log" 2>&1
  judge "netlist/dl_ram_0/fault/$start" "pass" $? "$log"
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

log=$net_dir/dl_ram_0_no_fault.seed1.log
"$net_dir/obj/racon_tb" +verilator+rand+reset+2 +verilator+seed+1 +test=bistfault +fault_memory=dl_ram_0 \
  +period_ns=7.1428 > "$log" 2>&1
judge netlist/dl_ram_0/no_fault/seed1 "fail" $? "$log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ ${#failures[@]} -gt 0 ]; then
  echo "bist-fault: FAIL, ${failures[*]}"
  exit 1
fi
echo "bist-fault: PASS, code_ram and dl_ram_0 faults at $fault_address reported on the RTL and on $netlist, and missed without them"
exit 0
