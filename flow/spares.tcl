set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]

# macro rows and gaps
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set lower_top 0
set upper_bottom [$core yMax]
set upper_top 0
set lower_bottom [$core yMax]
set lower_row {}
foreach box $macros {
  if { [$box yMin] < ([$core yMin] + [$core yMax]) / 2 } {
    set lower_top [expr { max($lower_top, [$box yMax]) }]
    set lower_bottom [expr { min($lower_bottom, [$box yMin]) }]
    lappend lower_row [list [$box xMin] [$box xMax]]
  } else {
    set upper_bottom [expr { min($upper_bottom, [$box yMin]) }]
    set upper_top [expr { max($upper_top, [$box yMax]) }]
  }
}
set lower_row [lsort -integer -index 0 $lower_row]
if { [llength $lower_row] != 4 } {
  error "spares: [llength $lower_row] macros in the south row, 4 expected"
}

# group columns
# Columns stand on the gaps between neighbouring macros and halfway between
# them, so that the cells in the gaps and at the west and east pins are as
# close to a group as those in the middle of the logic.
set gap_centres {}
for { set i 1 } { $i < [llength $lower_row] } { incr i } {
  lappend gap_centres [expr { ([lindex $lower_row $i-1 1] + [lindex $lower_row $i 0]) / 2 }]
}
set pitch [expr { ([lindex $gap_centres end] - [lindex $gap_centres 0]) / double([llength $gap_centres] - 1) }]
set columns {}
for { set k 0 } { $k <= 2 * [llength $gap_centres] + 2 } { incr k } {
  lappend columns [expr { round([lindex $gap_centres 0] - $pitch + $k * $pitch / 2) }]
}

# group rows
# One row in the strip south of the macros, one in the strip north of them,
# and two in the band between them, each a quarter of the band's height in
# from its edge.
set band_bottom [expr { $lower_top + $halo }]
set band_top [expr { $upper_bottom - $halo }]
set band_quarter [expr { ($band_top - $band_bottom) / 4 }]
set rows [list \
  [expr { ([$core yMin] + $lower_bottom - $halo) / 2 }] \
  [expr { $band_bottom + $band_quarter }] \
  [expr { $band_top - $band_quarter }] \
  [expr { ($upper_top + $halo + [$core yMax]) / 2 }]]

# The west and east columns serve the interface registers, which follow the
# side pins rather than the band, so their two middle groups stand a quarter
# of the pin span in from its ends. In revision B the span reaches past the
# band into the strip beside the north macros.
lassign $::env(SIDE_PIN_SPAN) span_low span_high
set span_quarter [expr { ($span_high - $span_low) / 4.0 }]
set side_rows [list \
  [lindex $rows 0] \
  [expr { [$core yMin] + round(($span_low + $span_quarter) * $dbu) }] \
  [expr { [$core yMin] + round(($span_high - $span_quarter) * $dbu) }] \
  [lindex $rows 3]]

# group mix, lower and upper row
# The tie cell stands between the two diodes, a site clear of each, since
# conb_1 against some cells breaks the npc spacing rule.
set lower_cells [split $::env(SPARE_LOWER_ROW)]
set upper_cells [split $::env(SPARE_UPPER_ROW)]

# placement rows
set placement_rows {}
foreach row [$block getRows] {
  lappend placement_rows [list [[$row getBBox] yMin] $row]
}
set placement_rows [lsort -integer -index 0 $placement_rows]
set site_width [[[lindex $placement_rows 0 1] getSite] getWidth]
set reach_margin [expr { 30 * $dbu }]

# fixed cells by row, for the taps
set fixed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc spare_name { group master index } {
  return [format "spare_g%02d_%s_%d" $group [string map {sky130_fd_sc_hd__ {}} $master] $index]
}

