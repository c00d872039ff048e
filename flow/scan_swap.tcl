set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop is rebuilt as its scan twin under the same name, so that stitching
# and the equivalence check find it. Until the chains are stitched, the scan
# input takes the flop's own output, which gives it the load of a chain.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [regsub {__(e?df)} [$master getName] {__s\1}]
  if { $twin_name eq [$master getName] } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } {
    lappend missing [$master getName]
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if { [dict exists $connections Q] } {
    [$inst findITerm SCD] connect [dict get $connections Q]
  } elseif { [dict exists $connections Q_N] } {
    [$inst findITerm SCD] connect [dict get $connections Q_N]
  }
  $inst setDoNotTouch $dont_touch
  incr swapped
}

puts "Scan swap: $swapped flops replaced by their scan twins"

# Exceptions that named the old flops went with them, so the stage's SDC is
# read again. Reading it a second time changes nothing else.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
if { [llength $missing] > 0 } {
  error "no scan twin for [lsort -unique $missing]"
}
