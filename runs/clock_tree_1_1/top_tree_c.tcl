# THE TOP'S CORE CLOCK TREE BELOW THE FIFTH TAP
#
# The top's registers fill the spine, 41.5 um wide and 302.4 um tall, and the fifth tap's
# leg ends where the channel crosses it. The clock-gated registers, most of them the merge
# slots, stand in the southern third of the spine with their gates among them. A few port
# registers stand in the channel near the die's west and east edges. The tree is built by
# structure, with the three buffer stages below the tap that a slice's own tree has:
#
#     leg > root buffer > branch buffer or clock gate > leaf buffer > register
#
# - The leg ends on a few root buffers, as a slice's leg ends on its clock pin, whose net
#   leads to the slice's root buffers. Each root stands up to a set reach from the tap point
#   towards what it drives, so that their inputs and wires load the leg about as a slice's
#   clock pin does.
# - A clock gate hangs on a root in the place of a branch buffer, stands among the leaf
#   buffers of its own registers, and drives only those.
# - Free registers are cut into leaves by recursive halving along the longer side, the
#   leaves into branches, and the branches and gates into roots, the same way, each buffer
#   at the centre of its loads.
# - The table macros hang on a branch buffer of their own beside them, one leaf stage ahead
#   of the registers, so that their clock comes early.
#
# The tree builder then builds nothing on the core clock. What balances the stages is their
# like structure and load.

set tree_root_cell BUFx24_ASAP7_75t_L
set tree_branch_cell BUFx24_ASAP7_75t_L
set tree_macro_cell BUFx12f_ASAP7_75t_L
set tree_leaf_cell BUFx12f_ASAP7_75t_L
set tree_gated_leaf_cell BUFx12f_ASAP7_75t_L
set tree_gate_cell ICGx5_ASAP7_75t_L
# Registers per leaf, leaves per branch, and loads per root; how far a root stands from the
# tap point, in um.
set tree_leaf_size 32
set tree_gated_leaf_size 16
set tree_branch_size 8
set tree_root_size 8
set tree_root_reach 60.0
set tree_tap_cell ""
set tree_root_share 0.45
set tree_macro_lead_ps 15

# An item is {x y object}, with x and y in database units.
proc tree_centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Cuts items into groups of at most $size, as even as the count allows, by halving along the
# longer side of their bounding box.
proc tree_groups {items size} {
    set count [llength $items]
    set groups_wanted [expr {($count + $size - 1) / $size}]
    if {$groups_wanted <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first_groups [expr {$groups_wanted / 2}]
    set split [expr {round(double($count) * $first_groups / $groups_wanted)}]
    concat [tree_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
        [tree_groups [lrange $sorted $split end] $size]
}

proc tree_pin_item {iterm} {
    lassign [$iterm getAvgXY] ok x y
    list $x $y $iterm
}

proc tree_inst_item {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# A buffer at (x, y) that drives a new net, left for legalization.
proc tree_buffer {name cell x y} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create [block] $master $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $inst
    return $inst
}

proc tree_drive {inst loads} {
    set net [[$inst findITerm Y] getNet]
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        $load connect $net
    }
}

# Leaf buffers for pins, each at the centre of its pins. Returns their items.
proc tree_leaves {prefix pins size cell} {
    set leaves {}
    set number 0
    foreach group [tree_groups [lmap pin $pins {tree_pin_item $pin}] $size] {
        lassign [tree_centre $group] x y
        set leaf [tree_buffer ${prefix}_[incr number] $cell $x $y]
        tree_drive $leaf [lmap item $group {lindex $item 2}]
        lappend leaves [tree_inst_item $leaf]
    }
    return $leaves
}

set ::tree_cells {}
# The leg is held against repair, and is opened only while its sinks move to the roots.
set tap_net [[block] findNet htree_tap_top]
unset_dont_touch [get_nets htree_tap_top]
set tap_x [[odb::dbIntProperty_find [block] top_tap_x] getValue]
set tap_y [[odb::dbIntProperty_find [block] top_tap_y] getValue]

# SINKS OF THE TAP
set gates {}
set macro_pins {}
set register_pins {}
foreach pin [$tap_net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq "rob_slice"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macro_pins $pin
    } else {
        lappend register_pins $pin
    }
}
puts "clock: top tree for [llength $register_pins] free register pins, [llength $gates] clock gates, [llength $macro_pins] macro pins"

