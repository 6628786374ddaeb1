# ============================================================================
# parasitics.tcl
# Wire and via parasitics by corner, as sign-off reads them
# ============================================================================

# Sign-off extracts the layout with the technology LEF's via resistances
# and scales wire capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one. The platform's estimates take most vias at a tenth of the LEF's
# resistance and one capacitance for every corner, so the flow saw the
# clock trees faster at the fast corner than sign-off does, and repaired
# hold at the scan inputs short of its margin. The platform's layer values
# are kept, scaled by corner, and the vias take the LEF's resistances.

set ::racon_corner_scale {slow 1.12 fast 0.88}

proc racon_platform_rc {} {
  set layers {}
  set wires {}
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c] } {
      lappend layers $layer $r $c
    } elseif { [regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c] } {
      lappend wires $kind $r $c
    }
  }
  close $file
  if { [llength $layers] == 0 || [llength $wires] != 6 } { error "parasitics: platform layer values not found" }
  return [list $layers $wires]
}

proc racon_lef_via_ohms {} {
  set vias {}
  set file [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
      set cut 0
    } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      dict set vias $layer $ohms
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
      set layer ""
      set cut 0
    }
  }
  close $file
  if { ![dict size $vias] } { error "parasitics: no cut resistance in $::env(TECH_LEF)" }
  return $vias
}

# Applied to every corner defined so far; modes.tcl calls it again once its
# scenes exist.
proc racon_set_parasitics {} {
  lassign [racon_platform_rc] layers wires
  foreach corner [sta::corners] {
    set name [$corner name]
    set scale 1.0
    foreach {suffix factor} $::racon_corner_scale {
      if { [string match *$suffix $name] } { set scale $factor }
    }
    foreach {layer r c} $layers {
      set_layer_rc -corner $name -layer $layer -resistance $r -capacitance [expr { $c * $scale }]
    }
    foreach {kind r c} $wires {
      set_wire_rc -corner $name -$kind -resistance $r -capacitance [expr { $c * $scale }]
    }
  }
  dict for {via ohms} [racon_lef_via_ohms] {
    set_layer_rc -via $via -resistance [expr { $ohms / 1000.0 }]
  }
}

racon_set_parasitics

# ----------------------------------------------------------------------------
# Extracted parasitics by corner
# ----------------------------------------------------------------------------

# One extraction serves every corner. Each corner reads a copy whose unit of
# capacitance carries its scale, as sign-off's copies do.
proc racon_read_spef {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  if { ![regexp -line {^\*C_UNIT 1 PF$} $text] } { error "parasitics: $spef has no unit of 1 PF" }
  foreach corner [sta::corners] {
    set name [$corner name]
    set scale 1.0
    set suffix ""
    foreach {corner_suffix factor} $::racon_corner_scale {
      if { [string match *$corner_suffix $name] } {
        set scale $factor
        set suffix $corner_suffix
      }
    }
    if { $suffix eq "" } {
      read_spef -corner $name $spef
      continue
    }
    set copy [file rootname $spef]_$suffix.spef
    if { ![file exists $copy] || [file mtime $copy] < [file mtime $spef] } {
      regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
      set file [open $copy w]
      puts -nonewline $file $scaled
      close $file
    }
    read_spef -corner $name $copy
  }
}
