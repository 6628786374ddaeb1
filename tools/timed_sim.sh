#!/usr/bin/env bash
# ============================================================================
# timed_sim.sh
# Timed netlist run in poppy, with its reports made neutral
# ============================================================================

# timed_sim.sh LIST TOP SDF VIOLATIONS [PLUSARG ...]
#
# SDF is annotated on TOP.dut at its maximum values, or left off when it is
# "-". Timing checks act on negative limits and are written to VIOLATIONS as
# tab-separated rows (time, instance, cell, check, reference, data, limit,
# short, all in ps). The last lines of the output are TIMED-SIM lines that
# the runner reads, so that nothing outside tools/ parses poppy's messages.

set -uo pipefail

if [ $# -lt 4 ]; then
  echo "TIMED-SIM usage: timed_sim.sh LIST TOP SDF VIOLATIONS [PLUSARG ...]"
  exit 2
fi
list=$1
top=$2
sdf=$3
violations=$4
shift 4

threads=${TIMED_SIM_THREADS:-2}
raw=$violations.raw
log=$violations.log
rm -f "$raw" "$log" "$violations"

# Violations are reported without turning outputs unknown, so that one run
# shows every check that fails and each one can be read.
command=(${POPPY:-poppy} sim --threads "$threads" --build-threads "$threads" -f "$list" --top "$top"
         --timescale 1ns/1ps --seed 1 +neg_tchk -tchk_report "$raw")
if [ "$sdf" != "-" ]; then
  command+=(-sdf "max:$top.dut=$sdf")
fi
echo "TIMED-SIM command ${command[*]} $*"
"${command[@]}" "$@" > "$log" 2>&1
code=$?
cat "$log"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

if [ "$sdf" != "-" ]; then
  line=$(grep -m1 '^\[sdf\] ' "$log")
  if [ -z "$line" ]; then
    echo "TIMED-SIM annotation missing"
    code=3
  else
    number() { sed -n "s/.*$1.*/\\1/p" <<< "$line"; }
    # The coverage clause is left out when every instance is fully annotated
    partial=0
    default_paths=0
    if grep -q 'coverage:' <<< "$line"; then
      partial=$(number '[^0-9]\([0-9][0-9]*\) partial')
      default_paths=$(number '[^0-9]\([0-9][0-9]*\) path rows at default')
    fi
    echo "TIMED-SIM annotation" \
      "cells $(number 'cells \([0-9]*\/[0-9]*\) matched')" \
      "paths $(number 'IOPATH \([0-9]*\) (')/$(number 'IOPATH [0-9]* (\([0-9]*\) applied')" \
      "interconnect $(number 'INTERCONNECT\/PORT \([0-9]*\) (')/$(number 'INTERCONNECT\/PORT [0-9]* (\([0-9]*\) applied')" \
      "unresolved $(number '[^0-9]\([0-9][0-9]*\) unresolved')" \
      "checks $(number 'TIMINGCHECK \([0-9]*\) (')/$(number 'TIMINGCHECK [0-9]* (\([0-9]*\) applied')" \
      "parse_errors $(number 'parse errors \([0-9]*\)')" \
      "skipped $(number 'skipped constructs \([0-9]*\)')" \
      "clamped $(number 'negative delays clamped \([0-9]*\)')" \
      "partial $partial default_paths $default_paths" \
      "infeasible $(number '[^0-9]\([0-9][0-9]*\) infeasible')"
  fi
fi

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

if [ -f "$raw" ]; then
  awk -F'\t' 'NR > 1 { sub(/^\$/, "", $4); print $1 "\t" $2 "\t" $3 "\t" $4 "\t" $5 "\t" $6 "\t" $7 "\t" $8 }' \
    "$raw" > "$violations"
  echo "TIMED-SIM violations $(wc -l < "$violations")"
else
  echo "TIMED-SIM violations missing"
  code=3
fi
echo "TIMED-SIM exit $code"
exit $code
