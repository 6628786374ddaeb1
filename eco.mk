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
