# ============================================================================
# write_sdf.tcl
# SDF of the final layout at one corner
# ============================================================================

foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
foreach lib $::env(RACON_LIBS) {
  read_liberty $lib
}
read_def $::env(RACON_DEF)

# Board loads and input slews set the pad delays. No mode is read: case
# analysis would leave the arcs that it holds out of the file.
read_sdc constraints/racon_common.sdc

if { [catch { read_spef $::env(RACON_SPEF) } why] } {
  puts "write_sdf: FAIL parasitics not read: $why"
  exit 1
}
report_parasitic_annotation -report_unannotated

write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(RACON_SDF)
puts "write_sdf: $::env(RACON_SDF) written"
