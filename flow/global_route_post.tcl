# ============================================================================
# global_route_post.tcl
# Fresh global route after the repairs
# ============================================================================

# Repair routes its new cells incrementally, which left single tracks over
# capacity beside the memories. The whole design is routed again, so that
# detailed routing starts from guides with no overflow.

# The router writes its report only when something overflows, so an old
# one is removed first.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -congestion_iterations 50 -verbose -congestion_report_file $report
