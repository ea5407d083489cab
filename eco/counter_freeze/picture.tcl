read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Only the nets that the ECO routed keep their wires, drawn over the spine from the
# register block in the south to the completion logic in the north, without the cells.
set listed [open $::env(NETS)]
set names [split [string trim [read $listed]] \n]
close $listed
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] ni $names && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Instances/StdCells/*} false} \
    -display_option {{Misc/Instances/Names} false} \
    $::env(PICTURE)
