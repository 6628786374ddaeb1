# ============================================================================
# scan_stitch.tcl
# Four balanced scan chains ordered by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set chain_count 4
set band_height 60.0

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop belongs to the clock tree that feeds it: the clock pad, or one of
# the test clock muxes. Clock gates and buffers belong to the tree above them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } { return $iterm }
  }
  return ""
}

proc clock_tree_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } { return [$net getName] }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* -
      sg13g2_lgcp_*  { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set net [[$inst findITerm A] getNet] }
      default        { return [$inst getName] }
    }
  }
  error "scan_stitch: clock of [$flop getName] not traced"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } { lappend flops $inst }
}

# Within a clock tree the flops are taken in bands from south to north,
# alternately west to east and east to west, so that each link is short.
set trees {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set band [expr { int($y / ($band_height * $dbu)) }]
  set along [expr { $band % 2 ? -$x : $x }]
  dict lappend trees [clock_tree_of $flop] [list $band $along $flop]
}
set sizes {}
dict for {tree members} $trees { lappend sizes [list $tree [llength $members]] }
set tree_names [lmap entry [lsort -integer -decreasing -index 1 $sizes] { lindex $entry 0 }]

set order {}
foreach tree $tree_names {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $trees $tree]]] {
    lappend order [list [lindex $entry 2] $tree]
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

set total [llength $order]
set start 0
set lockups 0
set report {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set members [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length

  # A chain never ends on the first stage of a synchronizer.
  set last [expr { [llength $members] - 1 }]
  while { $last > 0 && [regexp {stage1} [[lindex $members $last 0] getName]] } {
    set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
  }

  set scan_net [net_of [$block findInst u_pad_scan_in_$chain] p2c]
  set previous ""
  set link 0
  foreach member $members {
    lassign $member flop tree
    if { $previous ne "" && $tree ne [lindex $previous 1] } {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_${chain}_$link]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_${chain}_${link}_tie]
      set tie_net [odb::dbNet_create $block scan_lockup_${chain}_${link}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $scan_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set scan_net [odb::dbNet_create $block scan_lockup_${chain}_${link}_q]
      [$latch findITerm Q] connect $scan_net
      place_beside $latch $launch
      place_beside $tie $launch
      incr lockups
    }
    set scan_in [$flop findITerm SCD]
    $scan_in disconnect
    $scan_in connect $scan_net
    set scan_net [net_of $flop Q]
    set previous $member
    incr link
  }

  # The chain output is gated by test_mode, so that the scan outputs stay
  # low in operation.
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
  [$gate findITerm A] connect $scan_net
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create $block scan_out_$chain]
  [$gate findITerm X] connect $gated_net
  place_beside $gate [lindex $members end 0]

  set scan_out [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated_net

  # The tie cell that held the unstitched output low is left without a load.
  if { $old_net ne "NULL" } {
    set driver [driver_of $old_net]
    if { [llength [$old_net getITerms]] == 1 && $driver ne "" } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  lappend report "chain $chain: [llength $members] flops, ends at [[lindex $members end 0] getName]"
}

global_connect
puts "scan_stitch: $total flops in $chain_count chains, $lockups lockup latches"
foreach line $report { puts "scan_stitch: $line" }
