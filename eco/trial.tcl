source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing of the start
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# spares of the group
# Group 13 lies in the dense logic of the middle band, where the new wires
# meet the most neighbours.
set group spare_g13
set tie_net [$block findNet ${group}_lo]
set inverters [list [$block findInst ${group}_inv_4_0] [$block findInst ${group}_inv_4_1]]
set flop [$block findInst ${group}_dfrtp_2_0]
if { $tie_net eq "NULL" || "NULL" in $inverters || $flop eq "NULL" } {
  error "eco: the start has no spare cells of $group"
}

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc centre { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]
}

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

proc um { value } {
  format %.1f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc sta_pin { iterm } {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc scene_slack { pin scene min_max } {
  set paths [find_timing_paths -through $pin -scenes $scene -path_delay $min_max]
  if { [llength $paths] == 0 } {
    return INF
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

proc domains { pin } {
  lsort [lmap clock [get_property $pin clock_domains] { get_name $clock }]
}

# driver of a plain functional net, or nothing
# Clock, scan, tie, spare and port nets are left out, and so are nets into
# clock, gate, scan, reset or macro pins.
proc functional_driver { net } {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
       || [llength [$net getBTerms]] > 0 || [string match -nocase *scan* [$net getName]]
       || [string match spare_* [$net getName]] } {
    return {}
  }
  set driver {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [string match spare_* [$inst getName]] } {
      return {}
    }
    if { [$iterm isOutputSignal] } {
      if { $driver ne {} || [regexp {conb|clkbuf|clkinv|dlclkp} [$master getName]] } {
        return {}
      }
      set driver $iterm
    } elseif { [[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N SCD SCE DE RESET_B SET_B} } {
      return {}
    }
  }
  return $driver
}

# nets whose driver lies within reach of a point
proc nets_near { point reach } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { abs([$box xMin] - [lindex $point 0]) > $reach || abs([$box yMin] - [lindex $point 1]) > $reach } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  dict values $nets
}

# net for the inverter pair
# Every pin within 150 um of the pair, one clock domain, one to four sinks,
# at least 3 ns of setup slack and 0.5 ns of hold slack, each the worst over
# both corners. A strong pair can speed a long wire up as well as slow it
# down, so the net with the largest of the smaller of its two slacks is
# taken.
set pair_point [centre $inverters]
set pair_reach [expr { 150 * $dbu }]
set candidates {}
foreach net [nets_near $pair_point $pair_reach] {
  set driver [functional_driver $net]
  if { $driver eq {} } {
    continue
  }
  set sinks [expr { [llength [$net getITerms]] - 1 }]
  if { $sinks < 1 || $sinks > 4 } {
    continue
  }
  set span 0
  foreach iterm [$net getITerms] {
    set span [expr { max($span, [distance [pin_location $iterm] $pair_point]) }]
  }
  if { $span > $pair_reach } {
    continue
  }
  set pin [sta_pin $driver]
  if { [llength [domains $pin]] != 1 } {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if { $setup eq "INF" || $hold eq "INF" || $setup < 3.0 || $hold < 0.5 } {
    continue
  }
  lappend candidates [list $net $driver $sinks $span $setup $hold [expr { min($setup, $hold) }]]
}
if { [llength $candidates] == 0 } {
  error "eco: no net for the inverter pair near $group"
}
set candidates [lsort -real -decreasing -index 6 $candidates]
lassign [lindex $candidates 0] pair_net pair_driver pair_sinks pair_span
set pin [sta_pin $pair_driver]
puts "eco: pair net [$pair_net getName] from [[$pair_driver getInst] getName]/[[$pair_driver getMTerm] getName]\
 ([[[$pair_driver getInst] getMaster] getName]), $pair_sinks sinks, pins within [um $pair_span] um of the pair,\
 setup slack [scene_slack $pin slow max] ns at slow, hold slack [scene_slack $pin fast min] ns at fast,\
 first of [llength $candidates] candidates by the smaller slack"
foreach candidate [lrange $candidates 1 4] {
  lassign $candidate net driver sinks span setup hold
  puts "eco:   next [$net getName] $sinks sinks [um $span] um setup [format %.3f $setup] hold [format %.3f $hold]"
}

# clock leaf for the flop
# The nearest net of clk driven by a tree buffer or a gate copy that clocks
# registers, measured from the flop's CLK to the nearest register clock pin.
set clock_pin [pin_location [$flop findITerm CLK]]
set leaf {}
foreach net [nets_near $clock_pin [expr { 150 * $dbu }]] {
  if { [$net isDoNotTouch] || [$net isSpecial] } {
    continue
  }
  set driver {}
  set nearest {}
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [get_property [sta_pin $iterm] is_register_clock] } {
      incr registers
      set gap [distance [pin_location $iterm] $clock_pin]
      if { $nearest eq {} || $gap < $nearest } {
        set nearest $gap
      }
    }
  }
  if { $driver eq {} || $registers == 0 || ![regexp {clkbuf|dlclkp} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [lsearch -exact [lmap clock [get_property [sta_pin $driver] clocks] { get_name $clock }] clk] < 0 } {
    continue
  }
  if { $leaf eq {} || $nearest < [lindex $leaf 2] } {
    set leaf [list $net $driver $nearest $registers]
  }
}
if { $leaf eq {} } {
  error "eco: no clock leaf near [$flop getName]"
}
lassign $leaf leaf_net leaf_driver leaf_gap leaf_registers
puts "eco: clock leaf [$leaf_net getName] from [[$leaf_driver getInst] getName] ([[[$leaf_driver getInst] getMaster] getName]),\
 $leaf_registers registers, nearest register clock [um $leaf_gap] um from [$flop getName]/CLK"

# data net for the flop
# A functional net of clk alone, so that no crossing is made, whose nearest
# pin lies 100 to 150 um from the flop's D, with one to four sinks and at
# least 3 ns of setup slack. The net gains over 100 um of wire and a load,
# so the largest setup slack is taken.
set data_pin [pin_location [$flop findITerm D]]
set candidates {}
foreach net [nets_near $data_pin [expr { 160 * $dbu }]] {
  if { $net eq $pair_net } {
    continue
  }
  set driver [functional_driver $net]
  if { $driver eq {} } {
    continue
  }
  set sinks [expr { [llength [$net getITerms]] - 1 }]
  if { $sinks < 1 || $sinks > 4 } {
    continue
  }
  set nearest {}
  foreach iterm [$net getITerms] {
    set gap [distance [pin_location $iterm] $data_pin]
    if { $nearest eq {} || $gap < $nearest } {
      set nearest $gap
    }
  }
  if { $nearest < 100 * $dbu || $nearest > 150 * $dbu } {
    continue
  }
  set pin [sta_pin $driver]
  if { [domains $pin] ne "clk" } {
    continue
  }
  set setup [get_property $pin slack_max]
  if { $setup eq "INF" || $setup < 3.0 } {
    continue
  }
  lappend candidates [list $net $driver $sinks $nearest $setup]
}
if { [llength $candidates] == 0 } {
  error "eco: no data net for [$flop getName]"
}
lassign [lindex [lsort -real -decreasing -index 4 $candidates] 0] data_net data_driver data_sinks data_gap
set pin [sta_pin $data_driver]
puts "eco: data net [$data_net getName] from [[$data_driver getInst] getName] ([[[$data_driver getInst] getMaster] getName]),\
 $data_sinks sinks, nearest pin [um $data_gap] um from [$flop getName]/D,\
 setup slack [scene_slack $pin slow max] ns at slow, hold slack [scene_slack $pin fast min] ns at fast,\
 first of [llength $candidates] candidates by setup slack"

# wires before the edit, to count the nets that the router moves
proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set data {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_shapes $net]
}

# old fill
# The fill of the start covers the tracks that the new wires take, so it is
# removed here and drawn again after the route.
set fills [$block getFills]
puts "eco: removing [llength $fills] fill shapes"
foreach fill $fills {
  odb::dbFill_destroy $fill
}
unset fills

# edit
# The flow's layer capacities and routing layers hold for the new routes too.
source [file join [file dirname [info script]] .. flow global_route.tcl]
global_route -start_incremental

foreach inst [concat $inverters [list $flop]] {
  $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0

lassign $inverters first second
set sinks [lmap iterm [$pair_net getITerms] { if { $iterm eq $pair_driver } continue; set iterm }]
set middle [odb::dbNet_create $block eco_trial_pair_0]
set outer [odb::dbNet_create $block eco_trial_pair_1]
foreach iterm $sinks {
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm $outer
}
odb::dbITerm_disconnect [$first findITerm A]
odb::dbITerm_connect [$first findITerm A] $pair_net
odb::dbITerm_connect [$first findITerm Y] $middle
odb::dbITerm_disconnect [$second findITerm A]
odb::dbITerm_connect [$second findITerm A] $middle
odb::dbITerm_connect [$second findITerm Y] $outer

# RESET_B stays on the tie, so the flop is held at zero and its open Q never
# toggles.
odb::dbITerm_disconnect [$flop findITerm D]
odb::dbITerm_connect [$flop findITerm D] $data_net
odb::dbITerm_disconnect [$flop findITerm CLK]
odb::dbITerm_connect [$flop findITerm CLK] $leaf_net

# The spares in use keep dont_touch, so that no later repair sizes them.
foreach inst [concat $inverters [list $flop]] {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

set touched [list $pair_net $middle $outer $data_net $leaf_net $tie_net]
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets touched: [lmap net $touched { $net getName }]"
global_route -end_incremental

# route
# Antennas are not cured by the router here, because its cure adds diodes.
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 -skip_antennas
puts "eco: detailed route took [expr { [clock seconds] - $start }] s"

set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if { $net in $touched } {
    continue
  }
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_shapes $net] } {
    lappend moved $name
  }
}
puts "eco: [llength $moved] other nets rerouted: [lrange $moved 0 40]"
foreach net $touched {
  puts "eco: [$net getName] [um [[$net getWire] getLength]] um of wire, [llength [$net getITerms]] pins"
}

# checks
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_check_drc.rpt
set file [open $::env(REPORTS_DIR)/eco_check_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set faults [check_wiring]
puts "eco: router violations $violations, antenna violations $antennas, wiring faults $faults"
if { $violations > 0 || $antennas > 0 || $faults > 0 } {
  error "eco: the route is not clean"
}

# timing of the changed paths
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach iterm [list $pair_driver [$second findITerm Y] $data_driver [$flop findITerm D]] {
  set pin [sta_pin $iterm]
  puts "eco: [get_full_name $pin] setup slack [scene_slack $pin slow max] ns at slow, hold slack [scene_slack $pin fast min] ns at fast"
}
foreach scene {slow fast} {
  puts [format "eco: %s setup wns %.3f ns, hold wns %.3f ns" $scene \
    [expr { [sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9 }] \
    [expr { [sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9 }]]
  if { [sta::worst_slack_scene [sta::find_scene $scene] max] < 0 || [sta::worst_slack_scene [sta::find_scene $scene] min] < 0 } {
    error "eco: negative slack at $scene"
  }
}

# fill
density_fill -rules $::env(ECO_FILL_RULES)
puts "eco: [llength [$block getFills]] fill shapes"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
