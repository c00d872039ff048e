set root [file normalize [file dirname [info script]]/..]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/sky130hd
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corner [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "ss_100C_1v60"}]
set clock clk

proc fail { message } {
  puts "clock path: FAIL ($message)"
  exit 1
}

# inputs
# The table is only worth reading with routed wires, so the extraction is
# required rather than estimated.
foreach {variable kind} {LAYOUT_DEF DEF LAYOUT_SPEF SPEF} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    fail "no $kind given"
  }
  if { ![file readable $::env($variable)] } {
    fail "no $kind at $::env($variable)"
  }
}

# layout at one corner
# The SRAM has a typical view only, which serves every corner.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/$sram.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/$sram.lib
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $root/constraints/santee_pcd_func.sdc
source $platform/setRC.tcl
read_spef $::env(LAYOUT_SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_object [get_clocks -quiet $clock]
if { $clock_object eq "" } {
  fail "no clock $clock in the constraints"
}

proc carries_clock { instance } {
  foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if { [sta::is_clock $output] } {
      return 1
    }
  }
  return 0
}

proc arrival { pin edge } {
  set value [get_property $pin arrival_max_$edge]
  if { ![string is double -strict $value] || $value > 1e6 } {
    fail "[get_full_name $pin] has no $edge arrival of $::clock"
  }
  return $value
}

# sink: the latest rising clock pin of a register, latch or macro, or the
# latest of those named by CLOCK_SINK (a pin or a pattern)
if { [info exists ::env(CLOCK_SINK)] && $::env(CLOCK_SINK) ne "" } {
  set candidates [get_pins -quiet $::env(CLOCK_SINK)]
  if { [llength $candidates] == 0 } {
    fail "no pin matches $::env(CLOCK_SINK)"
  }
} else {
  set candidates [all_registers -clock $clock_object -clock_pins]
}
set sink {}
foreach pin $candidates {
  if { ![sta::is_clock $pin] || [carries_clock [get_cells -of_objects $pin]] } {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $late] || $late <= 0 || $late > 1e6 } {
    continue
  }
  if { $sink eq {} || $late > [lindex $sink 0] } {
    set sink [list $late $pin]
  }
}
if { $sink eq {} } {
  fail "no clock sink of $clock among [llength $candidates] pins"
}
set sink_pin [lindex $sink 1]

# walk back to the port
# Each stage is a driver and the clock input that times it. An inverting
# stage turns the edge, so the rising edge at the sink is followed back
# through the trunk's inverters.
set stages {}
set pin $sink_pin
set edge rise
while { 1 } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    fail "[get_full_name $pin] is on no net"
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if { $port ne "" } {
    set port_pin [sta::get_port_pin $port]
    set stages [linsert $stages 0 [list $port $port_pin $edge $edge $pin]]
    break
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    fail "net [get_full_name $net] has [llength $driver] drivers"
  }
  set instance [get_cells -of_objects $driver]
  set input {}
  foreach candidate [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    if { [sta::is_clock $candidate] && [llength [get_timing_edges -from $candidate -to $driver]] > 0 } {
      lappend input $candidate
    }
  }
  if { [llength $input] != 1 } {
    fail "[get_full_name $instance] has [llength $input] clock inputs"
  }
  set sense [[lindex [get_timing_edges -from $input -to $driver] 0] sense]
  set input_edge [expr {$sense eq "negative_unate" ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
  set stages [linsert $stages 0 [list $instance $input $input_edge $edge $pin]]
  if { [llength $stages] > 64 } {
    fail "no port within 64 stages of [get_full_name $sink_pin]"
  }
  set pin $input
  set edge $input_edge
}

# stage table
# Delays are late arrivals differenced, so they carry the late derates of
# the constraints. Load is pin and wire capacitance of the driven net.
set scene [sta::cmd_scene]
set row "%-3s %-6s %-58s %-34s %9s %9s %6s %8s %8s %8s %8s %9s"
puts "clock path: [get_full_name [lindex $stages 0 0]] to [get_full_name $sink_pin], corner $corner, [llength $stages] stages"
puts [format $row # role instance cell x(um) y(um) fanout load(fF) slew(ps) cell(ps) wire(ps) at(ns)]
set index 0
foreach stage $stages {
  lassign $stage object input input_edge output_edge load_pin
  set name [get_full_name $object]
  if { $index == 0 } {
    set box [[$block findBTerm $name] getBBox]
    set role port
    set cell port
    set output $input
    set cell_delay 0.0
  } else {
    set db_instance [sta::sta_to_db_inst $object]
    set box [$db_instance getBBox]
    set cell [get_property [get_lib_cells -of_objects $object] name]
    set output [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == output"]
    set cell_delay [expr {[arrival $output $output_edge] - [arrival $input $input_edge]}]
    if { [string match *dlclkp* $cell] } {
      set role gate
    } elseif { [regexp {^clock_tap_.*_delay[0-9]+$} $name] } {
      set role delay
    } elseif { [regexp {^clock_(trunk|branch|tap)_} $name] } {
      set role trunk
    } else {
      set role tree
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [get_nets -of_objects $load_pin]
  set fanout 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { ![string match *__diode_* [get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name]] } {
      incr fanout
    }
  }
  set load [expr {[$net capacitance $scene max] * 1e15}]
  set slew [get_property $input slew_max_$input_edge]
  set wire_delay [expr {[arrival $load_pin $output_edge] - [arrival $output $output_edge]}]
  puts [format $row $index $role $name $cell [format %.1f $x] [format %.1f $y] $fanout [format %.1f $load] \
    [format %.1f [expr {$slew * 1000}]] [format %.1f [expr {$cell_delay * 1000}]] \
    [format %.1f [expr {$wire_delay * 1000}]] [format %.3f [arrival $load_pin $output_edge]]]
  incr index
}

# the sink itself
set db_pin [sta::sta_to_db_pin $sink_pin]
lassign [$db_pin getAvgXY] found x y
if { !$found } {
  set box [[$db_pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
}
puts [format $row $index sink [get_full_name $sink_pin] \
  [get_property [get_lib_cells -of_objects [get_cells -of_objects $sink_pin]] name] \
  [format %.1f [expr {$x / $dbu}]] [format %.1f [expr {$y / $dbu}]] - - \
  [format %.1f [expr {[get_property $sink_pin slew_max_rise] * 1000}]] - - [format %.3f [arrival $sink_pin rise]]]
puts "clock path: the port's wire delay includes its driving cell from the constraints"
puts [format "clock path: insertion %.3f ns at %s" [arrival $sink_pin rise] [get_full_name $sink_pin]]
