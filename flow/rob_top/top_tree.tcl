# CELLS
set tree_tap_cell BUFx24_ASAP7_75t_L
set tree_root_cell BUFx24_ASAP7_75t_L
set tree_branch_cell BUFx24_ASAP7_75t_L
set tree_macro_cell BUFx12f_ASAP7_75t_L
set tree_leaf_cell BUFx12f_ASAP7_75t_L
set tree_gate_cell ICGx5_ASAP7_75t_L
set tree_channel_leaf_cell BUFx12f_ASAP7_75t_L
set tree_channel_branch_cell BUFx12f_ASAP7_75t_L

# GROUP SIZES
set tree_leaf_size 32
set tree_gated_leaf_size 16
set tree_channel_leaf_size 8
set tree_branch_size 8
set tree_root_size 8
# A leaf or clone whose registers would span more than this, in um, is halved.
set tree_max_span 40.0

# PLACES
# A root stands 45% of the way from the tap towards its loads and at most 70 um out, so
# that the tap buffer's net and the roots' nets share the distance to the far loads. At
# 60 um the far north roots drove up to 97 um of net to their branches.
set tree_root_share 0.45
set tree_root_reach 70.0
set tree_channel_branch_share 0.5

# SLVT AND MACRO LEAD
# Subtrees whose loads centre more than 70 um from the tap take SLVT buffers and clock
# gates. Their nets run up to 60 um between stages, and wire delay does not shrink at FF as
# cell delay does, so in LVT the far merge slots set the skew at FF.
set tree_fast_reach 70.0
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
proc tree_groups {items size {span ""}} {
    set count [llength $items]
    set groups_wanted [expr {($count + $size - 1) / $size}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    # A group that would span more than the limit is halved even when its count fits.
    if {$span ne "" && $groups_wanted <= 1 && $count > 1 && max($width, $height) > [dbu $span]} {
        set groups_wanted 2
    }
    if {$groups_wanted <= 1} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first_groups [expr {$groups_wanted / 2}]
    set split [expr {round(double($count) * $first_groups / $groups_wanted)}]
    concat [tree_groups [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
        [tree_groups [lrange $sorted $split end] $size $span]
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
    foreach group [tree_side_groups [lmap pin $pins {tree_pin_item $pin}] $size $::tree_max_span] {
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

# CHANNEL REGISTERS
# A few port registers stand in the channel between the slices, far west and east of the
# spine. They get leaves of their own, a branch buffer on each side and a root of their own,
# so that no leaf or branch of the spine reaches out to them.
set spine_x_min 0
set spine_x_max [[[block] getDieArea] xMax]
foreach slice [insts_of_master rob_slice] {
    set box [$slice getBBox]
    if {[$box xMax] <= $tap_x} {
        set spine_x_min [expr {max($spine_x_min, [$box xMax])}]
    } else {
        set spine_x_max [expr {min($spine_x_max, [$box xMin])}]
    }
}
set channel_pins {west {} east {}}
set spine_pins {}
foreach pin $register_pins {
    lassign [tree_pin_item $pin] x y
    if {$x < $spine_x_min} {
        dict lappend channel_pins west $pin
    } elseif {$x > $spine_x_max} {
        dict lappend channel_pins east $pin
    } else {
        lappend spine_pins $pin
    }
}
set register_pins $spine_pins

# MACRO COLUMN
# Beside the table macros the spine leaves two strips, one on each side. Every group of the
# tree, a leaf, a gate's clone, a branch or a root, takes loads from one strip only, so that
# none of its nets crosses the macro column.
set column {}
foreach macro [insts_of_master fakeregfile_128x64] {
    set box [$macro getBBox]
    if {![llength $column]} {
        set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $column x0 y0 x1 y1
        set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
lassign $column column_x0 column_y0 column_x1 column_y1
set column_x [expr {($column_x0 + $column_x1) / 2}]
proc tree_side {item} {
    lassign $item x y
    if {$y < $::column_y0} {
        return south
    } elseif {$y > $::column_y1} {
        return north
    }
    expr {$x < $::column_x ? "west" : "east"}
}
proc tree_side_groups {items size {span ""}} {
    set sides {}
    foreach item $items {
        dict lappend sides [tree_side $item] $item
    }
    set groups {}
    foreach side [lsort [dict keys $sides]] {
        lappend groups {*}[tree_groups [dict get $sides $side] $size $span]
    }
    return $groups
}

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
    foreach group [tree_side_groups [lmap pin $pins {tree_pin_item $pin}] $tree_gated_leaf_size $tree_max_span] {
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

# A gate's leaf in the channel hangs on that side's channel branch. On a branch of the
# spine, a merge slot register that placement put 120 um out in the east channel came 35 ps
# after the other merge slots.
set channel_gated {west {} east {}}
set spine_gated {}
foreach leaf $gated_leaves {
    set x [lindex $leaf 0]
    if {$x < $spine_x_min} {
        dict lappend channel_gated west $leaf
    } elseif {$x > $spine_x_max} {
        dict lappend channel_gated east $leaf
    } else {
        lappend spine_gated $leaf
    }
}

# FREE LEAVES AND BRANCHES
set macro_branches {}
set leaves [concat [tree_leaves top_clock_leaf $register_pins $tree_leaf_size $tree_leaf_cell] $spine_gated]
set branch_sets {}
foreach leaf $leaves {
    set half [expr {[lindex $leaf 1] >= $tap_y ? "north" : "south"}]
    dict lappend branch_sets "$half [tree_side $leaf]" $leaf
}
foreach key [lsort [dict keys $branch_sets]] {
    lassign $key half side
    set half_leaves [dict get $branch_sets $key]
    set number [llength [lsearch -all -glob [dict get $half_loads $half] *]]
    foreach group [tree_groups $half_leaves $tree_branch_size] {
        lassign [tree_centre $group] x y
        set branch [tree_buffer top_clock_branch_${half}_[incr number] $tree_branch_cell $x $y]
        tree_drive $branch [lmap item $group {[lindex $item 2] findITerm [expr {[string match ICG* [[[lindex $item 2] getMaster] getName]] ? "CLK" : "A"}]}]
        dict lappend half_loads $half [list $x $y [$branch findITerm A]]
    }
}
foreach half {north south} {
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

# CHANNEL BRANCHES
set channel_branches {}
foreach side {west east} {
    set pins [dict get $channel_pins $side]
    set side_leaves [dict get $channel_gated $side]
    if {[llength $pins]} {
        lappend side_leaves {*}[tree_leaves top_clock_leaf_$side $pins $tree_channel_leaf_size $tree_channel_leaf_cell]
    }
    if {![llength $side_leaves]} continue
    lassign [tree_centre $side_leaves] x y
    set x [expr {round($tap_x + ($x - $tap_x) * $tree_channel_branch_share)}]
    set y [expr {round($tap_y + ($y - $tap_y) * $tree_channel_branch_share)}]
    set branch [tree_buffer top_clock_branch_$side $tree_channel_branch_cell $x $y]
    tree_drive $branch [lmap item $side_leaves {
        [lindex $item 2] findITerm [expr {[string match ICG* [[[lindex $item 2] getMaster] getName]] ? "CLK" : "A"}]
    }]
    lappend channel_branches [$branch findITerm A]
    puts [format "clock: channel %s: %d registers and %d gate leaves in %d leaves, branch at %.1f %.1f um" $side \
        [llength $pins] [llength [dict get $channel_gated $side]] [llength $side_leaves] [microns $x] [microns $y]]
}

# ROOTS
# The tap buffer takes the leg's load and drives the roots. It stands 16 um south of the tap
# point, because a slice's leg runs on inside the slice, 27 um to its root buffer. At the
# tap point the top's tap came 6.3 to 7.0 ps ahead of the slices' at SS and 4.7 to 5.4 ps
# at FF.
set tree_tap_distance 16.0
set root_count 0
set reach [dbu $tree_root_reach]
set tap_buffer [tree_buffer top_clock_tap $tree_tap_cell $tap_x [expr {$tap_y - [dbu $tree_tap_distance]}]]
[$tap_buffer findITerm A] connect $tap_net
set root_source [[$tap_buffer findITerm Y] getNet]
foreach half {north south} {
    set loads [dict get $half_loads $half]
    set number 0
    foreach group [tree_side_groups $loads $tree_root_size] {
        lassign [tree_centre $group] x y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        set share [expr {min($tree_root_share, $distance > $reach ? double($reach) / $distance : 1.0)}]
        set root_x [expr {round($tap_x + ($x - $tap_x) * $share)}]
        set root_y [expr {round($tap_y + ($y - $tap_y) * $share)}]
        # A root of one strip stands in that strip, across the macro column from the tap.
        if {[tree_side [list $x $y]] in {west east}} {
            set root_x $x
        }
        set root [tree_buffer top_clock_root_${half}_[incr number] $tree_root_cell $root_x $root_y]
        tree_drive $root [lmap item $group {lindex $item 2}]
        [$root findITerm A] connect $root_source
        incr root_count
        puts [format "clock: root %s %d at %.1f %.1f um drives %d loads centred at %.1f %.1f um" $half $number \
            [microns $root_x] [microns $root_y] [llength $group] [microns $x] [microns $y]]
    }
}
if {[llength $channel_branches]} {
    set root [tree_buffer top_clock_root_channel $tree_root_cell $tap_x $tap_y]
    tree_drive $root $channel_branches
    [$root findITerm A] connect $root_source
    incr root_count
}
# FAR SUBTREES
# A far root, and every buffer and clock gate below it, takes its SLVT twin.
proc tree_fast {inst} {
    set name [[$inst getMaster] getName]
    set slvt [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]]
    if {$slvt eq "NULL"} {
        error "clock: $name has no SLVT twin"
    }
    $inst swapMaster $slvt
    set count 1
    set out [expr {[string match ICG* $name] ? "GCLK" : "Y"}]
    foreach pin [[[$inst findITerm $out] getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        set load [[$pin getInst] getMaster]
        if {[string match BUF*_ASAP7_75t_L [$load getName]] || [string match ICG*_ASAP7_75t_L [$load getName]]} {
            incr count [tree_fast [$pin getInst]]
        }
    }
    return $count
}
set fast_cells 0
foreach inst $::tree_cells {
    if {![string match top_clock_root_* [$inst getName]]} continue
    set loads [lmap pin [[[$inst findITerm Y] getNet] getITerms] {if {[$pin isOutputSignal]} continue; tree_pin_item $pin}]
    lassign [tree_centre $loads] x y
    if {abs($x - $tap_x) + abs($y - $tap_y) > [dbu $tree_fast_reach]} {
        incr fast_cells [tree_fast $inst]
    }
}
puts "clock: $fast_cells clock cells of the far subtrees in SLVT"
set_dont_touch [get_nets htree_tap_top]
puts "clock: top tree of [llength $::tree_cells] buffers, $root_count roots, [llength $leaves] free leaves, $gated_count gated register pins"

# MACRO CLOCKS
set_propagated_clock [get_clocks core_clk]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
balance_macro_clocks $macro_branches $tree_macro_lead_ps $::clock_buffer_sizes
