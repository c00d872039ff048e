read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set failures {}

proc fail { check message } {
  upvar failures failures
  lappend failures $check
  puts "FAIL $check: $message"
}

proc um { value } {
  return [format %.2f [expr {$value / 1000.0}]]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# utilization
# Cells and taps without fill or decap, plus macros, over the core. The
# placed design may sit up to three points under the target, which the tree
# and the later repairs take up.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match *decap* [$master getName]] } {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set target $::env(FLOORPLAN_UTILIZATION)
puts [format "utilization %.2f%% (target %.1f%%)" $utilization $target]
if { $utilization > $target + 0.5 || $utilization < $target - 3.0 } {
  fail utilization [format "%.2f%% is outside %.1f%% to %.1f%%" $utilization [expr {$target - 3.0}] [expr {$target + 0.5}]]
}

# macros: count, orientation, grid, flush or 14 um rows, read data to the spine
if { [llength $macros] != 8 } {
  fail macros "[llength $macros] macros, 8 expected"
}
set site [[lindex [$block getRows] 0] getSite]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set south [expr {([$box yMin] + [$box yMax]) / 2 < $core_middle}]
  set expected [expr {$south ? "R0" : "MX"}]
  if { [$inst getOrient] ne $expected } {
    fail orientation "$name is [$inst getOrient], $expected expected"
  }
  if { ([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0 } {
    fail grid "$name at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
  }
  foreach space [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if { $space != 0 && $space < $halo + 14 * $dbu } {
      fail flush "$name leaves [um $space] um to a core edge"
    }
  }
  set read_y 0
  set write_y 0
  for { set i 0 } { $i < 32 } { incr i } {
    set read_y [expr {$read_y + [[[$inst findITerm "dout1\[$i\]"] getBBox] yMin]}]
    set write_y [expr {$write_y + [[[$inst findITerm "din0\[$i\]"] getBBox] yMin]}]
  }
  if { ($read_y > $write_y) != $south } {
    fail orientation "$name has its read data away from the spine"
  }
}

# keep-outs
# No row lies within the halo of a macro, and a soft blockage fills every gap
# between neighbouring macros of a row.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keepout [$inst getBBox]
    if { [$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
         [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo } {
      fail keepout "row [$row getName] lies within the halo of [$inst getName]"
    }
  }
}
foreach left $macros {
  set a [$left getBBox]
  set right {}
  foreach inst $macros {
    set b [$inst getBBox]
    if { [$b xMin] >= [$a xMax] && [$b yMin] == [$a yMin] && ($right eq {} || [$b xMin] < [[$right getBBox] xMin]) } {
      set right $inst
    }
  }
  if { $right eq {} } {
    continue
  }
  set gap_start [$a xMax]
  set gap_end [[$right getBBox] xMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if { [$blockage isSoft] && [$b xMin] <= $gap_start && [$b xMax] >= $gap_end &&
         [$b yMin] <= [$a yMin] && [$b yMax] >= [$a yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail blockage "no soft blockage between [$left getName] and [$right getName]"
  }
}

# pin sides
set side_limit [expr {round($::env(SIDE_PIN_LIMIT) * $dbu)}]
set sides {
  {event*} west
  {label*} east
  {clk rst_n ring_*} south
  {scan_* test_mode} north
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set expected {}
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set found {}
  if { [$box xMin] == [$die xMin] } { lappend found west }
  if { [$box xMax] == [$die xMax] } { lappend found east }
  if { [$box yMin] == [$die yMin] } { lappend found south }
  if { [$box yMax] == [$die yMax] } { lappend found north }
  if { $found ne $expected } {
    fail pins "$name is on the [join $found /] edge, $expected expected"
  }
  if { $expected in {west east} && [$box yMax] > $side_limit } {
    fail pins "$name at y [um [$box yMax]] is above [um $side_limit]"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
        fail layers "$name is on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# clock entry between macro columns 2 and 3
set clock_x [[[$block findBTerm clk] getBBox] xCenter]
set south_row {}
foreach inst $macros {
  if { [[$inst getBBox] yMax] < $core_middle } {
    lappend south_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set south_row [lsort -integer -index 0 $south_row]
if { [llength $south_row] < 3 || $clock_x <= [lindex $south_row 1 1] || $clock_x >= [lindex $south_row 2 0] } {
  fail pins "clk at x [um $clock_x] is not in the gap between macro columns 2 and 3"
}

# routing layers
if { $::env(MAX_ROUTING_LAYER) ne "met4" } {
  fail layers "the flow routes up to $::env(MAX_ROUTING_LAYER), met4 expected"
}

# power: a VDD and a VSS met4 strap reaching every row, met5 on the top's pitch
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail power "no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { $layer eq "met4" && [$shape getDY] > [$shape getDX] } {
        lappend straps [list $net_name [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
      if { $layer eq "met5" && [$shape getDX] > [$shape getDY] } {
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set phase [expr {$net_name eq "VSS" ? 0 : 75000}]
        if { ($center - $phase) % 150000 != 0 || [$shape getDY] != 3200 } {
          fail power "$net_name met5 strap at y [um $center] is off the 150 um pitch"
        }
      }
    }
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach net_name {VDD VSS} {
    set found 0
    foreach strap $straps {
      lassign $strap strap_net x0 x1 y0 y1
      if { $strap_net eq $net_name && $x0 >= [$box xMin] && $x1 <= [$box xMax] &&
           $y0 <= [$box yMax] && $y1 >= [$box yMin] } {
        set found 1
        break
      }
    }
    if { !$found } {
      incr bare
      if { $bare <= 10 } {
        fail power "row [$row getName] at ([um [$box xMin]], [um [$box yMin]]) has no $net_name met4 strap"
      }
    }
  }
}

# spares from the insertion's list
if { ![info exists ::env(SPARE_LIST)] || [catch { open $::env(SPARE_LIST) } handle] } {
  fail spares "no spare list"
  set handle {}
}
set spares [dict create]
if { $handle ne {} } {
  gets $handle header
  if { [lrange $header 0 1] ne {group instance} } {
    fail spares "the spare list has no header"
  }
  while { [gets $handle line] >= 0 } {
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] != 8 || ![string is digit -strict [lindex $fields 0]] } {
      fail spares "spare list line not understood: $line"
      continue
    }
    dict set spares [lindex $fields 1] [format "spare_g%02d_lo" [scan [lindex $fields 0] %d]]
  }
  close $handle
}

# scan: every flop is a scan flop
# A plain flop passes only as a listed spare whose every input is on its
# group's tie net, driven by the group's tie.
set plain 0
set held 0
foreach inst [$block getInsts] {
  if { ![regexp {__e?df} [[$inst getMaster] getName]] } {
    continue
  }
  set tied 0
  if { [dict exists $spares [$inst getName]] } {
    set tie_name [dict get $spares [$inst getName]]
    set tied 1
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getName] ne $tie_name } {
        set tied 0
        continue
      }
      set driver [[$net getBlock] findInst [string map {_lo _tie} $tie_name]]
      if { $driver eq "NULL" || [[$driver findITerm LO] getNet] ne $net } {
        set tied 0
      }
    }
  }
  if { $tied } {
    incr held
  } else {
    incr plain
    if { $plain <= 10 } {
      puts "  plain flop [$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
puts "scan: $held tied spare flops outside the chains"
if { $plain > 0 } {
  fail scan "$plain flops have no scan input"
}

if { [llength $failures] > 0 } {
  puts "check_floorplan: FAIL ([join [lsort -unique $failures] {, }])"
  exit 1
}
puts "check_floorplan: PASS"
