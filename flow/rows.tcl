# ============================================================================
# rows.tcl
# Placement rows cut around the memories and out of the gaps
# ============================================================================

# Rows under the memory halos hold no cells, and their rails would only
# drop supply via stacks beside the memory edges, where the wires that
# cross row M pass.
cut_rows -halo_width_x 8.0 -halo_width_y 4.0

# The gaps between memories and their mouths, 12 um beyond the taller
# memory, hold no rows either. Rails there would take the TopMetal1 straps
# down to Metal1 through the gap's vertical tracks, which left the gaps
# over capacity.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap_width [expr { round(100.0 * $dbu) }]
set mouth     [expr { round(12.0 * $dbu) }]

proc cut_row {row x0 x1} {
  set box [$row getBBox]
  if { [$box xMax] <= $x0 || [$box xMin] >= $x1 } return
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set count [$row getSiteCount]
  set name [$row getName]
  set left [expr { max(0, ($x0 - $origin_x) / $spacing) }]
  set right_start [expr { min($count, ($x1 - $origin_x + $spacing - 1) / $spacing) }]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set block [ord::get_db_block]
  if { $left > 0 } {
    odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $direction $left $spacing
  }
  if { $right_start < $count } {
    odb::dbRow_create $block ${name}_e $site [expr { $origin_x + $right_start * $spacing }] $origin_y \
      $orient $direction [expr { $count - $right_start }] $spacing
  }
}

set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend memories [$inst getBBox] }
}
set gaps 0
foreach a $memories {
  foreach b $memories {
    set width [expr { [$b xMin] - [$a xMax] }]
    if { $width <= 0 || $width >= $gap_width } continue
    if { [$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax] } continue
    set y0 [expr { min([$a yMin], [$b yMin]) }]
    set y1 [expr { max([$a yMax], [$b yMax]) }]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMax] <= $y0 - $mouth || [$box yMin] >= $y1 + $mouth } continue
      cut_row $row [$a xMax] [$b xMin]
    }
    incr gaps
  }
}
puts "rows: cut out of $gaps gaps between memories"
