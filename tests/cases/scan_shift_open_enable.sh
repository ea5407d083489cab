#!/bin/bash
set -u
stage=${CHECK_STAGE:-3_place}
placed=build/rob_slice/$stage.v
copy=build/checks/cases/open_enable.v
mkdir -p "$(dirname "$copy")"

# The thousandth scan flip-flop loses its scan enable. Its SI and QN stay connected, so
# only the simulation can see the break.
awk '/^ SDFH/ {count++} count == 1000 && !done && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE()"); done = 1} {print}' "$placed" > "$copy"
if ! grep -q '\.SE()' "$copy"; then
  echo "CASE FAIL: no scan enable found to cut in $placed"
  exit 1
fi

if bash scripts/scan_shift.sh rob_slice "$copy" > "$copy.log" 2>&1; then
  echo "CASE FAIL: the scan shift check passed a flip-flop without scan enable"
  exit 1
fi
if ! grep -q "SCAN FAIL chain [0-3] bit" "$copy.log"; then
  echo "CASE FAIL: the scan shift check failed, but not on a chain's bits (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the scan shift check refuses a flip-flop without scan enable"
