#!/bin/bash
set -u
# Hold repair starts at the clock tree, so the case reads the final slice at any stage.
final=build/rob_slice/6_final.odb
case_dir=build/checks/cases
mkdir -p "$case_dir"

# 15,000 extra BUFx2 marked as hold repair marks its cells, about a fifth of the slice's cell
# area, under names that the repair never gives.
cat > "$case_dir/hold_buffers.tcl" <<EOF
read_db $final
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set number 0} {\$number < 15000} {incr number} {
    odb::dbBoolProperty_create [odb::dbInst_create \$block \$master u_case/buffer_\$number] hold_repair 1
}
if {[odb::dbStringProperty_find \$block hold_repair_record] eq "NULL"} {
    odb::dbStringProperty_create \$block hold_repair_record case:15000
}
write_db $case_dir/hold_buffers.odb
EOF

# The same slice without its repair record.
cat > "$case_dir/no_record.tcl" <<EOF
read_db $final
set record [odb::dbStringProperty_find [ord::get_db_block] hold_repair_record]
if {\$record ne "NULL"} {
    odb::dbProperty_destroy \$record
}
write_db $case_dir/no_record.odb
EOF

for copy in hold_buffers no_record; do
  if ! $PNR -no_init -exit "$case_dir/$copy.tcl" > "$case_dir/$copy.tcl.log" 2>&1; then
    echo "CASE FAIL: no copy $copy of $final (see $case_dir/$copy.tcl.log)"
    exit 1
  fi
done

# EXTRA BUFFERS
copy=$case_dir/hold_buffers.odb
if CHECK_DB="$copy" $PNR -no_init -exit scripts/hold_share.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the hold share check passed a slice with 15,000 extra hold buffers"
  exit 1
fi
if ! grep -q "^HOLD FAIL rob_slice hold_buffers: hold buffers" "$copy.log"; then
  echo "CASE FAIL: the hold share check failed, but not on the share (see $copy.log)"
  exit 1
fi

# NO RECORD
copy=$case_dir/no_record.odb
if CHECK_DB="$copy" $PNR -no_init -exit scripts/hold_share.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the hold share check passed a slice without its hold repair record"
  exit 1
fi
if ! grep -q "^HOLD FAIL rob_slice no_record: no record" "$copy.log"; then
  echo "CASE FAIL: the hold share check failed, but not on the missing record (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the hold share check refuses $(grep -o 'hold buffers [0-9.]*%' "$case_dir/hold_buffers.odb.log") and a slice without its record"
