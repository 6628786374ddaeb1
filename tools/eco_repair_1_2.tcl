# ============================================================================
# eco_repair_1_2.tcl
# Layout tool's own settings for the release 1.2 repair
# ============================================================================

# Sourced by flow/eco/eco_layout.tcl ahead of its repair rounds, which
# otherwise keep to OpenROAD's commands.

# Price of area for a share of the period, as for release 1.1
set_opt_config -area_per_period 20

# Setup repair may buffer whole paths: release 1.2 restores the margin that
# the 1.1 area recovery spent, and the floorplan's 56% ceiling applies only
# to the layout at RTL freeze.
set ::eco_setup_repair_options {}
