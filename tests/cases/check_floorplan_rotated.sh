#!/bin/bash
set -u
placed=build/rob_slice/3_place.def
rotated=build/rob_slice/tests/rotated_bank.def
mkdir -p "$(dirname "$rotated")"

sed -E '0,/(fakeram_256x128 \+ [A-Z]+ \( -?[0-9]+ -?[0-9]+ \)) [NSEWF]+ ;/s//\1 W ;/' "$placed" > "$rotated"
if ! grep -qE 'fakeram_256x128 \+ [A-Z]+ \( -?[0-9]+ -?[0-9]+ \) W ;' "$rotated"; then
    echo "CASE FAIL: no entry bank found to turn in $placed"
    exit 1
fi

if CHECK_LEVEL=rob_slice CHECK_DEF="$rotated" openroad -exit scripts/check_floorplan.tcl > "$rotated.log" 2>&1; then
    echo "CASE FAIL: the check passed a bank turned R90"
    exit 1
fi
if ! grep -q "stands R90" "$rotated.log"; then
    echo "CASE FAIL: the check failed, but not on the turned bank (see $rotated.log)"
    exit 1
fi
echo "CASE PASS: the check refuses a bank turned R90"
