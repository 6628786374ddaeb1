# ============================================================================
# report_bist_enable.tcl
# Memory BIST enable checks of one mode
# ============================================================================

set mode   $::env(RACON_MODE)
set report $::env(RACON_REPORT)

foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
foreach lib $::env(RACON_LIBS) {
  read_liberty $lib
}
read_def $::env(RACON_DEF)
set ::clock_tree_built 1
read_sdc constraints/racon_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RACON_SPEF)

# ----------------------------------------------------------------------------
# Slack at each enable pin
# ----------------------------------------------------------------------------

# Case analysis holds the enables in func and bist, where no path is found.
set output [open $report w]
puts $output "# written by scripts/report_bist_enable.tcl, mode $mode"
set pins [get_pins {*u_macro/A_BIST_EN *u_macro/B_BIST_EN}]
set worst ""
foreach pin $pins {
  set paths [find_timing_paths -to $pin -path_delay max]
  if { [llength $paths] == 0 } {
    puts $output [format "%-60s  no path" [get_full_name $pin]]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $output [format "%-60s  slack %7.3f" [get_full_name $pin] $slack]
  if { $worst eq "" || $slack < [lindex $worst 0] } { set worst [list $slack $pin] }
}
puts $output "[llength $pins] enable pins"
close $output

if { $worst ne "" } {
  report_checks -to [lindex $worst 1] -path_delay max -format full_clock_expanded >> $report
}
