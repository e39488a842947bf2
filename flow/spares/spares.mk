# ============================================================================
# spares.mk : release 1.3, spare cells in the routed levels of release 1.2
# ============================================================================
# Spare groups go into free sites of the routed tile and top of release 1.2.
# Fill is taken out only where a spare stands, and every released cell,
# net and wire stays as it is.
SP_RELEASE      := 1.3
SP_FLOW         := flow/spares
SP_TILE         := $(BUILD)/tce_tile_spares
SP_TOP          := $(BUILD)/tce_spares
SP_TILE_SIGNOFF ?= signoff/tce_tile_spares.toml
SP_TOP_SIGNOFF  ?= signoff/tce_spares.toml

# Plan of each level (Nihal-TCE Specification, Section 19)
SP_TILE_CONTROL := ^(in_select|in_|exp_|fifo_|read_position|lane_position|weight_write|tile_reset)
SP_TOP_CONTROL  := ^(u_regfile|u_sequencer|u_control|u_counters|u_feeder\.(next_|tok_|credits|queue_valid|head_slot|tail_slot|act_tready)|g_bank.*\.(first_write|bank_reset)|u_result\.(res_t|entry_valid|read_pointer|result_credit|layer_done|stream_reset))
SP_TILE_PITCH   := 14
SP_TILE_BOUND   := 18
SP_TOP_PITCH    := 35
SP_TOP_BOUND    := 35
SP_TOP_SRAM_KEEPOUT := 4
SP_TIE_LAYERS   := M2-M3

# A group that the reach check's bad case takes out of each map
SP_TILE_BAD_GROUP := spare_g005
SP_TOP_BAD_GROUP  := spare_g040

SP_KIT_LEFS := $(TECH_LEF) $(CELL_LEFS)

.PHONY: sp-tile sp-tile-views sp-tile-signoff sp-top sp-top-views sp-top-signoff sp-reach sp-reach-bad \
        sp-scan-sim sp-checks sp-leakage sp-handoff sp-handoff-check sp-chip-timing sp-pictures ci-spares

# $(call sp_stages,level,build,start,signal layers,plan arguments,macro LEFs,layout variables)
# Plan, placement, tie routing in a scratch session, and the spliced final
# database of one level
define sp_stages
$(2)/stamps/plan: $(3).def $(3).odb $(SP_FLOW)/spare_plan.py FORCE
	$$(call stamp,$(3).def $(3).odb $(SP_FLOW)/spare_plan.py $(6),$(5))

$(2)/plan.tsv: $(2)/stamps/plan
	@mkdir -p $(2)/reports $(2)/logs
	@echo "spare plan of $(1)"
	@$(PYTHON) $(SP_FLOW)/spare_plan.py --def $(3).def --lef $(SP_KIT_LEFS) $(6) $(5) \
	    --out $$@.new --report $(2)/reports/plan.rpt
	@mv $$@.new $$@

$(2)/7_placed.odb: $(2)/plan.tsv $(SP_FLOW)/spare_place.tcl
	@echo "spares of $(1) placed and tied, log $(2)/logs/7_placed.log"
	@$$(call layout,$(SP_FLOW)/spare_place.tcl,$(2)/logs/7_placed.log,FLOW_BUILD=$(2) \
	    STAGE_IN=$(3).odb PLAN=$(2)/plan.tsv STAGE_OUT=7_placed $(7))
	@grep -E '^(fill removed|tie nets)' $(2)/logs/7_placed.log

$(2)/7_tie_route.def: $(2)/7_placed.odb $(SP_FLOW)/spare_route.tcl
	@echo "tie nets of $(1) routed, log $(2)/logs/7_tie_route.log"
	@$$(call layout,$(SP_FLOW)/spare_route.tcl,$(2)/logs/7_tie_route.log,FLOW_BUILD=$(2) \
	    STAGE_IN=$(2)/7_placed.odb SIGNAL_LAYERS=$(4) TIE_LAYERS=$(SP_TIE_LAYERS) $(7))
	@grep -E '^(held nets|tie nets)' $(2)/logs/7_tie_route.log

$(2)/6_final.odb: $(2)/7_tie_route.def $(SP_FLOW)/splice_ties.py $(SP_FLOW)/spare_final.tcl
	@$(PYTHON) $(SP_FLOW)/splice_ties.py --placed $(2)/7_placed.def --routed $(2)/7_tie_route.def \
	    --out $(2)/7_spliced.def
	@$$(call layout,$(SP_FLOW)/spare_final.tcl,$(2)/logs/6_final.log,FLOW_BUILD=$(2) \
	    DEF_IN=$(2)/7_spliced.def MACRO_LEFS='$(6)' STAGE_OUT=6_final $(7))
	@grep -E '^spares' $(2)/logs/6_final.log

