set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set instance u_pcd

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set inputs [list $::env(MODEL_WRAPPER) $::env(MODEL_PORTS) $::env(MODEL_SDC) $::env(MODEL_EXCEPTIONS)]
if { $side eq "flat" } {
  lappend inputs $::env(MODEL_NETLIST) $::env(MODEL_SPEF)
} elseif { $side eq "model" } {
  lappend inputs $::env(MODEL_LIB)
} else {
  fail "side '$side': give flat or model"
}
foreach path $inputs {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "$path: missing or empty"
  }
}
if { $failures > 0 } {
  puts "model_check: FAIL ($failures)"
  exit 1
}

# A step's messages are shown, and its warnings returned.
proc step { body } {
  sta::redirect_string_begin
  set status [catch { uplevel #0 $body } result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $status != 0 } {
    return -options $options $result
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc refuse { what warnings } {
  foreach warning $warnings {
    fail "$what: $warning"
  }
}

# one corner: cells, the SRAM's typical view, and the block as netlist or model
refuse libraries [step {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(KIT_DIR)/$sram.lib
  if { $side eq "flat" } {
    read_verilog $::env(MODEL_NETLIST)
  } else {
    read_liberty $::env(MODEL_LIB)
  }
  read_verilog $::env(MODEL_WRAPPER)
  link_design santee_pcd_wrapper
}]
if { $side eq "model" && [get_property [get_cells $instance] is_hierarchical] } {
  fail "$instance: linked to a netlist, not to the timing model"
}

# the model's pins against the block's ports, buses by bit
if { $side eq "model" } {
  set names [lmap pin [get_lib_pins -of_objects [get_lib_cells */santee_pcd]] { get_name $pin }]
  set buses {}
  foreach name $names {
    if { [regexp {^(.+)\[\d+\]$} $name -> base] } {
      dict set buses $base 1
    }
  }
  set pins [lmap name $names { expr {[dict exists $buses $name] ? [continue] : $name} }]
  set ports [lmap line [split [string trim [read_text $::env(MODEL_PORTS)]] \n] { lindex $line 0 }]
  foreach name $ports {
    if { $name ni $pins } {
      fail "$name: a port of the block with no pin in $::env(MODEL_LIB)"
    }
  }
  foreach name $pins {
    if { $name ni $ports } {
      fail "$name: a pin of $::env(MODEL_LIB) that the block does not have"
    }
  }
}

# functional mode, port budgets replaced by the port registers
set santee_pcd_instance $instance
refuse constraints [step {
  read_sdc $::env(MODEL_SDC)
  read_sdc $::env(MODEL_EXCEPTIONS)
}]
set_propagated_clock [all_clocks]

# boundary wires
# The timer files the parasitics of a port net under the block's own net,
# while the port register's pin looks them up under the wrapper's net, so
# every port net would time without its wire. Those nets are copied into a
# wrapper-level file, the port node becoming the register's pin and coupling
# going to ground as the timer would put it.
proc boundary_spef { spef instance registers out } {
  set in [open $spef]
  set file [open $out w]
  set names {}
  set section header
  set copied 0
  while { [gets $in line] >= 0 } {
    if { $section eq "header" } {
      if { $line eq "*NAME_MAP" } {
        set section names
      } elseif { [string match {\*DESIGN *} $line] } {
        puts $file "*DESIGN \"santee_pcd_wrapper\""
      } else {
        puts $file $line
      }
      continue
    }
    if { [regexp {^\*(\d+) (\S+)$} $line -> index name] } {
      dict set names $index $name
      continue
    }
    if { ![regexp {^\*D_NET \*?(\S+) (\S+)$} $line -> net total] } {
      continue
    }
    if { [dict exists $names $net] } {
      set net [dict get $names $net]
    }
    if { ![dict exists $registers $net] } {
      continue
    }
    lassign [dict get $registers $net] wire pin direction
    set own [list $pin]
    set lines [list "*D_NET $wire $total"]
    set part ""
    while { [gets $in line] >= 0 && $line ne "*END" } {
      set fields [regexp -all -inline {\S+} $line]
      if { [llength $fields] == 0 } {
        continue
      }
      if { $line in {*CONN *CAP *RES} } {
        set part $line
        lappend lines $line
        continue
      }
      set first [lindex $fields 0]
      if { $part eq "*CONN" && $first eq "*P" && [lindex $fields 1] eq $net } {
        switch $direction {
          input { lappend lines "*I $pin O" }
          output { lappend lines "*I $pin I" }
          clock { lappend lines "*P $pin I" }
        }
        continue
      }
      if { $part eq "*CONN" && $first eq "*I" && [regexp {^\*(\d+):(\S+)$} [lindex $fields 1] -> index port] } {
        lappend own $instance/[dict get $names $index]:$port
        lappend lines "*I [lindex $own end] [join [lrange $fields 2 end] { }]"
        continue
      }
      if { $part ni {*CAP *RES} || ![string is integer -strict $first] || [llength $fields] ni {3 4} } {
        error "$spef: net $net, unparsed line '$line'"
      }
      set renamed {}
      foreach node [lrange $fields 1 end-1] {
        if { $node eq $net } {
          set node $pin
        } elseif { [regexp {^\*(\d+):(\S+)$} $node -> index tail] && [dict exists $names $index] } {
          set node [expr {[dict get $names $index] eq $net ? "$wire:$tail" : "$instance/[dict get $names $index]:$tail"}]
        }
        lappend renamed $node
      }
      set mine [lmap node $renamed { expr {$node in $own || [string match $wire:* $node] ? $node : [continue]} }]
      if { $part eq "*CAP" && [llength $mine] == 1 } {
        lappend lines "$first [lindex $mine 0] [lindex $fields end]"
      } elseif { $part eq "*RES" && [llength $mine] == 2 } {
        lappend lines "$first [join $mine { }] [lindex $fields end]"
      } else {
        error "$spef: net $net, node outside the net in '$line'"
      }
    }
    puts $file [join $lines \n]
    puts $file "*END\n"
    incr copied
  }
  close $in
  close $file
  return $copied
}

if { $side eq "flat" } {
  # The router's own final netlist leaves out the antenna diodes that the
  # extraction names. Those warnings alone are let through, and counted.
  set warnings [step { read_spef -path $instance $::env(MODEL_SPEF) }]
  set registers {}
  foreach line [split [string trim [read_text $::env(MODEL_PORTS)]] \n] {
    lassign $line port direction clock kind
    set net [string map {[ _ ] {}} $port]
    if { $kind in {data reset} && $direction eq "input" } {
      dict set registers $port [list to_$net launch_$net:Q input]
    } elseif { $kind in {data reset} } {
      dict set registers $port [list from_$net capture_$net:D output]
    } elseif { $kind eq "clock" } {
      dict set registers $port [list $port $port clock]
    }
  }
  set boundary [file rootname $::env(MODEL_OUT)].boundary.spef
  set copied [boundary_spef $::env(MODEL_SPEF) $instance $registers $boundary]
  if { $copied != [dict size $registers] } {
    fail "$::env(MODEL_SPEF): [dict size $registers] port nets expected, $copied found"
  }
  lappend warnings {*}[step { read_spef $boundary }]
  refuse extraction [lsearch -all -inline -regexp -not $warnings {ANTENNA_\d+}]
  puts "model_check: [llength [lsearch -all -regexp $warnings {ANTENNA_\d+}]] extraction lines name antenna diodes missing from the netlist"
  report_parasitic_annotation
}

proc number { value } {
  return [format %.4f [sta::time_sta_ui $value]]
}

# The worst path of each group, so a path to the other clock shows up as its
# own group. A path under a delay exception keeps its group's clock.
proc ends { port clock args } {
  set found {}
  foreach end [find_timing_paths {*}$args -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set target [$end target_clk]
    if { $target ne "NULL" } {
      set target [get_name $target]
    } elseif { [$end is_path_delay] } {
      set target $clock
    } else {
      fail "$port: a path ends unclocked at [get_full_name [$end pin]]"
      continue
    }
    lappend found [list [$end min_max] $target [number [$end slack]]]
  }
  return $found
}

proc pin_arrival { pin min_max } {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${min_max}_$edge]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      lappend values $value
    }
  }
  return [expr {[llength $values] == 2 ? [format %.4f [tcl::mathfunc::$min_max {*}$values]] : "-"}]
}

