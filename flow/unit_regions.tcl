# ============================================================================
# unit_regions.tcl
# Placement regions on both sides of row M
# ============================================================================

# A signal crosses row M only through its gaps and its east opening, so
# global placement keeps each unit on its own side of the row. Registers
# are assigned by their unit. The unnamed logic between them takes the side
# of the register that it feeds, or else of its nearest register, and then
# moves wherever fewer nets cross. Each side has an east end of its own.
# The regions hold for global placement alone.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Rows from the placed memories
# ----------------------------------------------------------------------------

# Row N stands on the north core edge. Row M holds the mirrored memories
# that share the bottom edge of the highest mirrored one.
set row_n_bottom [$core yMax]
set row_n_east   [$core xMin]
set row_m_top    [$core yMin]
set memories {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  lappend memories $inst
  set box [$inst getBBox]
  if { [$box yMax] == [$core yMax] } {
    set row_n_bottom [expr { min($row_n_bottom, [$box yMin]) }]
    set row_n_east   [expr { max($row_n_east, [$box xMax]) }]
  } elseif { [$inst getOrient] eq "MX" && [$box yMax] > $row_m_top } {
    set row_m_top    [$box yMax]
    set row_m_bottom [$box yMin]
  }
}
set row_m_east [$core xMin]
foreach inst $memories {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" && [$box yMin] == $row_m_bottom } {
    set row_m_east [expr { max($row_m_east, [$box xMax]) }]
  }
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The wrappers of row N and row M face channel A, those of coef_ram,
# log_ram and a fifth delay-line memory the south band. The FFT and the
# descriptor queue stand in the south band: each has narrow ports and a
# large body, and channel A cannot hold them beside the filter and the
# detector. The BIST controller stands in channel A with eight of its ten
# collars, since their failing addresses would otherwise fill a row M gap.
set channel_a_units  {u_filter u_detector u_lookup u_keyer u_mbist hist_ram state_ram cal_ram code_ram}
set south_band_units {u_capture u_fft u_log u_ring u_bridge u_synth coef_ram log_ram}

set seeds {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] } continue
  if { ![regexp {^u_core[./]([a-z_]+)(?:\\?\[(\d+)\\?\])?[./]} [$inst getName] -> unit index] } continue
  if { $unit eq "dl_ram" } {
    set side [expr { $index < 4 ? "channel_a" : "south_band" }]
  } elseif { $unit in $channel_a_units } {
    set side channel_a
  } elseif { $unit in $south_band_units } {
    set side south_band
  } else {
    continue
  }
  set side_of([$inst getId]) $side
  set fixed_side([$inst getId]) 1
  lappend seeds $inst
}

# Memories count on the side that their pins face.
foreach inst $memories {
  set side [expr { [[$inst getBBox] yMin] >= $row_m_bottom ? "channel_a" : "south_band" }]
  set side_of([$inst getId]) $side
  set fixed_side([$inst getId]) 1
}

# ----------------------------------------------------------------------------
# Register that the logic feeds
# ----------------------------------------------------------------------------

# The logic ahead of a register is taken to its side first, so that
# mostly register outputs cross. What feeds no register then takes the
# side of its nearest neighbour. Clock, reset and other wide nets are not
# followed.
set wide_net 16

proc driver_cell {iterm wide_net} {
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $wide_net } { return "" }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } { return [$other getInst] }
  }
  return ""
}

set frontier [concat $seeds $memories]
while { [llength $frontier] } {
  set next {}
  foreach inst $frontier {
    set side $side_of([$inst getId])
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } continue
      set driver [driver_cell $iterm $wide_net]
      if { $driver eq "" || ![[$driver getMaster] isCore] } continue
      set id [$driver getId]
      if { [info exists side_of($id)] } continue
      set side_of($id) $side
      lappend next $driver
    }
  }
  set frontier $next
}

set frontier {}
foreach inst [$block getInsts] {
  if { [info exists side_of([$inst getId])] } { lappend frontier $inst }
}
while { [llength $frontier] } {
  set next {}
  foreach inst $frontier {
    set side $side_of([$inst getId])
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $wide_net } continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set id [$neighbour getId]
        if { [info exists side_of($id)] || ![[$neighbour getMaster] isCore] } continue
        set side_of($id) $side
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}

# ----------------------------------------------------------------------------
# Fewest crossings
# ----------------------------------------------------------------------------

# Each free cell moves to the other side when more of its nets stop
# crossing than start to. Without this the logic between a south band
# register and a channel A register splits at random, and the multipliers
# behind the coefficient registers alone took some 750 nets across.
set movable {}
set nets_of_cell [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] && ![$master isBlock] } continue
  set id [$inst getId]
  if { ![info exists side_of($id)] } { set side_of($id) channel_a }
  set cell_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $wide_net } continue
    set net_id [$net getId]
    if { ![info exists pins($net_id,channel_a)] } {
      set pins($net_id,channel_a) 0
      set pins($net_id,south_band) 0
    }
    incr pins($net_id,$side_of($id))
    lappend cell_nets $net_id
  }
  if { ![info exists fixed_side($id)] && ![$inst isFixed] } {
    lappend movable $inst
    dict set nets_of_cell $id $cell_nets
  }
}

