#!/bin/bash
set -u
stage=${CHECK_STAGE:-3_place}
placed=build/rob_slice/$stage.v
copy=build/checks/cases/cut_link.v
mkdir -p "$(dirname "$copy")"

# The thousandth scan flip-flop loses its SI connection.
awk '/^ SDFH/ {count++} count == 1000 && !done && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI()"); done = 1} {print}' "$placed" > "$copy"
if ! grep -q '\.SI()' "$copy"; then
  echo "CASE FAIL: no scan link found to cut in $placed"
  exit 1
fi

if bash scripts/scan_shift.sh rob_slice "$copy" > "$copy.log" 2>&1; then
  echo "CASE FAIL: the scan shift check passed a cut chain"
  exit 1
fi
if ! grep -q "SCAN FAIL rob_slice: chain [0-3] stops after" "$copy.log"; then
  echo "CASE FAIL: the scan shift check failed, but not on the cut chain (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the scan shift check refuses a cut chain"
