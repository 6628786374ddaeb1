# ============================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ============================================================================

# The swap runs before the power grid is built. Each flop is rebuilt under
# its own name with the same connections, its scan enable on the net behind
# the scan_en pad, and its scan input on its own output until the chains
# are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if { $scan_en_net eq "NULL" } { error "scan_swap: the scan_en pad drives no net" }

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master] } continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  set output [[$scan_flop findITerm Q] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  incr swapped
}

global_connect
puts "scan_swap: $swapped flip-flops now scan flip-flops"

# Constraints on the pins of rebuilt flops went with them, so the
# constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
