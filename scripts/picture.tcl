read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells are far below a pixel at this size, so a placed design is drawn as a
# placement density map beside the macros, without wires and supply grid.
# A routed one shows its signal and clock wiring by layer, without the supply
# grid, the metal fill and the filler cells.
if { [info exists ::env(PICTURE_ROUTED)] } {
  save_image -width 800 \
    -display_option {Layers/* true} \
    -display_option {Nets/* true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Fills} false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
} else {
  save_image -width 640 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
}
