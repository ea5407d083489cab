#!/bin/bash
set -u
netlist=${ECO_NETLIST:?}
copy=build/checks/cases/unfollowed_spare.v
mkdir -p "$(dirname "$copy")"

# The spare flip-flop that an ECO has clocked gets its scan enable back from its group's tie.
awk '/^ SDFH/ && / spare_g/ {inst = $2; tie = inst; sub(/_sdfhx1_.*/, "_tie_seq", tie); spare = 1}
  spare && /\.CLK\(/ && !/_tie_seq/ {used = 1}
  spare && used && !done && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(" tie ")"); done = 1}
  /;/ {spare = 0; used = 0}
  {print}' "$netlist" > "$copy"
if cmp -s "$netlist" "$copy"; then
  echo "CASE FAIL: no clocked spare flip-flop found in $netlist"
  exit 1
fi

if CHECK_NETLIST="$copy" CHECK_LEVEL=rob_top openroad -no_init -exit scripts/scan_enable.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the scan enable check passed a clocked spare flip-flop whose SE is tied low"
  exit 1
fi
if ! grep -q "^SCAN FAIL rob_top: spare_g.*_sdfhx1_.*/SE is driven through" "$copy.log"; then
  echo "CASE FAIL: the scan enable check failed, but not on the clocked spare (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the scan enable check refuses a clocked spare flip-flop whose SE is tied low"
