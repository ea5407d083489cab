#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=${1:-}
netlist=${2:-}
# The top needs the slice netlist of the same stage, whose chains carry its bits 0 to 15.
slice_netlist=${3:-}
fail() {
  echo "SCAN FAIL $level: $*"
  exit 1
}

case "$level" in
  rob_slice) chains=4 ;;
  rob_top) chains=20 ;;
  *) level=unknown; fail "usage: scripts/scan_shift.sh rob_slice|rob_top NETLIST [SLICE_NETLIST]" ;;
esac
[ -f "$netlist" ] || fail "no netlist '$netlist'"
if [ "$level" = rob_top ]; then
  [ -f "$slice_netlist" ] || fail "no slice netlist '$slice_netlist'"
fi
[ -n "${SCAN_SIM:-}" ] || fail "SCAN_SIM is not set (tools/tools.mk sets it)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stage=$(basename "$netlist" .v)
work=build/checks/scan_shift/$level/$stage
rm -rf "$work"
mkdir -p "$work/cells"

# CELL MODELS
# The kit's models name the regular-threshold cells. Run-time copies take the names of
# the LVT and SLVT cells, and the SLVT copy leaves out the shared primitives.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for threshold in L SL; do
  for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    copy=$work/cells/${threshold}_$(basename "$file")
    if [ "$threshold" = SL ]; then
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g" "$file" | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' > "$copy"
    else
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" "$file" > "$copy"
    fi
    models+=("$copy")
  done
done
[ ${#models[@]} -ge 12 ] || fail "cell models missing in $kit"

# The kit leaves a few physical-only cells (DECAPx2b, TAPCELL_WITH_FILLER) without a
# model. Those in the netlists get an empty one.
for cell in $(grep -ohE '^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]*_ASAP7_75t_S?L ' "$netlist" $slice_netlist | sort -u); do
  grep -q "^module $cell\b" "${models[@]}" || echo "module $cell; endmodule" >> "$work/cells/physical.v"
done
if [ -f "$work/cells/physical.v" ]; then
  models+=("$work/cells/physical.v")
fi

# CHAIN LENGTHS
# Each chain is followed from its scan_in port through SI and QN pins, buffers and
# inverters, and at the top through the slices' own chains.
cat > "$work/chains.tcl" <<'EOF'
proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set readers {}
    set outputs {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst body]} continue
        if {$cell in {module input output inout wire assign}} continue
        foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            set nets [lmap net [split [string trim $expression "{} \n\t"] ","] {string trim $net}]
            set width [llength $nets]
            set index $width
            foreach net $nets {
                incr index -1
                set name [expr {$width > 1 || $cell eq "rob_slice" ? "$pin\[$index\]" : $pin}]
                if {$net eq ""} continue
                if {$name in {Y QN} || [string match scan_out* $name]} {
                    dict set outputs $inst $name $net
                } else {
                    dict lappend readers $net [list $inst $name $cell]
                }
            }
        }
    }
    return [list $readers $outputs]
}

proc trace {netlist bit segments} {
    lassign $netlist readers outputs
    set net "scan_in\[$bit\]"
    set length 0
    set invert 0
    set seen {}
    while {1} {
        set next {}
        set ends {}
        set queue [list $net $invert]
        while {[llength $queue]} {
            set queue [lassign $queue here parity]
            if {[regexp {^scan_out\[(\d+)\]$} $here -> end]} {
                lappend ends $end $parity
            }
            if {![dict exists $readers $here]} continue
            foreach reader [dict get $readers $here] {
                lassign $reader inst pin cell
                if {[string match SDFH* $cell] && $pin eq "SI"} {
                    lappend next [list flop $inst $parity]
                } elseif {$cell eq "rob_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> slice_bit]} {
                    lappend next [list slice $inst $parity $slice_bit]
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "A"} {
                    lappend queue [dict get $outputs $inst Y] [expr {$parity ^ [string match *INV* $cell]}]
                }
            }
        }
        if {[llength $next] == 0} {
            if {[llength $ends] == 2 && [lindex $ends 0] == $bit} {
                return [list $length [lindex $ends 1]]
            }
            error "chain $bit stops after $length flip-flops at net $net"
        }
        if {[llength $next] > 1} {
            error "chain $bit forks after $length flip-flops at net $net"
        }
        lassign [lindex $next 0] kind inst invert slice_bit
        if {[dict exists $seen $inst]} {
            error "chain $bit passes $inst twice"
        }
        dict set seen $inst 1
        if {$kind eq "flop"} {
            incr length
            set invert [expr {!$invert}]
            set net [dict get $outputs $inst QN]
        } else {
            lassign [dict get $segments $slice_bit] slice_length slice_invert
            incr length $slice_length
            set invert [expr {$invert ^ $slice_invert}]
            set net [dict get $outputs $inst "scan_out\[$slice_bit\]"]
        }
    }
}

lassign $argv level netlist slice_netlist chains
set segments {}
if {$level eq "rob_top"} {
    set slice [read_netlist $slice_netlist]
    for {set bit 0} {$bit < 4} {incr bit} {
        dict set segments $bit [trace $slice $bit {}]
    }
}
set design [read_netlist $netlist]
for {set bit 0} {$bit < $chains} {incr bit} {
    lassign [trace $design $bit $segments] length invert
    puts "$bit $length $invert"
}
EOF
tclsh "$work/chains.tcl" "$level" "$netlist" "$slice_netlist" "$chains" > "$work/chains.txt" 2> "$work/chains.err" \
  || fail "$(head -n 1 "$work/chains.err")"
plusargs=()
while read -r bit length invert; do
  plusargs+=("+length_$bit=$length" "+invert_$bit=$invert")
done < "$work/chains.txt"
[ ${#plusargs[@]} -eq $((2 * chains)) ] || fail "traced $((${#plusargs[@]} / 2)) of $chains chains"

# SHIFT SIMULATION
sources=(tb/scan_shift_tb.sv "$netlist" "${models[@]}" tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v)
defines=()
if [ "$level" = rob_top ]; then
  sources+=("$slice_netlist" tb/models/fakeregfile_128x64.v)
  defines+=("${CHECK_SIM_DEFINE}SCAN_TOP_LEVEL")
fi
timeout 900 $SCAN_SIM "${defines[@]}" "${sources[@]}" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep '^chain ' "$work/sim.log"
last=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [[ "$last" != "SCAN PASS"* ]] || grep -q "SCAN FAIL" "$work/sim.log"; then
  grep -m 5 "SCAN FAIL" "$work/sim.log"
  fail "the shift simulation failed (exit $status, see $work/sim.log)"
fi
total=$(awk '{sum += $2} END {print sum}' "$work/chains.txt")
echo "SCAN PASS $level: $chains chains, $total flip-flops shifted, $stage netlist"
