# ============================================================================
# views_model_check.tcl
# Port slacks of the chip's timing model in a wrapper
# ============================================================================

source [file join [file dirname [info script]] views_ports.tcl]

# Wrapper around one instance of the model, with the model's own ports.
# The chip's abstract stands for the model's cell in the database.
foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
read_liberty $::env(RACON_MODEL)
set file [open $::env(RACON_MODEL)]
set text [read $file]
close $file
set widths {}
foreach {- name from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
  dict set widths $name [list $from $to]
}
set declarations {}
set connections {}
foreach {- kind name direction} [regexp -all -inline {\n    (pin|bus)\("([^"\[]+)"\) \{\s*(?:bus_type : \S+\s*)?direction : (\w+);} $text] {
  set range ""
  if { $kind eq "bus" } {
    lassign [dict get $widths $name] from to
    set range "\[$from:$to\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
if { [llength $connections] < 20 } { error "views_model_check: only [llength $connections] ports read from the model" }
set wrapper [file rootname $::env(RACON_MODEL)]_wrapper.v
set file [open $wrapper w]
puts $file "module racon_chip ([join [lmap item $connections { regsub {^\.(\w+)\(.*} $item {\1} }] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  racon_top u_chip ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design racon_chip

# Constraints of the interfaces as the functional mode sets them, with the
# mode's derates: the model's delay arcs hold underated delays, as the model
# writer gives them, and take the derates here as an integrator's timing
# would give them.
set racon_mode func
set core_period 7.1428
source constraints/racon_common.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
source constraints/adc_interface.sdc
source constraints/ring_interface.sdc

# The forwarded clock leaves the model through its arc from core_clk, which
# gives its latency. Inside the chip the synthesizer outputs are launched by
# the divided clock, on the core_clk edges that raise synth_clk; the model
# launches them from core_clk, so the integrator's constraints move the
# launch back by one core period for setup and keep the same edge for hold.
create_generated_clock -name synth_clk -source [get_ports core_clk] -divide_by 2 [get_ports synth_clk]
set_clock_uncertainty -setup 0.2  [get_clocks synth_clk]
set_clock_uncertainty -hold  0.05 [get_clocks synth_clk]
set synth_outputs [get_ports {synth_word[*] synth_load synth_key synth_tr synth_pa_en}]
set_output_delay -clock synth_clk -max 6.4 $synth_outputs
set_output_delay -clock synth_clk -min 0.0 $synth_outputs
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks synth_clk]
set_multicycle_path 1 -hold  -start -from [get_clocks core_clk] -to [get_clocks synth_clk]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]

racon_report_ports $::env(RACON_REPORT)
