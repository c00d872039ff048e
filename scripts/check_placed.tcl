read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set failures {}

proc fail { check message } {
  upvar failures failures
  lappend failures $check
  puts "FAIL $check: $message"
}

# constraints
# A name in the SDC that matches nothing only warns in the timer, so the
# make rule also fails on any such warning in this script's log.
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# spare pins held by their tie
# The timer reports the tied clock and data pins of the spare flops and clock
# gates. Such a pin is left out only when its instance is in SPARE_LIST and
# the pin is on its group's tie net, driven by the group's tie.
set tie_nets [dict create]
if { [info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne "" } {
  if { [catch { open $::env(SPARE_LIST) } handle] } {
    fail spares "cannot read $::env(SPARE_LIST)"
  } else {
    set number 0
    while { [gets $handle line] >= 0 } {
      incr number
      set fields [regexp -all -inline {\S+} $line]
      if { $number == 1 } {
        if { [lrange $fields 0 1] ne {group instance} } {
          fail spares "line 1 of $::env(SPARE_LIST) is no header"
        }
        continue
      }
      if { [llength $fields] != 8 || ![string is digit -strict [lindex $fields 0]] } {
        fail spares "line $number of $::env(SPARE_LIST) not understood: $line"
        continue
      }
      set group [scan [lindex $fields 0] %d]
      set tie [$block findInst [format "spare_g%02d_tie" $group]]
      set net_name [format "spare_g%02d_lo" $group]
      set net NULL
      if { $tie ne "NULL" && [$tie findITerm LO] ne "NULL" } {
        set net [[$tie findITerm LO] getNet]
      }
      if { $net ne "NULL" && [$net getName] eq $net_name } {
        dict set tie_nets [lindex $fields 1] $net_name
      }
    }
    close $handle
  }
}

proc held_by_tie { pin_name } {
  upvar block block tie_nets tie_nets
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr { $slash - 1 }]]
  if { $slash < 0 || ![dict exists $tie_nets $inst_name] } {
    return 0
  }
  set iterm [[$block findInst $inst_name] findITerm [string range $pin_name [expr { $slash + 1 }] end]]
  return [expr { $iterm ne "NULL" && [$iterm getNet] ne "NULL"
    && [[$iterm getNet] getName] eq [dict get $tie_nets $inst_name] }]
}

sta::redirect_string_begin
set status [catch { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks } clean]
set report [sta::redirect_string_end]
if { $status } {
  error $clean
}
set held 0
set kept {}
set headings {}
foreach line [split $report "\n"] {
  if { [regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count heading] } {
    lappend headings [list $heading $count]
    set listed($heading) 0
  } elseif { [llength $headings] > 0 && [regexp {^  (\S+)$} $line -> item] } {
    incr listed($heading)
    if { [regexp {^(unclocked register/latch pin|unconstrained endpoint)} $heading] && [held_by_tie $item] } {
      incr held
    } else {
      lappend kept "$heading: $item"
    }
  } elseif { [string trim $line] ne "" } {
    lappend kept "unread report line: $line"
  }
}

# Every heading must list its pins, and a heading of pins exactly as many as
# it counts, so that nothing reported goes unread.
foreach entry $headings {
  lassign $entry heading count
  if { $listed($heading) == 0 || ([regexp {^(unclocked register/latch pin|unconstrained endpoint)} $heading]
      && $listed($heading) != $count) } {
    lappend kept "$heading: $count reported, $listed($heading) listed"
  }
}
puts "constraints: $held pins of listed spares held by their tie left out"
foreach item $kept {
  puts "  $item"
}
if { [llength $kept] > 0 || (!$clean && $held == 0) } {
  fail constraints "the timer reports unclocked registers, unconstrained endpoints, loops or bad generated clocks"
}

# macros
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 8 } {
  fail macros "[llength $macros] macros, 8 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
    fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    fail macros "[$inst getName] leaves the core"
  }
  if { [$box xMin] % 5 != 0 || [$box yMin] % 5 != 0 } {
    fail macros "[$inst getName] is off the 5 nm manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set b [$other getBBox]
    if { [$box xMax] > [$b xMin] && [$box xMin] < [$b xMax] && [$box yMax] > [$b yMin] && [$box yMin] < [$b yMax] } {
      fail macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  fail placement $message
}

# supplies
# Every supply pin must be on its net, and each net must hold together.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail supply "$net: $message"
  }
}

if { [llength $failures] > 0 } {
  puts "check_placed: FAIL ([lsort -unique $failures])"
  exit 1
}
puts "check_placed: PASS"
