#!/bin/bash
set -u
stage=${CHECK_STAGE:-3_place}
placed=build/rob_slice/$stage.def
copy=build/checks/cases/slvt.def
mkdir -p "$(dirname "$copy")"

# The slice's most common logic cells all turn SLVT, more than half of its cells.
sed -E 's/ (AO32x1|INVx1|NAND2x1|OA21x2|AO332x1|OA332x1|AND2x2|OR2x2|BUFx2)_ASAP7_75t_L \+/ \1_ASAP7_75t_SL +/' \
  "$placed" > "$copy"

if MACRO_LEFS="$SLICE_MACRO_LEFS" CHECK_DEF="$copy" openroad -no_init -exit scripts/vt_share.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the SLVT share check passed a slice with its common cells turned SLVT"
  exit 1
fi
if ! grep -q "^VT FAIL rob_slice slvt: SLVT" "$copy.log"; then
  echo "CASE FAIL: the SLVT share check failed, but not on the share (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the SLVT share check refuses $(grep -o 'SLVT [0-9.]*%' "$copy.log")"
