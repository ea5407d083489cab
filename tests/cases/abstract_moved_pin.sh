#!/bin/bash
set -u
case_dir=build/checks/cases
mkdir -p "$case_dir"

# The committed digest with req_valid moved 0.192 um north, one track.
copy=$case_dir/abstract_moved_pin.txt
awk '/^PIN req_valid / {$6 = sprintf("%.4f", $6 + 0.192); $8 = sprintf("%.4f", $8 + 0.192)} {print}' "${ABSTRACT_REFERENCE:?}" > "$copy"
if cmp -s "$copy" "$ABSTRACT_REFERENCE"; then
  echo "CASE FAIL: no req_valid pin in $ABSTRACT_REFERENCE"
  exit 1
fi
if python3 scripts/abstract_digest.py "${ABSTRACT_LEF:?}" --against "$copy" > "$copy.log" 2>&1; then
  echo "CASE FAIL: the abstract comparison passed a pin moved by one track"
  exit 1
fi
if ! grep -q "^only in .*: PIN req_valid " "$copy.log"; then
  echo "CASE FAIL: the abstract comparison failed, but not on the moved pin (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the abstract comparison refuses a pin moved by one track"
