set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set pitch $::env(PIN_PITCH)
set side_layer met3
set end_layer met2

proc track { layer direction value } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if { $direction eq "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc place_row { pins layer edge start step } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {2 * [[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  set position $start
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 [track $layer y $position]]; set size [list 1.0 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] [track $layer y $position]]; set size [list 1.0 $width] }
      south { set location [list [track $layer x $position] 0]; set size [list $width 1.0] }
      north { set location [list [track $layer x $position] [expr {[$die yMax] / double($dbu)}]]; set size [list $width 1.0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# west and east
# Both groups are counted from the south edge alone, so that a shorter
# outline keeps them in place.
lassign $::env(SIDE_PIN_SPAN) span_low span_high
foreach {edge prefix} {west event east label} {
  set beam0 [concat ${prefix}0_valid ${prefix}0_ready [bus ${prefix}0_data 32]]
  set beam1 [concat ${prefix}1_valid ${prefix}1_ready [bus ${prefix}1_data 32]]
  place_row $beam0 $side_layer $edge [expr {$core_y + $span_low}] $pitch
  place_row $beam1 $side_layer $edge \
    [expr {$core_y + $span_high - ([llength $beam1] - 1) * $pitch}] $pitch
}

# south
# The core clock enters in the gap between macro columns 2 and 3, with the
# resets and the ring to its west and the ring output to its east.
set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set clock_x [expr {$core_x + $::env(MACRO_WEST_OFFSET) + 2 * $macro_width + 1.5 * $::env(MACRO_COLUMN_GAP)}]
place_row clk $end_layer south $clock_x $pitch
set west_pins [concat rst_n ring_rst_n ring_clk ring_in_valid [bus ring_in_data 32]]
place_row $west_pins $end_layer south [expr {$clock_x - 4 * $pitch}] [expr {-$pitch}]
set east_pins [concat ring_out_valid [bus ring_out_data 32]]
place_row $east_pins $end_layer south [expr {$clock_x + 4 * $pitch}] $pitch

# north
set scan_pins [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set start [expr {$die_width / 2 - ([llength $scan_pins] - 1) * $pitch / 2}]
place_row $scan_pins $end_layer north $start $pitch

# every signal port has its place here
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
