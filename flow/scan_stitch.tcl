set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# clock domains
# An inverter in a clock would put its flops on the falling edge, which the
# lockup latch does not allow for, so it stops the script.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$inst findITerm SCD] ne "NULL" } {
      lappend sinks $inst
    } elseif { [string match *sdlclkp* $master] } {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif { [regexp {__(clk)?buf_} $master] } {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif { [regexp {__(clk)?inv} $master] } {
      error "scan stitch: clock inverter [$inst getName] ahead of flops"
    }
  }
  return $sinks
}

set domain [dict create]
foreach clock {clk ring_clk} {
  foreach inst [clock_sinks [[$block findBTerm $clock] getNet]] {
    dict set domain [$inst getName] $clock
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  if { ![dict exists $domain [$inst getName]] } {
    error "scan stitch: [$inst getName] is clocked by neither clk nor ring_clk"
  }
  lappend flops $inst
}

# synchronizer pairs
# A first stage goes into the chain right ahead of its own second stage, so
# that its output still feeds one flop only.
set first_stage [dict create]
foreach inst $flops {
  if { ![string match *sync.stage1* [$inst getName]] } {
    continue
  }
  set second {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL" } {
      lappend second $load
    }
  }
  if { [llength $second] != 1 } {
    error "scan stitch: [$inst getName] feeds [llength $second] flops"
  }
  dict set first_stage [[lindex $second 0] getName] $inst
}

# serpentine order
# Bands of 30 um are taken from north to south, west to east in even bands
# and east to west in odd ones.
set band_height [expr { 30 * $dbu }]
set top [[$block getCoreArea] yMax]
set keyed {}
foreach inst $flops {
  if { [string match *sync.stage1* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set band [expr { ($top - $y) / $band_height }]
  if { $band % 2 } {
    set x [expr { -$x }]
  }
  lappend keyed [list $band $x [$inst getName] $inst]
}
set keyed [lsort -dictionary -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

set units [dict create clk {} ring_clk {}]
foreach entry $keyed {
  set inst [lindex $entry 3]
  set unit [list $inst]
  if { [dict exists $first_stage [$inst getName]] } {
    set unit [list [dict get $first_stage [$inst getName]] $inst]
  }
  dict lappend units [dict get $domain [$inst getName]] $unit
}

# split into chains
# The serpentine ends in the south, where the register ring sits, so the
# ring's flops form the tail of the last chain.
set total [llength $flops]
set chains {}
set chain {}
set count 0
foreach unit [dict get $units clk] {
  lappend chain {*}$unit
  incr count [llength $unit]
  set goal [expr { round(double([llength $chains] + 1) * $total / $chain_count) }]
  if { [llength $chains] < $chain_count - 1 && $count >= $goal } {
    lappend chains $chain
    set chain {}
  }
}
foreach unit [dict get $units ring_clk] {
  lappend chain {*}$unit
}
lappend chains $chain

# stitch
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set records {}
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_clock clk
  set previous_inst NULL
  set position 0
  foreach inst $chain {
    set clock [dict get $domain [$inst getName]]

    # lockup latch at the domain change
    # The latch opens while the launching clock is low, so the ring flop
    # takes the bit shifted out on the previous edge.
    if { $clock ne $previous_clock } {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      set launch [$previous_inst getLocation]
      set capture [$inst getLocation]
      $lockup setLocation [expr { ([lindex $launch 0] + [lindex $capture 0]) / 2 }] \
        [expr { ([lindex $launch 1] + [lindex $capture 1]) / 2 }]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$lockup findITerm Q] connect $previous
      lappend records [list $index $position [$lockup getName] [$lockup_master getName] $previous_clock]
      incr position
    }

    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set output [[$inst findITerm Q] getNet]
    if { $output eq "NULL" } {
      set output [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm Q] connect $output
    }
    lappend records [list $index $position [$inst getName] [[$inst getMaster] getName] $clock]
    set previous $output
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # scan output
  # The RTL ties each scan output low. The tie and any buffers behind it go,
  # and a new buffer by the pin takes the chain's last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
    }
  }
  while { $driver ne "NULL" } {
    set master [[$driver getMaster] getName]
    set used 0
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
          set used 1
        }
      }
    }
    if { $used } {
      break
    }
    if { [string match *__conb_* $master] } {
      odb::dbInst_destroy $driver
      break
    }
    if { ![regexp {__(clk)?buf_} $master] } {
      error "scan stitch: [$port getName] is driven by $master, not a tie"
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    set driver NULL
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [expr { [[$block getCoreArea] yMax] - 10 * $dbu }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  incr index
}

# supplies of the new buffers and the lockup latch
global_connect

# chain file and netlist
set chain_file [open $::env(WORK_HOME)/scan_chains.txt w]
puts $chain_file "chain position instance cell clock"
foreach record $records {
  puts $chain_file [string map {\\ {}} [join $record " "]]
}
close $chain_file

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "Scan stitch: [llength $chains] chains of $lengths flops"
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(WORK_HOME)/santee_pcd.scan.v
