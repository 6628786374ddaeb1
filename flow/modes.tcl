# ============================================================================
# modes.tcl
# Functional, shift and BIST modes at both corners
# ============================================================================

# Repair times every mode that sign-off times. The functional mode takes
# the place of the flow's default, and the shift and BIST modes get a slow
# and a fast scene each. The modes are read after the tree, so that port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach mode {func shift bist} {
  set_mode $mode
  read_sdc $::env(RACON_CONSTRAINTS)/racon_$mode.sdc
  set_propagated_clock [all_clocks]
}
foreach mode {shift bist} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func

# The new scenes take their corner's wire parasitics
source [file join [file dirname [info script]] parasitics.tcl]

# Hold into the memories is repaired with 0.1 ns beyond the margin of the
# other registers. Routing and sign-off's own extraction took up to 0.07 ns
# of it there, and 0.1 ns must remain. The repairs call this; reports and
# sign-off do not.
proc add_memory_hold_margin {} {
  foreach mode {func shift bist} {
    set_mode $mode
    set_clock_uncertainty -hold 0.15 [get_pins {*u_macro/A_CLK *u_macro/B_CLK *u_macro/A_BIST_CLK *u_macro/B_BIST_CLK}]
  }
  set_mode func
}
