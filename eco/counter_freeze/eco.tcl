source flow/rob_top/setup.tcl
source flow/common/eco_tools.tcl
set build $::env(ECO_OUT)
file mkdir $build/reports
read_db $::env(ECO_START)
set start_snapshot [placement_snapshot]

# SPARE CELLS
# A spare is free while every input sits on its group's tie nets and no output is
# connected. The nearest free spare of a master to an instance is taken.
proc spare_is_free {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin isOutputSignal] || ![string match spare_g*_tie_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {master near} {
    set near_x [[$near getBBox] xCenter]
    set near_y [[$near getBBox] yCenter]
    set best NULL
    set best_distance 0
    foreach inst [insts_of_master $master] {
        if {![string match spare_g* [$inst getName]] || ![spare_is_free $inst]} continue
        set distance [expr {abs([[$inst getBBox] xCenter] - $near_x) + abs([[$inst getBBox] yCenter] - $near_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare $master"
    }
    return $best
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create [block] $name]
}

# Connections that change, kept to route them again afterwards. The spares and their tie
# nets are do-not-touch, which holds for connections too, so the mark is lifted for each
# edit and put back after it.
set changed_nets {}
proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    set old [$term getNet]
    if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
    }
    foreach {object mark} $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] $old
        $term disconnect
    }
    $term connect $net
    dict set ::changed_nets [$net getName] $net
    foreach {object mark} $held {
        $object setDoNotTouch $mark
    }
}

proc tie_net {inst kind} {
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    return [find_net ${group}_tie_$kind]
}

set patch_table {}
proc take {function master near} {
    set inst [nearest_spare $master $near]
    lappend ::patch_table [list $function [$inst getName] [[$inst getMaster] getName]]
    return $inst
}

# NETS OF THE RELEASE 1.2 DATABASE
# The fan-in of the changed registers in the patched synthesis is that of the database
# with these terms added, so the patch reads them where they already stand.
set pause [find_inst {u_regs/issue_pause$_SDFFE_PP0P_}]
set read_bit [find_inst {u_regs/access_read_data\[1\]$_DFF_P_}]
set reset [find_net net14240]
set keep [find_net {u_regs/_1199_}]
set load [find_net {u_regs/_1200_}]
set write_bit [find_net _1002_]
set other_address [find_net {u_regs/_1167_}]
set global_read [find_net {u_regs/_0332_}]
set core_leaf [[$pause findITerm CLK] getNet]

# FREEZE REGISTER
# The spare flip-flop holds the complement, so that its QN gives the bit. It joins the scan
# chain of issue_pause just ahead of it: left off the chains it would start unknown in
# test mode and send X through the event registers into the captured patterns.
set freeze [new_net u_regs/count_freeze]
set freeze_n [new_net u_regs/count_freeze_n]
set freeze_next [new_net u_regs/count_freeze_next]
set freeze_d [new_net u_regs/count_freeze_d]

set register [take "count_freeze register" SDFHx1_ASAP7_75t_L $pause]
connect $register CLK $core_leaf
connect $register D $freeze_d
connect $register QN $freeze
connect $register SE [[$pause findITerm SE] getNet]
connect $register SI [[$pause findITerm SI] getNet]
connect $pause SI $freeze

set mux [take "count_freeze load or hold" AO22x1_ASAP7_75t_L $pause]
connect $mux A1 $keep
connect $mux A2 $freeze
connect $mux B1 $load
connect $mux B2 $write_bit
connect $mux Y $freeze_next

set clear [take "count_freeze reset" NAND2x1_ASAP7_75t_L $pause]
connect $clear A $reset
connect $clear B $freeze_next
connect $clear Y $freeze_d

set invert [take "count_freeze complement" INVx2_ASAP7_75t_L $pause]
connect $invert A $freeze
connect $invert Y $freeze_n

# CONTROL READ, BIT 1
set selected [new_net u_regs/control_read_freeze]
set read_data [new_net u_regs/read_data_next_1]
set old_read_data [[$read_bit findITerm D] getNet]

set select [take "CONTROL read of bit 1" NOR2x1_ASAP7_75t_L $read_bit]
connect $select A $other_address
connect $select B $freeze_n
connect $select Y $selected

