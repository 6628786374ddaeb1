# ============================================================================
# report_timing.tcl
# Timing report of one mode at one corner
# ============================================================================

set mode   $::env(RACON_MODE)
set corner $::env(RACON_CORNER)
set sides  $::env(RACON_SIDES)
set report $::env(RACON_REPORT)

proc fail {message} {
  puts "report_timing: FAIL $message"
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
read_sdc constraints/racon_$mode.sdc
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The parasitics are read after the constraints, as sign-off reads them,
# so that the port loads reach every net's reduced model. The corner's copy
# carries its capacitance scale; an unscaled copy stops the report.
source [file join [file dirname [info script]] corner_parasitics.tcl]
if { [catch { set scale [racon_read_corner_spef $corner $::env(RACON_SPEF)] } why] } {
  fail "parasitics not read: $why"
}

# ----------------------------------------------------------------------------
# Slack by check
# ----------------------------------------------------------------------------

set checks {}
foreach side $sides {
  foreach check [expr { $side eq "max" ? {setup recovery} : {hold removal} }] {
    dict set checks $check [dict create side $side endpoints 0 violators 0 wns "" tns 0.0 worst ""]
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if { [llength $ends] < 1000 } { fail "$side: only [llength $ends] endpoints timed" }
  foreach end $ends {
    set check [$end check_role]
    if { $check ni {recovery removal} } { set check [expr { $side eq "max" ? "setup" : "hold" }] }
    set slack [get_property $end slack]
    dict with checks $check {
      incr endpoints
      if { $slack < 0 } {
        incr violators
        set tns [expr { $tns + $slack }]
      }
      if { $wns eq "" || $slack < $wns } {
        set wns $slack
        set worst [get_full_name [$end pin]]
      }
    }
  }
}

set output [open $report w]
puts $output "# written by scripts/report_timing.tcl"
puts $output "mode $mode, corner $corner, parasitics [file tail $::env(RACON_SPEF)], wire capacitance x$scale"
puts $output ""
puts $output [format "%-9s %-5s %10s %10s %10s %10s" check delay wns_ns tns_ns violators endpoints]
dict for {check values} $checks {
  dict with values {
    if { $wns eq "" } {
      puts $output [format "%-9s %-5s %10s %10s %10d %10d" $check $side - - 0 0]
    } else {
      puts $output [format "%-9s %-5s %10.4f %10.4f %10d %10d" $check $side $wns $tns $violators $endpoints]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst path of each check
# ----------------------------------------------------------------------------

# Clock pairs without a common period have been logged once already.
suppress_message STA 1010
set_cmd_units -time ns -capacitance fF

dict for {check values} $checks {
  puts $output ""
  puts $output [string repeat = 78]
  puts $output "worst $check path"
  puts $output [string repeat = 78]
  if { [dict get $values worst] eq "" } {
    puts $output "no $check check in this mode"
    continue
  }
  sta::redirect_string_begin
  report_checks -to [dict get $values worst] -path_delay [dict get $values side] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4
  puts $output [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets are read back from the constraints as the timer holds them.
set sdc [file rootname $report].sdc
write_sdc -no_timestamp -digits 4 $sdc
set file [open $sdc]
set budgets {}
foreach line [split [read $file] \n] {
  if { ![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]} \
         $line -> direction delay clock options port] } continue
  foreach side {min max} {
    if { [string match *-$side* $options] || ![regexp -- {-(min|max)} $options] } {
      dict set budgets $port $side $delay
    }
  }
  dict set budgets $port direction $direction
  dict set budgets $port clock $clock
}
close $file
if { ![dict size $budgets] } { fail "no port budget found in $sdc" }

puts $output ""
puts $output [string repeat = 78]
puts $output "port budgets"
puts $output [string repeat = 78]
puts $output [format "%-16s %-6s %-10s %8s %8s %10s %10s" port dir clock max_ns min_ns setup_ns hold_ns]
foreach port [lsort -dictionary [dict keys $budgets]] {
  set slacks {}
  foreach side {max min} {
    if { $side ni $sides } {
      lappend slacks -
      continue
    }
    set where [expr { [dict get $budgets $port direction] eq "input" ? "-from" : "-to" }]
    set worst ""
    foreach path [find_timing_paths $where [get_ports $port] -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } { set worst $slack }
    }
    if { $worst eq "" } {
      lappend slacks "no path"
    } else {
      lappend slacks [format %.4f $worst]
    }
  }
  set max [expr { [dict exists $budgets $port max] ? [dict get $budgets $port max] : "-" }]
  set min [expr { [dict exists $budgets $port min] ? [dict get $budgets $port min] : "-" }]
  puts $output [format "%-16s %-6s %-10s %8s %8s %10s %10s" $port [dict get $budgets $port direction] \
    [dict get $budgets $port clock] $max $min {*}$slacks]
}
close $output

puts "report_timing: $mode $corner written to $report"
exit 0
