#!/bin/bash
set -u
case_dir=build/rob_slice/tests
mkdir -p "$case_dir"

# The clock pin of the first functional scan flip-flop is left open in a copy of the placed
# slice, beside the spare flip-flops, whose clocks are tied.
cat > "$case_dir/unclock.tcl" <<'SCRIPT'
read_db build/rob_slice/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        puts "unclocked [$inst getName]"
        break
    }
}
write_db build/rob_slice/tests/unclocked.odb
SCRIPT
if ! $PNR -threads 2 -exit "$case_dir/unclock.tcl" > "$case_dir/unclock.log" 2>&1 || ! grep -q "^unclocked" "$case_dir/unclock.log"; then
    echo "CASE FAIL: no copy of the slice with an open clock pin (see $case_dir/unclock.log)"
    exit 1
fi

if GATE_LEVEL=rob_slice GATE_STAGE=tests/unclocked GATE_MODE=func \
        $PNR -threads 2 -exit scripts/placement_gate.tcl > "$case_dir/unclocked.log" 2>&1; then
    echo "CASE FAIL: the gate passed a flip-flop without a clock"
    exit 1
fi
if ! grep -q "unconstrained endpoints or unclocked registers" "$case_dir/unclocked.log"; then
    echo "CASE FAIL: the gate failed, but not on the flip-flop without a clock (see $case_dir/unclocked.log)"
    exit 1
fi
echo "CASE PASS: the gate refuses a flip-flop without a clock beside the tied spares"