set merge [take "read data bit 1" AO22x1_ASAP7_75t_L $read_bit]
connect $merge A1 $global_read
connect $merge A2 $selected
connect $merge B1 $old_read_data
connect $merge B2 [tie_net $merge hi]
connect $merge Y $read_data
connect $read_bit D $read_data

# EVENT GATES
# Each event register's D takes the event AND the complement of the bit. The form follows
# the cells left nearest to the register: an AO22 with its B pair tied low, a NAND2 and
# an inverter, or an inverter and a NOR2 on the bit itself. STRAY_COUNT's event has the
# least slack of the six (87.8 ps at SS in release 1.2): a gate at its register's D left
# 20.0 ps with an AO22 and 8.8 ps with an inverter and a NOR2. So that event keeps its
# path, and the AND that applies the reset to it, 185 um north beside the completion
# logic, takes the complement of the bit into its reset input instead, from an AO22
# beside it and a buffer that drives the long net.
set freeze_north [new_net u_regs/count_freeze_n_north]
set repeater [take "count_freeze complement, north" BUFx4_ASAP7_75t_L $register]
connect $repeater A $freeze_n
connect $repeater Y $freeze_north

set stray_and [find_inst {u_regs/_1266_}]
set stray_reset [new_net u_regs/stray_reset_gated]
set gate [take "events\[5\] gate" AO22x1_ASAP7_75t_L $stray_and]
connect $gate A1 [[$stray_and findITerm A] getNet]
connect $gate A2 $freeze_north
connect $gate Y $stray_reset
connect $stray_and A $stray_reset

set event_forms {
    1 ao22
    4 nand
    3 nand
    2 nand
    0 nor
}
foreach {bit form} $event_forms {
    set event_register [find_inst "u_regs/events\\\[$bit\\\]\$_SDFF_PP0_"]
    set event [[$event_register findITerm D] getNet]
    set gated [new_net u_regs/events_gated_$bit]
    switch $form {
        ao22 {
            set gate [take "events\[$bit\] gate" AO22x1_ASAP7_75t_L $event_register]
            connect $gate A1 $event
            connect $gate A2 $freeze_n
            connect $gate Y $gated
        }
        nand {
            set inner [new_net u_regs/events_gated_n_$bit]
            set gate [take "events\[$bit\] gate" NAND2x1_ASAP7_75t_L $event_register]
            connect $gate A $event
            connect $gate B $freeze_n
            connect $gate Y $inner
            set output [take "events\[$bit\] gate output" INVx2_ASAP7_75t_L $event_register]
            connect $output A $inner
            connect $output Y $gated
        }
        nor {
            set inner [new_net u_regs/events_n_$bit]
            set input [take "events\[$bit\] gate input" INVx4_ASAP7_75t_L $event_register]
            connect $input A $event
            connect $input Y $inner
            set gate [take "events\[$bit\] gate" NOR2x1_ASAP7_75t_L $event_register]
            connect $gate A $inner
            connect $gate B $freeze
            connect $gate Y $gated
        }
    }
    connect $event_register D $gated
}

set table [open $build/reports/spares_used.txt w]
foreach row $patch_table {
    puts $table [format "%-30s %-22s %s" {*}$row]
}
close $table
puts "eco: [llength $patch_table] spare cells used"
foreach row $patch_table {
    puts [format "eco: %-30s %-22s %s" {*}$row]
}

# CHANGED NETS
# No cell moves, so the fill stays where it is. The changed nets lose their wires here and
# are routed in a copy where every other net is held as fixed wiring.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $start_snapshot $name] || [dict get $start_snapshot $name] ne [list [[$inst getMaster] getName] $x $y]} {
        error "eco: $name was added, moved or resized"
    }
}
set touched [dict values $changed_nets]
puts "eco: [llength $touched] nets to route again"
set list [open $build/reports/nets_routed.txt w]
puts $list [join [lsort [dict keys $changed_nets]] \n]
close $list
destroy_wires $touched
write_db $build/eco_edits.odb
write_def $build/eco_edits.def
