# ============================================================================
# views_sdc.tcl
# One mode's constraints written for the final netlist
# ============================================================================

# The parasitics are read first because at_mean_arrival picks its
# reference register from the clock arrivals of the layout. With
# RACON_WRITTEN set, the written constraints are read back instead and
# timed the same way.
source [file join [file dirname [info script]] views_ports.tcl]

foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
foreach lib $::env(RACON_LIBS) {
  read_liberty $lib
}
read_def $::env(RACON_DEF)
read_spef $::env(RACON_SPEF)
set ::clock_tree_built 1

if { [info exists ::env(RACON_WRITTEN)] } {
  read_sdc $::env(RACON_WRITTEN)
} else {
  read_sdc $::env(RACON_SDC)
  write_sdc -no_timestamp $::env(RACON_OUTPUT)
}
racon_report_groups $::env(RACON_REPORT)
