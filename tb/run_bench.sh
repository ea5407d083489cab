#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# Runs may be named on the command line, such as "+test=bind".
runs=(
  "+test=workload"
  "+test=latency"
  "+test=inval"
  "+test=onestream"
  "+test=credits"
  "+test=faults"
  "+test=bind"
  "+test=races"
  "+test=core_reset"
  "+test=cfg_reset"
  "+test=csr"
  "+test=stress +seed=7"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

out=build/bench
period=${BENCH_PERIOD_NS:-1.0}
mkdir -p "$out"

# BUILD
# BENCH_SIM, exported by the tool settings, is the simulator command that
# compiles tb/bench.f and runs rob_tb. Without it the bench is built once with
# Verilator, as sign-off builds it.
if [ -z "${BENCH_SIM:-}" ]; then
  echo "building the bench with Verilator into $out/verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
       -Mdir "$out/verilator" -o rob_tb -f tb/bench.f --top-module rob_tb > "$out/build.log" 2>&1; then
    echo "bench build failed, see $out/build.log"
    exit 1
  fi
fi

# RUNS
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  if [ -n "${BENCH_SIM:-}" ]; then
    $BENCH_SIM $plusargs +period_ns=$period > "$log" 2>&1
  else
    "$out/verilator/rob_tb" $plusargs +period_ns=$period > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator closes a run with report lines that begin with a dash.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "%-24s %s %6.1f s  %s\n" "$name" "$result" "$seconds" "$figures"
done
printf "all runs %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
