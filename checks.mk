# ============================================================================
# checks.mk
# Four-state bring-up and scan shift simulations
# ============================================================================

.PHONY: four-state scan-shift

# SIM_COMMAND names the simulator; the netlist defaults to the flow's
# latest stitched one. SOURCES_DIR holds the rtl/ and tb/ to simulate.
SCAN_NETLIST ?=
SOURCES_DIR  ?= .
CHECKS_DIR   ?= build/checks

four-state:
	SIM_COMMAND="$(SIM_COMMAND)" RACON_SOURCES=$(abspath $(SOURCES_DIR)) RACON_CHECKS_DIR=$(abspath $(CHECKS_DIR)) \
	  scripts/four_state.sh

scan-shift:
	SIM_COMMAND="$(SIM_COMMAND)" RACON_CHECKS_DIR=$(abspath $(CHECKS_DIR)) python3 scripts/scan_shift.py $(SCAN_NETLIST)
