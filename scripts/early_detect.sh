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

# An ECO names its patched copy of rtl/ and tb/, its own work folder and the
# longest reply in core cycles that its keyer allows
sources=${EARLY_DETECT_SOURCES:-.}
work=${EARLY_DETECT_OUT:-build/checks/early_detect}
bound=${EARLY_DETECT_BOUND:-}
mkdir -p "$work"
if [ ! -f "$sources/tb/bench.f" ] || [ ! -f "$sources/rtl/files.f" ]; then
  echo "early-detect: FAIL, no bench and RTL in $sources"
  exit 2
fi
sources=$(cd "$sources" && pwd)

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

# ----------------------------------------------------------------------------
# Bench lists
# ----------------------------------------------------------------------------

# The lists name their files from the folder that holds rtl/ and tb/, and
# the case files are read from the project root, so the lists are written
# out with whole paths. A netlist can stand in for the RTL list.
bench_list() {
  local folder=$1 list=$2 design=${3:-}
  local line
  while IFS= read -r line || [ -n "$line" ]; do
    line=${line%%//*}
    line=${line#"${line%%[![:space:]]*}"}
    line=${line%"${line##*[![:space:]]}"}
    case $line in
      "") ;;
      "-f rtl/files.f") if [ -n "$design" ]; then echo "$design"; else bench_list "$folder" rtl/files.f; fi ;;
      "-f "*) bench_list "$folder" "${line#-f }" "$design" ;;
      [-+/\$]*) echo "$line" ;;
      *) echo "$folder/$line" ;;
    esac
  done < "$folder/$list"
}

# Rewritten only when the content changes, so that a build stays current
write_list() {
  local target=$1
  shift
  { echo "// Written by scripts/early_detect.sh"; "$@"; } > "$target.new"
  if cmp -s "$target.new" "$target"; then rm "$target.new"; else mv "$target.new" "$target"; fi
}

# With a bound, a monitor on the synthesizer port measures every reply from
# the rise of synth_pa_en to its fall, from the first release of the core
# reset on. A reply still open when the run ends counts with its length so
# far. Lengths are in periods of core_clk as simulated, which the time
# precision makes 7.142 ns rather than the 7.1428 ns asked for.
monitor=
if [ -n "$bound" ]; then
  monitor=$(cd "$work" && pwd)/reply_bound.sv
  cat > "$monitor.new" <<'EOF_MONITOR'
