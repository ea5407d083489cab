#!/bin/bash
set -u
copy=$READBACK/gds_outline
for view in "$HANDOFF/lef/rob_slice.lef" "$HANDOFF/gds/rob_slice.gds"; do
  [ -r "$view" ] || { echo "CASE FAIL: $view can't be read"; exit 1; }
done
mkdir -p "$copy"

# The slice's LEF one placement site (0.054 um) wider than its GDS.
awk '/^ *SIZE [0-9.]+ BY [0-9.]+ ;/ {printf "  SIZE %.3f BY %s ;\n", $2 + 0.054, $4; next} {print}' \
  "$HANDOFF/lef/rob_slice.lef" > "$copy/rob_slice.lef"

if $PYTHON_EXE scripts/readback_gds.py rob_slice "$HANDOFF/gds/rob_slice.gds" "$copy/rob_slice.lef" > "$copy/readback.log" 2>&1; then
  echo "CASE FAIL: the readback passed a slice GDS against a wider LEF outline"
  exit 1
fi
if ! grep -q "^READBACK FAIL rob_slice gds: bounding box" "$copy/readback.log"; then
  echo "CASE FAIL: the readback failed, but not on the outline (see $copy/readback.log)"
  exit 1
fi
echo "CASE PASS: the readback refuses a slice GDS whose LEF outline is 0.054 um wider"
