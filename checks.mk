# ============================================================================
# checks.mk
# Four-state bring-up and scan shift simulations
# ============================================================================

.PHONY: four-state scan-shift

# SIM_COMMAND names the simulator; the netlist defaults to the flow's
# latest stitched one.
SCAN_NETLIST ?=

four-state:
	SIM_COMMAND="$(SIM_COMMAND)" scripts/four_state.sh

scan-shift:
	SIM_COMMAND="$(SIM_COMMAND)" python3 scripts/scan_shift.py $(SCAN_NETLIST)
