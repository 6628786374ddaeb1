# ============================================================================
# pad_ring.tcl
# Pad ring: pad order per edge, corners, fillers and bond pads
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

set pad_width 80.0
set supply_gap 10.0
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set edge_start [expr { $io_offset + $::env(IO_LENGTH) }]

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Bus bits are listed from the highest, as the pad order tables give them.
proc pad_list {ports} {
  set names {}
  foreach port $ports {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus high low] } {
      for { set bit $high } { $bit >= $low } { incr bit -1 } { lappend names u_pad_${bus}_$bit }
    } else {
      lappend names u_pad_$port
    }
  }
  return $names
}

set south_pads [pad_list {
  adc_iq adc_data[11:6] adc_clk adc_data[5:0]
  vdd_s vss_s iovdd_s iovss_s
  synth_lock synth_pa_en synth_tr synth_key synth_load
  synth_word[11:6] synth_clk synth_word[5:0]
}]
set east_pads  [pad_list {vdd_e vss_e ring_clk ring_rst_n ring_din ring_latch ring_dout}]
set west_pads  [pad_list {vdd_w vss_w test_mode scan_en scan_in[3:0] scan_out[3:0]}]

proc is_supply_pad {name} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { error "pad_ring: no pad instance $name" }
  return [regexp {IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName]]
}

# Pads are spread along an edge with a filler gap at every junction that
# has a supply pad, and the slack is shared out evenly between all gaps.
proc spread_pads {row pads start length pad_width supply_gap} {
  set count [llength $pads]
  set gaps [list 0.0]
  for { set i 1 } { $i < $count } { incr i } {
    set supply [expr { [is_supply_pad [lindex $pads $i-1]] || [is_supply_pad [lindex $pads $i]] }]
    lappend gaps [expr { $supply ? $supply_gap : 0.0 }]
  }
  lappend gaps 0.0
  set slack [expr { $length - $count * $pad_width - [tcl::mathop::+ {*}$gaps] }]
  if { $slack < -1e-6 } { error "pad_ring: $row is [expr { -$slack }] um short" }
  set share [expr { $slack / ($count + 1) }]
  set location $start
  for { set i 0 } { $i < $count } { incr i } {
    set location [expr { $location + [lindex $gaps $i] + $share }]
    place_pad -row $row -location [format %.3f $location] [lindex $pads $i]
    set location [expr { $location + $pad_width }]
  }
}

set row_width  [expr { $die_width  - 2 * $edge_start }]
set row_height [expr { $die_height - 2 * $edge_start }]
spread_pads IO_SOUTH $south_pads $edge_start $row_width  $pad_width $supply_gap
spread_pads IO_EAST  $east_pads  $edge_start $row_height $pad_width $supply_gap
spread_pads IO_WEST  $west_pads  $edge_start $row_height $pad_width $supply_gap

# North supply pairs stand near one sixth, one half and five sixths of the
# width, with the core clock pad at the centre for the clock trunk.
set centre [expr { $die_width / 2.0 }]
set north_pads [list \
  u_pad_vdd_n0    [expr { $die_width / 6.0 - $pad_width - $supply_gap / 2 }] \
  u_pad_vss_n0    [expr { $die_width / 6.0 + $supply_gap / 2 }] \
  u_pad_iovdd_n   [expr { $die_width / 6.0 + $pad_width + 1.5 * $supply_gap }] \
  u_pad_iovss_n   [expr { $die_width / 6.0 + 2 * $pad_width + 2.5 * $supply_gap }] \
  u_pad_vdd_n1    [expr { $centre - 2.5 * $pad_width - 2 * $supply_gap }] \
  u_pad_vss_n1    [expr { $centre - 1.5 * $pad_width - $supply_gap }] \
  u_pad_core_clk  [expr { $centre - 0.5 * $pad_width }] \
  u_pad_core_rst_n [expr { $centre + 0.5 * $pad_width }] \
  u_pad_vdd_n2    [expr { 5.0 * $die_width / 6.0 - $pad_width - $supply_gap / 2 }] \
  u_pad_vss_n2    [expr { 5.0 * $die_width / 6.0 + $supply_gap / 2 }]]
foreach {name location} $north_pads {
  place_pad -row IO_NORTH -location [format %.3f $location] $name
}

# ----------------------------------------------------------------------------
# Corners, fillers and bond pads
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

# ----------------------------------------------------------------------------
# Port shapes
# ----------------------------------------------------------------------------

# Each signal port takes its bond pad's Metal5 shape, because Metal5 is the
# top routing layer and TopMetal2 above it carries only the supply grid. The
# supply ports keep their TopMetal2 shapes.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } continue
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } { error "pad_ring: port [$bterm getName] has [llength $bpins] shapes" }
  set bpin [lindex $bpins 0]
  set boxes [$bpin getBoxes]
  if { [llength $boxes] != 1 } { error "pad_ring: port [$bterm getName] has [llength $boxes] boxes" }
  set box [lindex $boxes 0]
  set status [$bpin getPlacementStatus]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}$rect
  $bpin setPlacementStatus $status
  incr moved
}
puts "pad_ring: $moved signal ports on their bond pads' Metal5"

remove_io_rows
