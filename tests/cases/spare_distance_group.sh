#!/bin/bash
set -u
stage=${CHECK_STAGE:-3_place}
placed=build/rob_slice/$stage.def
case_dir=build/checks/cases
mkdir -p "$case_dir"

# The log goes beside the cases' copies.
spare_check() {
  SPARE_LIMIT=30 MACRO_LEFS="$SLICE_MACRO_LEFS" CHECK_DEF="$1" openroad -no_init -exit scripts/spare_distance.tcl \
    > "$case_dir/$(basename "$1").log" 2>&1
}

# Copy of the layout without the cells whose names match a pattern, nor their pins on nets.
remove_cells() {
  awk -v pattern="^$1\$" '
    NR == FNR {
      if ($1 == "-" && $2 ~ pattern) removed++
      next
    }
    /^COMPONENTS [0-9]+ ;/ {print "COMPONENTS " $2 - removed " ;"; next}
    $1 == "-" && $2 ~ pattern {next}
    {
      for (field = 1; field <= NF - 3; field++)
        if ($field == "(" && $(field + 1) ~ pattern && $(field + 3) == ")")
          $field = $(field + 1) = $(field + 2) = $(field + 3) = ""
      print
    }' "$placed" "$placed" > "$2"
}

# GROUP TO REMOVE
# The check names the group whose use leaves some register farthest from the others.
log=$case_dir/$stage.def.log
if ! spare_check "$placed"; then
  echo "CASE FAIL: the spare distance check fails on $placed itself (see $log)"
  exit 1
fi
group=$(sed -n 's/^spare: once \(spare_g[0-9]*\) is used, .*/\1/p' "$log")
groups=$(sed -n 's/^SPARE PASS .*: \([0-9]*\) of [0-9]* spare groups complete.*/\1/p' "$log")
if [ -z "$group" ] || [ -z "$groups" ]; then
  echo "CASE FAIL: no group named as the most used, or no group count, in $log"
  exit 1
fi

# WHOLE GROUP REMOVED
copy=$case_dir/spare_group.def
remove_cells "${group}_[a-z0-9]+_[0-9]+" "$copy"
if spare_check "$copy"; then
  echo "CASE FAIL: the spare distance check passed a slice without $group"
  exit 1
fi
if ! grep -q "^SPARE FAIL rob_slice spare_group: .* the farthest .* limit 30 um" "$copy.log"; then
  echo "CASE FAIL: the spare distance check failed, but not on the distance (see $copy.log)"
  exit 1
fi

# ONE CELL REMOVED
copy=$case_dir/spare_cell.def
remove_cells "${group}_nand2x1_1" "$copy"
spare_check "$copy"
if ! grep -q "^spare: $group is incomplete: 1 NAND2x1" "$copy.log" || ! grep -q "^SPARE .*: $((groups - 1)) of $groups spare groups complete" "$copy.log"; then
  echo "CASE FAIL: the spare distance check counts $group complete without one NAND2x1 (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the spare distance check refuses a slice without $group, $(grep -o 'the farthest [^,]*' "$case_dir/spare_group.def.log"), and counts $group incomplete without one cell"
