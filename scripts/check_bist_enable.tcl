# ============================================================================
# check_bist_enable.tcl
# Memory BIST enable switch at 140 MHz, one corner a session
# ============================================================================

# Every A_BIST_EN and B_BIST_EN pin is timed in the bist_switch mode, where
# no case analysis holds the collar registers that drive them. The check
# fails unless each pin has a setup and a hold path from a register on
# core_clk, against the data check of its own port's clock pin, with
# slack at least 0 on both sides. RACON_PLANT_NS, when set, adds that many
# nanoseconds to the net of the first enable pin, for the check's own
# fault.

set corner $::env(RACON_CORNER)
set report $::env(RACON_REPORT)
set plant  [expr { [info exists ::env(RACON_PLANT_NS)] ? $::env(RACON_PLANT_NS) : "" }]

proc fail {message} {
  puts "check_bist_enable: FAIL $message"
  exit 1
}

foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
foreach lib $::env(RACON_LIBS) {
  read_liberty $lib
}
read_def $::env(RACON_DEF)
set ::clock_tree_built 1
read_sdc constraints/racon_bist_switch.sdc
set_propagated_clock [all_clocks]

# The corner's copy of the extraction, with its capacitance scaled as
# sign-off scales it; an unscaled copy stops the check.
source [file join [file dirname [info script]] corner_parasitics.tcl]
if { [catch { set scale [racon_read_corner_spef $corner $::env(RACON_SPEF)] } why] } {
  fail "parasitics not read: $why"
}

# ----------------------------------------------------------------------------
# Enable pins
# ----------------------------------------------------------------------------

# Two pins on each two-port memory, one on each single-port memory
set pins [lsort [lmap pin [get_pins {*u_macro/A_BIST_EN *u_macro/B_BIST_EN}] { get_full_name $pin }]]
set expected 0
foreach cell [get_cells -hierarchical *u_macro] {
  set ref [get_property $cell ref_name]
  if { [string match RM_IHPSG13_2P_* $ref] } { incr expected 2 } elseif { [string match RM_IHPSG13_1P_* $ref] } { incr expected }
}
if { $expected == 0 || [llength $pins] != $expected } {
  fail "[llength $pins] enable pins found for $expected memory ports"
}

if { $plant ne "" } {
  set pin [get_pins [lindex $pins 0]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin -max $plant
  set_assigned_delay -net -from $driver -to $pin -min $plant
  puts "check_bist_enable: planted $plant ns on the net from [get_full_name $driver] to [lindex $pins 0]"
}

# ----------------------------------------------------------------------------
# Slack at each pin
# ----------------------------------------------------------------------------

set output [open $report w]
puts $output "# written by scripts/check_bist_enable.tcl"
puts $output [format "mode bist_switch, corner %s, wire capacitance x%s (%s), %d enable pins" \
  $corner $scale [file tail $::env(RACON_SPEF)] [llength $pins]]
puts $output [format "%-52s  %-8s  %8s  %8s  %8s  %s" pin side arrival required slack startpoint]
set failures {}
set worst [dict create max "" min ""]
foreach name $pins {
  set pin [get_pins $name]
  foreach side {max min} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    if { [llength $paths] == 0 } {
      lappend failures "$name: no [expr { $side eq "max" ? "setup" : "hold" }] path"
      puts $output [format "%-52s  %-8s  no path" $name [expr { $side eq "max" ? "setup" : "hold" }]]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end_point [lindex [get_property $path points] end]
    set start_name [get_full_name $start]
    set start_clock [get_property $path startpoint_clock]
    set clock_name [expr { $start_clock eq "" ? "" : [get_name $start_clock] }]
    # Arrival and required time at the pin, from the launching edge
    set arrival [get_property $end_point arrival]
    set required [expr { $side eq "max" ? $arrival + $slack : $arrival - $slack }]
    puts $output [format "%-52s  %-8s  %8.3f  %8.3f  %8.3f  %s (%s)" $name \
      [expr { $side eq "max" ? "setup" : "hold" }] $arrival $required $slack $start_name $clock_name]
    if { $clock_name ne "core_clk" || [llength [get_ports -quiet $start_name]] } {
      lappend failures "$name: path starts at $start_name, not at a register on core_clk"
    }
    if { $slack < 0 } { lappend failures [format "%s: %s slack %.3f ns" $name [expr { $side eq "max" ? "setup" : "hold" }] $slack] }
    if { [dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0] } {
      dict set worst $side [list $slack $name]
    }
  }
}
foreach side {max min} {
  if { [dict get $worst $side] ne "" } {
    lassign [dict get $worst $side] slack name
    puts $output [format "worst %-5s %8.3f ns  %s" [expr { $side eq "max" ? "setup" : "hold" }] $slack $name]
  }
}
close $output
foreach side {max min} {
  if { [dict get $worst $side] ne "" } {
    report_checks -to [lindex [dict get $worst $side] 1] -path_delay $side -format full_clock_expanded >> $report
  }
}

foreach side {max min} {
  if { [dict get $worst $side] ne "" } {
    puts [format "check_bist_enable: %s worst %s slack %.3f ns at %s" $corner \
      [expr { $side eq "max" ? "setup" : "hold" }] {*}[dict get $worst $side]]
  }
}
if { [llength $failures] } { fail "[llength $failures] of [expr { 2 * [llength $pins] }] checks: [lrange $failures 0 4]" }
puts "check_bist_enable: pass, [llength $pins] pins at $corner, setup and hold"
exit 0
