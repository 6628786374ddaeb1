# ============================================================================
# eco_layout.tcl
# Functional ECO on the routed release database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join [file dirname [info script]] .. modes.tcl]
add_memory_hold_margin

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set report_dir $::env(RACON_ECO_DIR)
file mkdir $report_dir

source $::env(RACON_ECO_PATCH)
set patch $::eco_patch

# Settings of the release made by this ECO
set eco_prefix   $::env(RACON_ECO_PREFIX)
set setup_target $::env(RACON_SETUP_MARGIN)
if { $::env(RACON_ECO_SETUP_TARGET) ne "" } {
  set setup_target $::env(RACON_ECO_SETUP_TARGET)
}

# Cells of an earlier change in the start, which repair may resize and
# buffer like the new ones
set free_cells {}
set free_file [open $::env(RACON_ECO_FREE)]
foreach name [split [read $free_file] "\n"] {
  if { $name ne "" } { dict set free_cells $name 1 }
}
close $free_file
puts "eco_layout: [dict size $free_cells] cells of the earlier change free for repair"

# ----------------------------------------------------------------------------
# Snapshot of the routed layout
# ----------------------------------------------------------------------------

# Each net's pins and each cell's place and size before the change, so that
# exactly the nets that change lose their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } continue
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc touched_nets {before} {
  lassign $before cells nets
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if { [dict exists $cells $name] && [dict get $cells $name] eq $now } continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } continue
    set name [$net getName]
    if { ![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net] } {
      dict set touched $name $net
    }
  }
  return $touched
}

proc cells_changed {before} {
  lassign $before cells nets
  set added {}
  set moved {}
  set resized {}
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isFiller] } continue
    set name [$inst getName]
    dict set now $name 1
    if { ![dict exists $cells $name] } {
      lappend added $name
      continue
    }
    lassign [dict get $cells $name] location master
    if { $master ne [[$inst getMaster] getName] } { lappend resized $name }
    if { $location ne [$inst getLocation] } { lappend moved $name }
  }
  set removed {}
  dict for {name entry} $cells {
    if { ![dict exists $now $name] && ![string match sg13g2_fill_* [lindex $entry 1]] } { lappend removed $name }
  }
  return [list $added $moved $resized $removed]
}

# Release cells that stand elsewhere than in the start, after a step
proc report_moved {label} {
  lassign [cells_changed $::start] added moved resized removed
  puts "eco_layout: $label, [llength $moved] release cells moved, [llength $resized] resized"
}

# Wires of the touched nets are removed and routed again in one incremental
# session, then antennas are repaired as the flow does.
proc route_touched {before label} {
  set touched [touched_nets $before]
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  puts "eco_layout: $label, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::route_args
  set rounds 0
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    # Diodes go into free sites; placed cells are locked, so that none of
    # them is pushed aside to make room.
    set locked [lock_others {}]
    repair_antennas
    foreach inst $locked { $inst setPlacementStatus PLACED }
    detailed_route {*}$::route_args
    incr rounds
  }
  return [dict keys $touched]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]

if { [info exists ::env(OR_SEED)] } { lappend route_args -or_seed $::env(OR_SEED) }

# ----------------------------------------------------------------------------
# Timing on the extracted layout
# ----------------------------------------------------------------------------

# The layout is extracted as sign-off extracts it, before and after the
# change. Repair runs only where the change missed the flow's margins,
# which the release layout met after its hold repair, so that it touches
# the paths of the change alone.
set spef $::env(RESULTS_DIR)/eco_route.spef
define_process_corner -ext_model_index 0 X

