# ============================================================================
# corner_parasitics.tcl
# The layout's extraction as each corner reads it
# ============================================================================

# Sign-off scales wire capacitance by 1.12 at the slow corner and by 0.88
# at the fast one, as flow/parasitics.tcl gives for the layout flow. The
# own timing checks read one extraction, so each corner reads a copy whose
# unit of capacitance carries its scale.
#
#   tclsh scripts/corner_parasitics.tcl CORNER EXTRACTION COPY
#       writes the corner's copy of an extraction in 1 PF
#   source scripts/corner_parasitics.tcl; racon_read_corner_spef CORNER COPY
#       reads a copy in a timer session, and stops unless its unit is the
#       corner's scale

set ::racon_cap_scale {slow 1.12 typ 1 fast 0.88}

proc racon_cap_scale {corner} {
  if { ![dict exists $::racon_cap_scale $corner] } {
    error "corner_parasitics: no capacitance scale for corner '$corner'"
  }
  return [dict get $::racon_cap_scale $corner]
}

# The unit line of a SPEF file, from its header
proc racon_spef_cap_unit {spef} {
  set file [open $spef]
  set unit ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit] } break
    if { [string match {\*D_NET*} $line] } break
  }
  close $file
  if { $unit eq "" } { error "corner_parasitics: $spef has no *C_UNIT line in PF" }
  return $unit
}

proc racon_write_corner_spef {corner spef copy} {
  set scale [racon_cap_scale $corner]
  set unit [racon_spef_cap_unit $spef]
  if { $unit != 1 } { error "corner_parasitics: $spef is in $unit PF, not in 1 PF" }
  set in [open $spef]
  set out [open $copy w]
  set done 0
  while { [gets $in line] >= 0 } {
    if { !$done && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line] } {
      set line "*C_UNIT $scale PF"
      set done 1
    }
    puts $out $line
  }
  close $in
  close $out
  if { [racon_spef_cap_unit $copy] != $scale } { error "corner_parasitics: $copy was not written at $scale PF" }
}

proc racon_read_corner_spef {corner copy} {
  set scale [racon_cap_scale $corner]
  set unit [racon_spef_cap_unit $copy]
  if { $unit != $scale } {
    error "corner_parasitics: $copy carries *C_UNIT $unit PF, and the $corner corner reads the extraction scaled by $scale"
  }
  read_spef $copy
  return $scale
}

if { [info exists argv0] && [file tail $argv0] eq [file tail [info script]] } {
  if { [llength $argv] != 3 } {
    puts stderr "usage: tclsh scripts/corner_parasitics.tcl CORNER EXTRACTION COPY"
    exit 2
  }
  if { [catch { racon_write_corner_spef {*}$argv } why] } {
    puts stderr $why
    exit 1
  }
  exit 0
}
