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
if { ![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks] } {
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
