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

# The model writer gives the forwarded clock synth_clk no arc, since the pin
# is a clock source. Its delay from core_clk is measured here, without
# derates as the model's arcs, over a grid of core_clk slews and port loads,
# and scripts/model_forwarded_clock.py adds it to the model as an arc. Rise
# follows the core_clk edge that raises synth_clk; fall follows the next
# core_clk edge, one core period later.
set period [get_property [get_clocks core_clk] period]
set port [get_ports synth_clk]
set file [open $::env(RACON_FORWARDED) w]
puts $file [join {slew_ns load_pf early_rise late_rise early_fall late_fall slew_rise slew_fall} "\t"]
foreach slew {0.1 0.5 1.2} {
  set_input_transition $slew [get_ports core_clk]
  foreach load {0.2 3.0 8.0 13.0} {
    set_load $load $port
    set row [list $slew $load]
    lappend row [get_property $port arrival_min_rise] [get_property $port arrival_max_rise]
    lappend row [expr { [get_property $port arrival_min_fall] - $period }] \
      [expr { [get_property $port arrival_max_fall] - $period }]
    lappend row [get_property $port slew_max_rise] [get_property $port slew_max_fall]
    if { [lsearch -regexp $row {^$|INF}] >= 0 } { error "views_timing_model: synth_clk has no arrival at $slew ns, $load pF" }
    puts $file [join $row "\t"]
  }
}
close $file
