#!/bin/bash
set -u
copy=build/checks/cases/xcheck_no_reset
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"

# The issue credit counter loses its reset.
if ! patch -s -d "$copy" -p1 < tests/cases/xcheck_no_reset.patch; then
  echo "CASE FAIL: the patch no longer applies to the RTL"
  exit 1
fi

if bash scripts/xcheck.sh "$copy/rtl" no_reset > "$copy/xcheck.log" 2>&1; then
  echo "CASE FAIL: the X check passed an issue credit counter without reset"
  exit 1
fi
if ! grep -q "XCHECK FAIL cycle .*: iss_valid is x" "$copy/xcheck.log"; then
  echo "CASE FAIL: the X check failed, but not on an unknown iss_valid (see $copy/xcheck.log)"
  exit 1
fi
echo "CASE PASS: the X check refuses an issue credit counter without reset"
