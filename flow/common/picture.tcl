read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Nets/*} false} \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Instances/Blockages} false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(PICTURE)
