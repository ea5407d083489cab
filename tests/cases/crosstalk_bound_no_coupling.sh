#!/bin/bash
set -u
mkdir -p "$OUT"
stripped="$OUT/rob_slice_no_coupling.spef"

# The slice's parasitics lose every coupling capacitor, the *CAP entries that name two nodes.
awk '/^\*CAP/ {cap = 1} /^\*(RES|END)/ {cap = 0} !(cap && NF == 4) {print}' "$SLICE_SPEF" > "$stripped"
if cmp -s "$SLICE_SPEF" "$stripped"; then
    echo "CASE FAIL: no coupling capacitor found in $SLICE_SPEF"
    exit 1
fi

if SLICE_SPEF="$stripped" CORNER=ss COUPLING_FACTOR=2 $RUN scripts/crosstalk_bound.tcl > "$OUT/crosstalk_ss.log" 2>&1; then
    echo "CASE FAIL: the crosstalk bound ran on parasitics without coupling"
    exit 1
fi
if ! grep -q "holds no coupling capacitance" "$OUT/crosstalk_ss.log"; then
    echo "CASE FAIL: the crosstalk bound failed, but not on the missing coupling (see $OUT/crosstalk_ss.log)"
    exit 1
fi
rm "$stripped"
echo "CASE PASS: the crosstalk bound refuses parasitics without coupling"
