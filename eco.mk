# ============================================================================
# eco.mk
# Engineering change sources on the released design
# ============================================================================

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as released. Their copy under ECO_SRC gets every
# eco/*.patch in name order, and any hunk that does not apply exactly fails.
ECO_BUILD   ?= build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_INPUTS   = $(sort $(shell find rtl tb -type f)) $(ECO_PATCHES)

$(ECO_BUILD)/src.sha256: content-changed
	@$(call content_stamp,$(ECO_INPUTS))

$(ECO_SRC)/patched: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 -d $(ECO_SRC) --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$file || exit 1; \
	done
	echo $(ECO_PATCHES) > $@

eco-sources: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Release 1.1 bench runs on both releases
# ----------------------------------------------------------------------------

# The patched bench's new runs on the released RTL and on the patched copy.
# The section 9.2 run and each other case at the width limit must fail on
# 1.0 and pass on 1.1, and the pair at the limit (in test=floor) and the
# virus run must pass on both. The planted form then takes the patched RTL
# for 1.0 too, and the check must report it.
ECO_BENCH_JOBS ?= 3

.PHONY: eco-bench-check

eco-bench-check: eco-sources
	ECO_SRC=$(ECO_SRC) ECO_BENCH_JOBS=$(ECO_BENCH_JOBS) scripts/eco_bench_check.sh
	@if ECO_SRC=$(ECO_SRC) ECO_BENCH_JOBS=$(ECO_BENCH_JOBS) scripts/eco_bench_check.sh --planted \
	    > $(ECO_BUILD)/bench_planted.log 2>&1; then \
	  cat $(ECO_BUILD)/bench_planted.log; \
	  echo "eco-bench-check: the planted 1.0 RTL passed unreported"; exit 1; \
	fi; \
	tail -n 1 $(ECO_BUILD)/bench_planted.log; \
	echo "eco-bench-check: planted 1.0 RTL reported, as it must be"

# ----------------------------------------------------------------------------
# Sign-off function groups on the patched design
# ----------------------------------------------------------------------------

# The configuration of the patched design names eco/design.json, whose
# sources are the patched copy under build/eco/src
ECO_SIGNOFF_CONFIG  ?= signoff/racon_eco.toml
ECO_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: eco-function

eco-function: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(ECO_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco_ci
