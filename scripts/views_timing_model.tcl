# ============================================================================
# views_timing_model.tcl
# Timing model and flat port slacks at one corner
# ============================================================================

source [file join [file dirname [info script]] views_ports.tcl]

foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
foreach lib $::env(RACON_LIBS) {
  read_liberty $lib
}
read_def $::env(RACON_DEF)
set ::clock_tree_built 1
read_sdc $::env(RACON_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RACON_SPEF)

# Model from the functional constraints
write_timing_model -library_name racon_top_$::env(RACON_CORNER) $::env(RACON_MODEL)

# Flat reference, with the constraints' derates and without them. The
# model's arcs carry no derate, so only the second can match it exactly.
racon_synth_outputs_at_port
racon_report_ports $::env(RACON_REPORT)
unset_timing_derate
racon_report_ports $::env(RACON_REPORT_UNDERATED)
