set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findLib sky130_fd_sc_hd] findSite $::env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cell areas from the netlist
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # flops become their scan twins after the floorplan
  set twin_name [regsub {__(e?df)} [$master getName] {__s\1}]
  if { $twin_name ne [$master getName] } {
    set twin [$db findMaster $twin_name]
    if { $twin ne "NULL" } {
      incr flops
      set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
  }
}

# core area
# Taps scale with the free area, so their share is solved for with the core.
# One tap (1.25 um2) serves 28 um of every row.
set logic_area [expr {($cell_area + $scan_area) * $::env(FLOORPLAN_LOGIC_GROWTH)}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu) / (28.0 * $row_height)}]
proc core_area_at { utilization macro_area logic_area tap_share } {
  set fraction [expr {$utilization / 100.0}]
  return [expr {($macro_area + $logic_area - $tap_share * $macro_area) / ($fraction - $tap_share)}]
}
set core_area [core_area_at $::env(FLOORPLAN_UTILIZATION) $macro_area $logic_area $tap_share]

# A shorter revision keeps the width of the outline at the utilization that
# set it, so that the west, east and south pins stay where they are.
if { [info exists ::env(FLOORPLAN_CORE_WIDTH)] } {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
} elseif { [info exists ::env(FLOORPLAN_WIDTH_UTILIZATION)] } {
  set core_width [expr {sqrt([core_area_at $::env(FLOORPLAN_WIDTH_UTILIZATION) \
    $macro_area $logic_area $tap_share] * $::env(FLOORPLAN_ASPECT))}]
} else {
  set core_width [expr {sqrt($core_area * $::env(FLOORPLAN_ASPECT))}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
if { [info exists ::env(FLOORPLAN_CORE_HEIGHT)] } {
  set core_height [expr {round($::env(FLOORPLAN_CORE_HEIGHT) / $row_height) * $row_height}]
} else {
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
}

lassign $::env(FLOORPLAN_MARGIN) margin_x margin_y
set margin_x [expr {round($margin_x / $site_width) * $site_width}]
set margin_y [expr {round($margin_y / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]

puts [format "Floorplan: netlist cells %.0f um2, scan twins +%.0f um2 on %d flops, macros %.0f um2" \
  $cell_area $scan_area $flops $macro_area]
puts [format "Floorplan: logic at %.2fx %.0f um2, tap share %.4f, core %.0f um2 at %.1f%%" \
  $::env(FLOORPLAN_LOGIC_GROWTH) $logic_area $tap_share $core_area $::env(FLOORPLAN_UTILIZATION)]
puts [format "Floorplan: core %.2f x %.2f um (%.2f:1), die %s" \
  $core_width $core_height [expr {$core_width / $core_height}] $::env(DIE_AREA)]