# per port: setup and hold slack of its register's paths, and the arrival
# at the block's pin (launch output for an input, clock to output for an
# output)
set rows {}
set clocks {}
foreach line [split [string trim [read_text $::env(MODEL_PORTS)]] \n] {
  if { [llength $line] != 4 } {
    fail "ports: unparsed line '$line'"
    continue
  }
  lassign $line port direction clock kind
  if { $kind eq "clock" } {
    lappend clocks $port $clock
    continue
  }
  if { $kind eq "held" } {
    continue
  }
  set net [string map {[ _ ] {}} $port]
  set register [expr {$direction eq "input" ? "launch_$net" : "capture_$net"}]
  if { [get_cells -quiet $register] eq "" } {
    fail "$port: no port register in the wrapper"
    continue
  }
  if { $direction eq "input" } {
    set found [ends $port $clock -from [get_pins $register/CLK]]
  } else {
    set found [ends $port $clock -to [get_pins $register/D]]
  }
  set slack [dict create max - min -]
  set crossing 0
  foreach end $found {
    lassign $end min_max target value
    if { $target ne $clock } {
      incr crossing
    } elseif { [dict get $slack $min_max] eq "-" || $value < [dict get $slack $min_max] } {
      dict set slack $min_max $value
    }
  }
  set pin [get_pins $register/[expr {$direction eq "input" ? "Q" : "D"}]]
  lappend rows [list $port $direction $clock $kind [dict get $slack max] [dict get $slack min] \
    [pin_arrival $pin max] [pin_arrival $pin min] $crossing]
}