proc worst {side} {
  set worst 1e9
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

proc extract_and_time {spef label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  racon_read_spef $spef
  set setup [worst max]
  set hold [worst min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "eco_layout: %s, worst setup %.3f ns, worst hold %.3f ns, %d slew, %d capacitance, %d fanout violations" \
    $label $setup $hold $slew $cap $fanout]
  if { $setup < 0 } {
    report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
  }
  return [list $setup $hold [expr { $slew + $cap + $fanout }]]
}

lassign [extract_and_time $spef "release layout"] release_setup release_hold release_limits

set start [snapshot]
remove_fillers
set after_fill [snapshot]

# Release 1.2 routes the change with the flow's layers and capacity
# adjustments. Without them its incremental route left five gcell edges
# over capacity beside the keyer.
if { $::env(RACON_ECO_FLOW_ROUTE) } {
  source [file join [file dirname [info script]] .. global_route_pre.tcl]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cones of the patched netlist
# ----------------------------------------------------------------------------

# Register names keep the layout's escaped brackets, as the release's
# registers have them, or the DEF names them apart from the netlist.
proc layout_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { set inst [[ord::get_db_block] findInst [layout_name $name]] }
  if { $inst eq "NULL" } { error "eco_layout: cell $name is not in the layout" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { error "eco_layout: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc reference_net {reference} {
  if { [dict exists $reference port] } {
    return [[[ord::get_db_block] findBTerm [dict get $reference port]] getNet]
  }
  return [pin_net [find_inst [dict get $reference instance]] [dict get $reference pin]]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $net
}

set new_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } { error "eco_layout: no cell [dict get $cell master]" }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  set net [odb::dbNet_create $block "[dict get $cell name]_[dict get $cell output]"]
  [$inst findITerm [dict get $cell output]] connect $net
  lappend new_cells $inst
}

set new_registers {}
foreach register [dict get $patch registers] {
  set name [layout_name [dict get $register name]]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $register master]] $name]
  set net [odb::dbNet_create $block "${name}_Q"]
  [$inst findITerm Q] connect $net
  lappend new_registers [list $inst $register]
  lappend new_cells $inst
}

foreach cell [dict get $patch cells] {
  set inst [find_inst [dict get $cell name]]
  dict for {pin reference} [dict get $cell inputs] {
    connect $inst $pin [reference_net $reference]
  }
}
foreach register [dict get $patch registers] {
  set inst [find_inst [layout_name [dict get $register name]]]
  dict for {pin reference} [dict get $register inputs] {
    connect $inst $pin [reference_net $reference]
  }
}

set dropped_nets {}
foreach rewire [dict get $patch rewires] {
  set inst [find_inst [dict get $rewire instance]]
  set old [[$inst findITerm [dict get $rewire pin]] getNet]
  if { $old ne "NULL" } { lappend dropped_nets $old }
  connect $inst [dict get $rewire pin] [reference_net [dict get $rewire net]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The link that leaves a flop: the scan input of the next flop, a lockup
# latch, or the chain's output gate, also behind the buffers, inverter
# pairs and hold delay cells that repair put on the way
proc chain_link {net depth} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if { ($pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]) ||
         ($pin eq "D" && [string match scan_lockup_* $name]) ||
         ($pin eq "A" && [string match scan_out_gate_* $name]) } {
      return $iterm
    }
  }
  if { $depth < 16 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] } continue
      if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] &&
           ![string match sg13g2_dlygate* $master] } continue
      set output ""
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] } { set output [$other getNet] }
      }
      if { $output eq "" || $output eq "NULL" } continue
      set link [chain_link $output [expr { $depth + 1 }]]
      if { $link ne "" } { return $link }
    }
  }
  return ""
}

proc chain_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  set link [expr { $net eq "NULL" ? "" : [chain_link $net 0] }]
  if { $link eq "" } { error "eco_layout: [$flop getName] leads to no scan link" }
  return $link
}

# A removed flop is bridged from its scan input to its successor
foreach name [dict get $patch removed] {
  set inst [find_inst $name]
  set next [chain_successor $inst]
  set previous [[$inst findITerm SCD] getNet]
  $next disconnect
  $next connect $previous
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { lappend dropped_nets $net }
  }
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# Logic that fed only the replaced inputs is removed, back to the first cell
# that still has a load. Registers, memories, pads, clock gates and cells
# kept by name stay.
proc has_load {net} {
  if { [llength [$net getBTerms]] } { return 1 }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } continue
    return 1
  }
  return 0
}

proc sweepable {inst} {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isCore] || [$inst isDoNotTouch] } { return 0 }
  if { [string match sg13g2_*df* $master] || [string match sg13g2_dl* $master] ||
       [string match sg13g2_*lgcp* $master] || [string match sg13g2_antenna* $master] ||
       [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] } { return 0 }
  if { [string match *u_cell [$inst getName]] || [string match scan_* [$inst getName]] } { return 0 }
  return 1
}

