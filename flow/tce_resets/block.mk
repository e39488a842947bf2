# ============================================================================
# block.mk : release 1.5 reset mends, metal-only on the 1.4 top
# ============================================================================
RS_NAME    := tce_resets
RS         := $(BUILD)/tce_resets
RS_FLOW    := flow/tce_resets
RS_SRC     := $(RS)/src
RS_PATCHES := eco/counters/rtl.patch eco/counters/tb.patch eco/framing/rtl.patch eco/framing/tb.patch \
              $(wildcard eco/resets/rtl.patch eco/resets/tb.patch)
RS_SIGNOFF ?= signoff/tce_resets.toml

.PHONY: rs-src rs-synth

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The copy under $(RS_SRC) takes the patches of releases 1.1 and 1.4, then
# those of the reset mends.
RS_SRC_INPUTS := $(wildcard rtl/*.sv tb/*.sv) $(RS_PATCHES)

$(RS)/stamps/src: $(RS_SRC_INPUTS) FORCE
	$(call stamp,$(RS_SRC_INPUTS),$(RS_PATCHES))

$(RS_SRC)/patched: $(RS)/stamps/src
	rm -rf $(RS_SRC) && mkdir -p $(RS_SRC)
	cp -r rtl tb $(RS_SRC)/
	for patch in $(RS_PATCHES); do patch -d $(RS_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

rs-src: $(RS_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script and settings as the released top; the netlist is the
# reference of the equivalence check.
RS_RTL := $(patsubst rtl/%,$(RS_SRC)/rtl/%,$(filter-out rtl/tce.sv,$(TCE_RTL))) \
          $(RS_SRC)/rtl/tce_layer_counters.sv $(RS_SRC)/rtl/tce.sv

$(RS)/stamps/synth: $(RS)/stamps/src $(TCE_SDC) $(TCE_MACRO_LIBS_SS) $(TOOLS_DIR)/synth.tcl FORCE
	$(call stamp,$(RS)/stamps/src $(TCE_SDC) $(TCE_MACRO_LIBS_SS) $(TOOLS_DIR)/synth.tcl, \
	    $(LIBS_SS) $(DONT_USE) $(SYNTH_EFFORT))

$(RS)/1_synth.v: private MACRO_LIBS_SS = $(TCE_MACRO_LIBS_SS)
$(RS)/1_synth.v: $(RS)/stamps/synth $(RS_SRC)/patched
	@mkdir -p $(RS)/logs
	rm -rf $(RS)/synth && mkdir -p $(RS)/synth
	@echo "synthesis of the reset-mended $(TCE_TOP), log $(RS)/logs/1_synth.log"
	@$(call synthesize,$(TCE_TOP),$(RS_RTL),tce_tile,$(TCE_SDC),$(RS)/synth,$(RS)/logs/1_synth.log)
	$(call clean_log,$(RS)/logs/1_synth.log,$(SYNTH_LOG_FAILURES))
	cp $(RS)/synth/$(TCE_TOP).v $@

rs-synth: $(RS)/1_synth.v

include $(wildcard $(RS_FLOW)/function.mk)
