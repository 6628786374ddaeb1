# ============================================================================
# cluster.tcl
# Groups of pins by placement
# ============================================================================

proc tree_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# Splits the items into the given number of groups, halving along the
# longer side of their box each time.
proc split_items {items groups} {
  if { $groups <= 1 } { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set left_groups [expr { $groups / 2 }]
  set left_count [expr { round(double([llength $items]) * $left_groups / $groups) }]
  return [concat \
    [split_items [lrange $sorted 0 [expr { $left_count - 1 }]] $left_groups] \
    [split_items [lrange $sorted $left_count end] [expr { $groups - $left_groups }]]]
}

# Splits the items in halves along the longer side of their box until no
# group holds more than the given count or spans more than the given
# half perimeter, in database units.
proc cluster_items {items count span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] <= $count && $width + $height <= $span } { return [list $items] }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $items] / 2 }]
  return [concat [cluster_items [lrange $sorted 0 [expr { $half - 1 }]] $count $span] \
                 [cluster_items [lrange $sorted $half end] $count $span]]
}
