#!/bin/bash
set -u
case_dir=build/rob_slice/tests
bad_sdc=$case_dir/unmatched.func.sdc
mkdir -p "$case_dir"
cp constraints/rob_slice.func.sdc "$bad_sdc"
echo 'set_input_delay 100 -clock core_clk [get_ports no_such_port]' >> "$bad_sdc"

if GATE_LEVEL=rob_slice GATE_STAGE=3_place GATE_MODE=func GATE_SDC="$bad_sdc" \
        $PNR -threads 2 -exit scripts/placement_gate.tcl > "$case_dir/unmatched.log" 2>&1; then
    echo "CASE FAIL: the gate passed a constraint that matches nothing"
    exit 1
fi
if ! grep -q "constraints match nothing" "$case_dir/unmatched.log"; then
    echo "CASE FAIL: the gate failed, but not on the unmatched constraint (see $case_dir/unmatched.log)"
    exit 1
fi
echo "CASE PASS: the gate refuses a constraint that matches nothing"
