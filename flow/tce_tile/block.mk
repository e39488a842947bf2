# ============================================================================
# block.mk : tce_tile stages and targets
# ============================================================================
TILE_TOP           := tce_tile
TILE               := $(BUILD)/tce_tile
TILE_FLOW          := flow/tce_tile
TILE_RTL           := rtl/tce_pkg.sv rtl/tce_clock_gate.sv rtl/tce_tile.sv
TILE_SDC           := constraints/tce_tile.func.sdc
TILE_SCRIPTS       := $(TILE_FLOW)/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard $(HOOKS_DIR)/*.tcl)
TILE_SIGNOFF       ?= signoff/tce_tile.toml
TILE_VIEWS_OF      := $(TILE)/6_final.odb
TILE_SCAN_OUT      := scan_out
TILE_PLACED_CHAINS := $(TILE)/3_place.chains
TILE_CHAINS        := $(TILE)/4_clock.chains

# Variables of every layout session of the tile
tile_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(TILE) SDC=$(TILE_SDC) $(3))

.PHONY: tile-synth tile-floorplan tile-place tile-clock tile-grt tile-route tile-eco tile-final tile-gds \
        tile-views tile-equivalence tile-scan-sim tile-early tile-check tile-signoff ci-tile tile-clean

TILE_CORNERS := ss tt ff
TILE_VIEWS   := $(TILE)/views/tce_tile.lef $(TILE)/views/tce_tile.gds $(TILE)/views/tce_tile.v \
                $(foreach corner,$(TILE_CORNERS),$(TILE)/views/tce_tile_$(corner).lib \
                    $(TILE)/views/tce_tile_$(corner).spef)

tile-synth:     $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place:     $(TILE)/3_place.odb
tile-clock:     $(TILE)/4_clock.odb
tile-grt:       $(TILE)/5_1_grt.odb
tile-route:     $(TILE)/5_2_route.odb
tile-eco:       $(TILE)/5_3_eco.odb
tile-final:     $(TILE)/6_final.odb
tile-gds:       $(TILE)/6_final.gds
tile-views:     $(TILE_VIEWS)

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
# Floorplan, placement, clock tree, routing
# ----------------------------------------------------------------------------
# $(call tile_stage,name,previous output,script,other inputs,variables)
define tile_stage
$(TILE)/stamps/$(1): $(2) $(3) $(4) $(TILE_SCRIPTS) $(TILE_SDC) FORCE
	$$(call stamp,$(2) $(3) $(4) $(TILE_SCRIPTS) $(TILE_SDC), \
	    $$(call tile_layout,$(3),$(TILE)/logs/$(1).log,NETLIST=$(TILE)/1_synth.v STAGE_IN=$(2) $(5)))

$(TILE)/$(1).odb: $(TILE)/stamps/$(1)
	@mkdir -p $(TILE)/logs
	@echo "stage $(1) of $(TILE_TOP), log $(TILE)/logs/$(1).log"
	@$$(call tile_layout,$(3),$(TILE)/logs/$(1).log,NETLIST=$(TILE)/1_synth.v STAGE_IN=$(2) $(5))
	@$$(call clean_log,$(TILE)/logs/$(1).log,$$(LAYOUT_LOG_FAILURES))
endef

$(eval $(call tile_stage,2_floorplan,$(TILE)/1_synth.v,$(TILE_FLOW)/floorplan.tcl,$(TILE_FLOW)/pdn.tcl))
$(eval $(call tile_stage,3_place,$(TILE)/2_floorplan.odb,$(TILE_FLOW)/place.tcl))
$(eval $(call tile_stage,4_clock,$(TILE)/3_place.odb,$(TILE_FLOW)/clock.tcl))
$(eval $(call tile_stage,5_1_grt,$(TILE)/4_clock.odb,$(TILE_FLOW)/global_route.tcl))
$(eval $(call tile_stage,5_2_route,$(TILE)/5_1_grt.odb,$(TILE_FLOW)/route.tcl))
$(eval $(call tile_stage,5_3_eco,$(TILE)/5_2_route.odb,$(TILE_FLOW)/eco.tcl))
$(eval $(call tile_stage,6_final,$(TILE)/5_3_eco.odb,$(TILE_FLOW)/final.tcl))

# The placement stitches the scan chains, and the clock stage orders them
# anew by the leaves of the tree. Each writes its chain file.
$(TILE_PLACED_CHAINS): $(TILE)/3_place.odb
$(TILE_CHAINS): $(TILE)/4_clock.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(TILE)/6_final.gds: $(TILE)/6_final.odb flow/lib/merge_gds.py
	@echo "GDS of $(TILE_TOP), log $(TILE)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(TILE)/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	    --gds $(KIT_GDS) --lyt $(KIT_LYT) --top $(TILE_TOP) --out $@ > $(TILE)/logs/6_gds.log 2>&1 \
	    || { cat $(TILE)/logs/6_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Each timing view and its parasitics are written in a session of its own,
# with one corner loaded, from the routed database.
$(TILE)/stamps/views: $(TILE_VIEWS_OF) $(TILE_FLOW)/views.tcl $(TILE_SCRIPTS) $(TILE_SDC) FORCE
	$(call stamp,$(TILE_VIEWS_OF) $(TILE_FLOW)/views.tcl $(TILE_SCRIPTS) $(TILE_SDC), \
	    $(call tile_layout,$(TILE_FLOW)/views.tcl,,VIEW=))

$(TILE)/views/tce_tile.lef: $(TILE)/stamps/views
	@echo "abstract of $(TILE_TOP)"
	@$(call tile_layout,$(TILE_FLOW)/views.tcl,$(TILE)/logs/views_lef.log,STAGE_IN=$(TILE_VIEWS_OF) VIEW=lef)
	@$(call clean_log,$(TILE)/logs/views_lef.log,$(LAYOUT_LOG_FAILURES))

$(TILE)/views/tce_tile_%.lib $(TILE)/views/tce_tile_%.spef: $(TILE)/stamps/views
	@echo "timing view of $(TILE_TOP) at $*"
	@$(call tile_layout,$(TILE_FLOW)/views.tcl,$(TILE)/logs/views_$*.log,STAGE_IN=$(TILE_VIEWS_OF) VIEW=$*)
	@$(call clean_log,$(TILE)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

# Clock arrivals inside the tile, which the top's clock balance reads
$(TILE)/views/tce_tile_%.clock: $(TILE)/views/tce_tile_%.spef $(TILE_FLOW)/clock_spread.tcl
	@echo "clock spread of $(TILE_TOP) at $*"
	@$(call tile_layout,$(TILE_FLOW)/clock_spread.tcl,$(TILE)/logs/clock_spread_$*.log, \
	    STAGE_IN=$(TILE_VIEWS_OF) CORNER=$* SPEF=$< SPREAD_OUT=$@)
	@$(call clean_log,$(TILE)/logs/clock_spread_$*.log,$(LAYOUT_LOG_FAILURES))

$(TILE)/views/tce_tile.v: $(TILE)/stamps/views
	@mkdir -p $(@D)
	@echo "netlist of $(TILE_TOP)"
	@$(call tile_layout,flow/lib/write_netlist.tcl,$(TILE)/logs/views_netlist.log, \
	    STAGE_IN=$(TILE_VIEWS_OF) NETLIST_OUT=$@)

$(TILE)/views/tce_tile.gds: $(TILE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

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
# Scan shift simulation
# ----------------------------------------------------------------------------
# The hand-off netlist by default; TILE_SCAN_NETLIST names another netlist
# with the same chains.
TILE_SCAN_NETLIST ?= $(TILE)/views/tce_tile.v
TILE_SCAN_SIM     := $(TILE)/scan_sim

tile-scan-sim: $(TILE_SCAN_NETLIST) $(TILE_CHAINS) scripts/scan_shift_bench.py
	rm -rf $(TILE_SCAN_SIM) && mkdir -p $(TILE_SCAN_SIM)
	$(PYTHON) scripts/scan_shift_bench.py --top $(TILE_TOP) --chains $(TILE_CHAINS) \
	    --netlist $(TILE_SCAN_NETLIST) --models $(KIT_MODELS) --out $(TILE_SCAN_SIM)
	@echo "scan shift simulation of $(TILE_TOP), log $(TILE_SCAN_SIM)/sim.log"
	@$(call simulate_netlist,$(TILE_SCAN_SIM)/files.f,$(TILE_TOP)_scan_tb,1,$(TILE_SCAN_SIM)/sim.log)
	@grep 'scan shift:' $(TILE_SCAN_SIM)/sim.log
	@grep -q '^scan shift PASSED' $(TILE_SCAN_SIM)/sim.log || { echo "$(TILE_SCAN_SIM)/sim.log: no pass"; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tile-early: $(TILE)/3_place.odb
	signoff run $(TILE_SIGNOFF) --early $(TILE)/3_place.def --out $(TILE)/early -j $(NUM_CORES)

tile-check: $(TILE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/3_place.def --floorplan $(TILE)/2_floorplan.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) --setup $(TILE_FLOW)/setup.tcl --package rtl/tce_pkg.sv \
	    --chains $(TILE_PLACED_CHAINS)

# The whole sign-off run, outside CI, on the routed tile
tile-signoff: $(TILE)/6_final.odb $(TILE)/6_final.gds
	signoff run $(TILE_SIGNOFF) --out $(TILE)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

CI_TARGETS += ci-tile

ci-tile:
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-check
	$(MAKE) --no-print-directory tile-equivalence
	$(MAKE) --no-print-directory tile-early

tile-clean:
	rm -rf $(TILE)
