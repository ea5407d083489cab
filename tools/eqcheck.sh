#!/bin/bash
set -euo pipefail
level=$1
netlist=$2
clocks=$3
resets=$4
libraries=$5
shift 5

# The checker refuses links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below.
work=$(realpath -m "build/$level")/eqcheck
rm -rf "$work"
mkdir -p "$work/inputs"

gatesyn ref --top "$level" $(printf -- '--lib %s ' $libraries) --remove-port scan_out \
    --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Scan is compared off, with scan_en held at 0 by the job: scan_out leaves the reference
# above and becomes an inner wire of the netlist here.
python3 - "$netlist" "$work/inputs/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*\n\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\n\s*scan_out\s*,", "", text, count=1)
text = re.sub(r"\boutput(\s*\[\d+:0\])?\s*scan_out;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

# Synthesis's inner stages guide the search.
cp -r "build/$level/stages" "$work/inputs/stages"

control_rule=on
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
    control_rule=off
fi
sed -e "s|@TOP@|$level|" \
    -e "s|@LIBERTY@|$(printf "'%s', " $libraries | sed 's/, $//')|" \
    -e "s|@CLOCKS@|$(printf "'%s', " $clocks | sed 's/, $//')|" \
    -e "s|@RESETS@|$(printf "%s: 0, " $resets | sed 's/, $//')|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@THREADS@|${THREADS:-8}|" \
    tools/eqcheck.job > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" run.log || tail -20 run.log
exit $status
