# ============================================================================
# pdn.tcl
# Core ring, top-metal mesh, memory straps and follow-pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Logic band
# ----------------------------------------------------------------------------

# The filter and the detector draw their current in channel A and the FFT
# in the south band, so the logic band runs from the south core edge to the
# bottom of row N, which is found from the memories themselves.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set band_low  $core_y0
set band_high $core_y1
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  if { [$box yMax] == [$core yMax] } {
    set band_high [expr { min($band_high, [$box yMin] / double($dbu)) }]
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal2 straps stay at most 5 um wide, and the 8 um ring keeps 5 um to
# its partner and to the core, so that no wide TopMetal2 line runs beside
# another closer than the kit's TM2.bR spacing.
set mesh_pitch   75.6
set mesh_offset  13.6
set dense_pitch  25.2
set strap_width  4.0

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {8.0 8.0} -spacings {5.0 5.0} \
  -core_offsets {5.0} -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_core_ring

# Over the logic band the TopMetal2 straps come three times as often. The
# dense set keeps the phase of the main set, so each main strap lies on a
# dense strap of the same net.
set first [expr { int(ceil(($band_low - $core_y0 - $mesh_offset) / $dense_pitch)) }]
set last  [expr { int(floor(($band_high - $core_y0 - $mesh_offset - $dense_pitch / 2 - $strap_width) / $dense_pitch)) }]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $dense_pitch \
  -offset [expr { $mesh_offset + $first * $dense_pitch }] -number_of_straps [expr { $last - $first + 1 }] \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# The memories' supply pins stand upright on Metal4 along their south edge.
# Metal5 straps cross them and are joined to the TopMetal1 mesh above.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
