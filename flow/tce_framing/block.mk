# ============================================================================
# block.mk : release 1.4 framing check, metal-only on the 1.3 top
# ============================================================================
FR_NAME    := tce_framing
FR         := $(BUILD)/tce_framing
FR_FLOW    := flow/tce_framing
FR_SRC     := $(FR)/src
FR_PATCHES := eco/counters/rtl.patch eco/counters/tb.patch $(wildcard eco/framing/rtl.patch eco/framing/tb.patch)
FR_SIGNOFF ?= signoff/tce_framing.toml

.PHONY: fr-src fr-synth

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The released rtl/ and tb/ stay as they are. Their copy under $(FR_SRC)
# takes the counters' patches of release 1.1 and then the framing patches.
FR_SRC_INPUTS := $(wildcard rtl/*.sv tb/*.sv) $(FR_PATCHES)

$(FR)/stamps/src: $(FR_SRC_INPUTS) FORCE
	$(call stamp,$(FR_SRC_INPUTS),$(FR_PATCHES))

$(FR_SRC)/patched: $(FR)/stamps/src
	rm -rf $(FR_SRC) && mkdir -p $(FR_SRC)
	cp -r rtl tb $(FR_SRC)/
	for patch in $(FR_PATCHES); do patch -d $(FR_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

fr-src: $(FR_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script and settings as the released top. The netlist is the
# reference of the equivalence check, and the gate change of the
# specification, Section 20, follows the same function.
FR_RTL := $(patsubst rtl/%,$(FR_SRC)/rtl/%,$(filter-out rtl/tce.sv,$(TCE_RTL))) \
          $(FR_SRC)/rtl/tce_layer_counters.sv $(FR_SRC)/rtl/tce.sv

$(FR)/stamps/synth: $(FR)/stamps/src $(TCE_SDC) $(TCE_MACRO_LIBS_SS) $(TOOLS_DIR)/synth.tcl FORCE
	$(call stamp,$(FR)/stamps/src $(TCE_SDC) $(TCE_MACRO_LIBS_SS) $(TOOLS_DIR)/synth.tcl, \
	    $(LIBS_SS) $(DONT_USE) $(SYNTH_EFFORT))

$(FR)/1_synth.v: private MACRO_LIBS_SS = $(TCE_MACRO_LIBS_SS)
$(FR)/1_synth.v: $(FR)/stamps/synth $(FR_SRC)/patched
	@mkdir -p $(FR)/logs
	rm -rf $(FR)/synth && mkdir -p $(FR)/synth
	@echo "synthesis of the framing-patched $(TCE_TOP), log $(FR)/logs/1_synth.log"
	@$(call synthesize,$(TCE_TOP),$(FR_RTL),tce_tile,$(TCE_SDC),$(FR)/synth,$(FR)/logs/1_synth.log)
	$(call clean_log,$(FR)/logs/1_synth.log,$(SYNTH_LOG_FAILURES))
	cp $(FR)/synth/$(TCE_TOP).v $@

fr-synth: $(FR)/1_synth.v
