#!/bin/bash
set -u
case_dir=build/checks/cases
mkdir -p "$case_dir"

# The route stage's figures with the first tap's SS arrival 7 ps later.
copy=$case_dir/taps_moved.txt
awk 'NR == 1 {$2 = sprintf("%.2f", $2 + 7.0)} {print}' "${TAP_REPORT:?}" > "$copy"
if TAP_REPORT="$copy" $PNR -exit scripts/tap_estimate.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the tap check passed a route-stage tap moved by 7 ps"
  exit 1
fi
if ! grep -q "^TAPS FAIL rob_top: .* [1-9][0-9]* misses" "$copy.log"; then
  echo "CASE FAIL: the tap check failed, but not on the moved tap (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the tap check refuses a route-stage tap moved by 7 ps"
