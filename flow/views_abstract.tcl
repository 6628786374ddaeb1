# ============================================================================
# views_abstract.tcl
# LEF abstract of the chip from the routed database
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef $::env(RACON_LEF)
