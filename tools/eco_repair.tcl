# ============================================================================
# eco_repair.tcl
# Layout tool's own settings for the repair of the release 1.1 ECO
# ============================================================================

# Sourced by flow/eco/eco_layout.tcl ahead of its repair rounds, which
# otherwise keep to OpenROAD's commands.

# Price of area for a share of the period: the change is small against the
# die, so repair may spend more on it than the default of 1.2.
set_opt_config -area_per_period 20

# Setup repair changes a few cells at a time and times each change. Without
# it, the buffering step put 130 buffers on the filter product's paths for
# 0.28 ns on seven ends.
set ::eco_setup_repair_options {-few_cells}
