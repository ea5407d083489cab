#!/bin/bash
set -u
stage=${CHECK_STAGE:-3_place}
placed=build/rob_top/$stage.def
copy=build/checks/cases/wide_channel.def
mkdir -p "$(dirname "$copy")"

# The north slices move up by 5 um, past the channel limit.
awk '/^ *- u_slice[01] rob_slice \+ (FIXED|PLACED) \(/ {
    for (field = 1; field <= NF; field++)
      if ($field == "(") {
        $(field + 2) += 5000
        break
      }
  }
  {print}' "$placed" > "$copy"
if cmp -s "$placed" "$copy"; then
  echo "CASE FAIL: no north slice found to move in $placed"
  exit 1
fi

if MACRO_LEFS="$TOP_MACRO_LEFS" CHECK_DEF="$copy" openroad -no_init -exit scripts/utilization.tcl > "$copy.log" 2>&1; then
  echo "CASE FAIL: the channel check passed slices 5 um further apart"
  exit 1
fi
if ! grep -q "^CHANNEL FAIL rob_top wide_channel: channel" "$copy.log"; then
  echo "CASE FAIL: the channel check failed, but not on the channel (see $copy.log)"
  exit 1
fi
echo "CASE PASS: the channel check refuses $(grep -o 'west [0-9.]* um' "$copy.log")"
