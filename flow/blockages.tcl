set block [ord::get_db_block]

# soft blockages in the macro gaps
# Global placement leaves the gaps between neighbouring macros of a row to
# the cells that need them (buffers, the clock trunk), which keeps their
# mouths open for routing.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set gaps 0
foreach left [lsort -integer -index 0 $macros] {
  lassign $left x0 y0 x1 y1
  set next {}
  foreach right $macros {
    lassign $right u0 v0 u1 v1
    if { $u0 >= $x1 && $v0 < $y1 && $v1 > $y0 && ($next eq {} || $u0 < [lindex $next 0]) } {
      set next $right
    }
  }
  if { $next eq {} } {
    continue
  }
  lassign $next u0 v0 u1 v1
  set blockage [odb::dbBlockage_create $block $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
  $blockage setSoft
  incr gaps
}
puts "Blockages: $gaps soft blockages in macro gaps"
