read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells are far below a pixel at this size, so they are drawn as a
# placement density map beside the macros, without wires and supply grid.
save_image -width 640 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