# GATED LEAVES
# Each gate is cloned once for every further leaf of its registers, and every clone drives
# its leaf directly, in the place of a leaf buffer.
set half_loads {north {} south {}}
set gated_count 0
set gated_leaves {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set pins {}
    foreach pin [$gated_net getITerms] {
        if {![$pin isOutputSignal]} {
            lappend pins $pin
        }
    }
    incr gated_count [llength $pins]
    $gate swapMaster [[ord::get_db] findMaster $tree_gate_cell]
    set master [$gate getMaster]
    set number 0
    foreach group [tree_groups [lmap pin $pins {tree_pin_item $pin}] $tree_gated_leaf_size] {
        lassign [tree_centre $group] x y
        if {[incr number] == 1} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create [block] $master [$gate getName]_clone_$number]
            [$cell findITerm ENA] connect $enable
            [$cell findITerm SE] connect $test
            set net [odb::dbNet_create [block] [$gate getName]_clone_${number}_net]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
            foreach item $group {
                [lindex $item 2] disconnect
                [lindex $item 2] connect $net
            }
        }
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
        lappend gated_leaves [list $x $y $cell]
    }
}

# FREE LEAVES AND BRANCHES
set macro_branches {}
set leaves [concat [tree_leaves top_clock_leaf $register_pins $tree_leaf_size $tree_leaf_cell] $gated_leaves]
foreach half {north south} {
    set half_leaves {}
    foreach leaf $leaves {
        if {([lindex $leaf 1] >= $tap_y) == ($half eq "north")} {
            lappend half_leaves $leaf
        }
    }
    set number 0
    foreach group [tree_groups $half_leaves $tree_branch_size] {
        lassign [tree_centre $group] x y
        set branch [tree_buffer top_clock_branch_${half}_[incr number] $tree_branch_cell $x $y]
        tree_drive $branch [lmap item $group {[lindex $item 2] findITerm [expr {[string match ICG* [[[lindex $item 2] getMaster] getName]] ? "CLK" : "A"}]}]
        dict lappend half_loads $half [list $x $y [$branch findITerm A]]
    }
    set half_macros {}
    foreach pin $macro_pins {
        if {([lindex [tree_pin_item $pin] 1] >= $tap_y) == ($half eq "north")} {
            lappend half_macros $pin
        }
    }
    set number 0
    foreach group [tree_groups [lmap pin $half_macros {tree_pin_item $pin}] 2] {
        lassign [tree_centre $group] x y
        set branch [tree_buffer top_clock_macros_${half}_[incr number] $tree_macro_cell $x $y]
        lappend macro_branches $branch
        tree_drive $branch [lmap item $group {lindex $item 2}]
        dict lappend half_loads $half [list $x $y [$branch findITerm A]]
    }
}

# ROOTS
# With a tap cell, a buffer at the tap point takes the leg's load and drives the roots.
set root_count 0
set reach [dbu $tree_root_reach]
set root_source $tap_net
if {$tree_tap_cell ne ""} {
    set tap_buffer [tree_buffer top_clock_tap $tree_tap_cell $tap_x $tap_y]
    [$tap_buffer findITerm A] connect $tap_net
    set root_source [[$tap_buffer findITerm Y] getNet]
}
foreach half {north south} {
    set loads [dict get $half_loads $half]
    set number 0
    foreach group [tree_groups $loads $tree_root_size] {
        lassign [tree_centre $group] x y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        set share [expr {min($tree_root_share, $distance > $reach ? double($reach) / $distance : 1.0)}]
        set root_x [expr {round($tap_x + ($x - $tap_x) * $share)}]
        set root_y [expr {round($tap_y + ($y - $tap_y) * $share)}]
        set root [tree_buffer top_clock_root_${half}_[incr number] $tree_root_cell $root_x $root_y]
        tree_drive $root [lmap item $group {lindex $item 2}]
        [$root findITerm A] connect $root_source
        incr root_count
        puts [format "clock: root %s %d at %.1f %.1f um drives %d loads centred at %.1f %.1f um" $half $number \
            [microns $root_x] [microns $root_y] [llength $group] [microns $x] [microns $y]]
    }
}
set_dont_touch [get_nets htree_tap_top]
puts "clock: top tree of [llength $::tree_cells] buffers, $root_count roots, [llength $leaves] free leaves, $gated_count gated register pins"

# MACRO CLOCKS
set_propagated_clock [get_clocks core_clk]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
balance_macro_clocks $macro_branches $tree_macro_lead_ps $::clock_buffer_sizes
