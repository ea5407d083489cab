#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# A patched copy of the RTL can stand in for rtl/.
rtl=${1:-rtl}
name=${2:-rtl}
fail() {
  echo "XCHECK FAIL rob_top $name: $*"
  exit 1
}

[ -n "${XCHECK_SIM:-}" ] || fail "XCHECK_SIM is not set (tools/tools.mk sets it)"
[ -d "$rtl" ] || fail "no RTL folder '$rtl'"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open("designs/rob_top.json"))["files"]))') \
  || fail "designs/rob_top.json lists no files"
sources=()
for file in $files; do
  source=$rtl/${file#rtl/}
  [ -f "$source" ] || fail "missing $source"
  sources+=("$source")
done
work=build/checks/xcheck/$name
rm -rf "$work"
mkdir -p "$work"

# SIMULATION
# Four states from the start: registers and memories begin unknown.
timeout 600 $XCHECK_SIM tb/xcheck_tb.sv "${sources[@]}" tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
  tb/models/fakeregfile_128x64.v tb/models/icg_cell.v > "$work/sim.log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ requests' "$work/sim.log")
last=$(grep -E '^XCHECK (PASS|FAIL)' "$work/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [[ "$last" != "XCHECK PASS"* ]] || grep -q "XCHECK FAIL" "$work/sim.log"; then
  grep -m 8 "XCHECK FAIL" "$work/sim.log"
  fail "unknown control output or no run (exit $status, see $work/sim.log)"
fi
echo "XCHECK PASS rob_top $name: ${last#XCHECK PASS } ($summary)"