$(2)/spare_map_$(1).tsv: $(2)/6_final.odb $(SP_FLOW)/spare_map.tcl
	@$$(call layout,$(SP_FLOW)/spare_map.tcl,$(2)/logs/spare_map.log,STAGE_IN=$(2)/6_final.odb MAP_OUT=$$@)
endef

# ============================================================================
# Tile
# ============================================================================
sp_tile_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(SP_TILE) SDC=$(TILE_SDC) $(3))

SP_TILE_PLAN := --pitch $(SP_TILE_PITCH) --bound $(SP_TILE_BOUND) --control '$(SP_TILE_CONTROL)'

$(eval $(call sp_stages,tce_tile,$(SP_TILE),$(VT_TILE)/6_final,M2-M5,$(SP_TILE_PLAN),,SDC=$(TILE_SDC)))

$(SP_TILE)/6_final.gds: $(SP_TILE)/6_final.odb flow/lib/merge_gds.py
	@echo "GDS of $(TILE_TOP) with spares, log $(SP_TILE)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(SP_TILE)/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	    --gds $(KIT_GDS) --lyt $(KIT_LYT) --top $(TILE_TOP) --out $@ > $(SP_TILE)/logs/6_gds.log 2>&1 \
	    || { cat $(SP_TILE)/logs/6_gds.log; rm -f $@; exit 1; }

sp-tile: $(SP_TILE)/6_final.gds $(SP_TILE)/spare_map_tce_tile.tsv

# ----------------------------------------------------------------------------
# Tile views, each corner in a session of its own
# ----------------------------------------------------------------------------
SP_TILE_VIEWS := $(addprefix $(SP_TILE)/views/tce_tile,.lef .gds .v) \
                 $(foreach corner,$(TILE_CORNERS),$(SP_TILE)/views/tce_tile_$(corner).lib \
                     $(SP_TILE)/views/tce_tile_$(corner).spef)

$(SP_TILE)/views/tce_tile.lef: $(SP_TILE)/6_final.odb $(TILE_FLOW)/views.tcl
	@echo "abstract of $(TILE_TOP) with spares"
	@$(call sp_tile_layout,$(TILE_FLOW)/views.tcl,$(SP_TILE)/logs/views_lef.log,STAGE_IN=$< VIEW=lef)