# place one row of a group from x, stepping over taps
proc place_row { row x cells group tie_net } {
  upvar block block db db fixed fixed site_width site_width spare_list spare_list count count
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set taps [lsort -integer -index 0 [expr { [dict exists $fixed $y] ? [dict get $fixed $y] : {} }]]
  foreach name $cells {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if { $master eq "NULL" } {
      error "spares: no cell sky130_fd_sc_hd__$name"
    }
    set pad [expr { $name eq "conb_1" ? $site_width : 0 }]
    set width [expr { [$master getWidth] + 2 * $pad }]
    set moved 1
    while { $moved } {
      set moved 0
      foreach tap $taps {
        if { [lindex $tap 0] < $x + $width && [lindex $tap 1] > $x } {
          set x [lindex $tap 1]
          set moved 1
        }
      }
    }
    set index [expr { [dict exists $count $group,$name] ? [dict get $count $group,$name] : 0 }]
    dict set count $group,$name [expr { $index + 1 }]
    if { $name eq "conb_1" } {
      set inst_name [format "spare_g%02d_tie" $group]
    } else {
      set inst_name [spare_name $group $name $index]
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation [expr { $x + $pad }] $y
    $inst setPlacementStatus FIRM
    lappend spare_list $inst
    set x [expr { $x + $width }]
  }
}

set spare_list {}
set count [dict create]
set group 0
set report [open $::env(WORK_HOME)/spares.txt w]
puts $report "group instance cell x_um y_um orient planned_x_um planned_y_um"
foreach centre_y $rows side_y $side_rows {
  foreach cx $columns {
    set cy [expr { $cx == [lindex $columns 0] || $cx == [lindex $columns end] ? $side_y : $centre_y }]
    # the pair of placement rows closest to the planned centre
    set best {}
    for { set i 0 } { $i < [llength $placement_rows] - 1 } { incr i } {
      set pair_centre [lindex $placement_rows [expr { $i + 1 }] 0]
      set spans 1
      foreach candidate [lrange $placement_rows $i [expr { $i + 1 }]] {
        set box [[lindex $candidate 1] getBBox]
        if { [$box xMin] > $cx - $reach_margin || [$box xMax] < $cx + $reach_margin } {
          set spans 0
        }
      }
      if { $spans && ($best eq {} || abs($pair_centre - $cy) < abs([lindex $placement_rows [expr { $best + 1 }] 0] - $cy)) } {
        set best $i
      }
    }
    if { $best eq {} } {
      error "spares: no pair of rows for group $group"
    }
    set lower [lindex $placement_rows $best 1]
    set upper [lindex $placement_rows [expr { $best + 1 }] 1]
    set first [llength $spare_list]
    set tie_net [odb::dbNet_create $block [format "spare_g%02d_lo" $group]]
    foreach row [list $lower $upper] cells [list $lower_cells $upper_cells] {
      set row_width 0
      foreach name $cells {
        set row_width [expr { $row_width + [[$db findMaster sky130_fd_sc_hd__$name] getWidth] }]
      }
      set x0 [[$row getBBox] xMin]
      set x [expr { $x0 + (($cx - $row_width / 2 - $x0) / $site_width) * $site_width }]
      place_row $row $x $cells $group $tie_net
    }

    # ties: every input to the group's tie cell, outputs open
    set tie [$block findInst [format "spare_g%02d_tie" $group]]
    odb::dbITerm_connect [$tie findITerm LO] $tie_net
    foreach inst [lrange $spare_list $first end] {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$mterm getIoType] eq "INPUT" } {
          odb::dbITerm_connect $iterm $tie_net
        }
      }
      if { ![string match *dfrtp* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 1
      }
      set box [$inst getBBox]
      puts $report [format "%d %s %s %.3f %.3f %s %.3f %.3f" $group [$inst getName] [[$inst getMaster] getName] \
        [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient] \
        [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }]]
    }
    $tie_net setDoNotTouch 1
    incr group
  }
}
close $report
global_connect
puts "Spares: $group groups, [llength $spare_list] cells"
