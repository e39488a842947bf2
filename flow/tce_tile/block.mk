# ============================================================================
# block.mk : tce_tile stages and targets
# ============================================================================
TILE_TOP       := tce_tile
TILE           := $(BUILD)/tce_tile
TILE_FLOW      := flow/tce_tile
TILE_RTL       := rtl/tce_pkg.sv rtl/tce_clock_gate.sv rtl/tce_tile.sv
TILE_SDC       := constraints/tce_tile.func.sdc
TILE_SCRIPTS   := $(TILE_FLOW)/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard $(HOOKS_DIR)/*.tcl)
TILE_SIGNOFF   ?= signoff/tce_tile.toml
TILE_VIEWS_OF  := $(TILE)/3_place.odb
TILE_SCAN_OUT  := scan_out

# Variables of every layout session of the tile
tile_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(TILE) SDC=$(TILE_SDC) $(3))

.PHONY: tile-synth tile-floorplan tile-place tile-clock tile-views tile-equivalence \
        tile-early tile-check ci-tile tile-clean

tile-synth:     $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place:     $(TILE)/3_place.odb
tile-clock:     $(TILE)/4_clock.odb
tile-views:     $(TILE)/views/tce_tile.lef $(TILE)/views/tce_tile_ss.lib $(TILE)/views/tce_tile_ff.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
tile_synthesize = $(call synthesize,$(TILE_TOP),$(TILE_RTL),,$(TILE_SDC),$(TILE)/synth,$(TILE)/logs/1_synth.log)

$(TILE)/stamps/synth: $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl,$(tile_synthesize))

$(TILE)/1_synth.v: $(TILE)/stamps/synth
	@mkdir -p $(TILE)/logs
	rm -rf $(TILE)/synth && mkdir -p $(TILE)/synth
	@echo "synthesis of $(TILE_TOP), log $(TILE)/logs/1_synth.log"
	@$(tile_synthesize)
	@$(call clean_log,$(TILE)/logs/1_synth.log,$(SYNTH_LOG_FAILURES))
	cp $(TILE)/synth/$(TILE_TOP).v $@

# ----------------------------------------------------------------------------
# Floorplan, placement, clock tree
# ----------------------------------------------------------------------------
# $(call tile_stage,name,previous output,script,other scripts)
define tile_stage
$(TILE)/stamps/$(1): $(2) $(3) $(4) $(TILE_SCRIPTS) $(TILE_SDC) FORCE
	$$(call stamp,$(2) $(3) $(4) $(TILE_SCRIPTS) $(TILE_SDC), \
	    $$(call tile_layout,$(3),$(TILE)/logs/$(1).log,NETLIST=$(TILE)/1_synth.v STAGE_IN=$(2)))

$(TILE)/$(1).odb: $(TILE)/stamps/$(1)
	@mkdir -p $(TILE)/logs
	@echo "stage $(1) of $(TILE_TOP), log $(TILE)/logs/$(1).log"
	@$$(call tile_layout,$(3),$(TILE)/logs/$(1).log,NETLIST=$(TILE)/1_synth.v STAGE_IN=$(2))
	@$$(call clean_log,$(TILE)/logs/$(1).log,$$(LAYOUT_LOG_FAILURES))
endef

$(eval $(call tile_stage,2_floorplan,$(TILE)/1_synth.v,$(TILE_FLOW)/floorplan.tcl,$(TILE_FLOW)/pdn.tcl))
$(eval $(call tile_stage,3_place,$(TILE)/2_floorplan.odb,$(TILE_FLOW)/place.tcl))
$(eval $(call tile_stage,4_clock,$(TILE)/3_place.odb,$(TILE_FLOW)/clock.tcl))

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Each view is written in a session of its own, with one corner loaded,
# from the placed database until the tile is routed.
$(TILE)/stamps/views: $(TILE_VIEWS_OF) $(TILE_FLOW)/views.tcl $(TILE_SCRIPTS) $(TILE_SDC) FORCE
	$(call stamp,$(TILE_VIEWS_OF) $(TILE_FLOW)/views.tcl $(TILE_SCRIPTS) $(TILE_SDC), \
	    $(call tile_layout,$(TILE_FLOW)/views.tcl,,VIEW=))

$(TILE)/views/tce_tile.lef: $(TILE)/stamps/views
	@echo "abstract of $(TILE_TOP)"
	@$(call tile_layout,$(TILE_FLOW)/views.tcl,$(TILE)/logs/views_lef.log,STAGE_IN=$(TILE_VIEWS_OF) VIEW=lef)
	@$(call clean_log,$(TILE)/logs/views_lef.log,$(LAYOUT_LOG_FAILURES))

$(TILE)/views/tce_tile_%.lib: $(TILE)/stamps/views
	@echo "timing view of $(TILE_TOP) at $*"
	@$(call tile_layout,$(TILE_FLOW)/views.tcl,$(TILE)/logs/views_$*.log,STAGE_IN=$(TILE_VIEWS_OF) VIEW=$*)
	@$(call clean_log,$(TILE)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# The equivalence checker takes no path through a link and no input in its
# own folder, so
# it runs in the real build folder with its inputs one folder below.
TILE_EQUIVALENCE = $(realpath $(BUILD))/tce_tile/equivalence

TILE_EQUIVALENCE_INPUTS = $(TILE)/3_place.odb $(TILE)/1_synth.v $(TILE_RTL) $(EQUIVALENCE_TEMPLATE) \
                          flow/lib/write_netlist.tcl

$(TILE)/stamps/equivalence: $(TILE_EQUIVALENCE_INPUTS) FORCE
	$(call stamp,$(TILE_EQUIVALENCE_INPUTS),$(LIBS_SS) $(equivalence) $(reference))

$(TILE)/equivalence/passed: $(TILE)/stamps/equivalence
	rm -rf $(TILE)/equivalence && mkdir -p $(TILE)/equivalence/in
	@$(call tile_layout,flow/lib/write_netlist.tcl,$(TILE)/logs/equivalence_netlist.log, \
	    STAGE_IN=$(TILE)/3_place.odb NETLIST_OUT=$(TILE)/equivalence/in/netlist.v REMOVE_PORTS=$(TILE_SCAN_OUT))
	@$(call reference,$(TILE_TOP),$(TILE_RTL),$(TILE)/equivalence/in/reference.v,$(TILE_SCAN_OUT), \
	    $(TILE)/logs/equivalence_reference.log)
	cp -r $(TILE)/synth/stages $(TILE)/equivalence/in/stages
	@$(call equivalence_job,$(TILE)/equivalence/job.yaml,$(TILE_TOP),in/reference.v,in/netlist.v, \
	    in/stages,clk,scan_en: 0)
	@echo "equivalence of $(TILE_TOP), log $(TILE)/equivalence/equivalence.log"
	@$(call equivalence,$(TILE_EQUIVALENCE),job.yaml,equivalence.log)
	touch $@

tile-equivalence: $(TILE)/equivalence/passed

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tile-early: $(TILE)/3_place.odb
	signoff run $(TILE_SIGNOFF) --early $(TILE)/3_place.def --out $(TILE)/early -j $(NUM_CORES)

tile-check: $(TILE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/3_place.def --floorplan $(TILE)/2_floorplan.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) --setup $(TILE_FLOW)/setup.tcl --package rtl/tce_pkg.sv

CI_TARGETS += ci-tile

ci-tile:
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-check
	$(MAKE) --no-print-directory tile-equivalence
	$(MAKE) --no-print-directory tile-early

tile-clean:
	rm -rf $(TILE)