$(SP_TILE)/views/tce_tile_%.lib $(SP_TILE)/views/tce_tile_%.spef: $(SP_TILE)/6_final.odb $(TILE_FLOW)/views.tcl $(TILE_SDC)
	@echo "timing view of $(TILE_TOP) with spares at $*"
	@$(call sp_tile_layout,$(TILE_FLOW)/views.tcl,$(SP_TILE)/logs/views_$*.log,STAGE_IN=$< VIEW=$*)
	@$(call clean_log,$(SP_TILE)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

$(SP_TILE)/views/tce_tile.v: $(SP_TILE)/6_final.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $(TILE_TOP) with spares"
	@$(call sp_tile_layout,flow/lib/write_netlist.tcl,$(SP_TILE)/logs/views_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

$(SP_TILE)/views/tce_tile.gds: $(SP_TILE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

sp-tile-views: $(SP_TILE_VIEWS)

sp-tile-signoff: $(SP_TILE)/6_final.gds
	signoff run $(SP_TILE_SIGNOFF) --out $(SP_TILE)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# ============================================================================
# Top
# ============================================================================
# The 1.2 top takes its spares and is timed against the views of the tile
# with spares.
SP_TOP_MACRO_LEFS    := $(KIT_DIR)/lef/fakeram_256x128.lef $(SP_TILE)/views/tce_tile.lef
SP_TOP_MACRO_LIBS_SS := $(KIT_LIB)/fakeram_256x128.lib $(SP_TILE)/views/tce_tile_ss.lib
SP_TOP_MACRO_LIBS_FF := $(KIT_LIB)/fakeram_256x128.lib $(SP_TILE)/views/tce_tile_ff.lib

sp_top_vars = SDC=$(TCE_SDC) MACRO_LEFS='$(SP_TOP_MACRO_LEFS)' MACRO_LIBS_SS='$(SP_TOP_MACRO_LIBS_SS)' \
    MACRO_LIBS_FF='$(SP_TOP_MACRO_LIBS_FF)'
sp_top_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(SP_TOP) $(sp_top_vars) $(3))

SP_TOP_PLAN := --pitch $(SP_TOP_PITCH) --bound $(SP_TOP_BOUND) --sram-keepout $(SP_TOP_SRAM_KEEPOUT) \
    --control '$(SP_TOP_CONTROL)'

$(eval $(call sp_stages,tce,$(SP_TOP),$(VT_TOP)/6_final,M2-M7,$(SP_TOP_PLAN),$(SP_TOP_MACRO_LEFS),$(sp_top_vars)))

# A macro missing from the LEFs would be drawn as an empty cell at the wrong
# origin, with only a warning, so the log is searched for it.
$(SP_TOP)/6_final.gds: $(SP_TOP)/6_final.odb $(SP_TILE)/views/tce_tile.gds $(SP_TOP_MACRO_LEFS) flow/lib/merge_gds.py
	@echo "GDS of $(TCE_TOP) with spares, log $(SP_TOP)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(SP_TOP)/6_final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SP_TOP_MACRO_LEFS) --gds $(KIT_GDS) --blocks $(SP_TILE)/views/tce_tile.gds \
	    --black-boxes fakeram_256x128 --lyt $(KIT_LYT) --top $(TCE_TOP) --out $@ > $(SP_TOP)/logs/6_gds.log 2>&1 \
	    || { cat $(SP_TOP)/logs/6_gds.log; rm -f $@; exit 1; }
	@! grep 'Macro not found' $(SP_TOP)/logs/6_gds.log || { rm -f $@; exit 1; }

sp-top: $(SP_TOP)/6_final.gds $(SP_TOP)/spare_map_tce.tsv

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# As in releases 1.1 and 1.2, the timing views take the hook eco/views,
# which times the inputs of a gate that carry one net one by one.
SP_TOP_VIEWS := $(addprefix $(SP_TOP)/views/tce,.lef .gds .v .sdc) \
                $(foreach corner,$(TCE_VIEW_CORNERS),$(SP_TOP)/views/tce_$(corner).lib $(SP_TOP)/views/tce_$(corner).spef)

$(SP_TOP)/views/tce.lef: $(SP_TOP)/6_final.odb $(TCE_FLOW)/views.tcl
	@mkdir -p $(@D)
	@echo "abstract of $(TCE_TOP) with spares"
	@$(call sp_top_layout,$(TCE_FLOW)/views.tcl,$(SP_TOP)/logs/views_lef.log,STAGE_IN=$< VIEW=lef)

$(SP_TOP)/views/tce_%.lib $(SP_TOP)/views/tce_%.spef: $(SP_TOP)/6_final.odb $(ECO_FLOW)/views.tcl \
        $(TCE_FLOW)/views.tcl $(HOOKS_DIR)/eco/views.tcl $(TCE_SDC) $(SP_TILE)/views/tce_tile_ss.lib \
        $(SP_TILE)/views/tce_tile_ff.lib
	@mkdir -p $(@D)
	@echo "timing view of $(TCE_TOP) with spares at $*"
	@$(call sp_top_layout,$(ECO_FLOW)/views.tcl,$(SP_TOP)/logs/views_$*.log,STAGE_IN=$< VIEW=$*)
	@$(call clean_log,$(SP_TOP)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

$(SP_TOP)/views/tce.v: $(SP_TOP)/6_final.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $(TCE_TOP) with spares"
	@$(call sp_top_layout,flow/lib/write_netlist.tcl,$(SP_TOP)/logs/views_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

$(SP_TOP)/views/tce.gds: $(SP_TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(SP_TOP)/views/tce.sdc: $(TCE_SDC)
	@mkdir -p $(@D)
	cp $< $@

sp-top-views: $(SP_TOP_VIEWS)

# The top's configuration reads the tile's sign-off report, so the tile is
# signed off first.
sp-top-signoff: $(SP_TOP)/6_final.gds $(SP_TOP_VIEWS) $(SP_TILE_VIEWS)
	@test -f $(SP_TILE)/signoff_full/report.json || { echo "run make sp-tile-signoff first"; exit 1; }
	signoff run $(SP_TOP_SIGNOFF) --out $(SP_TOP)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# ============================================================================
# Reach of the spares
# ============================================================================
# Each level's map against the bound of its plan. The bad case takes one
# group out of each map and must fail.
sp_reach = $(PYTHON) scripts/spare_reach.py --map $(1) --def $(2) --lef $(CELL_LEFS) --bound $(3) --level $(4)

sp-reach: $(SP_TILE)/spare_map_tce_tile.tsv $(SP_TOP)/spare_map_tce.tsv
	@$(call sp_reach,$(SP_TILE)/spare_map_tce_tile.tsv,$(SP_TILE)/6_final.def,$(SP_TILE_BOUND),tce_tile)
	@$(call sp_reach,$(SP_TOP)/spare_map_tce.tsv,$(SP_TOP)/6_final.def,$(SP_TOP_BOUND),tce)

sp-reach-bad: $(SP_TILE)/spare_map_tce_tile.tsv $(SP_TOP)/spare_map_tce.tsv
	@grep -v '	$(SP_TILE_BAD_GROUP)	' $(SP_TILE)/spare_map_tce_tile.tsv > $(SP_TILE)/spare_map_bad.tsv
	@grep -v '	$(SP_TOP_BAD_GROUP)	' $(SP_TOP)/spare_map_tce.tsv > $(SP_TOP)/spare_map_bad.tsv
	@! $(call sp_reach,$(SP_TILE)/spare_map_bad.tsv,$(SP_TILE)/6_final.def,$(SP_TILE_BOUND),tce_tile) \
	    || { echo "the tile's map without $(SP_TILE_BAD_GROUP) passed"; exit 1; }
	@! $(call sp_reach,$(SP_TOP)/spare_map_bad.tsv,$(SP_TOP)/6_final.def,$(SP_TOP_BOUND),tce) \
	    || { echo "the top's map without $(SP_TOP_BAD_GROUP) passed"; exit 1; }
	@echo "reach check failed on both maps with one group taken out, as it must"


# ============================================================================
# Beside other jobs
# ============================================================================
# The tile's spares and the top's views need only release 1.2's layouts, so
# they are built beside the sign-off of the 1.2 top. The 1.3 top's sign-off
# runs beside the own checks of release 1.3, which read only the layouts.
# Each sign-off starts once make has built its inputs, and runs outside make,
# so that no two makes judge the same stamps at once. SP_BESIDE_LAYOUTS
# names the layouts of later releases that are built in the same window.
.PHONY: sp-layouts vt-top-signoff-beside-sp sp-own sp-top-signoff-beside-own

SP_OWN := sp-reach sp-reach-bad sp-scan-sim sp-checks sp-leakage sp-handoff sp-handoff-check sp-chip-timing \
          sp-pictures

# $(call beside,sign-off command,log,make targets) runs the sign-off in the
# background and the targets meanwhile, prints the sign-off's log, and fails
# if either failed.
beside = ( $(1) ) > $(2) 2>&1 & signoff=$$!; \
    $(MAKE) --no-print-directory -k $(3); made=$$?; \
    wait $$signoff; verdict=$$?; cat $(2); test $$made -eq 0 -a $$verdict -eq 0

sp-layouts:
	$(MAKE) --no-print-directory -k sp-tile-views sp-tile-signoff sp-top-views sp-tile sp-top $(SP_BESIDE_LAYOUTS)

vt-top-signoff-beside-sp: $(VT_TOP)/6_final.gds $(VT_TOP_VIEWS) $(VT_TILE_VIEWS)
	@test -f $(VT_TILE)/signoff_full/report.json || { echo "run make vt-tile-signoff first"; exit 1; }
	@$(call beside,signoff run $(VT_TOP_SIGNOFF) --out $(VT_TOP)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS), \
	    $(VT_TOP)/logs/signoff_full.log,sp-layouts)

sp-own:
	@failed=0; \
	for target in $(SP_OWN); do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "sp-own: $$target failed"; }; \
	done; \
	test $$failed -eq 0

sp-top-signoff-beside-own: $(SP_TOP)/6_final.gds $(SP_TOP_VIEWS) $(SP_TILE_VIEWS) $(SP_TOP)/spare_map_tce.tsv \
        $(SP_TILE)/spare_map_tce_tile.tsv
	@test -f $(SP_TILE)/signoff_full/report.json || { echo "run make sp-tile-signoff first"; exit 1; }
	@$(call beside,signoff run $(SP_TOP_SIGNOFF) --out $(SP_TOP)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS), \
	    $(SP_TOP)/logs/signoff_full.log,sp-own)

include flow/spares/release.mk
