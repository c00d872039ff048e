read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(LAYOUT_DEF)
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# setup slack at every endpoint
set slacks {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] } {
    continue
  }
  lappend slacks $slack
}
if { [llength $slacks] == 0 } {
  puts "endpoint_slack: FAIL (no endpoint has a slack)"
  exit 1
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
puts [format "endpoints %d" $count]
foreach {name fraction} {lower_quartile 0.25 median 0.5 upper_quartile 0.75} {
  puts [format "%-15s %.3f ns" $name [lindex $slacks [expr {int($fraction * $count)}]]]
}
