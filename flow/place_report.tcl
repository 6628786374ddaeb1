# ============================================================================
# place_report.tcl
# Timing, utilization and congestion of the placed design
# ============================================================================

# One corner a session, as sign-off times them: setup at the slow corner
# and hold at the fast one.
set corner $::env(RACON_CORNER)
set report $::env(RACON_REPORT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RACON_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

if { $corner eq "slow" } {
  report_worst_slack -max -digits 3 > $report
  report_wns -max -digits 3 >> $report
  report_tns -max -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 3 \
    > [file rootname $report]_paths.txt
  report_failing_paths -format tsv -max_count 50 -file [file rootname $report]_failing.tsv
} else {
  report_worst_slack -min -digits 3 > $report
  report_wns -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
  exit
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and memories over the core; pads, their fillers and bond pads
# stand outside it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / double($dbu) * [$core dy] / double($dbu) }]
set cell_area 0.0
set memory_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  if { [$master isBlock] } {
    set memory_area [expr { $memory_area + $area }]
  } elseif { [$master isCore] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set summary [open $report a]
puts $summary [format "core area         %12.0f um2" $core_area]
puts $summary [format "standard cells    %12d" $cells]
puts $summary [format "cell area         %12.0f um2" $cell_area]
puts $summary [format "memory area       %12.0f um2" $memory_area]
puts $summary [format "utilization       %12.1f %%" [expr { 100.0 * ($cell_area + $memory_area) / $core_area }]]
close $summary

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set routable [check_routability -report_file [file rootname $report]_congestion.rpt]
set summary [open $report a]
puts $summary "routable          [expr { $routable ? "yes" : "no" }]"
close $summary
