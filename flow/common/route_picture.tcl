read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Signal wires are drawn over the macros and rows. Supply straps, fill and the cells'
# insides stay hidden, so the routing over the reserved M6 tracks shows.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Instances/Blockages} false} \
    -display_option {{Misc/Instances/Names} false} \
    $::env(PICTURE)
