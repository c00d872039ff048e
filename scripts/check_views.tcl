set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set strap_pitch 150.0
set strap_width 3.2

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc read_text { path {size -1} } {
  set file [open $path]
  set text [expr {$size < 0 ? [read $file] : [read $file $size]}]
  close $file
  return $text
}

proc compare_pins { what expected found } {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if { ![dict exists $found $name] } {
      lappend missing $name
    } elseif { [dict get $found $name] ne $direction } {
      lappend turned "$name [dict get $found $name] for $direction"
    }
  }
  dict for {name direction} $found {
    if { ![dict exists $expected $name] } {
      lappend extra $name
    }
  }
  foreach {label names} [list "missing" $missing "not a port" $extra "wrong direction" $turned] {
    if { [llength $names] > 0 } {
      fail "$what: $label ([llength $names]): [join [lrange $names 0 9] {, }]"
    }
  }
  return [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}]
}

# every view present
foreach path $::env(VIEWS_FILES) {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "$path: missing or empty"
  }
}
if { $failures > 0 } {
  puts "check_views: FAIL ($failures)"
  exit 1
}

# die of the routed layout
set head [read_text $::env(LAYOUT_DEF) 65536]
if { ![regexp {UNITS DISTANCE MICRONS (\d+)} $head -> def_units]
     || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $head -> die_x0 die_y0 die_x1 die_y1] } {
  fail "$::env(LAYOUT_DEF): no DIEAREA in its header"
  puts "check_views: FAIL ($failures)"
  exit 1
}
set die_width [expr {double($die_x1 - $die_x0) / $def_units}]
set die_height [expr {double($die_y1 - $die_y0) / $def_units}]

# ports of the signal netlist
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/$sram.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/$sram.lib
read_verilog $::env(VIEWS_NETLIST)
link_design santee_pcd
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
if { [dict size $ports] == 0 } {
  fail "$::env(VIEWS_NETLIST): no ports"
}
puts "netlist: [dict size $ports] ports"

# ports of the netlist with supplies, from its module header
set supply_ports {}
set text [read_text $::env(VIEWS_SUPPLY_NETLIST) 1048576]
set header_end [string length $text]
foreach mark {"\n wire " "\n sky130"} {
  set at [string first $mark $text]
  if { $at >= 0 && $at < $header_end } {
    set header_end $at
  }
}
foreach {-> direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} [string range $text 0 $header_end]] {
  if { $msb eq "" } {
    dict set supply_ports $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set supply_ports "$name\[$bit\]" $direction
    }
  }
}
set expected [dict merge $ports [dict create VDD inout VSS inout]]
if { [compare_pins "supply netlist" $expected $supply_ports] } {
  puts "supply netlist: [dict size $supply_ports] ports, VDD and VSS included"
}

# abstract
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster santee_pcd]
if { $master eq "NULL" } {
  fail "$::env(VIEWS_LEF): no macro santee_pcd"
} else {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if { [$master getType] ne "BLOCK" } {
    fail "abstract: class [$master getType], not BLOCK"
  }
  if { abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6 } {
    fail [format "abstract: size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
  }

  set pins {}
  set supplies {}
  set layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if { $type in {POWER GROUND} } {
      dict set supplies $name $type
      continue
    }
    dict set pins $name [string tolower [$mterm getIoType]]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    if { $shapes == 0 } {
      fail "abstract: pin $name has no shape"
    }
  }
  compare_pins "abstract" $ports $pins
  if { [dict size $supplies] != 2 || [dict get [dict merge {VDD {} VSS {}} $supplies] VDD] ne "POWER"
       || [dict get [dict merge {VDD {} VSS {}} $supplies] VSS] ne "GROUND" } {
    fail "abstract: supply pins are '$supplies', not VDD (power) and VSS (ground)"
  }

  # supply straps
  # VSS straps are centred on the strap pitch from the die's south edge and
  # VDD straps halfway between, as the power grid places them.
  foreach {name offset} [list VSS 0.0 VDD [expr {$strap_pitch / 2}]] {
    set mterm [$master findMTerm $name]
    if { $mterm eq "NULL" } {
      continue
    }
    set centres {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if { $layer ne "met5" } {
          fail "abstract: $name has a shape on $layer"
        } elseif { [$box xMin] == 0 && [$box xMax] == [$master getWidth] } {
          set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set strap [expr {double([$box yMax] - [$box yMin]) / $dbu}]
          set steps [expr {($centre - $offset) / $strap_pitch}]
          if { abs($strap - $strap_width) > 1e-6 } {
            fail [format "abstract: %s strap at %.3f um is %.3f um wide" $name $centre $strap]
          }
          if { abs($steps - round($steps)) > 1e-6 } {
            fail [format "abstract: %s strap at %.3f um is off its %.0f um grid" $name $centre $strap_pitch]
          }
          lappend centres $centre
        }
      }
    }
    set centres [lsort -real -unique $centres]
    if { [llength $centres] == 0 } {
      fail "abstract: $name has no met5 strap across the block"
      continue
    }
    foreach lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {
      if { abs($upper - $lower - $strap_pitch) > 1e-6 } {
        fail [format "abstract: %s straps at %.3f and %.3f um leave a gap" $name $lower $upper]
      }
    }
    puts [format "abstract: %s on met5, %d straps from %.1f to %.1f um" $name [llength $centres] \
      [lindex $centres 0] [lindex $centres end]]
  }
  # obstructions: met1 to met4 over the whole die, nothing on met5
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if { $layer eq "met5" } {
      fail "abstract: obstruction on met5"
    }
    if { [$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight] } {
      dict set covered $layer 1
    }
  }
  foreach layer {met1 met2 met3 met4} {
    if { ![dict exists $covered $layer] } {
      fail "abstract: $layer is not obstructed over the die"
    }
  }
  puts "abstract: obstructions over the die on [join [lsort [dict keys $covered]] {, }]"

  puts [format "abstract: %.2f x %.2f um, %d signal pins on %s" $width $height [dict size $pins] \
    [join [lsort [dict keys $layers]] {, }]]
}

# timing models
foreach path $::env(VIEWS_LIBS) {
  if { ![regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} [read_text $path] -> library] } {
    fail "$path: no library group"
    continue
  }
  read_liberty $path
  set cell [get_lib_cells -quiet $library/santee_pcd]
  if { $cell eq "" } {
    fail "$path: no cell santee_pcd"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins $library/santee_pcd/*] {
    if { ![$pin is_bus] && ![$pin is_bundle] } {
      dict set pins [get_full_name $pin] [get_property $pin direction]
    }
  }
  if { [compare_pins $library $ports $pins] } {
    puts "$library: [dict size $pins] pins"
  }
}

# constraints, read on the signal netlist without the sign-off helper
foreach path $::env(VIEWS_SDCS) {
  if { [regexp -line {^\s*source\s} [read_text $path]] } {
    fail "$path: sources another file"
    continue
  }
  if { [catch {read_sdc $path} message] } {
    fail "$path: $message"
    continue
  }
  puts "[file tail $path]: read, [llength [all_clocks]] clocks"
}

if { $failures > 0 } {
  puts "check_views: FAIL ($failures)"
  exit 1
}
puts "check_views: PASS"
