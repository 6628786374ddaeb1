# ============================================================================
# route_overflow.tcl
# Fresh global route of a finished layout, for its overflow
# ============================================================================

# The layout is read and routed globally again with the flow's layers and
# adjustments; its wires are left as they are, and nothing is written but
# the congestion report, which the router writes only where an edge
# overflows.
read_db $::env(RACON_ODB)
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.05

set report $::env(RACON_REPORT)
file delete -force $report
global_route -congestion_iterations 50 -congestion_report_file $report -allow_congestion
puts "route_overflow: [expr { [file exists $report] ? {report written} : {no overflow} }]"
