# ============================================================================
# cts_post.tcl
# Timing repair in every mode after the clock tree
# ============================================================================

source [file join [file dirname [info script]] modes.tcl]
add_memory_hold_margin

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach scene [get_scenes] {
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
