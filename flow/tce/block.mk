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
TCE_TILE_LIB_FF   ?= $(TCE_TILE_VIEWS)/tce_tile_ff.lib
TCE_TILE_CLOCK    ?= $(TCE_TILE_VIEWS)/tce_tile_ss.clock
TCE_MACRO_LEFS    := $(KIT_DIR)/lef/fakeram_256x128.lef $(TCE_TILE_LEF)
TCE_MACRO_LIBS_SS := $(KIT_LIB)/fakeram_256x128.lib $(TCE_TILE_LIB)
TCE_MACRO_LIBS_FF := $(KIT_LIB)/fakeram_256x128.lib $(TCE_TILE_LIB_FF)
TCE_MACRO_VIEWS   := $(TCE_MACRO_LEFS) $(sort $(TCE_MACRO_LIBS_SS) $(TCE_MACRO_LIBS_FF))

# Views for integration, each corner's written in a session of its own
TCE_VIEW_CORNERS := ss ff
TCE_VIEWS        := $(addprefix $(TCE)/views/tce,.lef .gds .v .sdc) \
                    $(foreach corner,$(TCE_VIEW_CORNERS),$(TCE)/views/tce_$(corner).lib $(TCE)/views/tce_$(corner).spef)

# Variables of every layout session of the top
tce_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(TCE) SDC=$(TCE_SDC) \
    MACRO_LEFS='$(TCE_MACRO_LEFS)' MACRO_LIBS_SS='$(TCE_MACRO_LIBS_SS)' MACRO_LIBS_FF='$(TCE_MACRO_LIBS_FF)' $(3))

.PHONY: top-synth top-floorplan top-place top-clock top-grt top-route top-eco top-final top-gds top-views top-scan-sim top-clock-check top-early top-signoff top-check ci-top top-clean

top-synth:     $(TCE)/1_synth.v
top-floorplan: $(TCE)/2_floorplan.odb
top-place:     $(TCE)/3_place.odb
top-clock:     $(TCE)/4_clock.odb
top-grt:       $(TCE)/5_1_grt.odb
top-route:     $(TCE)/5_2_route.odb
top-eco:       $(TCE)/5_4_eco.odb
top-final:     $(TCE)/6_final.odb
top-gds:       $(TCE)/6_final.gds
top-views:     $(TCE_VIEWS)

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
# Floorplan, placement, clock tree, routing
# ----------------------------------------------------------------------------
# $(call tce_stage,name,previous output,script,other inputs,variables)
define tce_stage
$(TCE)/stamps/$(1): $(2) $(3) $(4) $(TCE_SCRIPTS) $(TCE_SDC) $(TCE_MACRO_VIEWS) FORCE
	$$(call stamp,$(2) $(3) $(4) $(TCE_SCRIPTS) $(TCE_SDC) $(TCE_MACRO_VIEWS), \
	    $$(LIBS_SS) $$(LIBS_FF) $$(LAYOUT_DONT_USE) $(5))

$(TCE)/$(1).odb: $(TCE)/stamps/$(1)
	@mkdir -p $(TCE)/logs
	@echo "stage $(1) of $(TCE_TOP), log $(TCE)/logs/$(1).log"
	@$$(call tce_layout,$(3),$(TCE)/logs/$(1).log,NETLIST=$(TCE)/1_synth.v STAGE_IN=$(2) $(5))
	$$(call clean_log,$(TCE)/logs/$(1).log,$$(LAYOUT_LOG_FAILURES))
endef

$(eval $(call tce_stage,2_floorplan,$(TCE)/1_synth.v,$(TCE_FLOW)/floorplan.tcl, \
    $(TCE_FLOW)/macros.tcl $(TCE_FLOW)/pdn.tcl $(TCE_FLOW)/pins.tcl))
$(eval $(call tce_stage,3_place,$(TCE)/2_floorplan.odb,$(TCE_FLOW)/place.tcl,$(TCE_FLOW)/chains.tcl))
$(eval $(call tce_stage,4_clock,$(TCE)/3_place.odb,$(TCE_FLOW)/clock.tcl))
$(eval $(call tce_stage,5_1_grt,$(TCE)/4_clock.odb,$(TCE_FLOW)/global_route.tcl))
$(eval $(call tce_stage,5_2_route,$(TCE)/5_1_grt.odb,$(TCE_FLOW)/route.tcl))
$(eval $(call tce_stage,5_3_balance,$(TCE)/5_2_route.odb,$(TCE_FLOW)/eco.tcl, \
    $(TCE_TILE_CLOCK) $(TCE_FLOW)/clock_balance.tcl,ECO_PART=clock TILE_CLOCK=$(TCE_TILE_CLOCK)))
$(eval $(call tce_stage,5_4_eco,$(TCE)/5_3_balance.odb,$(TCE_FLOW)/eco.tcl,,ECO_PART=timing))
$(eval $(call tce_stage,6_final,$(TCE)/5_4_eco.odb,$(TCE_FLOW)/final.tcl))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The tiles' own layouts go into the top's. The SRAM has a LEF view alone
# and stays an empty cell, which sign-off takes as a black box.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TCE_TILE_GDS   ?= $(TCE_TILE_VIEWS)/tce_tile.gds