# insertion of each clock, latest late and earliest early arrival at the
# block's rising-edge registers, latches and SRAM clock pins
# The model's clock tree arcs leave out the derate, which the registers'
# arrivals in the netlist carry, so the model's figures are scaled by the
# constraints' own factors.
proc global_derates { sdc } {
  set factors {}
  foreach line [split [read_text $sdc] \n] {
    if { [regexp {^set_timing_derate (.*) ([0-9.]+)$} $line -> options factor] && ![string match {*\[*} $line] } {
      foreach side {early late} {
        if { [string match *-$side* $options] } {
          dict lappend factors $side $factor
        }
      }
    }
  }
  dict for {side values} $factors {
    if { [llength [lsort -unique $values]] != 1 } {
      error "$sdc: cell and net derates differ ($side $values), so the model's insertion can't be scaled"
    }
    dict set factors $side [lindex $values 0]
  }
  foreach side {early late} {
    if { ![dict exists $factors $side] } {
      dict set factors $side 1.0
    }
  }
  return $factors
}

proc tree_path { lib pin type } {
  set text [read_text $lib]
  set pin_group [string cat {\n    pin\("} $pin {"\) \{(.*?)\n    \}}]
  set arc [string cat {timing_type : } $type {;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if { ![regexp $pin_group $text -> group] || ![regexp $arc $group -> template values]
       || ![regexp [string cat {lu_table_template\(} $template {\) \{[^\}]*index_1\("([^"]+)"\)}] $text -> index] } {
    error "$lib: no $type of pin $pin"
  }
  if { [lindex [split $index ,] 0] != 0 } {
    error "$lib: the $type table of pin $pin starts at slew [lindex [split $index ,] 0], not at 0"
  }
  return [lindex [split $values ,] 0]
}

if { $side eq "model" } {
  set derates [global_derates $::env(MODEL_SDC)]
}
foreach {port clock} $clocks {
  if { $side eq "flat" } {
    set late {}
    set early {}
    # The model's tree arcs reach the latches (the scan lockup latch) and the
    # SRAMs' clock pins as well, either of which may be the earliest sink, so
    # they are counted with the registers.
    set sinks [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    lappend sinks {*}[all_registers -clock [get_clocks $clock] -level_sensitive -clock_pins]
    foreach macro [get_cells -quiet $instance/* -filter "ref_name =~ sky130_sram_*"] {
      foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        if { [sta::is_clock $pin] && [lsearch -exact [lmap name [get_property $pin clocks] { get_name $name }] $clock] >= 0 } {
          lappend sinks $pin
        }
      }
    }
    foreach pin $sinks {
      if { [string match $instance/* [get_full_name $pin]] } {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    if { [llength $late] == 0 } {
      fail "$clock: no register of the block"
      continue
    }
    set late [format %.4f [tcl::mathfunc::max {*}$late]]
    set early [format %.4f [tcl::mathfunc::min {*}$early]]
  } else {
    set late [format %.4f [expr {[tree_path $::env(MODEL_LIB) $port max_clock_tree_path] * [dict get $derates late]}]]
    set early [format %.4f [expr {[tree_path $::env(MODEL_LIB) $port min_clock_tree_path] * [dict get $derates early]}]]
  }
  lappend rows [list $port input $clock clock - - $late $early 0]
}

set file [open $::env(MODEL_OUT) w]
puts $file "# side $side corner $corner"
foreach row $rows {
  puts $file [join $row " "]
}
close $file

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if { $failures > 0 } {
  puts "model_check: FAIL ($failures)"
  exit 1
}
puts "model_check: $side $corner, [llength $rows] ports written"
