# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on the placed design
# ============================================================================

set out $::env(RACON_CI_DIR)
set failures {}

proc write_failures {path failures} {
  set summary [open $path w]
  puts $summary "# written by flow/ci_checks.tcl"
  foreach failure $failures { puts $summary "FAIL $failure" }
  puts $summary "[llength $failures] failures"
  close $summary
  foreach failure $failures { puts "ci_checks: FAIL $failure" }
  if { [llength $failures] } { exit 1 }
  puts "ci_checks: pass"
  exit 0
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RACON_ODB)
source [file join [file dirname [info script]] parasitics.tcl]

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

set mode $::env(RACON_MODE)
read_sdc constraints/racon_$mode.sdc
report_wns > $out/wns_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $out/check_setup_$mode.txt

# A forwarded clock leaves through an output port that has no delay of
# its own; such ports are taken out of the list.
set file [open $out/check_setup_$mode.txt]
set heading ""
foreach line [split [read $file] "\n"] {
  if { [regexp {^Warning: (.*)} $line -> heading] } continue
  set name [string trim $line]
  if { $name eq "" } continue
  set port [get_ports -quiet $name]
  if { [llength $port] && [llength [get_clocks -quiet $name]] } continue
  lappend failures "$mode: $heading: $name"
}
close $file

# The other checks look at the layout and need only one mode.
if { $mode ne "func" } {
  write_failures $out/ci_checks_$mode.txt $failures
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr { round(0.005 * [$block getDefUnits]) }]
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend memories $inst }
}
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![$inst isFixed] } {
    lappend failures "memory $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "memory $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "memory $name is off the manufacturing grid"
  }
}
foreach a $memories {
  foreach b $memories {
    if { [$a getId] >= [$b getId] } continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
         [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      lappend failures "memories [$a getName] and [$b getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      if { $open_pins < 20 } { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
      incr open_pins
    }
  }
}
if { $open_pins } { lappend failures "$open_pins supply pins are open" }
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt } why] } {
    lappend failures "supply grid $net: $why"
  }
}

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

write_def $out/placed.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $out/placed.v

# The equivalence check compares the functional ports. Its copy of the
# netlist has no scan output ports, and the scan output pads are driven low
# as the RTL drives them before stitching.
set db [ord::get_db]
foreach bit {0 1 2 3} {
  set input [[$block findInst u_pad_scan_out_$bit] findITerm c2p]
  $input disconnect
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] equivalence_scan_out_tie_$bit]
  set tie_net [odb::dbNet_create $block equivalence_scan_out_$bit]
  [$tie findITerm L_LO] connect $tie_net
  $input connect $tie_net
}
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } { odb::dbBTerm_destroy $bterm }
}

# The pads are compared as boxes, so the scan_en pin held at 0 does not
# reach through its pad. The scan enables of the scan flops, which the RTL
# lacks, are held at 0 in the copy instead.
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] equivalence_scan_enable_tie]
set tie_net [odb::dbNet_create $block equivalence_scan_enable]
[$tie findITerm L_LO] connect $tie_net
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $tie_net
  }
}
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $out/placed_functional.v

write_failures $out/ci_checks_$mode.txt $failures