$(TCE)/6_final.gds: $(TCE)/6_final.odb $(TCE_TILE_GDS) flow/lib/merge_gds.py
	@echo "GDS of $(TCE_TOP), log $(TCE)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(TCE)/6_final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(TCE_MACRO_LEFS) --gds $(KIT_GDS) --blocks $(TCE_TILE_GDS) \
	    --black-boxes fakeram_256x128 --lyt $(KIT_LYT) --top $(TCE_TOP) --out $@ > $(TCE)/logs/6_gds.log 2>&1 \
	    || { cat $(TCE)/logs/6_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views for integration
# ----------------------------------------------------------------------------
$(TCE)/views/tce.lef: $(TCE)/6_final.odb $(TCE_FLOW)/views.tcl
	@mkdir -p $(@D)
	@echo "abstract of $(TCE_TOP)"
	@$(call tce_layout,$(TCE_FLOW)/views.tcl,$(TCE)/logs/views_lef.log,STAGE_IN=$(TCE)/6_final.odb VIEW=lef)

$(TCE)/views/tce_%.lib $(TCE)/views/tce_%.spef: $(TCE)/6_final.odb $(TCE_FLOW)/views.tcl $(TCE_SDC)
	@mkdir -p $(@D)
	@echo "timing view of $(TCE_TOP) at $*"
	@$(call tce_layout,$(TCE_FLOW)/views.tcl,$(TCE)/logs/views_$*.log,STAGE_IN=$(TCE)/6_final.odb VIEW=$*)
	@$(call clean_log,$(TCE)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

$(TCE)/views/tce.v: $(TCE)/6_final.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $(TCE_TOP)"
	@$(call tce_layout,flow/lib/write_netlist.tcl,$(TCE)/logs/views_netlist.log, \
	    STAGE_IN=$(TCE)/6_final.odb NETLIST_OUT=$@)

$(TCE)/views/tce.gds: $(TCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TCE)/views/tce.sdc: $(TCE_SDC)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The flat macro: the top's own chains, each on its clock, and the tiles'
# chains through their netlists. TCE_SCAN_NETLIST names another netlist
# with the same chains.
TCE_SCAN_NETLIST ?= $(TCE)/views/tce.v
TCE_SCAN_SIM     ?= $(TCE)/scan_sim
TCE_CHAINS       := $(TCE)/3_place.chains
TCE_TILE_NETLIST ?= $(TCE_TILE_VIEWS)/tce_tile.v
TCE_TILE_CHAINS  ?= $(BUILD)/tce_tile/4_clock.chains
TCE_SCAN_MODELS  := $(KIT_MODELS) tests/fakeram_256x128.sv

$(TCE_CHAINS): $(TCE)/3_place.odb

top-scan-sim: $(TCE_SCAN_NETLIST) $(TCE_CHAINS) $(TCE_TILE_NETLIST) $(TCE_TILE_CHAINS) scripts/scan_shift_bench.py
	rm -rf $(TCE_SCAN_SIM) && mkdir -p $(TCE_SCAN_SIM)
	$(PYTHON) scripts/scan_shift_bench.py --top $(TCE_TOP) --chains $(TCE_CHAINS) \
	    --netlist $(TCE_SCAN_NETLIST) --block tce_tile $(TCE_TILE_NETLIST) $(TCE_TILE_CHAINS) \
	    --clock clk hclk --models $(TCE_SCAN_MODELS) --out $(TCE_SCAN_SIM)
	@echo "scan shift simulation of $(TCE_TOP), log $(TCE_SCAN_SIM)/sim.log"
	@$(call simulate_netlist,$(TCE_SCAN_SIM)/files.f,$(TCE_TOP)_scan_tb,1,$(TCE_SCAN_SIM)/sim.log)
	@grep 'scan shift:' $(TCE_SCAN_SIM)/sim.log
	@grep -q '^scan shift PASSED' $(TCE_SCAN_SIM)/sim.log || { echo "$(TCE_SCAN_SIM)/sim.log: no pass"; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Insertion delay and skew of the core clock at each corner of the views
$(TCE)/reports/clock_%.rpt: $(TCE)/6_final.odb $(TCE)/views/tce_%.spef $(TCE_FLOW)/clock_report.tcl
	@echo "clock insertion and skew of $(TCE_TOP) at $*"
	@$(call tce_layout,$(TCE_FLOW)/clock_report.tcl,$(TCE)/logs/clock_report_$*.log, \
	    STAGE_IN=$(TCE)/6_final.odb CORNER=$* SPEF=$(TCE)/views/tce_$*.spef)
	@cat $@

top-clock-check: $(foreach corner,$(TCE_VIEW_CORNERS),$(TCE)/reports/clock_$(corner).rpt)

top-early: $(TCE)/3_place.odb
	signoff run $(TCE_SIGNOFF) --early $(TCE)/3_place.def --out $(TCE)/early -j $(NUM_CORES)

# The whole sign-off run of the routed top and its hand-off views. The run
# reads the tile's views at every corner, TT included.
top-signoff: $(TCE)/6_final.odb $(TCE)/6_final.gds $(TCE_VIEWS) tile-views
	signoff run $(TCE_SIGNOFF) --out $(TCE)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

top-check: $(TCE)/3_place.odb
	$(PYTHON) scripts/check_floorplan_top.py --def $(TCE)/3_place.def \
	    --plan $(TCE)/2_floorplan.plan.json --setup $(TCE_FLOW)/setup.tcl \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(TCE_MACRO_LEFS)

# The tiles are read by the views that the tile flow writes.
CI_TARGETS += ci-top

ci-top: tile-views
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check
	$(MAKE) --no-print-directory top-early

top-clean:
	rm -rf $(TCE)