set swept {}
set swept_places {}
set queue $dropped_nets
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [catch { $net getName }] || [has_load $net] } continue
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { $driver eq "" || ![sweepable $driver] } continue
  set outputs_dead 1
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]] } { set outputs_dead 0 }
  }
  if { !$outputs_dead } continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if { $other eq "NULL" || [$other isSpecial] } continue
    if { [$iterm isOutputSignal] } {
      foreach load [$other getITerms] {
        if { [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp" } {
          lappend swept [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
        }
      }
    } else {
      lappend inputs $other
    }
  }
  lappend swept [$driver getName]
  lappend swept_places [$driver getLocation]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { lappend outputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs { odb::dbNet_destroy $output }
  lappend queue {*}$inputs
}
if { [llength $swept_places] } {
  set sx 0
  set sy 0
  foreach place $swept_places { incr sx [lindex $place 0]; incr sy [lindex $place 1] }
  puts [format "eco_layout: removed cells stood about (%.1f, %.1f) um" \
    [expr { $sx / double([llength $swept_places]) / $dbu }] [expr { $sy / double([llength $swept_places]) / $dbu }]]
}
puts "eco_layout: [llength [dict get $patch cells]] cells and [llength $new_registers] registers added,\
  [llength [dict get $patch rewires]] inputs rewired, [llength [dict get $patch removed]] registers and\
  [llength $swept] dead cells removed"
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# A new cell starts at the mean place of the placed cells on its nets, and
# cells placed so far count in the next round. Clock and scan enable nets
# are left out, since their pins lie all over the core.
proc neighbours_place {inst placed {limit 24}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } continue
    if { [llength [$net getITerms]] > $limit } continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $inst } continue
      if { ![dict exists $placed [$cell getName]] && [$cell getPlacementStatus] eq "NONE" } continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { ![llength $xs] } { return "" }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
               [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

set waiting $new_cells
set placed {}
for { set round 0 } { $round < 50 && [llength $waiting] } { incr round } {
  set later {}
  foreach inst $waiting {
    set where [neighbours_place $inst $placed]
    if { $where eq "" } { lappend later $inst; continue }
    $inst setLocation {*}$where
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $later
}
# A cell whose every net is wide, such as a tie cell of many loads, takes
# the mean of all its nets.
foreach inst $waiting {
  set where [neighbours_place $inst $placed 1000000]
  if { $where eq "" } { error "eco_layout: new cell [$inst getName] has no placed neighbour" }
  $inst setLocation {*}$where
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] 1
}

# The first places are then refined together: each new cell goes to the
# mean place of the pins on its nets, new cells at their last place, until
# the moves settle. This is the quadratic placement of the new cells with
# the unchanged cells held, so that a new cone lies between its fixed
# inputs and loads rather than where its first cells happened to fall.
proc quadratic_place {cells rounds} {
  set neighbours {}
  foreach inst $cells {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } continue
      if { [llength [$net getITerms]] > 24 } continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell ne $inst && [$cell getPlacementStatus] ne "NONE" } { lappend list $cell }
      }
    }
    dict set neighbours $inst $list
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    set places {}
    set moved 0
    dict for {inst list} $neighbours {
      if { ![llength $list] } continue
      set sx 0
      set sy 0
      foreach cell $list {
        lassign [$cell getLocation] x y
        incr sx $x
        incr sy $y
      }
      dict set places $inst [list [expr { round($sx / double([llength $list])) }] \
                                  [expr { round($sy / double([llength $list])) }]]
    }
    dict for {inst where} $places {
      lassign [$inst getLocation] x y
      lassign $where nx ny
      set moved [expr { max($moved, abs($nx - $x) + abs($ny - $y)) }]
      $inst setLocation $nx $ny
    }
    if { $moved < 2 * [[ord::get_db_block] getDefUnits] } break
  }
  puts [format "eco_layout: quadratic placement of %d cells, %d rounds, last move %.1f um" \
    [llength $cells] $round [expr { $moved / double([[ord::get_db_block] getDefUnits]) }]]
}

quadratic_place $new_cells 200

