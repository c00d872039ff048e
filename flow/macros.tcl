set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# rows by data flow
# Beam 0 counts into the south row and the sweep sums sit at its east end.
# Beam 1 counts into the north row, with the label plane at its east end.
# Read data (dout1) faces the spine and the write side the outer channel.
set rows {
  south R0 {u_count_plane0 u_sums}
  north MX {u_count_plane1 u_labels}
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

proc on_grid { value origin step } {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Global routing tiles are 6.9 um (15 met2 pitches) from the die origin. A
# macro whose top edge lies about 0.8 um above a tile line routes, where 2.5
# or 3.6 um overflowed, so the row is chosen within 6 rows of its target.
proc row_y { target height origin step } {
  set best {}
  for { set k -6 } { $k <= 6 } { incr k } {
    set y [expr {[on_grid $target $origin $step] + $k * $step}]
    set edge [expr {fmod($y + $height, 6.9)}]
    set score [expr {abs($edge - 0.8) + abs($k) * 0.001}]
    if { $best eq {} || $score < [lindex $best 1] } {
      set best [list $y $score]
    }
  }
  return [lindex $best 0]
}

set placed {}
foreach {side orient units} $rows {
  set row {}
  foreach unit $units {
    set members {}
    foreach inst $macros {
      if { [regexp [format {(^|[\\./])%s([\\./]|$)} $unit] [$inst getName]] } {
        lappend members $inst
      }
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      lappend row $inst
    }
  }

  set master [[lindex $row 0] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if { $side eq "south" } {
    set target [expr {$core_y + $channel}]
    if { $channel - $halo < 14 } {
      set target $core_y
    }
  } else {
    set target [expr {$core_top - $channel - $height}]
    if { $channel - $halo < 14 } {
      set target [expr {$core_top - $height}]
    }
  }
  set y [row_y $target $height $core_y $row_height]

  set column 0
  foreach inst $row {
    set x [expr {$core_x + $::env(MACRO_WEST_OFFSET) + $column * ($width + $::env(MACRO_COLUMN_GAP))}]
    set x [on_grid $x $core_x $site_width]

    # rows under 14 um beside a macro get no taps
    if { $core_right - ($x + $width) - $halo < 14 } {
      set x [expr {$core_right - $width}]
    }
    if { $x - $core_x - $halo < 14 } {
      set x $core_x
    }

    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %s %s (%.2f, %.2f)" [$inst getName] $side $orient $x $y]
    lappend placed $inst
    incr column
  }
}

if { [llength $placed] != [llength $macros] } {
  error "[expr {[llength $macros] - [llength $placed]}] macros match no row of the floorplan"
}