// Written by scripts/early_detect.sh
`timescale 1ns/1ps

module reply_bound_monitor (
  input logic core_clk,
  input logic core_rst_n,
  input logic synth_pa_en
);

  real     period_ns = 0.0;
  realtime clock_edge = 0.0;
  int      limit = 0;
  int      replies = 0;
  int      ended = 0;
  int      over = 0;
  real     longest = 0.0;
  realtime risen;
  bit      released = 1'b0;

  initial
    void'($value$plusargs("reply_limit=%d", limit));

  // The shortest period seen, since a held clock only lengthens one
  always @(posedge core_clk) begin
    if (clock_edge > 0.0 && (period_ns == 0.0 || $realtime - clock_edge < period_ns))
      period_ns = $realtime - clock_edge;
    clock_edge = $realtime;
  end

  function automatic real cycles_since(input realtime start);
    return ($realtime - start) / period_ns;
  endfunction

  function automatic void measure(input string state);
    real length;
    length = cycles_since(risen);
    if (length > longest)
      longest = length;
    if (length > limit + 0.5) begin
      over++;
      $display("REPLY-BOUND %s reply risen at %.1f ns: %.1f core cycles", state, risen, length);
    end
  endfunction

  always @(posedge core_rst_n)
    released = 1'b1;

  always @(posedge synth_pa_en) begin
    if (released) begin
      risen = $realtime;
      replies++;
    end
  end

  always @(negedge synth_pa_en) begin
    if (replies > ended) begin
      ended++;
      measure("ended");
    end
  end

  final begin
    if (replies > ended)
      measure("open");
    $display("REPLY-BOUND %0d replies, %0d ended, longest %.1f core cycles, %0d over %0d%s", replies, ended,
             longest, over, limit, replies > ended ? $sformatf(", one open for %.1f", cycles_since(risen)) : "");
  end

endmodule

bind racon_tb reply_bound_monitor u_reply_bound_monitor (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .synth_pa_en (synth_pa_en)
);
EOF_MONITOR
  if cmp -s "$monitor.new" "$monitor"; then rm "$monitor.new"; else mv "$monitor.new" "$monitor"; fi
fi

# The bench with the RTL or with the flattened netlist
bench_files() {
  bench_list "$sources" tb/bench.f "${1:-}"
  if [ -n "$monitor" ]; then
    echo "$monitor"
  fi
}

rtl_list=$work/bench.f
write_list "$rtl_list" bench_files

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
  if [ -n "$bound" ]; then
    judge_bound "$name" within "$log"
  fi
}

# Every reply must end within the bound, and one that is still open when
# the run ends must not have passed it
judge_bound() {
  local name=$1 expect=$2 log=$3
  local summary result=over
  summary=$(grep -m1 -E '^REPLY-BOUND [0-9]+ replies' "$log" | sed 's/^REPLY-BOUND //')
  if [ -z "$summary" ]; then
    printf '%-40s %-6s (expected %s)  %s\n' "$name/bound" "none" "$expect" "no reply measured"
    failures+=("$name/bound")
    return
  fi
  if ! grep -qE '^CHECK early_detect.loaded +ok' "$log"; then
    result=unshown
    summary="$summary, the run ended before the load"
  elif [[ "$summary" == *", 0 over "* ]]; then
    result=within
  fi
  printf '%-40s %-6s (expected %s)  %s\n' "$name/bound" "$result" "$expect" "$summary"
  if [ "$result" != "$expect" ]; then
    failures+=("$name/bound")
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
  timeout 300 $SIM_COMMAND -f "$rtl_list" --top racon_tb --timescale 1ns/1ps --seed 1 $options \
    +test=early_detect +period_ns=7.1428 ${bound:+"+reply_limit=$bound"} "$@" > "$log" 2>&1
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

# The released keyer has no time-out, and from start 2 its first reply
# runs past the end of the run, so the bound must be seen to fail there
if [ -n "$bound" ]; then
  released_files() {
    bench_list "$root" tb/bench.f
    echo "$monitor"
  }
  released_list=$work/bench_released.f
  write_list "$released_list" released_files
  log_file=$work/rtl/released.early.2.log
  # shellcheck disable=SC2086
  timeout 300 $SIM_COMMAND -f "$released_list" --top racon_tb --timescale 1ns/1ps --seed 1 \
    ${SIM_TWO_STATE_RANDOM//SEED/2} +test=early_detect +period_ns=7.1428 "+reply_limit=$bound" > "$log_file" 2>&1
  judge_bound released/sim/early/2 over "$log_file"
fi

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
    for source in $list $(sed -e 's#//.*##' -e '/^[-+$]/d' -e '/^[[:space:]]*$/d' "$list"); do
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
  timeout 1800 "$dir/obj/racon_tb" $init +test=early_detect +period_ns=7.1428 ${bound:+"+reply_limit=$bound"} "$@" \
    > "$log_file" 2>&1
  code=$?
}

rtl_dir=$work/verilator
mkdir -p "$rtl_dir"
verilator_build "$rtl_dir" "$rtl_list"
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
write_list "$net_dir/bench.f" bench_files "$(cd "$net_dir" && pwd)/netlist_flat.v"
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
  echo "early-detect: FAIL, no retune in the early order: ${misses[*]}; every recovery run passed and the planted word was caught${bound:+; every reply ended within $bound core cycles}"
  exit 1
fi
echo "early-detect: PASS, the early order and the recovery retune in every run on the RTL and $netlist; the planted word was caught${bound:+; every reply ended within $bound core cycles}"
exit 0