# Every other cell is locked while the new ones are legalized, so that only
# they move.
proc lock_others {new_names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $new_names [$inst getName]] } continue
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize_new {new_names} {
  set locked [lock_others $new_names]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# The global placer then spreads the new cells from those places over the
# free sites about them, with every other cell locked.
proc spread_new {new_names} {
  set locked [lock_others $new_names]
  global_placement -incremental -density $::env(PLACE_DENSITY)
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
spread_new $placed
legalize_new $placed
check_placement
report_moved "new cells legalized"

# ----------------------------------------------------------------------------
# Clock, reset and scan of the new registers
# ----------------------------------------------------------------------------

# A new register takes the clock leaf, scan enable and, where synthesis
# gave them one reset, the reset of a register of its clock whose leaf
# drives fewer than eight pins, the fanout limit of the kit.
proc leaf_load {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { incr count }
  }
  return $count
}

# Chain of each flop, traced from the scan inputs
proc chain_of_flops {} {
  set block [ord::get_db_block]
  set chains {}
  for { set chain 0 } { $chain < 4 } { incr chain } {
    set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    while { 1 } {
      set link [chain_link $net 0]
      if { $link eq "" } { error "eco_layout: chain $chain ends at net [$net getName]" }
      set inst [$link getInst]
      if { [string match scan_out_gate_* [$inst getName]] } break
      if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } { dict set chains [$inst getName] $chain }
      set net [[$inst findITerm Q] getNet]
    }
  }
  return $chains
}

set chain_of [chain_of_flops]
set lengths {0 0 1 0 2 0 3 0}
dict for {name chain} $chain_of { dict incr lengths $chain }
puts "eco_layout: release chains of [join [dict values $lengths] /] flops"

# The clock comes from the nearest candidate with room on its leaf. The
# chains are kept as even as the candidates allow: the register follows
# the nearest candidate in the shortest chain that holds one. Every
# candidate hangs on the same tree, so the chain needs no lockup.
foreach pair $new_registers {
  lassign $pair inst register
  lassign [$inst getLocation] x y
  set clock ""
  set clock_distance 1e18
  set link ""
  set link_distance 1e18
  set link_length 1e18
  foreach name [dict get $register candidates] {
    set other [find_inst $name]
    lassign [$other getLocation] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $distance < $clock_distance && [leaf_load [[$other findITerm CLK] getNet]] < 8 } {
      set clock $other
      set clock_distance $distance
    }
    set length [dict get $lengths [dict get $chain_of [$other getName]]]
    if { $length < $link_length || ($length == $link_length && $distance < $link_distance) } {
      set link $other
      set link_distance $distance
      set link_length $length
    }
  }
  if { $clock eq "" } { error "eco_layout: no clock leaf with room for [$inst getName]" }
  connect $inst CLK [[$clock findITerm CLK] getNet]
  connect $inst SCE [[$clock findITerm SCE] getNet]
  if { [dict get $register same_reset] } {
    connect $inst RESET_B [[$clock findITerm RESET_B] getNet]
  }

  set chain [dict get $chain_of [$link getName]]
  dict set chain_of [$inst getName] $chain
  dict incr lengths $chain
  set next [chain_successor $link]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  connect $inst SCD [[$link findITerm Q] getNet]
  puts [format "eco_layout: %s clocked beside %s, %.1f um away, follows %s in chain %d, %.1f um away" \
    [$inst getName] [$clock getName] [expr { $clock_distance / double($dbu) }] [$link getName] $chain \
    [expr { $link_distance / double($dbu) }]]
}
puts "eco_layout: chains of [join [dict values $lengths] /] flops"
global_connect

# ----------------------------------------------------------------------------
# Routing of the change
# ----------------------------------------------------------------------------

set routed [route_touched $after_fill "the change"]
report_moved "change routed"

