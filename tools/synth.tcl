# ============================================================================
# synth.tcl
# Synthesis of racon_top with gatesyn
# ============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC_FILE FILE_LIST [TAPS] [THREADS]

lassign $argv out_dir sdc_file file_list taps threads
if { $taps eq "" } { set taps 4 }
if { $threads eq "" } { set threads 4 }
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# The cell library goes first because it sets the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells that synthesis must not infer
# ----------------------------------------------------------------------------

# Scan flops and lockup latches are added by the flow after the floorplan,
# and clock gates, clock muxes and pads exist only where the RTL places them.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_Corner
  sg13g2_Filler*
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_slgcp_1
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $threads
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } { lappend sources $line }
}
close $list
read_rtl -top racon_top -parameter TAPS=$taps {*}$sources

link_design
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates and clock muxes stay as placed, also where their
# enable is constant, because the clock constraints name them. Pads stay
# even where nothing reads them yet, as the scan inputs before stitching.
set_dont_touch [get_cells -quiet {*u_cell}]
set_dont_touch [get_cells u_pad_*]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/racon_top.v

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

# Logic cells are counted as the size check counts them: buffers and tie
# cells aside, and pads and memories apart.
set counts [dict create logic 0 buffers 0 ties 0 registers 0 pads 0 memories 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob $master {
    sg13g2_IOPad*  { dict incr counts pads }
    RM_IHPSG13_*   { dict incr counts memories }
    sg13g2_buf_*   { dict incr counts buffers }
    sg13g2_tie*    { dict incr counts ties }
    sg13g2_dfr*    { dict incr counts registers; dict incr counts logic }
    default        { dict incr counts logic }
  }
}
set report [open $out_dir/cell_count.txt w]
puts $report "# cell count of this synthesis, written by tools/synth.tcl"
dict for {kind count} $counts { puts $report [format "%-10s %d" $kind $count] }
close $report
