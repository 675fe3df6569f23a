source $::env(KIT_TCL)
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lef] { read_lef $lef }
read_def $::env(FLOW_DEF)
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
