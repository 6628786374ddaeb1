# ============================================================================
# fanout_tree.tcl
# Balanced buffer trees for scan enable and resets
# ============================================================================

# Timing-driven placement buffers the scan enable and the synchronized
# resets as long chains, up to 24 buffers deep and 1,600 buffers for the
# scan enable. Each such net is rebuilt here as a tree of fanout 8 that
# splits its sinks by placement, so that it is about five levels deep.

source [file join [file dirname [info script]] cluster.tcl]

set tree_fanout 8

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

# Sinks of a net through the buffers and inverters that repair has put on
# it, each with the number of inversions on its way, modulo 2
proc tree_sinks {net buffers_name {parity 0}} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      lappend buffers $inst
      set sinks [concat $sinks [tree_sinks [[$inst findITerm X] getNet] buffers $parity]]
    } elseif { [string match sg13g2_inv_* $master] } {
      lappend buffers $inst
      set sinks [concat $sinks [tree_sinks [[$inst findITerm Y] getNet] buffers [expr { 1 - $parity }]]]
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return $sinks
}

proc build_fanout_tree {net prefix fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  set old_buffers {}
  set sinks [tree_sinks $net old_buffers]
  foreach inst $old_buffers {
    set output [[output_of $inst] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    if { $output ne "NULL" && [$output getITermCount] == 0 && [$output getBTermCount] == 0 } {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
  }

  # Sinks behind an odd number of inverters hang on an inverter at the root.
  set items(0) {}
  set items(1) {}
  foreach sink $sinks {
    lassign $sink iterm parity
    $iterm disconnect
    lappend items($parity) [concat [list $iterm] [tree_location $iterm]]
  }
  set buffers 0
  set levels 0
  if { [llength $items(1)] } {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] ${prefix}_tree_invert]
    set inverted [odb::dbNet_create $block ${prefix}_tree_inverted]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    lassign [tree_location [driver_of $net]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    branch_tree $inverted $items(1) ${prefix}_inverted $fanout buffers levels
    incr buffers
  }
  branch_tree $net $items(0) $prefix $fanout buffers levels
  puts "fanout_tree: [$net getName] drives [llength $sinks] sinks through $buffers cells in $levels levels\
    (was [llength $old_buffers])"
}

proc branch_tree {net items prefix fanout buffers_name levels_name} {
  upvar $buffers_name buffers $levels_name levels
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  set level 0
  while { [llength $items] > $fanout } {
    set groups [expr { int(ceil([llength $items] / double($fanout))) }]
    set next {}
    set index 0
    foreach group [split_items $items $groups] {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
      set cell [expr { $span > 600 ? "sg13g2_buf_8" : ($span > 150 ? "sg13g2_buf_4" : "sg13g2_buf_2") }]
      set name ${prefix}_tree_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $branch
      foreach item $group { [lindex $item 0] connect $branch }
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  foreach item $items { [lindex $item 0] connect $net }
  set levels [expr { max($levels, $level) }]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
build_fanout_tree $scan_enable scan_enable $tree_fanout

# The synchronized resets leave their synchronizer through its test mux.
set reset_nets {}
foreach inst [$block getInsts] {
  if { ![regexp {u_(\w+)_rst_sync[./]u_cell$} [$inst getName] -> domain] } continue
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { lappend reset_nets [$iterm getNet] $domain }
  }
}
foreach {net domain} $reset_nets {
  set buffers {}
  if { [llength [tree_sinks $net buffers]] > $tree_fanout } {
    build_fanout_tree $net ${domain}_reset $tree_fanout
  }
}
global_connect
