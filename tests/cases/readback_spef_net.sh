#!/bin/bash
set -u
copy=$READBACK/spef_net
for view in "$HANDOFF/netlist/rob_slice.v" "$HANDOFF/sdc/rob_slice.func.sdc" "$HANDOFF/spef/rob_slice.spef"; do
  [ -r "$view" ] || { echo "CASE FAIL: $view can't be read"; exit 1; }
done
mkdir -p "$copy/netlist" "$copy/sdc" "$copy/spef"
ln -sf "$(realpath "$HANDOFF/netlist/rob_slice.v")" "$copy/netlist/rob_slice.v"
ln -sf "$(realpath "$HANDOFF/sdc/rob_slice.func.sdc")" "$copy/sdc/rob_slice.func.sdc"

# The slice's SPEF without its first net.
awk '
  !dropped && /^\*D_NET / {skip = 1; dropped = 1}
  skip {
    if (/^\*END/) skip = 0
    next
  }
  {print}' "$HANDOFF/spef/rob_slice.spef" > "$copy/spef/rob_slice.spef"

if VIEW=parasitics LEVEL=rob_slice CORNER=ss HANDOFF="$copy" OUT="$copy" MACRO_LIBS="$SLICE_MACRO_LIBS" \
    sta -no_init -threads 4 -exit scripts/readback.tcl > "$copy/readback.log" 2>&1; then
  echo "CASE FAIL: the readback passed a slice SPEF without its first net"
  exit 1
fi
if ! grep -q "^READBACK FAIL rob_slice parasitics ss: .* (1 with a load" "$copy/readback.log"; then
  echo "CASE FAIL: the readback failed, but not on the missing net (see $copy/readback.log)"
  exit 1
fi
echo "CASE PASS: the readback refuses a slice SPEF without its first net: $(grep -h '^readback: no parasitics' "$copy/readback.log")"
