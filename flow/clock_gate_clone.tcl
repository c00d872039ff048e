set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A gate whose registers spread wider than clone_span (um) gets a copy for
# each group of at most clone_size registers within clone_span, and within
# the load that its cell drives at 130 ps at tt. Every copy shares CLK, GATE
# and SCE with the original, so the function stays the same.
set clone_span 90
set clone_size 6

# Load budgets in fF. The tt table of sdlclkp_4 gives 132 ps at 40 fF
# (0.220 ns at ss), and the routed wire of a gate's net came to at most
# 0.25 fF per um of the half perimeter of its pins.
set clone_load {
  sky130_fd_sc_hd__sdlclkp_4 40.0
}
set ::clone_wire_cap 0.25
set ::clone_largest_load 0

# sink pin capacitance in fF, the largest over the corners loaded
proc sink_cap { iterm } {
  global sink_caps
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if { ![info exists sink_caps($key)] } {
    set caps [lmap pin [get_lib_pins -quiet */$key] { get_property $pin capacitance }]
    if { [llength $caps] == 0 } {
      error "clock gate clones: no Liberty pin for $key"
    }
    set sink_caps($key) [expr {[tcl::mathfunc::max {*}$caps] * 1000.0}]
  }
  return $sink_caps($key)
}

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# k-means groups, one more group until each fits
# Seeds are taken farthest first, so a register far from the rest gets a
# gate of its own instead of stretching a group.
proc group_sinks { sinks span size load } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $sinks]
  for { set k [expr {($count + $size - 1) / $size}] } { $k <= $count } { incr k } {
    set centres [list [lrange [lindex $sinks 0] 1 2]]
    while { [llength $centres] < $k } {
      set farthest {}
      foreach item $sinks {
        lassign $item iterm x y
        set near [tcl::mathfunc::min {*}[lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]]
        if { $farthest eq {} || $near > [lindex $farthest 0] } {
          set farthest [list $near $x $y]
        }
      }
      lappend centres [lrange $farthest 1 2]
    }
    for { set pass 0 } { $pass < 20 } { incr pass } {
      set groups [lrepeat $k {}]
      foreach item $sinks {
        lassign $item iterm x y
        set best 0
        set best_distance {}
        set index 0
        foreach centre $centres {
          set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
          if { $best_distance eq {} || $distance < $best_distance } {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lset groups $best [concat [lindex $groups $best] [list $item]]
      }
      set groups [lmap group $groups { if { [llength $group] == 0 } continue; set group }]
      set moved [lmap group $groups { list \
        [expr {round([::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}] \
        [expr {round([::tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}] }]
      if { $moved eq $centres } {
        break
      }
      set centres $moved
      set k [llength $centres]
    }
    set fits 1
    set largest 0
    foreach group $groups {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set pins [::tcl::mathop::+ {*}[lmap item $group { lindex $item 3 }]]
      set estimate [expr {$pins + $::clone_wire_cap * ($width + $height) / $dbu}]
      if { [llength $group] > $size || $width > $span || $height > $span || $estimate > $load } {
        set fits 0
        break
      }
      set largest [expr {max($largest, $estimate)}]
    }
    if { $fits } {
      set ::clone_largest_load [expr {max($::clone_largest_load, $largest)}]
      return $groups
    }
  }
  return [lmap item $sinks { list $item }]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match *dlclkp* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

# memory port gates
# A gate that clocks a macro pin drives that pin alone, so it is moved next to
# the pin, just outside the macro's halo on the pin's edge. Left where the
# placer put it, one such gate sat 1,000 um from its pin and gave the pin a
# transition of 1.5 ns at ss.
set macro_gates 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  foreach iterm [$gated getITerms] {
    set macro [$iterm getInst]
    if { ![$iterm isInputSignal] || ![[$macro getMaster] isBlock] } {
      continue
    }
    lassign [pin_location $iterm] x y
    set box [$macro getBBox]
    set clearance [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
    set master [$gate getMaster]
    set edges [list \
      [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - [$master getWidth]}] $y \
      [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y \
      [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - [$master getHeight]}] \
      [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]
    set best {}
    foreach {distance gate_x gate_y} $edges {
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance $gate_x $gate_y]
      }
    }
    $gate setLocation [lindex $best 1] [lindex $best 2]
    $gate setPlacementStatus PLACED
    incr macro_gates
    break
  }
}
puts "Clock gate clones: $macro_gates memory port gates moved to their pins"

set copies 0
set cloned 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm {*}[pin_location $iterm] [sink_cap $iterm]]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set gate_master [[$gate getMaster] getName]
  if { ![dict exists $clone_load $gate_master] } {
    error "clock gate clones: no load budget for $gate_master"
  }
  set groups [group_sinks $sinks [expr {round($clone_span * $dbu)}] $clone_size [dict get $clone_load $gate_master]]
  if { [llength $groups] == 1 } {
    continue
  }

  # the first group keeps the gate and its net
  set master [$gate getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]]] / [llength $group])}]
    if { $index == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr cloned
}

# gates keep their budgeted cell
# The repair after the tree sized copies down to sdlclkp_1, past their
# budget. The trunk and the tree builder rewire the gates, so the smaller
# cells are barred rather than the gates held. A list set here replaces the
# router's own, so the platform's list goes with it.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2]

# The copies share the enable nets and scan_en, whose loads grow by the
# same count: scan_en reached a slew of 11 ns at ss without this repair.
estimate_parasitics -placement
repair_design
detailed_placement
puts "Clock gate clones: $copies copies of $cloned of [llength $gates] gates, largest estimated load [format %.1f $::clone_largest_load] fF"
