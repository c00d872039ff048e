set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# conb_1 against some neighbours (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

source [file join [file dirname [info script]] clock_gate_clone.tcl]

# macro rows, spine and channels
set south {}
set north {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if { [lindex $edges 1] + [lindex $edges 3] < $core_y0 + $core_y1 } {
    lappend south $edges
  } else {
    lappend north $edges
  }
}
if { [llength $south] < 2 || [llength $north] < 2 } {
  error "clock trunk: expected a south and a north row of macros"
}
set south_bottom [tcl::mathfunc::min {*}[lmap edges $south { lindex $edges 1 }]]
set south_top [tcl::mathfunc::max {*}[lmap edges $south { lindex $edges 3 }]]
set north_bottom [tcl::mathfunc::min {*}[lmap edges $north { lindex $edges 1 }]]
set north_top [tcl::mathfunc::max {*}[lmap edges $north { lindex $edges 3 }]]
set spine_y [expr {($south_top + $north_bottom) / 2}]
set south_channel_y [expr {($core_y0 + $south_bottom) / 2}]
set north_channel_y [expr {($north_top + $core_y1) / 2}]

# gaps between neighbouring macros of the south row
set gaps {}
set previous {}
foreach edges [lsort -real -index 0 $south] {
  if { $previous ne {} } {
    lappend gaps [expr {([lindex $previous 2] + [lindex $edges 0]) / 2}]
  }
  set previous $edges
}

# clock entry
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_x [lindex $gaps 0]
foreach gap $gaps {
  if { abs($gap - $port_x) < abs($trunk_x - $port_x) } {
    set trunk_x $gap
  }
}
if { abs($trunk_x - $port_x) > 30 } {
  error "clock trunk: port clk at x = $port_x lies in no macro gap"
}
set sinks [lmap iterm [$clock_net getITerms] { set iterm }]

proc trunk_buffer { name cell x y input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # a net that shares its instance's name confuses the simulator
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  return $net
}

# sink locations
set located {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend located [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# root and arms
# The root inverter at the port drives the climb up the gap, and one inverter
# per arm at its top drives that half of the spine, so the taps see the clock
# in its own sense after two stages. Inverters are used because clkinv_16
# takes about 0.2 ns less than clkbuf_16 at ss on the same load.
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set tap_buffer sky130_fd_sc_hd__clkbuf_16
set root [trunk_buffer clock_trunk_root $trunk_inverter $trunk_x [expr {$core_y0 + 5}] $clock_net]
set arms [dict create]
dict set arms west [trunk_buffer clock_trunk_west $trunk_inverter [expr {$trunk_x - 10}] $spine_y $root]
dict set arms east [trunk_buffer clock_trunk_east $trunk_inverter [expr {$trunk_x + 10}] $spine_y $root]

# spine taps
# Each side of the spine is cut into runs of about tap_load sinks by x, and
# each run gets its own tap at its middle. Taps at an even pitch took from 66
# to 1,500 registers, and the deepest of their trees set the insertion delay.
set tap_load 250
set taps {}
set remaining {}
set sides [dict create west {} east {}]
foreach item $located {
  lassign $item iterm x y
  if { $y > $south_top && $y < $north_bottom } {
    dict lappend sides [expr {$x < $trunk_x ? "west" : "east"}] $item
  } else {
    lappend remaining $item
  }
}
dict for {side members} $sides {
  set members [lsort -real -index 1 $members]
  set count [expr {max(1, round([llength $members] / double($tap_load)))}]
  for { set index 0 } { $index < $count } { incr index } {
    set run [lrange $members [expr {$index * [llength $members] / $count}] [expr {($index + 1) * [llength $members] / $count - 1}]]
    if { [llength $run] == 0 } {
      continue
    }
    set tap_x [lindex $run [expr {[llength $run] / 2}] 1]
    set net [trunk_buffer clock_tap_${side}_$index $tap_buffer $tap_x $spine_y [dict get $arms $side]]
    lappend taps $net $tap_x $spine_y
    foreach item $run {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# branches through the gaps and the edge strips
# Registers and macro pins outside the band go by the nearest passage and
# side, and each such group gets a branch at the spine and a tap at its
# centre.
set west_edge [tcl::mathfunc::min {*}[lmap edges $south { lindex $edges 0 }]]
set east_edge [tcl::mathfunc::max {*}[lmap edges $south { lindex $edges 2 }]]
set passages [list [expr {($core_x0 + $west_edge) / 2}] {*}$gaps [expr {($east_edge + $core_x1) / 2}]]
set groups [dict create]
foreach item $remaining {
  lassign $item iterm x y
  set nearest 0
  for { set index 0 } { $index < [llength $passages] } { incr index } {
    if { abs($x - [lindex $passages $index]) < abs($x - [lindex $passages $nearest]) } {
      set nearest $index
    }
  }
  dict lappend groups "$nearest [expr {$y < $spine_y ? "south" : "north"}]" $item
}
dict for {key members} $groups {
  lassign $key index side
  set gap [lindex $passages $index]
  set tap_x [expr {[::tcl::mathop::+ {*}[lmap item $members { lindex $item 1 }]] / [llength $members]}]
  set tap_y [expr {[::tcl::mathop::+ {*}[lmap item $members { lindex $item 2 }]] / [llength $members]}]
  set feed [dict get $arms [expr {$gap < $trunk_x ? "west" : "east"}]]
  set branch [trunk_buffer clock_branch_${side}_$index $tap_buffer $gap $spine_y $feed]
  set net [trunk_buffer clock_tap_${side}_$index $tap_buffer $tap_x $tap_y $branch]
  lappend taps $net $tap_x $tap_y
  foreach item $members {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

set tap_nets [lmap {net tap_x tap_y} $taps { set net }]

# legal sites, then held
detailed_placement
set trunk {}
foreach inst [$block getInsts] {
  if { [string match clock_t* [$inst getName]] || [string match clock_branch_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    lappend trunk [$inst getName]
  }
}
set_dont_touch [get_cells $trunk]
set_dont_touch [get_nets [lmap name $trunk { if { [string match clock_tap_* $name] } continue; set name ${name}_net }]]
puts "Clock trunk: [llength $trunk] buffers, [llength $tap_nets] tap nets"

# Each gate and copy drives its registers directly, so only the tap nets get
# a tree; the tree builder still counts the time behind each gate.
set tree_nets [lmap net $tap_nets { $net getName }]

# ring clock, an ordinary tree from its port
set ring_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks ring_clk] sources] 0]]]
lappend tree_nets [[$ring_port getNet] getName]

# leaf slew of the tree, at ss
# The builder times at ss, where 190 ps is 120 ps at tt, a fifth under the
# 150 ps limit. There clkbuf_8 drives 63 fF. With clkbuf_16 in the list the
# builder grew leaves to its reach and took it for every leaf past clkbuf_8's.
set leaf_slew 0.19
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $leaf_slew \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}]
