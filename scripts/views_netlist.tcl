# ============================================================================
# views_netlist.tcl
# Final netlists with and without physical cells
# ============================================================================

foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
foreach lib $::env(RACON_LIBS) {
  read_liberty $lib
}
read_def $::env(RACON_DEF)

# Physical cells: fill, pad fill, corners, antenna diodes and bond pads
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER COVER_BUMP CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $physical } { incr removed }
}
puts "views_netlist: [llength [[ord::get_db_block] getInsts]] instances, $removed of them physical"

write_verilog $::env(RACON_NETLIST_PHYSICAL)
write_verilog -remove_cells $physical $::env(RACON_NETLIST)
