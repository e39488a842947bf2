# ============================================================================
# block.mk : release 1.1 layer counters, an ECO on the routed top
# ============================================================================
ECO_NAME    := tce_counters
ECO         := $(BUILD)/tce_counters
ECO_FLOW    := flow/tce_counters
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(wildcard eco/counters/rtl.patch eco/counters/tb.patch)
ECO_SIGNOFF ?= signoff/tce_counters.toml

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The released rtl/ and tb/ stay as they are. Their copy under $(ECO_SRC)
# takes the patches in order.
ECO_SRC_INPUTS := $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)

$(ECO)/stamps/src: $(ECO_SRC_INPUTS) FORCE
	$(call stamp,$(ECO_SRC_INPUTS),$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched
