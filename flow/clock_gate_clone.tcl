set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A gate whose registers spread wider than clone_span (um) gets a copy for
# each group of at most clone_size registers within clone_span. Every copy
# shares CLK, GATE and SCE with the original, so the function stays the same.
# Six registers within 90 um keep the clock-pin slew under 150 ps at tt with
# fewer copies than eight within 60 um, which left revision B over its area.
set clone_span 90
set clone_size 6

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
proc group_sinks { sinks span size } {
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
    foreach group $groups {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      if { [llength $group] > $size
        || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span
        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span } {
        set fits 0
        break
      }
    }
    if { $fits } {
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
      lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set groups [group_sinks $sinks [expr {round($clone_span * $dbu)}] $clone_size]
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

# The copies share the enable nets and scan_en, whose loads grow by the
# same count: scan_en reached a slew of 11 ns at ss without this repair.
estimate_parasitics -placement
repair_design
detailed_placement
puts "Clock gate clones: $copies copies of $cloned of [llength $gates] gates"
