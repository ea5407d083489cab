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
# wires no longer reach their pins and are taken out before routing. A cell that only
# changed its threshold voltage in place keeps its pins, since the kit's three flavours of
# a cell share one layout, and its wires stay.
proc same_layout {master_a master_b} {
    expr {[regsub {_(L|R|SL)$} $master_a {}] eq [regsub {_(L|R|SL)$} $master_b {}]}
}

proc touched_nets {snapshot} {
    set nets {}
    foreach inst [[block] getInsts] {
        lassign [$inst getLocation] x y
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[dict exists $snapshot $name]} {
            lassign [dict get $snapshot $name] old_master old_x old_y
            if {$old_x == $x && $old_y == $y && [same_layout $old_master $master]} continue
        }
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
