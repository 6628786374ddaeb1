# ============================================================================
# clock_gates.tcl
# Clock gate copies, their leaf buffers and the tree roots
# ============================================================================

# Every clock gate pin counts in the skew budget of 0.7 ns, and the tree
# places a gate early by the delay of the branch behind it. A gate over
# 1,024 flip-flops needs four buffer levels at fanout 8, which put its pin
# about 1 ns ahead of the registers. Each gate is therefore copied until
# every copy has at most 8 registers within a small span, and each copy
# drives them through one leaf buffer beside them. The copies share the
# gate's inputs. The tree is then built above the gates alone.

source [file join [file dirname [info script]] cluster.tcl]

set gate_registers 8
set gate_span      120.0
set leaf_buffer    sg13g2_buf_4

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set gates {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } { lappend gates $inst }
}

proc centre_of {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
               [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if { $output eq "NULL" } continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } continue
    lappend sinks [concat [list $iterm] [tree_location $iterm]]
  }
  if { ![llength $sinks] } continue

  set index 0
  foreach group [cluster_items $sinks $gate_registers [expr { round($gate_span * $dbu) }]] {
    lassign [centre_of $group] x y
    if { $index == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED

    set leaf [odb::dbInst_create $block [$db findMaster $leaf_buffer] "[$copy getName]_leaf"]
    set leaf_net [odb::dbNet_create $block "[$copy getName]_leaf_clk"]
    $leaf_net setSigType CLOCK
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect [[$copy findITerm GCLK] getNet]
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "clock_gates: [llength $gates] gates, $copies copies, each with one leaf buffer"

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------

# Trees are built on the core clock pad's net and behind the three test
# clock muxes; the branches behind the gates stay as built above.
set roots [list [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]]
foreach inst [$block getInsts] {
  if { ![regexp {_clk_mux[./]u_cell$} [$inst getName]] } continue
  lappend roots [[$inst findITerm X] getNet]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap net $roots { $net getName }]}"
puts "clock_gates: trees on [lmap net $roots { $net getName }]"
