#!/bin/bash
set -u
floorplan=build/rob_slice/2_floorplan.def
copy=build/checks/cases/grown.def
mkdir -p "$(dirname "$copy")"

# 15,000 extra BUFx2 in the same outline, as if the netlist had grown after the sizing.
awk -v extra=15000 '
  /^COMPONENTS [0-9]+ ;/ {
    print "COMPONENTS " $2 + extra " ;"
    for (number = 0; number < extra; number++)
      print "    - grown_" number " BUFx2_ASAP7_75t_L + UNPLACED ;"
    next
  }
  {print}' "$floorplan" > "$copy"

if MACRO_LEFS="$SLICE_MACRO_LEFS" CHECK_DEF="$copy" openroad -no_init -exit scripts/utilization.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the utilization check passed a slice grown in its outline"
  exit 1
fi
if ! grep -q "^UTILIZATION FAIL rob_slice grown: utilization" "$copy.log"; then
  echo "CASE FAIL: the utilization check failed, but not on the utilization (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the utilization check refuses $(grep -o 'utilization [0-9.]*%' "$copy.log")"
