# ============================================================================
# global_route_pre.tcl
# Routing layers, capacity adjustments and modes for repair
# ============================================================================

# Every signal that crosses row M uses a gap or the east opening on Metal2
# and Metal4, so the layers keep most of their tracks. On the placed
# design, 0.65 on Metal2 left over 1,100 gcell edges short at the gaps,
# 0.3, 0.3, 0.15 and 0.15 left 32 beside log_ram after repair, and 0.2,
# 0.2, 0.1 and 0.1 left three there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.05

source [file join [file dirname [info script]] modes.tcl]
add_memory_hold_margin
