# ============================================================================
# clock_skew_fault.tcl
# A delayed memory clock pin planted in a final DEF
# ============================================================================
#
# RACON_LEFS=... RACON_DEF=final.def RACON_FAULT_DEF=faulty.def \
#   openroad -no_splash -exit tests/cases/layout/clock_skew_fault.tcl
#
# Eight buffers are put ahead of the A_CLK pin of the first delay-line
# memory, which puts that pin about 1 ns after the rest of the core clock
# tree. The skew check must fail on the result.

foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
read_def $::env(RACON_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set memory ""
foreach inst [$block getInsts] {
  if { [regexp {^u_core\.dl_ram\\?\[0\\?\]\.u_sram\.u_macro$} [$inst getName]] } { set memory $inst }
}
if { $memory eq "" } { error "clock_skew_fault: no first delay-line memory" }
set pin [$memory findITerm A_CLK]
set net [$pin getNet]
$pin disconnect
lassign [$memory getLocation] x y
for { set stage 0 } { $stage < 8 } { incr stage } {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] clock_skew_fault_$stage]
  $buffer setLocation $x [expr { $y - 20000 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_skew_fault_$stage]
  [$buffer findITerm X] connect $net
}
$pin connect $net
global_connect
write_def $::env(RACON_FAULT_DEF)
