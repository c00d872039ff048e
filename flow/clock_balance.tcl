set block [ord::get_db_block]

proc tap_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set outputs {}
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if { [sta::is_clock $output] } {
          lappend outputs $output
        }
      }
      if { [llength $outputs] == 0 } {
        lappend sinks $pin
      }
      foreach output $outputs {
        lappend pending [get_nets -of_objects $output]
      }
    }
  }
  return $sinks
}

# delay cells and their delay at ss on a tap's input, in ns
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.62
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.48
  sky130_fd_sc_hd__clkbuf_2 0.30
}

# early taps wait for the latest
# The tree builder balances each tap net on its own, so a tap of plain
# registers arrives about a gate and a level before a tap of gated ones.
set taps [lmap inst [$block getInsts] { if { ![string match clock_tap_* [$inst getName]] } continue; set inst }]
set added {}
for { set pass 0 } { $pass < 3 } { incr pass } {
  estimate_parasitics -placement
  set latencies {}
  foreach tap $taps {
    set output [lindex [lmap iterm [$tap getITerms] { if { ![$iterm isOutputSignal] } continue; set iterm }] 0]
    set latest 0
    foreach pin [tap_sinks [get_nets [[$output getNet] getName]]] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    lappend latencies $tap $latest
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set inserted 0
  foreach {tap latency} $latencies {
    set wait [expr {$target - $latency}]
    set cell {}
    foreach {name delay} $delay_cells {
      if { $delay <= $wait + 0.05 } {
        set cell $name
        break
      }
    }
    if { $cell eq {} } {
      continue
    }
    set input [lindex [lmap iterm [$tap getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }] 0]
    set feed [$input getNet]
    set name "[$tap getName]_delay[llength [lsearch -all -glob $added "[$tap getName]_delay*"]]"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    lassign [$tap getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net

    # the trunk is held against the repair, so the hold is lifted for the edit
    set held [list [$feed isDoNotTouch] [$tap isDoNotTouch]]
    $feed setDoNotTouch 0
    $tap setDoNotTouch 0
    [$delay findITerm A] connect $feed
    $input disconnect
    $input connect $net
    $feed setDoNotTouch [lindex $held 0]
    $tap setDoNotTouch [lindex $held 1]
    lappend added $name
    incr inserted
  }
  puts [format "Clock balance: pass %d, latest tap %.3f ns, %d delay cells" $pass $target $inserted]
  if { $inserted == 0 } {
    break
  }
}
if { [llength $added] > 0 } {
  detailed_placement
  foreach name $added {
    [$block findInst $name] setPlacementStatus FIRM
  }
  set_dont_touch [get_cells $added]
  set_dont_touch [get_nets [lmap name $added { set name ${name}_net }]]
}