lassign [extract_and_time $spef "after routing the change"] setup hold limits
set repaired {}
# Repair, in rounds of repair, legalization, routing and extraction while
# the change misses the flow's margins and the last round gained. Release
# cells are held by dont_touch and locked in place, so that repair sizes,
# buffers and moves only what the ECO added; the count of release cells
# that moved is printed after each step. Setup repair changes a few cells
# at a time, each timed: repair that buffers whole paths put 130 buffers on
# the product's paths to mend 0.28 ns on seven ends, 1,022 um2 that the
# floorplan's utilization ceiling does not leave (runs/eco_1_1.rst,
# section 7). What sizing leaves is mended by single buffers on long wires
# below.
proc release_dont_touch {cells value} {
  set block [ord::get_db_block]
  dict for {name entry} $cells {
    if { [dict exists $::free_cells $name] } continue
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] isFiller] } continue
    $inst setDoNotTouch $value
    if { $value && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend ::release_locked $inst
    }
  }
  if { !$value } {
    foreach inst $::release_locked { $inst setPlacementStatus PLACED }
    set ::release_locked {}
  }
}
set release_locked {}

proc route_repair {before label} {
  release_dont_touch [lindex $::start 0] 0
  report_moved $label
  lassign [cells_changed $before] added moved resized removed
  set free {}
  foreach name [concat $added $resized] { dict set free $name 1 }
  legalize_new $free
  report_moved "$label, legalized"
  lappend ::repaired {*}[route_touched $before $label]
  return [extract_and_time $::spef "after $label"]
}

# The layout tool's own settings for this repair, where the make include
# names them (RACON_ECO_REPAIR_HOOK)
set eco_setup_repair_options {}
if { [info exists ::env(RACON_ECO_REPAIR_HOOK)] && $::env(RACON_ECO_REPAIR_HOOK) ne "" } {
  source $::env(RACON_ECO_REPAIR_HOOK)
}
for { set round 1 } { $round <= 3 } { incr round } {
  if { $setup >= $setup_target && $hold >= $::env(RACON_HOLD_MARGIN) && $limits <= $release_limits } break
  set before_repair [snapshot]
  set last_setup $setup
  release_dont_touch [lindex $start 0] 1
  global_route -start_incremental
  if { $limits > $release_limits } { repair_design; report_moved "repair_design" }
  if { $setup < $setup_target } {
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -verbose {*}$eco_setup_repair_options
  }
  if { $hold < $::env(RACON_HOLD_MARGIN) } {
    repair_timing -hold -hold_margin $::env(RACON_HOLD_MARGIN) -setup_margin $setup_target \
      -hold_missed_only -skip_cell_moves -verbose
  }
  lassign [route_repair $before_repair "repair round $round"] setup hold limits
  if { $setup <= $last_setup && $hold >= $::env(RACON_HOLD_MARGIN) && $limits <= $release_limits } break
}

# Long wires of the change: while the worst path misses the setup margin,
# its slowest stage of over 0.4 ns on a net that the change touched gets
# one buffer at the driver's output, and the layout is routed and timed
# again. The product's first stages stand by the coefficient registers,
# some 300 um from the partial products that they feed.
set wire_buffer_cell sg13g2_buf_4
set wire_stage_least 0.4
set wire_buffers_most 8

proc worst_path {} {
  set worst ""
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
      if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } { set worst $path }
    }
  }
  return $worst
}

proc cell_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr { [string last / $name] - 1 }]]
}

proc touches_new {net} {
  foreach other [get_pins -of_objects $net] {
    if { [dict exists $::new_names [cell_of $other]] } { return 1 }
  }
  return 0
}

proc slowest_new_stage {path least} {
  set best ""
  set best_delay $least
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $last ne "" && [get_property $pin direction] eq "output" && [touches_new [get_nets -of_objects $pin]] } {
      set delay [expr { $arrival - $last }]
      if { $delay > $best_delay } {
        set best_delay $delay
        set best $pin
      }
    }
    set last $arrival
  }
  return $best
}

set new_names {}
foreach cell [dict get $patch cells] { dict set new_names [dict get $cell name] 1 }
foreach name [dict keys $free_cells] { dict set new_names $name 1 }
for { set count 1 } { $count <= $wire_buffers_most && $setup < $setup_target } { incr count } {
  set pin [slowest_new_stage [worst_path] $wire_stage_least]
  if { $pin eq "" } break
  set net [get_full_name [get_nets -of_objects $pin]]
  set before_repair [snapshot]
  global_route -start_incremental
  insert_buffer -net $net -buffer_cell $wire_buffer_cell -buffer_name ${eco_prefix}_wire
  puts "eco_layout: wire buffer $count on net $net, driven by [get_full_name $pin]"
  lassign [cells_changed $before_repair] added moved resized removed
  foreach name $added { dict set new_names $name 1 }
  lassign [route_repair $before_repair "wire buffer $count"] setup hold limits
}

