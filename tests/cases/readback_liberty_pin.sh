#!/bin/bash
set -u
copy=$READBACK/liberty_pin
for view in "$HANDOFF/lef/rob_slice.lef" "$HANDOFF/lib/rob_slice_ss.lib"; do
  [ -r "$view" ] || { echo "CASE FAIL: $view can't be read"; exit 1; }
done
mkdir -p "$copy/lef" "$copy/lib"
ln -sf "$(realpath "$HANDOFF/lef/rob_slice.lef")" "$copy/lef/rob_slice.lef"

# The slice's SS Liberty without its rel_marker pin.
awk '
  !skip && /^ *pin\("rel_marker"\) *\{/ {skip = 1; depth = 0}
  skip {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) skip = 0
    next
  }
  {print}' "$HANDOFF/lib/rob_slice_ss.lib" > "$copy/lib/rob_slice_ss.lib"
if grep -q 'pin("rel_marker")' "$copy/lib/rob_slice_ss.lib"; then
  echo "CASE FAIL: rel_marker could not be taken out of the Liberty copy"
  exit 1
fi

if VIEW=abstract LEVEL=rob_slice CORNER=ss HANDOFF="$copy" OUT="$copy" \
    openroad -no_init -threads 1 -exit scripts/readback.tcl > "$copy/readback.log" 2>&1; then
  echo "CASE FAIL: the readback passed a slice Liberty without rel_marker"
  exit 1
fi
if ! grep -q "^READBACK FAIL rob_slice abstract ss: 1 pins differ between LEF and Liberty, first rel_marker only in LEF" "$copy/readback.log"; then
  echo "CASE FAIL: the readback failed, but not on the missing pin (see $copy/readback.log)"
  exit 1
fi
echo "CASE PASS: the readback refuses a slice Liberty without rel_marker"
