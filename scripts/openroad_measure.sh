#!/bin/bash
# ============================================================================
# openroad_measure.sh : run one measurement script in OpenROAD
# ============================================================================

# The Tcl scripts print their own PASS or FAIL line. A tool error stops
# OpenROAD before that, and a FAIL line is added here so that every run
# ends with a verdict.

set -u
script=${1:?usage: openroad_measure.sh SCRIPT.tcl}
name=$(basename "$script" .tcl)
output=$(mktemp)
trap 'rm -f "$output"' EXIT

openroad -no_splash -threads 4 -exit "$script" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}

verdict=$(grep -E '^(PASS|FAIL) ' "$output" | tail -n 1)
if [ "$status" -ne 0 ] && [[ "$verdict" != FAIL* ]]; then
  echo "FAIL  $name: openroad stopped with exit $status"
  exit 1
fi
if [ "$status" -eq 0 ] && [[ "$verdict" != PASS* ]]; then
  echo "FAIL  $name: openroad ended without a verdict"
  exit 1
fi
exit "$status"
