# ============================================================================
# final_timing.tcl
# Slack of every mode and corner on the routed layout
# ============================================================================

# The routed database is timed with its extracted parasitics, scaled by
# corner as sign-off scales them, the three modes at the slow and the fast
# corner. Sign-off extracts on its own, so these figures are the flow's
# view, not sign-off's.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] modes.tcl]
racon_read_spef $::env(RESULTS_DIR)/6_final.spef

set report [open $::env(RACON_REPORT) w]
puts $report "# written by flow/final_timing.tcl"
# Worst slack of each scene, and the sum of the slacks under zero
puts $report [format "%-12s %12s %10s %12s %10s" scene setup_worst setup_tns hold_worst hold_tns]
foreach scene [get_scenes] {
  set name [get_full_name $scene]
  set values {}
  foreach side {max min} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr { $total + [get_property $path slack] }]
    }
    lappend values $worst $total
  }
  if { $name in {slow fast} } { set name func_$name }
  puts $report [format "%-12s %12.3f %10.3f %12.3f %10.3f" $name {*}$values]
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / double($dbu) * [$core dy] / double($dbu) }]
set cell_area 0.0
set memory_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } continue
  set area [expr { [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  if { [$master isBlock] } {
    set memory_area [expr { $memory_area + $area }]
  } elseif { [$master isCore] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
puts $report [format "core_area_um2      %12.0f" $core_area]
puts $report [format "standard_cells     %12d" $cells]
puts $report [format "cell_area_um2      %12.0f" $cell_area]
puts $report [format "memory_area_um2    %12.0f" $memory_area]
puts $report [format "utilization_pct    %12.1f" [expr { 100.0 * ($cell_area + $memory_area) / $core_area }]]
close $report
