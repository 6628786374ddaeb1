# ============================================================================
# views_abstract.tcl
# LEF abstract of the chip from the routed database
# ============================================================================

read_db $::env(RACON_ODB)
write_abstract_lef $::env(RACON_LEF)
