# ============================================================================
# unit_regions.tcl
# Placement regions for the units of channel A and the south band
# ============================================================================

# A signal can cross row M only through its gaps and its east opening, so
# global placement keeps each unit on the side that the plan gives it. The
# registers are assigned by their unit, and every other cell takes the side
# of the nearest assigned cell in the netlist. The regions hold for global
# placement alone and are released after it, so that later repair buffers
# place freely.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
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
# Regions
# ----------------------------------------------------------------------------

# Channel A runs between the rows, with the east ends of both rows.
set channel_a [odb::dbRegion_create $block channel_a]
$channel_a setRegionType INCLUSIVE
odb::dbBox_create $channel_a [$core xMin] $row_m_top [$core xMax] $row_n_bottom
odb::dbBox_create $channel_a $row_n_east $row_n_bottom [$core xMax] [$core yMax]
odb::dbBox_create $channel_a $row_m_east $row_m_bottom [$core xMax] $row_m_top
set channel_a_group [odb::dbGroup_create $channel_a channel_a]

set south_band [odb::dbRegion_create $block south_band]
$south_band setRegionType INCLUSIVE
odb::dbBox_create $south_band [$core xMin] [$core yMin] [$core xMax] $row_m_bottom
set south_band_group [odb::dbGroup_create $south_band south_band]

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

# Memory wrappers go with their memory: those of row N and row M face
# channel A, coef_ram, log_ram and a fifth delay-line memory the south band.
# The descriptor queue stays beside the detector that fills it, so that only
# the log_ram port crosses row M.
set channel_a_units {u_filter u_fft u_detector u_log u_lookup u_keyer hist_ram state_ram cal_ram code_ram}
set south_band_units {u_capture u_mbist u_ring u_bridge u_synth coef_ram log_ram}

set side_of [dict create]
set frontier {}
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
  dict set side_of $inst $side
  lappend frontier $inst
}

# Nearest assigned cell, by a search outward from all of them at once.
# Clock, reset and other wide nets are not followed.
while { [llength $frontier] } {
  set next {}
  foreach inst $frontier {
    set side [dict get $side_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16 } continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { [dict exists $side_of $neighbour] || ![[$neighbour getMaster] isCore] } continue
        dict set side_of $neighbour $side
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}

set members [dict create channel_a 0 south_band 0]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] || [$inst isFixed] } continue
  set side [expr { [dict exists $side_of $inst] ? [dict get $side_of $inst] : "channel_a" }]
  [set ${side}_group] addInst $inst
  dict incr members $side
}
puts "unit_regions: [dict get $members channel_a] cells held to channel A, [dict get $members south_band] to the south band"
