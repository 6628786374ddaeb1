# ============================================================================
# macro_place.tcl
# Memory rows, south band memories, halos and sliver blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

set macro_gap        40.0
set channel_a_height 420.0
set register_channel 60.0
set east_opening     150.0
set opening_margin   2.0
set cal_gap_extra    8.0
set log_ram_east     100.0
set log_ram_channel  120.0
set halo             8.0
set pin_side_halo    4.0
set sliver_width     60.0
set row_gap_width    100.0

# ----------------------------------------------------------------------------
# Memories by role
# ----------------------------------------------------------------------------

# Memories are found by master and wrapper name, so any TAPS from 3 to 5
# places without edits. Delay-line memories are ordered by their index.
proc find_memories {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc delay_line_index {inst} {
  regexp {dl_ram\D*(\d+)} [$inst getName] -> index
  return $index
}

set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set delay_lines [lsort -command {apply {{a b} { expr { [delay_line_index $a] - [delay_line_index $b] } }}} \
  [find_memories $two_port {dl_ram}]]
set hist_ram  [find_memories $two_port {hist_ram}]
set state_ram [find_memories $two_port {state_ram}]
set coef_ram  [find_memories RM_IHPSG13_1P_64x64_c2_bm_bist {coef_ram}]
set log_ram   [find_memories RM_IHPSG13_1P_256x64_c2_bm_bist {log_ram}]
set cal_ram   [find_memories RM_IHPSG13_1P_256x32_c2_bm_bist {cal_ram}]
set code_ram  [find_memories RM_IHPSG13_1P_256x16_c2_bm_bist {code_ram}]

foreach role {hist_ram state_ram coef_ram log_ram cal_ram code_ram} {
  if { [llength [set $role]] != 1 } { error "macro_place: expected one $role, found [llength [set $role]]" }
}
set taps [llength $delay_lines]
if { $taps < 3 || $taps > 5 } { error "macro_place: $taps delay-line memories, expected 3 to 5" }

proc width_of {inst}  { expr { [[$inst getMaster] getWidth]  / double([[ord::get_db_block] getDefUnits]) } }
proc height_of {inst} { expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits]) } }

