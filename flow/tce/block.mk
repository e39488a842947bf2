# ============================================================================
# block.mk : tce stages and targets
# ============================================================================
TCE_TOP       := tce
TCE           := $(BUILD)/tce
TCE_FLOW      := flow/tce
TCE_RTL       := rtl/tce_pkg.sv rtl/tce_sync.sv rtl/tce_reset_sync.sv rtl/tce_clock_gate.sv \
                 rtl/tce_sram.sv rtl/tce_priority_encoder.sv rtl/tce_regfile.sv \
                 rtl/tce_core_control.sv rtl/tce_feeder.sv rtl/tce_weight_loader.sv \
                 rtl/tce_tile.sv rtl/tce_bank.sv rtl/tce_sequencer.sv rtl/tce_result_stream.sv \
                 rtl/tce.sv
TCE_SDC       := constraints/tce.func.sdc
TCE_SHIFT_SDC := constraints/tce.shift.sdc
TCE_SCRIPTS   := $(TCE_FLOW)/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard $(HOOKS_DIR)/*.tcl)
TCE_SIGNOFF   ?= signoff/tce.toml

# The tiles are hardened blocks, read by their views
TCE_TILE_VIEWS    ?= $(BUILD)/tce_tile/views
TCE_TILE_LEF      ?= $(TCE_TILE_VIEWS)/tce_tile.lef
TCE_TILE_LIB      ?= $(TCE_TILE_VIEWS)/tce_tile_ss.lib
TCE_MACRO_LEFS    := $(KIT_DIR)/lef/fakeram_256x128.lef $(TCE_TILE_LEF)
TCE_MACRO_LIBS_SS := $(KIT_LIB)/fakeram_256x128.lib $(TCE_TILE_LIB)

# Variables of every layout session of the top
tce_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(TCE) SDC=$(TCE_SDC) \
    MACRO_LEFS='$(TCE_MACRO_LEFS)' MACRO_LIBS_SS='$(TCE_MACRO_LIBS_SS)' $(3))

.PHONY: top-synth top-floorplan top-place top-early top-check ci-top top-clean

top-synth:     $(TCE)/1_synth.v
top-floorplan: $(TCE)/2_floorplan.odb
top-place:     $(TCE)/3_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The tiles stay black boxes timed by their view.
$(TCE)/stamps/synth: $(TCE_RTL) $(TCE_SDC) $(TCE_MACRO_LIBS_SS) $(TOOLS_DIR)/synth.tcl FORCE
	$(call stamp,$(TCE_RTL) $(TCE_SDC) $(TCE_MACRO_LIBS_SS) $(TOOLS_DIR)/synth.tcl, \
	    $(LIBS_SS) $(DONT_USE) $(SYNTH_EFFORT))

$(TCE)/1_synth.v: private MACRO_LIBS_SS = $(TCE_MACRO_LIBS_SS)
$(TCE)/1_synth.v: $(TCE)/stamps/synth
	@mkdir -p $(TCE)/logs
	rm -rf $(TCE)/synth && mkdir -p $(TCE)/synth
	@echo "synthesis of $(TCE_TOP), log $(TCE)/logs/1_synth.log"
	@$(call synthesize,$(TCE_TOP),$(TCE_RTL),tce_tile,$(TCE_SDC),$(TCE)/synth,$(TCE)/logs/1_synth.log)
	$(call clean_log,$(TCE)/logs/1_synth.log,$(SYNTH_LOG_FAILURES))
	cp $(TCE)/synth/$(TCE_TOP).v $@

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
# $(call tce_stage,name,previous output,script,other scripts)
define tce_stage
$(TCE)/stamps/$(1): $(2) $(3) $(4) $(TCE_SCRIPTS) $(TCE_SDC) $(TCE_MACRO_LEFS) FORCE
	$$(call stamp,$(2) $(3) $(4) $(TCE_SCRIPTS) $(TCE_SDC) $(TCE_MACRO_LEFS), \
	    $$(LIBS_SS) $$(LAYOUT_DONT_USE) $(TCE_MACRO_LIBS_SS))

$(TCE)/$(1).odb: $(TCE)/stamps/$(1)
	@mkdir -p $(TCE)/logs
	@echo "stage $(1) of $(TCE_TOP), log $(TCE)/logs/$(1).log"
	@$$(call tce_layout,$(3),$(TCE)/logs/$(1).log,NETLIST=$(TCE)/1_synth.v STAGE_IN=$(2))
	$$(call clean_log,$(TCE)/logs/$(1).log,$$(LAYOUT_LOG_FAILURES))
endef

$(eval $(call tce_stage,2_floorplan,$(TCE)/1_synth.v,$(TCE_FLOW)/floorplan.tcl, \
    $(TCE_FLOW)/macros.tcl $(TCE_FLOW)/pdn.tcl $(TCE_FLOW)/pins.tcl))
$(eval $(call tce_stage,3_place,$(TCE)/2_floorplan.odb,$(TCE_FLOW)/place.tcl))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
top-early: $(TCE)/3_place.odb
	signoff run $(TCE_SIGNOFF) --early $(TCE)/3_place.def --out $(TCE)/early -j $(NUM_CORES)

top-check: $(TCE)/3_place.odb
	$(PYTHON) scripts/check_floorplan_top.py --def $(TCE)/3_place.def \
	    --plan $(TCE)/2_floorplan.plan.json --setup $(TCE_FLOW)/setup.tcl \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(TCE_MACRO_LEFS)

ci-top:
	$(MAKE) top-place
	$(MAKE) top-check
	$(MAKE) top-early

top-clean:
	rm -rf $(TCE)
