# ============================================================================
# racon_common.sdc
# Object lookup and board environment for every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

# Netlists name flattened levels with '.' or with '/'; try both.
proc racon_cell {path} {
  foreach separator {. /} {
    set cells [get_cells -quiet [string map [list . $separator] $path]]
    if { [llength $cells] } { return $cells }
  }
  error "racon_cell: no cell $path"
}

# Each memory's BIST enable is a register in its collar. It is found from
# the memory pins, back through any buffers that layout has added.
proc racon_bist_enables {} {
  set drivers {}
  foreach pin [get_pins {*u_macro/A_BIST_EN *u_macro/B_BIST_EN}] {
    while 1 {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } break
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    if { [get_full_name $driver] ni [lmap known $drivers { get_full_name $known }] } { lappend drivers $driver }
  }
  return $drivers
}

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
