#!/bin/bash
set -u
stage=${CHECK_STAGE:-3_place}
placed=build/rob_slice/$stage.def
copy=build/checks/cases/hold_buffers.def
mkdir -p "$(dirname "$copy")"

# 15,000 extra BUFx2 named as hold repair names its buffers, about a fifth of the slice's
# cell area.
awk -v extra=15000 '
  /^COMPONENTS [0-9]+ ;/ {
    print "COMPONENTS " $2 + extra " ;"
    for (number = 0; number < extra; number++)
      print "    - hold_case_" number " BUFx2_ASAP7_75t_L + UNPLACED ;"
    next
  }
  {print}' "$placed" > "$copy"

if MACRO_LEFS="$SLICE_MACRO_LEFS" CHECK_DEF="$copy" openroad -no_init -exit scripts/hold_share.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the hold share check passed a slice with 15,000 extra hold buffers"
  exit 1
fi
if ! grep -q "^HOLD FAIL rob_slice hold_buffers: hold buffers" "$copy.log"; then
  echo "CASE FAIL: the hold share check failed, but not on the share (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the hold share check refuses $(grep -o 'hold buffers [0-9.]*%' "$copy.log")"
