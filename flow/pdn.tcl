set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met4 pitch locked to the macro columns
# A pair pitch that divides the column pitch puts the same VDD/VSS pair in
# the middle of every macro gap, so no gap holds one net alone.
set south_row {}
set south_edge {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { $south_edge eq {} || [$box yMin] < $south_edge } {
      set south_edge [$box yMin]
      set south_row {}
    }
    if { [$box yMin] == $south_edge } {
      lappend south_row [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
}
set south_row [lsort -real -index 0 $south_row]
set strap_width 1.6
set pitch 27.14
set offset [expr {$pitch / 2}]
if { [llength $south_row] > 1 } {
  set column_pitch [expr {[lindex $south_row 1 0] - [lindex $south_row 0 0]}]
  set pitch [expr {round($column_pitch / round($column_pitch / $pitch) * 100) / 100.0}]
  set gap_center [expr {([lindex $south_row 0 1] + [lindex $south_row 1 0]) / 2}]
  set offset [expr {fmod($gap_center - $pitch / 4 - $core_x + $pitch, $pitch)}]
  set offset [expr {round($offset * 100) / 100.0}]
}
puts [format "Power grid: met4 pairs on a %.2f um pitch at offset %.2f um" $pitch $offset]

# met5 on the top's pitch
# VSS straps are centred on multiples of 150 um from the die's south edge and
# VDD straps halfway between them.
set met5_width 3.2
set met5_offset [expr {fmod(75.0 - $core_y, 150.0)}]

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch 150.0 -offset $met5_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# The macros' met4 rings (vccd1, vssd1) take vias from the met5 straps that
# cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
