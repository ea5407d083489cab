#!/bin/bash
set -u
mkdir -p "$OUT"
unbalanced="$OUT/rob_top_unbalanced.v"

# The u_slice2 leg loses its leg buffer to a BUFx2, which holds that tap back well past the
# spread limit.
sed 's/^\( *\)BUFx12f_ASAP7_75t_L htree_leg_u_slice2 /\1BUFx2_ASAP7_75t_L htree_leg_u_slice2 /' \
    "$TOP_NETLIST" > "$unbalanced"
if cmp -s "$TOP_NETLIST" "$unbalanced"; then
    echo "CASE FAIL: no leg buffer of u_slice2 found in $TOP_NETLIST"
    exit 1
fi

if TOP_NETLIST="$unbalanced" CORNER=ss $RUN scripts/clock_report.tcl > "$OUT/clock_ss.log" 2>&1; then
    echo "CASE FAIL: the clock report passed an unbalanced tap"
    exit 1
fi
if ! grep -q "FAIL tap spread" "$OUT/clock_ss.log"; then
    echo "CASE FAIL: the clock report failed, but not on the tap spread (see $OUT/clock_ss.log)"
    exit 1
fi
echo "CASE PASS: the clock report refuses an unbalanced tap"
