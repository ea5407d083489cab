#!/bin/bash
set -u
stage=${CHECK_STAGE:-3_place}
netlist=build/rob_slice/$stage.v
copy=build/checks/cases/functional_enable.v
mkdir -p "$(dirname "$copy")"

# The thousandth scan flip-flop, spares aside, takes its scan enable from its own data input.
awk '/^ SDFH/ && !/ spare_/ {count++; data = ""}
  count == 1000 && match($0, /\.D\([^)]*\)/) {data = substr($0, RSTART + 3, RLENGTH - 4)}
  count == 1000 && !done && data != "" && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(" data ")"); done = 1}
  {print}' "$netlist" > "$copy"
if cmp -s "$netlist" "$copy"; then
  echo "CASE FAIL: no scan enable found to move in $netlist"
  exit 1
fi

if MACRO_LEFS="$SLICE_MACRO_LEFS" CHECK_NETLIST="$copy" CHECK_LEVEL=rob_slice \
    openroad -no_init -exit scripts/scan_enable.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the scan enable check passed a flip-flop enabled by its own data"
  exit 1
fi
if ! grep -q "^SCAN FAIL rob_slice scan_enable: 5810 of" "$copy.log"; then
  echo "CASE FAIL: the scan enable check failed, but not on that one flip-flop (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the scan enable check refuses a flip-flop enabled by its own data"
