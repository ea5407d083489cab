#!/bin/bash
set -u
final=build/rob_top/6_final.odb
case_dir=build/checks/cases
mkdir -p "$case_dir"

# One buffer that no step of the flow recorded.
cat > "$case_dir/untagged.tcl" <<END
read_db $final
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
odb::dbInst_create [ord::get_db_block] \$master case_unrecorded_buffer
write_db $case_dir/untagged.odb
END
if ! $PNR -no_init -exit "$case_dir/untagged.tcl" > "$case_dir/untagged.tcl.log" 2>&1; then
  echo "CASE FAIL: no copy of $final (see $case_dir/untagged.tcl.log)"
  exit 1
fi

copy=$case_dir/untagged.odb
if CHECK_DB="$copy" OUT="$copy.txt" ADDED_LIMIT=10800 HOLD_LIMIT=3000 $PNR -no_init -exit scripts/inserted_cells.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the inserted-cell check passed a top with a cell that no step recorded"
  exit 1
fi
if ! grep -q "^INSERTED FAIL rob_top untagged: 1 cells have no inserted_by property" "$copy.log"; then
  echo "CASE FAIL: the inserted-cell check failed, but not on the unrecorded cell (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the inserted-cell check refuses a cell that no step recorded"
