# ============================================================================
# place_repair.tcl
# Setup repair on the legal placement
# ============================================================================

# Timing-driven placement leaves long nets on the arithmetic paths that only
# sizing and buffering close. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