# Gcell edges that the change's global route left over capacity: the nets
# on them lose their wires and are routed again, while any remain and at
# most three times. The markers are those that the last global route with
# an overflow stored in the database, so they are cleared before each
# route, which stores new ones only where an edge still overflows.
proc congested_nets {} {
  set nets {}
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if { $category eq "NULL" } { return $nets }
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      foreach source [$marker getSources] { dict set nets [$source getName] $source }
    }
  }
  return $nets
}

if { $::env(RACON_ECO_FLOW_ROUTE) } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set nets [congested_nets]
    if { [dict size $nets] == 0 } break
    global_route -start_incremental
    dict for {name net} $nets {
      set wire [$net getWire]
      if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
    }
    puts "eco_layout: congestion round $round, [dict size $nets] nets on overflowing gcell edges routed again"
    odb::dbMarkerCategory_destroy [[ord::get_db_block] findMarkerCategory "Global route"]
    global_route -end_incremental
    detailed_route {*}$::route_args
    lappend repaired {*}[dict keys $nets]
  }
  set left [congested_nets]
  puts "eco_layout: [dict size $left] nets left on overflowing gcell edges[expr { [dict size $left] ? ": [dict keys $left]" : "" }]"
}

# Area recovery: the slack beyond the setup margin goes back into smaller
# cells of the change, release cells held as in repair. Release 1.2 keeps
# its margin instead.
if { $::env(RACON_ECO_RECOVER_AREA) } {
  set before_repair [snapshot]
  release_dont_touch [lindex $start 0] 1
  global_route -start_incremental
  repair_timing -recover_power 100 -setup_margin $::env(RACON_SETUP_MARGIN) -verbose
  lassign [route_repair $before_repair "area recovery"] setup hold limits
}

# Cell area that the change adds, counted as the floorplan check counts it:
# every core cell but fillers
proc area_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
}
proc area_change {} {
  lassign $::start cells nets
  set area 0.0
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || ![$master isCore] } continue
    dict set now [$inst getName] 1
    set name [$inst getName]
    if { [dict exists $cells $name] } {
      set area [expr { $area - [area_of [lindex [dict get $cells $name] 1]] }]
    }
    set area [expr { $area + [area_of [$master getName]] }]
  }
  dict for {name entry} $cells {
    set m [lindex $entry 1]
    if { ![dict exists $now $name] && ![string match sg13g2_fill_* $m] && ![string match sg13g2_decap_* $m] && [[[ord::get_db] findMaster $m] isCore] } {
      set area [expr { $area - [area_of $m] }]
    }
  }
  return $area
}
puts [format "eco_layout: cell area change %+.1f um2" [area_change]]

# ----------------------------------------------------------------------------
# Fillers and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

lassign [cells_changed $start] added moved resized removed
set report [open $report_dir/eco_layout.txt w]
puts $report "# written by flow/eco/eco_layout.tcl"
puts $report [format "%-16s %6d" cells_added [llength $added]]
puts $report [format "%-16s %6d" cells_moved [llength $moved]]
puts $report [format "%-16s %6d" cells_resized [llength $resized]]
puts $report [format "%-16s %6d" cells_removed [llength $removed]]
puts $report [format "%-16s %6d" nets_rerouted [llength [lsort -unique [concat $routed $repaired]]]]
puts $report [format "%-16s %6.3f %6.3f" setup_worst_ns $release_setup $setup]
puts $report [format "%-16s %6.3f %6.3f" hold_worst_ns $release_hold $hold]
puts $report [format "%-16s %6d %6d" limit_violations $release_limits $limits]
foreach {kind names} [list added $added moved $moved resized $resized removed $removed] {
  foreach name [lsort $names] { puts $report "$kind $name" }
}
foreach name [lsort -unique [concat $routed $repaired]] { puts $report "rerouted $name" }
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_layout: [llength $added] added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"
