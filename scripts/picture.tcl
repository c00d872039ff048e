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
# The routed picture covers exactly the die, so that the spare groups can be
# framed on it afterwards.
if { [info exists ::env(PICTURE_ROUTED)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  save_image -width 800 \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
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
