source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)

# parasitics of the stage
switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].spef
    write_spef $spef
    read_spef $spef
  }
  default {
    error "layout report: unknown STAGE_PARASITICS $::env(STAGE_PARASITICS)"
  }
}

set report [open $::env(STAGE_REPORT) w]

# slack by corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    puts $report [format "%-5s %-5s wns_ns %8.3f  tns_ns %10.3f" $corner $check \
      [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]]
  }
}
puts $report [format "setup_violators  %d" [sta::endpoint_violation_count max]]
puts $report [format "hold_violators   %d" [sta::endpoint_violation_count min]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -violators

# utilization: cells and taps without fill or decap, plus macros, over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set decap 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  if { [string match *decap* [$master getName]] } {
    incr decap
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
puts $report [format "cells            %d" $count]
puts $report [format "decap_cells      %d" $decap]
puts $report [format "cell_area_um2    %.0f" $cells]
puts $report [format "utilization_pct  %.2f" [expr {100.0 * ($cells + $macros) / $core_area}]]

# signal wire length
if { $::env(STAGE_PARASITICS) eq "extracted" } {
  set length 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    incr length [[$net getWire] getLength]
  }
  puts $report [format "wire_length_um   %.0f" [expr {$length / double($dbu)}]]
  puts $report [format "antenna_nets     %d" [check_antennas]]
}
close $report
