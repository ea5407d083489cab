# SCAN FLIP-FLOPS
# The kit's SDFH cells have only QN, like the DFFHQN cells that synthesis maps to, so each
# flip-flop takes the scan twin of its size and threshold without a change of function.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [insts_of_master DFFHQNx*] {
    regexp {^DFFHQNx(\d)_(\w+)$} [[$inst getMaster] getName] -> size kind
    set twin [[ord::get_db] findMaster SDFHx${size}_$kind]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"

# New instances take no supply until the global connections run again.
global_connect

# Only the reset synchronizers' set/reset flip-flops may stay off the chains.
set plain [llength [insts_of_master DFFHQ*]]
if {$plain} {
    error "scan: $plain flip-flops have no scan twin"
}
