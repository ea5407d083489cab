#!/bin/bash
set -u
stage=${CHECK_STAGE:-3_place}
netlist=build/rob_slice/$stage.v
copy=build/checks/cases/clock_chain.v
mkdir -p "$(dirname "$copy")"

# Four BUFx4 in a row at the slice's clock pin, which then feeds what the pin fed: a
# delay chain such as release 1.0 had there.
python3 - "$netlist" "$copy" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
count = len(re.findall(r"\.(A|CLK)\(core_clk\)", text))
if count == 0:
    sys.exit("no clock cell on core_clk in " + sys.argv[1])
text = re.sub(r"\.(A|CLK)\(core_clk\)", r".\1(case_chain_4)", text)
chain = "".join(
    f" BUFx4_ASAP7_75t_L case_chain_{n}_buffer (.A({'core_clk' if n == 1 else f'case_chain_{n - 1}'}), .Y(case_chain_{n}));\n"
    for n in (1, 2, 3, 4))
wires = " wire case_chain_1;\n wire case_chain_2;\n wire case_chain_3;\n wire case_chain_4;\n"
text = text.replace("endmodule", wires + chain + "endmodule", 1)
open(sys.argv[2], "w").write(text)
PY
[ $? -eq 0 ] || { echo "CASE FAIL: could not write the broken netlist"; exit 1; }

if python3 scripts/clock_cells.py "$copy" core_clk rob_slice > "$copy.log" 2>&1; then
  echo "CASE FAIL: the clock cell check passed a slice with four delay buffers at its clock pin"
  exit 1
fi
if ! grep -q "^CLOCK FAIL rob_slice: longest run of buffers that each drive one buffer [3-9]" "$copy.log"; then
  echo "CASE FAIL: the clock cell check failed, but not on the chain (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the clock cell check refuses $(grep -o 'drive one buffer [0-9]*' "$copy.log")"
