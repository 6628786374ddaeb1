# ============================================================================
# views_ports.tcl
# Worst slack at each interface port, one line a check
# ============================================================================

# The synthesizer outputs are held against synth_clk as it leaves its pad,
# without the reference pin that the functional constraints take, because a
# timing model has no internal register to refer to. Both the flat design
# and the model are timed this way.
proc racon_port_groups {} {
  return [list \
    adc_clk  input  [get_ports {adc_iq adc_data[*]}] \
    ring_clk input  [get_ports {ring_din ring_latch}] \
    ring_clk output [get_ports ring_dout] \
    synth_clk output [get_ports {synth_word[*] synth_load synth_key synth_tr synth_pa_en}]]
}

proc racon_synth_outputs_at_port {} {
  set ports [get_ports {synth_word[*] synth_load synth_key synth_tr synth_pa_en}]
  unset_output_delay $ports
  set_output_delay -clock synth_clk -max 6.4 $ports
  set_output_delay -clock synth_clk -min 0.0 $ports
}

proc racon_report_ports {file_name} {
  set file [open $file_name w]
  puts $file [join {port clock check slack} "\t"]
  foreach {clock direction ports} [racon_port_groups] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach {check side} {setup max hold min} {
        if { $direction eq "input" } {
          set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
          set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach path $paths {
          set slack [get_property $path slack]
          if { $worst eq "" || $slack < $worst } { set worst $slack }
        }
        if { $worst eq "" } { set worst none }
        puts $file [join [list $name $clock $check $worst] "\t"]
      }
    }
  }
  close $file
}

# Worst setup and hold slack of each capturing clock, sorted
proc racon_report_groups {file_name} {
  set lines {}
  foreach {check side} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set name [expr { $clock eq "" ? "unclocked" : [get_full_name $clock] }]
      lappend lines [format "%s\t%s\t%.4f" $name $check [get_property $path slack]]
    }
  }
  if { ![llength $lines] } { error "racon_report_groups: no path timed" }
  set file [open $file_name w]
  puts $file [join [lsort $lines] "\n"]
  close $file
}