proc crossing_count {} {
  upvar pins pins
  set count 0
  foreach key [array names pins *,channel_a] {
    set net_id [lindex [split $key ,] 0]
    if { $pins($net_id,channel_a) && $pins($net_id,south_band) } { incr count }
  }
  return $count
}
set crossings_before [crossing_count]

for { set pass 0 } { $pass < 30 } { incr pass } {
  set moves 0
  foreach inst $movable {
    set id [$inst getId]
    set here $side_of($id)
    set there [expr { $here eq "channel_a" ? "south_band" : "channel_a" }]
    set gain 0
    foreach net_id [dict get $nets_of_cell $id] {
      if { $pins($net_id,$there) } { incr gain }
      if { $pins($net_id,$here) > 1 } { incr gain -1 }
    }
    if { $gain > 0 } {
      foreach net_id [dict get $nets_of_cell $id] {
        incr pins($net_id,$here) -1
        incr pins($net_id,$there)
      }
      set side_of($id) $there
      incr moves
    }
  }
  if { $moves == 0 } break
}
puts "unit_regions: nets across row M [crossing_count], [expr { $pass + 1 }] passes from $crossings_before"

# ----------------------------------------------------------------------------
# East ends
# ----------------------------------------------------------------------------

# The ring, the bridge, the descriptor queue and the synthesizer port stand
# in the east of the south band, beside log_ram and the ring pads, and the
# lookup and the keyer in the east of channel A, as the plan has them. The
# configuration and status buses then reach channel A through the east
# opening and leave the gaps to the data path. Their logic follows their
# registers as above.
set east_units(south_band) {u_ring u_bridge u_log u_synth log_ram}
set east_units(channel_a)  {u_keyer u_lookup}

foreach inst [concat $seeds $memories] {
  set id [$inst getId]
  regexp {^u_core[./]([a-z_]+)} [$inst getName] -> unit
  set end_of($id) [expr { $unit in $east_units($side_of($id)) ? "east" : "west" }]
}

proc follow_ends {frontier wide_net direction} {
  upvar side_of side_of end_of end_of
  while { [llength $frontier] } {
    set next {}
    foreach inst $frontier {
      set id [$inst getId]
      set side $side_of($id)
      set end $end_of($id)
      foreach iterm [$inst getITerms] {
        if { $direction eq "back" && ![$iterm isInputSignal] } continue
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $wide_net } continue
        foreach other [$net getITerms] {
          if { $direction eq "back" && ![$other isOutputSignal] } continue
          set neighbour [$other getInst]
          set other_id [$neighbour getId]
          if { [info exists end_of($other_id)] || ![info exists side_of($other_id)] } continue
          if { $side_of($other_id) ne $side } continue
          set end_of($other_id) $end
          lappend next $neighbour
        }
      }
    }
    set frontier $next
  }
}
follow_ends $seeds $wide_net back
set frontier {}
foreach inst [$block getInsts] {
  if { [info exists end_of([$inst getId])] } { lappend frontier $inst }
}
follow_ends $frontier $wide_net any

# The east end of the south band is sized so that its cells fill 40% of
# what log_ram leaves. That of channel A begins at the last memory of row M.
set east_density 0.4
set dbu [$block getDefUnits]
set east_area 0.0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if { ![info exists end_of($id)] || $end_of($id) ne "east" || $side_of($id) ne "south_band" } continue
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  set east_area [expr { $east_area + ([$master isBlock] ? $area : $area / $east_density) }]
}
set band_height [expr { $row_m_bottom - [$core yMin] }]
set band_edge [expr { [$core xMax] - round($east_area / $band_height) }]

set channel_edge [$core xMin]
foreach inst $memories {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" && [$box yMin] == $row_m_bottom } {
    set channel_edge [expr { max($channel_edge, [$box xMin]) }]
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

proc add_region {name boxes} {
  upvar group group
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group($name) [odb::dbGroup_create $region $name]
}

# Channel A runs between the rows, and its east end takes in the east ends
# of both rows.
add_region channel_a [list [list [$core xMin] $row_m_top $channel_edge $row_n_bottom]]
add_region channel_a_east [list \
  [list $channel_edge $row_m_top [$core xMax] $row_n_bottom] \
  [list $row_n_east $row_n_bottom [$core xMax] [$core yMax]] \
  [list $row_m_east $row_m_bottom [$core xMax] $row_m_top]]
add_region south_band [list [list [$core xMin] [$core yMin] $band_edge $row_m_bottom]]
add_region south_band_east [list [list $band_edge [$core yMin] [$core xMax] $row_m_bottom]]
puts "unit_regions: east ends from [expr { $band_edge / double($dbu) }] um in the south band\
  and [expr { $channel_edge / double($dbu) }] um in channel A"

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

foreach name [array names group] { set members($name) 0 }
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] || [$inst isFixed] } continue
  set id [$inst getId]
  set name $side_of($id)
  if { [info exists end_of($id)] && $end_of($id) eq "east" } { append name _east }
  $group($name) addInst $inst
  incr members($name)
}
puts "unit_regions: cells held to [join [lmap name [lsort [array names members]] { list $name $members($name) }] {, }]"
