# ============================================================================
# check_clock_skew.tcl
# Core clock skew over every sink at one corner
# ============================================================================

# The sinks are the clock pins of the flip-flops, latches, clock gates and
# memories that core_clk reaches in the functional mode. Each pin's arrival
# is taken midway between its early and late arrival, as sign-off takes
# clock arrivals, and the skew is the spread of these over all sinks.

set corner $::env(RACON_CORNER)
set limit  $::env(RACON_SKEW_LIMIT)
set report $::env(RACON_REPORT)

proc fail {message} {
  puts "check_clock_skew: FAIL $message"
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
read_sdc $::env(RACON_SDC)
set_propagated_clock [all_clocks]
# The corner's copy of the extraction, with its capacitance scaled as
# sign-off scales it; an unscaled copy stops the check.
source [file join [file dirname [info script]] corner_parasitics.tcl]
if { [catch { set scale [racon_read_corner_spef $corner $::env(RACON_SPEF)] } why] } {
  fail "parasitics not read: $why"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set clock [get_clocks core_clk]
set patterns {*/CLK */GATE_N */A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK}
set sinks {}
foreach pin [get_pins -hierarchical $patterns] {
  if { [get_property $pin direction] ne "input" } continue
  set clocks [get_property $pin clocks]
  if { [lsearch -exact [lmap item $clocks { get_name $item }] core_clk] < 0 } continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" } { fail "no arrival at [get_full_name $pin]" }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr { [string match RM_* $cell] ? "memory" :
                   ([string match *lgcp* $cell] ? "gate" :
                   ([string match *dl* $cell] ? "latch" : "flop")) }]
  lappend sinks [list [expr { ($early + $late) / 2.0 }] $late $kind [get_full_name $pin]]
}
if { [llength $sinks] < 100 } { fail "only [llength $sinks] sinks of core_clk found" }

# ----------------------------------------------------------------------------
# Clock gate loads
# ----------------------------------------------------------------------------

# A clock gate drives a buffered branch and at most four flip-flops itself.
set gate_flops 4
set crowded {}
foreach inst [get_cells -hierarchical *] {
  if { ![string match sg13g2_slgcp* [get_property $inst ref_name]] } continue
  set flops 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "name == GCLK"]] \
                 -filter "direction == input"] {
    if { [string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] } { incr flops }
  }
  if { $flops > $gate_flops } { lappend crowded "[get_full_name $inst] ($flops)" }
}

# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------

set sorted [lsort -real -index 0 $sinks]
set first [lindex $sorted 0]
set last  [lindex $sorted end]
set skew  [expr { [lindex $last 0] - [lindex $first 0] }]

set file [open $report w]
puts $file "# written by scripts/check_clock_skew.tcl"
puts $file [format "corner %s, wire capacitance x%s (%s), %d sinks, limit %.3f ns" $corner $scale \
  [file tail $::env(RACON_SPEF)] [llength $sinks] $limit]
foreach sink $sinks {
  dict lappend times [lindex $sink 2] [lindex $sink 0]
}
dict for {kind values} $times {
  puts $file [format "%-7s %5d  %.3f to %.3f ns" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $file [format "earliest %.3f ns  %s" [lindex $first 0] [lindex $first 3]]
puts $file [format "latest   %.3f ns  %s" [lindex $last 0] [lindex $last 3]]
puts $file [format "skew     %.3f ns" $skew]
puts $file "gates driving more than $gate_flops flip-flops: [llength $crowded]"
close $file

puts [format "check_clock_skew: %s skew %.3f ns over %d sinks, wire capacitance x%s (limit %.3f)" $corner $skew \
  [llength $sinks] $scale $limit]
if { [llength $crowded] } { fail "clock gates drive more than $gate_flops flip-flops: [lrange $crowded 0 9]" }
if { $skew > $limit } { fail [format "%s skew %.3f ns exceeds %.3f ns" $corner $skew $limit] }
puts "check_clock_skew: pass"
exit 0
