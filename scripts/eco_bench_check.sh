#!/usr/bin/env bash
# ============================================================================
# eco_bench_check.sh
# An ECO's bench runs on the older and the patched RTL
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

eco_src=${ECO_SRC:-build/eco/src}
out=${ECO_BENCH_OUT:-build/eco/bench}
older=${ECO_BENCH_OLDER:-1.0}
newer=${ECO_BENCH_NEWER:-1.1}
older_rtl=${ECO_BENCH_OLDER_RTL:-rtl}
expected=${ECO_BENCH_EXPECTED:-}
builds=$out/builds
jobs=${ECO_BENCH_JOBS:-3}
period_ns=7.1428

# The planted form takes the patched RTL for the older release as well, so
# its runs pass where they must fail, and the check must say so
released_rtl=$older_rtl
if [ "${1:-}" = --planted ]; then
  released_rtl=$eco_src/rtl
  out=$out/planted
fi

if [ ! -f "$eco_src/patched" ]; then
  echo "no patched copy in $eco_src: run make eco-sources"
  exit 1
fi

# ----------------------------------------------------------------------------
# Trees: the patched bench beside each RTL
# ----------------------------------------------------------------------------

mkdir -p "$out" "$builds"
rm -rf "$out/tree_older/rtl" "$out/tree_older/tb"
mkdir -p "$out/tree_older"
cp -r "$released_rtl" "$out/tree_older/rtl"
cp -r "$eco_src/tb" "$out/tree_older/tb"

declare -A tree=([$older]="$out/tree_older" [$newer]="$eco_src")

# The simulator builds from each tree's own folder, because bench.f names
# its files from the project root. Builds are kept by the content of their
# sources, so the planted form reuses the patched one.
declare -A binary

build() {
  local release=$1 folder=${tree[$1]} obj stamp
  stamp=$( (cd "$folder" && find rtl tb -type f -print0 | sort -z | xargs -0 sha256sum) | sha256sum | cut -c1-16)
  obj="$root/$builds/$stamp"
  binary[$release]="$obj/racon_tb"
  if [ -x "$obj/racon_tb" ]; then
    echo "release $release: bench build $stamp is current"
    return 0
  fi
  rm -rf "$obj"
  echo "release $release: building the patched bench on $folder/rtl ($stamp)"
  if ! (cd "$folder" && verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal \
      --top-module racon_tb -Mdir "$obj.part" -o racon_tb -f tb/bench.f) > "$root/$out/build_${release/./_}.log" 2>&1; then
    echo "release $release: build failed, see $out/build_${release/./_}.log"
    return 1
  fi
  mv "$obj.part" "$obj"
}

# ----------------------------------------------------------------------------
# Runs and the outcome each must have
# ----------------------------------------------------------------------------

# release, plusargs, PASS or the name of the first failing check's case,
# or ~ and a text that the first failing line holds. ECO_BENCH_EXPECTED
# names a file of such lines for a later release.
expected_runs=(
  "1.0|+test=maxwidth|maxwidth.limit_busy"
  "1.0|+test=maxwidth +case=limit_tuned|maxwidth.limit_tuned"
  "1.0|+test=maxwidth +case=limit_lowered|maxwidth.limit_lowered"
  "1.0|+test=maxwidth +case=limit_reopen|maxwidth.limit_reopen"
  "1.0|+test=maxwidth +case=limit_same_frame|maxwidth.limit_same_frame"
  "1.0|+test=floor|PASS"
  "1.0|+test=virus|PASS"
  "1.1|+test=maxwidth|PASS"
  "1.1|+test=floor|PASS"
  "1.1|+test=virus|PASS"
)

if [ -n "$expected" ]; then
  mapfile -t expected_runs < <(grep -vE '^\s*(#|$)' "$expected")
fi

built=()
for release in "$older" "$newer"; do
  if build "$release"; then
    built+=("$release")
  fi
done

passed=0
failed=0
printf '%-8s %-40s %-28s %-30s %s\n' release run expected seen verdict
for entry in "${expected_runs[@]}"; do
  IFS='|' read -r release plusargs want <<< "$entry"
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$out/${release/./_}_${name//[=,]/_}.log"
  seen="not built"
  if [[ " ${built[*]} " == *" $release "* ]]; then
    # shellcheck disable=SC2086
    "${binary[$release]}" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -qE '^BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
      seen=PASS
    else
      first=$(grep -m1 -E '^BENCH FAIL|%Error|Assertion failed' "$log" || true)
      # the case is the first two parts of the failing check's name
      seen=$(echo "$first" | sed -n 's/^BENCH FAIL \([a-z_]*\.[a-z_]*\).*/\1/p')
      [ -n "$seen" ] || seen="FAIL (${first:-no line})"
    fi
  fi
  if [ "$seen" = "$want" ] || { [ "${want:0:1}" = "~" ] && [ "$seen" != PASS ] \
      && grep -m1 -E '^BENCH FAIL|%Error|Assertion failed' "$log" | grep -qF "${want:1}"; }; then
    verdict=ok
    passed=$((passed + 1))
  else
    verdict=WRONG
    failed=$((failed + 1))
  fi
  printf '%-8s %-40s %-28s %-30s %s\n' "$release" "$name" "$want" "$seen" "$verdict"
  if [ "$seen" != PASS ]; then
    grep -m1 -E '^BENCH FAIL|%Error|Assertion failed' "$log" 2>/dev/null | cut -c1-200 | sed 's/^/    /'
  fi
done

echo "eco-bench-check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
