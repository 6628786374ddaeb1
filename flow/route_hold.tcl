# ============================================================================
# route_hold.tcl
# Hold repair on the routed layout from its extraction
# ============================================================================

# Before routing, the estimates put the clock tree's latency at the fast
# corner up to 55 ps below what extraction finds. Paths launched at the
# clock pad, such as those from the scan inputs, were therefore repaired
# short of the hold margin. Here the routed layout is extracted as sign-off
# extracts it, hold is repaired again in every mode, and the nets of every
# new, moved or resized cell are routed again.

source [file join [file dirname [info script]] modes.tcl]
add_memory_hold_margin

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

proc worst_hold {} {
  set worst 1e9
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
racon_read_spef $spef
set before [worst_hold]
puts [format "route_hold: worst hold %.3f ns after routing, margin %.3f ns" $before $::env(RACON_HOLD_MARGIN)]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if { $before < $::env(RACON_HOLD_MARGIN) } {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(RACON_HOLD_MARGIN) -setup_margin $::env(RACON_SETUP_MARGIN) -verbose
  detailed_placement

  # Nets whose pins were added, moved or changed lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if { [dict exists $cells $name] && [dict get $cells $name] eq $now } continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  puts "route_hold: [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route {*}$::all_args
  set rounds 0
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  racon_read_spef $spef
  puts [format "route_hold: worst hold %.3f ns after repair" [worst_hold]]
}
