source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
write_def $::env(STAGE_DEF)
if { [info exists ::env(STAGE_NETLIST)] } {
  write_verilog $::env(STAGE_NETLIST)
}

if { [info exists ::env(STAGE_REPORT)] } {
set report [open $::env(STAGE_REPORT) w]

# utilization: cells and taps without fill or decap, plus macros, over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match *decap* [$master getName]] } {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if { [$master isBlock] } {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts $report [format "core_um          %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cells            %d" $count]
puts $report [format "cell_area_um2    %.0f" $cells]
puts $report [format "macro_area_um2   %.0f" $macros]
puts $report [format "utilization_pct  %.2f" [expr {100.0 * ($cells + $macros) / $core_area}]]

# timing at the slow corner
estimate_parasitics -placement
puts $report [format "wns_ns           %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "tns_ns           %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3

# congestion estimate
# The global route is only measured here; the stage's database is unchanged.
set congestion [file rootname $::env(STAGE_REPORT)].congestion.rpt
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion
set edges 0
set tracks 0
set file [open $congestion]
foreach line [split [read $file] \n] {
  if { [regexp {congestion:(\d+)} $line -> over] } {
    incr edges
    incr tracks $over
  }
}
close $file
puts $report [format "overflow_edges   %d" $edges]
puts $report [format "overflow_tracks  %d" $tracks]
close $report
}