proc place_memory {inst x y orientation} {
  set grid 0.005
  set x [expr { $grid * round($x / $grid) }]
  set y [expr { $grid * round($y / $grid) }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Every memory pin is on its south edge. Row N stands on the north core
# edge unrotated, so its pins face south into channel A. Row M is mirrored
# so that its pins face north into the same channel, and the slots of the
# two rows are aligned so that each delay-line pair shares the filter logic.
# Every signal between channel A and the south band crosses row M in one
# of its gaps or in its east opening, so the gaps take all the width that
# the opening can spare. The gap between state_ram and cal_ram is 8 um
# wider than the others: the cal_ram read bus and the configuration buses
# to the detector and the keyer cross there, and at 61 um it was the only
# gap left over capacity after global routing.
set slot_width [width_of [lindex $delay_lines 0]]
set row_m_width [expr { 3 * $slot_width + [width_of $cal_ram] }]
set spare [expr { $core_x1 - $core_x0 - $row_m_width - $east_opening - $opening_margin }]
set slot_gap [expr { max($macro_gap, ($spare - $cal_gap_extra) / 3.0) }]
set slot_x {}
set x $core_x0
for { set slot 0 } { $slot < 4 } { incr slot } {
  lappend slot_x $x
  set x [expr { $x + $slot_width + $slot_gap + ($slot == 2 ? $cal_gap_extra : 0.0) }]
}

set row_n_y [expr { $core_y1 - [height_of $hist_ram] }]
set row_m_top [expr { $row_n_y - $channel_a_height }]
set row_m_y [expr { $row_m_top - [height_of $state_ram] }]

set row_n [list [lindex $delay_lines 0] [lindex $delay_lines 1] $hist_ram $code_ram]
set row_m [list [lindex $delay_lines 2] [expr { $taps >= 4 ? [lindex $delay_lines 3] : "" }] $state_ram $cal_ram]

foreach inst $row_n x $slot_x {
  if { $inst eq "" } continue
  place_memory $inst $x [expr { $core_y1 - [height_of $inst] }] R0
}
foreach inst $row_m x $slot_x {
  if { $inst eq "" } continue
  place_memory $inst $x $row_m_y MX
}

set row_m_east [expr { [lindex $slot_x 3] + [width_of $cal_ram] }]
if { $core_x1 - $row_m_east < $east_opening } {
  error "macro_place: row M leaves [expr { $core_x1 - $row_m_east }] um at its east end"
}

# ----------------------------------------------------------------------------
# South band
# ----------------------------------------------------------------------------

# coef_ram is mirrored under the gap between the second and third delay-line
# memories of row M, below a register channel, so the coefficient bus rises
# through that gap to the filter.
set band_top [expr { $row_m_y - $register_channel }]
set gap_centre [expr { [lindex $slot_x 1] - $slot_gap / 2.0 }]
set coef_x [expr { $gap_centre - [width_of $coef_ram] / 2.0 }]
place_memory $coef_ram $coef_x [expr { $band_top - [height_of $coef_ram] }] MX

# A fifth delay-line memory fits neither row, so it stands beside coef_ram.
if { $taps == 5 } {
  set fifth [lindex $delay_lines 4]
  place_memory $fifth [expr { $coef_x + [width_of $coef_ram] + $macro_gap }] \
    [expr { $band_top - [height_of $fifth] }] MX
}

# log_ram faces south, into the band that holds the descriptor log, the
# ring and the bridge, and turns its pinless side to row M. The channel
# above it carries the buses between the east end of the band and its
# west, which overflowed a 40 um channel and, by one track, a 100 um one.
set log_x [expr { $core_x1 - $log_ram_east - [width_of $log_ram] }]
set log_top [expr { $row_m_y - $log_ram_channel }]
place_memory $log_ram $log_x [expr { $log_top - [height_of $log_ram] }] R0

foreach inst [concat $delay_lines $hist_ram $state_ram $coef_ram $log_ram $cal_ram $code_ram] {
  if { [$inst getBBox] ne "NULL" && [$inst getPlacementStatus] ne "FIRM" } {
    error "macro_place: [$inst getName] was not placed"
  }
}

# ----------------------------------------------------------------------------
# Halos and sliver blockages
# ----------------------------------------------------------------------------

set memories [concat $delay_lines $hist_ram $state_ram $coef_ram $log_ram $cal_ram $code_ram]

proc to_dbu {value} { expr { round($value * [[ord::get_db_block] getDefUnits]) } }
proc block_area {x0 y0 x1 y1} {
  if { $x1 - $x0 < 0.01 || $y1 - $y0 < 0.01 } return
  odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# The pin side keeps a thin halo so that the read registers can sit right
# at the memory pins.
foreach inst $memories {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] / double($dbu) }]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set x1 [expr { [$box xMax] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  set pins_north [expr { [$inst getOrient] eq "MX" }]
  set south [expr { $pins_north ? $halo : $pin_side_halo }]
  set north [expr { $pins_north ? $pin_side_halo : $halo }]
  block_area [expr { max($x0 - $halo, $core_x0) }] [expr { max($y0 - $south, $core_y0) }] \
             [expr { min($x1 + $halo, $core_x1) }] [expr { min($y1 + $north, $core_y1) }]

  # Slivers between a memory and the core edge
  if { $x0 - $core_x0 < $sliver_width } { block_area $core_x0 $y0 $x0 $y1 }
  if { $core_x1 - $x1 < $sliver_width } { block_area $x1 $y0 $core_x1 $y1 }
  if { $core_y1 - $y1 < $sliver_width } { block_area $x0 $y1 $x1 $core_y1 }
  if { $y0 - $core_y0 < $sliver_width } { block_area $x0 $core_y0 $x1 $y0 }
}

# Gaps between memories of a row are kept for the wires that cross the
# row, and slivers between stacked memories stay empty
foreach a $memories {
  foreach b $memories {
    if { $a eq $b } continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set gap [expr { ([$box_b xMin] - [$box_a xMax]) / double($dbu) }]
    set low  [expr { max([$box_a yMin], [$box_b yMin]) / double($dbu) }]
    set high [expr { min([$box_a yMax], [$box_b yMax]) / double($dbu) }]
    if { $gap > 0 && $gap < $row_gap_width && $high > $low } {
      block_area [expr { [$box_a xMax] / double($dbu) }] $low [expr { [$box_b xMin] / double($dbu) }] $high
    }
    set gap [expr { ([$box_b yMin] - [$box_a yMax]) / double($dbu) }]
    set low  [expr { max([$box_a xMin], [$box_b xMin]) / double($dbu) }]
    set high [expr { min([$box_a xMax], [$box_b xMax]) / double($dbu) }]
    if { $gap > 0 && $gap < $sliver_width && $high > $low } {
      block_area $low [expr { [$box_a yMax] / double($dbu) }] $high [expr { [$box_b yMin] / double($dbu) }]
    }
  }
}
