# ECO ON A ROUTED DATABASE

# Every placed instance as {name {master x y}}, to find afterwards what an edit touched.
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[block] getInsts] {
        lassign [$inst getLocation] x y
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y]
    }
    return $snapshot
}

# Signal nets on any instance that is new, resized or moved since the snapshot. Their old
# wires no longer reach their pins and are taken out before routing.
proc touched_nets {snapshot} {
    set nets {}
    foreach inst [[block] getInsts] {
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y]
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
