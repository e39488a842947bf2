# ============================================================================
# block.mk : release 1.2, threshold swap on the routed levels
# ============================================================================
# The tile's routed database of release 1.0 and the top's of release 1.1
# take cells of a higher threshold class where their paths have slack.
# Nothing else moves: the swapped cells keep their places, pins and wires.
VT_RELEASE      := 1.2
VT_FLOW         := flow/vt_recovery
VT_TILE         := $(BUILD)/tce_tile_recovery
VT_TOP          := $(BUILD)/tce_recovery
VT_TILE_SIGNOFF ?= signoff/tce_tile_recovery.toml
VT_TOP_SIGNOFF  ?= signoff/tce_recovery.toml
VT_SCRIPTS      := $(VT_FLOW)/vt_swap.tcl flow/lib/common.tcl

# Setup guard band at SS, on the swap stage's own timing (Nihal-TCE
# Specification, Section 18.3)
VT_GUARD := 12

.PHONY: vt-measure vt-guard vt-tile vt-tile-views vt-tile-signoff vt-top vt-top-views vt-top-signoff vt-scan-sim vt-checks \
        vt-leakage vt-handoff vt-handoff-check vt-chip-timing vt-pictures ci-vt

# ============================================================================
# Tile
# ============================================================================
vt_tile_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(VT_TILE) SDC=$(TILE_SDC) $(3))

VT_TILE_START := $(TILE)/6_final.odb $(TILE)/6_final.spef

$(VT_TILE)/stamps/6_swap: $(VT_TILE_START) $(VT_SCRIPTS) $(TILE_SDC) FORCE
	$(call stamp,$(VT_TILE_START) $(VT_SCRIPTS) $(TILE_SDC),$(LIBS_SS) $(LIBS_FF) $(VT_GUARD))

$(VT_TILE)/6_swap.odb: $(VT_TILE)/stamps/6_swap
	@mkdir -p $(VT_TILE)/logs
	@echo "threshold swap of $(TILE_TOP), log $(VT_TILE)/logs/6_swap.log"
	@$(call vt_tile_layout,$(VT_FLOW)/vt_swap.tcl,$(VT_TILE)/logs/6_swap.log, \
	    STAGE_IN=$(TILE)/6_final.odb SPEF=$(TILE)/6_final.spef GUARD=$(VT_GUARD) STAGE_OUT=6_swap)
	@$(call clean_log,$(VT_TILE)/logs/6_swap.log,$(LAYOUT_LOG_FAILURES))
	@grep '^swaps' $(VT_TILE)/logs/6_swap.log

# Netlist, SS view and parasitics of the swapped tile, for the top's swap
# and the flat timing that follows it
VT_TILE_SWAP := $(VT_TILE)/swap

$(VT_TILE_SWAP)/views/tce_tile_ss.lib $(VT_TILE_SWAP)/views/tce_tile_ss.spef: $(VT_TILE)/6_swap.odb $(TILE_FLOW)/views.tcl
	@echo "timing view of the swapped $(TILE_TOP) at ss, before flat timing"
	@$(call layout,$(TILE_FLOW)/views.tcl,$(VT_TILE)/logs/swap_views_ss.log,FLOW_BUILD=$(VT_TILE_SWAP) \
	    SDC=$(TILE_SDC) STAGE_IN=$< VIEW=ss)
	@$(call clean_log,$(VT_TILE)/logs/swap_views_ss.log,$(LAYOUT_LOG_FAILURES))

$(VT_TILE_SWAP)/tce_tile.v: $(VT_TILE)/6_swap.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@$(call vt_tile_layout,flow/lib/write_netlist.tcl,$(VT_TILE)/logs/swap_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

# The swaps that flat timing takes back (below), applied to the swapped tile
$(VT_TILE)/6_final.odb: $(VT_TILE)/6_swap.odb $(VT_TOP)/mend/tile_back.tsv $(VT_FLOW)/vt_apply.tcl $(VT_FLOW)/vt_timing.tcl
	@$(call vt_tile_layout,$(VT_FLOW)/vt_apply.tcl,$(VT_TILE)/logs/6_final.log, \
	    STAGE_IN=$(VT_TILE)/6_swap.odb BACK=$(VT_TOP)/mend/tile_back.tsv STAGE_OUT=6_final)
	@grep '^taken back' $(VT_TILE)/logs/6_final.log
	@for corner in ss ff; do \
	  $(call vt_tile_layout,$(VT_FLOW)/vt_timing.tcl,$(VT_TILE)/logs/6_timing_$$corner.log, \
	      STAGE_IN=$@ SPEF=$(TILE)/6_final.spef CORNER=$$corner REPORT_NAME=6_final_$$corner); \
	  cat $(VT_TILE)/reports/6_final_$$corner.summary.rpt; \
	done

$(VT_TILE)/6_final.gds: $(VT_TILE)/6_final.odb flow/lib/merge_gds.py
	@echo "GDS of the swapped $(TILE_TOP), log $(VT_TILE)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(VT_TILE)/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	    --gds $(KIT_GDS) --lyt $(KIT_LYT) --top $(TILE_TOP) --out $@ > $(VT_TILE)/logs/6_gds.log 2>&1 \
	    || { cat $(VT_TILE)/logs/6_gds.log; rm -f $@; exit 1; }

vt-tile: $(VT_TILE)/6_final.gds

# ----------------------------------------------------------------------------
# Tile views, each corner in a session of its own
# ----------------------------------------------------------------------------
VT_TILE_VIEWS := $(addprefix $(VT_TILE)/views/tce_tile,.lef .gds .v) \
                 $(foreach corner,$(TILE_CORNERS),$(VT_TILE)/views/tce_tile_$(corner).lib \
                     $(VT_TILE)/views/tce_tile_$(corner).spef)

$(VT_TILE)/views/tce_tile.lef: $(VT_TILE)/6_final.odb $(TILE_FLOW)/views.tcl
	@echo "abstract of the swapped $(TILE_TOP)"
	@$(call vt_tile_layout,$(TILE_FLOW)/views.tcl,$(VT_TILE)/logs/views_lef.log,STAGE_IN=$< VIEW=lef)

$(VT_TILE)/views/tce_tile_%.lib $(VT_TILE)/views/tce_tile_%.spef: $(VT_TILE)/6_final.odb $(TILE_FLOW)/views.tcl $(TILE_SDC)
	@echo "timing view of the swapped $(TILE_TOP) at $*"
	@$(call vt_tile_layout,$(TILE_FLOW)/views.tcl,$(VT_TILE)/logs/views_$*.log,STAGE_IN=$< VIEW=$*)
	@$(call clean_log,$(VT_TILE)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

$(VT_TILE)/views/tce_tile.v: $(VT_TILE)/6_final.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of the swapped $(TILE_TOP)"
	@$(call vt_tile_layout,flow/lib/write_netlist.tcl,$(VT_TILE)/logs/views_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

$(VT_TILE)/views/tce_tile.gds: $(VT_TILE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

vt-tile-views: $(VT_TILE_VIEWS)

vt-tile-signoff: $(VT_TILE)/6_final.gds
	signoff run $(VT_TILE_SIGNOFF) --out $(VT_TILE)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# ============================================================================
# Top
# ============================================================================
# The 1.1 top is timed against the swapped tile's views.
VT_TOP_MACRO_LEFS    := $(KIT_DIR)/lef/fakeram_256x128.lef $(VT_TILE)/views/tce_tile.lef
VT_TOP_MACRO_LIBS_SS := $(KIT_LIB)/fakeram_256x128.lib $(VT_TILE)/views/tce_tile_ss.lib
VT_TOP_MACRO_LIBS_FF := $(KIT_LIB)/fakeram_256x128.lib $(VT_TILE)/views/tce_tile_ff.lib

vt_top_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(VT_TOP) SDC=$(TCE_SDC) MACRO_LEFS='$(VT_TOP_MACRO_LEFS)' \
    MACRO_LIBS_SS='$(VT_TOP_MACRO_LIBS_SS)' MACRO_LIBS_FF='$(VT_TOP_MACRO_LIBS_FF)' $(3))

VT_TOP_START := $(ECO)/6_final.odb $(ECO)/6_final.spef

VT_TOP_SWAP_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(VT_TILE_SWAP)/views/tce_tile_ss.lib

$(VT_TOP)/stamps/6_swap: $(VT_TOP_START) $(VT_SCRIPTS) $(TCE_SDC) $(VT_TOP_SWAP_LIBS) FORCE
	$(call stamp,$(VT_TOP_START) $(VT_SCRIPTS) $(TCE_SDC) $(VT_TOP_SWAP_LIBS),$(LIBS_SS) $(LIBS_FF) $(VT_GUARD))

$(VT_TOP)/6_swap.odb: $(VT_TOP)/stamps/6_swap
	@mkdir -p $(VT_TOP)/logs
	@echo "threshold swap of $(TCE_TOP), log $(VT_TOP)/logs/6_swap.log"
	@$(call vt_top_layout,$(VT_FLOW)/vt_swap.tcl,$(VT_TOP)/logs/6_swap.log, \
	    STAGE_IN=$(ECO)/6_final.odb SPEF=$(ECO)/6_final.spef GUARD=$(VT_GUARD) STAGE_OUT=6_swap \
	    MACRO_LIBS_SS='$(VT_TOP_SWAP_LIBS)')
	@$(call clean_log,$(VT_TOP)/logs/6_swap.log,$(LAYOUT_LOG_FAILURES))
	@grep '^swaps' $(VT_TOP)/logs/6_swap.log

VT_TOP_SWAP := $(VT_TOP)/swap

$(VT_TOP_SWAP)/views/tce_ss.spef: $(VT_TOP)/6_swap.odb $(ECO_FLOW)/views.tcl $(TCE_FLOW)/views.tcl \
        $(HOOKS_DIR)/eco/views.tcl
	@echo "parasitics of the swapped $(TCE_TOP), before flat timing"
	@$(call vt_top_layout,$(ECO_FLOW)/views.tcl,$(VT_TOP)/logs/swap_views_ss.log,FLOW_BUILD=$(VT_TOP_SWAP) \
	    MACRO_LIBS_SS='$(VT_TOP_SWAP_LIBS)' STAGE_IN=$< VIEW=ss)
	@$(call clean_log,$(VT_TOP)/logs/swap_views_ss.log,$(LAYOUT_LOG_FAILURES))

$(VT_TOP_SWAP)/tce.v: $(VT_TOP)/6_swap.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@$(call vt_top_layout,flow/lib/write_netlist.tcl,$(VT_TOP)/logs/swap_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The flat macro at SS, as the own flat timing check reads it, takes back
# the swaps on every path under the guard band. A tile cell goes back in
# the tile's layout, so in all 16 copies.
VT_MEND := $(VT_TOP)/mend

$(VT_MEND)/tile_back.tsv $(VT_MEND)/top_back.tsv: $(VT_TILE_SWAP)/tce_tile.v $(VT_TILE_SWAP)/views/tce_tile_ss.spef \
        $(VT_TOP_SWAP)/tce.v $(VT_TOP_SWAP)/views/tce_ss.spef $(VT_FLOW)/vt_mend.tcl scripts/flat_design.tcl $(TCE_SDC)
	@mkdir -p $(VT_MEND)
	@echo "flat timing of the swapped macro, log $(VT_MEND)/mend.log"
	@$(call check_layout,$(VT_FLOW)/vt_mend.tcl,$(VT_MEND)/mend.log,$(VT_MEND)/result.txt, \
	    TOP_NETLIST=$(VT_TOP_SWAP)/tce.v TILE_NETLIST=$(VT_TILE_SWAP)/tce_tile.v \
	    TOP_SPEF=$(VT_TOP_SWAP)/views/tce_ss.spef TILE_SPEF=$(VT_TILE_SWAP)/views/tce_tile_ss.spef \
	    MACRO_LIBS=$(SRAM_LIB) SDC=$(TCE_SDC) GUARD=$(VT_GUARD) \
	    TILE_SWAPS=$(VT_TILE)/reports/vt.swaps.tsv TOP_SWAPS=$(VT_TOP)/reports/vt.swaps.tsv \
	    TILE_BACK=$(VT_MEND)/tile_back.tsv TOP_BACK=$(VT_MEND)/top_back.tsv)

$(VT_TOP)/6_final.odb: $(VT_TOP)/6_swap.odb $(VT_MEND)/top_back.tsv $(VT_FLOW)/vt_apply.tcl $(VT_FLOW)/vt_timing.tcl $(VT_TILE)/views/tce_tile_ss.lib \
        $(VT_TILE)/views/tce_tile_ff.lib
	@$(call vt_top_layout,$(VT_FLOW)/vt_apply.tcl,$(VT_TOP)/logs/6_final.log, \
	    STAGE_IN=$(VT_TOP)/6_swap.odb BACK=$(VT_MEND)/top_back.tsv STAGE_OUT=6_final)
	@grep '^taken back' $(VT_TOP)/logs/6_final.log
	@for corner in ss ff; do \
	  $(call vt_top_layout,$(VT_FLOW)/vt_timing.tcl,$(VT_TOP)/logs/6_timing_$$corner.log, \
	      STAGE_IN=$@ SPEF=$(ECO)/6_final.spef CORNER=$$corner REPORT_NAME=6_final_$$corner); \
	  cat $(VT_TOP)/reports/6_final_$$corner.summary.rpt; \
	done

# A macro missing from the LEFs would be drawn as an empty cell at the wrong
# origin, with only a warning, so the log is searched for it.
$(VT_TOP)/6_final.gds: $(VT_TOP)/6_final.odb $(VT_TILE)/views/tce_tile.gds $(VT_TOP_MACRO_LEFS) flow/lib/merge_gds.py
	@echo "GDS of the swapped $(TCE_TOP), log $(VT_TOP)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(VT_TOP)/6_final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(VT_TOP_MACRO_LEFS) --gds $(KIT_GDS) --blocks $(VT_TILE)/views/tce_tile.gds \
	    --black-boxes fakeram_256x128 --lyt $(KIT_LYT) --top $(TCE_TOP) --out $@ > $(VT_TOP)/logs/6_gds.log 2>&1 \
	    || { cat $(VT_TOP)/logs/6_gds.log; rm -f $@; exit 1; }
	@! grep 'Macro not found' $(VT_TOP)/logs/6_gds.log || { rm -f $@; exit 1; }

vt-top: $(VT_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# As in release 1.1, the timing views take the hook eco/views, which times
# the inputs of a gate that carry one net one by one.
VT_TOP_VIEWS := $(addprefix $(VT_TOP)/views/tce,.lef .gds .v .sdc) \
                $(foreach corner,$(TCE_VIEW_CORNERS),$(VT_TOP)/views/tce_$(corner).lib $(VT_TOP)/views/tce_$(corner).spef)

$(VT_TOP)/views/tce.lef: $(VT_TOP)/6_final.odb $(TCE_FLOW)/views.tcl
	@mkdir -p $(@D)
	@echo "abstract of the swapped $(TCE_TOP)"
	@$(call vt_top_layout,$(TCE_FLOW)/views.tcl,$(VT_TOP)/logs/views_lef.log,STAGE_IN=$< VIEW=lef)

$(VT_TOP)/views/tce_%.lib $(VT_TOP)/views/tce_%.spef: $(VT_TOP)/6_final.odb $(ECO_FLOW)/views.tcl \
        $(TCE_FLOW)/views.tcl $(HOOKS_DIR)/eco/views.tcl $(TCE_SDC)
	@mkdir -p $(@D)
	@echo "timing view of the swapped $(TCE_TOP) at $*"
	@$(call vt_top_layout,$(ECO_FLOW)/views.tcl,$(VT_TOP)/logs/views_$*.log,STAGE_IN=$< VIEW=$*)
	@$(call clean_log,$(VT_TOP)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

$(VT_TOP)/views/tce.v: $(VT_TOP)/6_final.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of the swapped $(TCE_TOP)"
	@$(call vt_top_layout,flow/lib/write_netlist.tcl,$(VT_TOP)/logs/views_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

$(VT_TOP)/views/tce.gds: $(VT_TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VT_TOP)/views/tce.sdc: $(TCE_SDC)
	@mkdir -p $(@D)
	cp $< $@

vt-top-views: $(VT_TOP_VIEWS)

# The top's configuration reads the swapped tile's sign-off report, so the
# tile is signed off first.
vt-top-signoff: $(VT_TOP)/6_final.gds $(VT_TOP_VIEWS) $(VT_TILE_VIEWS)
	@test -f $(VT_TILE)/signoff_full/report.json || { echo "run make vt-tile-signoff first"; exit 1; }
	signoff run $(VT_TOP_SIGNOFF) --out $(VT_TOP)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# ============================================================================
# Starting point
# ============================================================================
# Slack through every cell of release 1.1 before any swap: the tile alone,
# and the top against the tile views of release 1.0.
VT_MEASURE := $(BUILD)/vt_measure

vt-measure: $(TILE)/6_final.odb $(ECO)/6_final.odb $(TCE_MACRO_LIBS_SS)
	@mkdir -p $(VT_MEASURE)/tile $(VT_MEASURE)/top
	@$(call layout,$(VT_FLOW)/vt_swap.tcl,$(VT_MEASURE)/tile/measure.log,FLOW_BUILD=$(VT_MEASURE)/tile \
	    SDC=$(TILE_SDC) STAGE_IN=$(TILE)/6_final.odb SPEF=$(TILE)/6_final.spef GUARD=$(VT_GUARD) TASK=measure)
	@$(call layout,$(VT_FLOW)/vt_swap.tcl,$(VT_MEASURE)/top/measure.log,FLOW_BUILD=$(VT_MEASURE)/top \
	    SDC=$(TCE_SDC) MACRO_LIBS_SS='$(TCE_MACRO_LIBS_SS)' STAGE_IN=$(ECO)/6_final.odb SPEF=$(ECO)/6_final.spef \
	    GUARD=$(VT_GUARD) TASK=measure)
	@grep -h '^start' $(VT_MEASURE)/tile/measure.log $(VT_MEASURE)/top/measure.log
	$(PYTHON) $(VT_FLOW)/slack_histogram.py --level tce_tile $(VT_MEASURE)/tile/reports/vt.cells.tsv
	$(PYTHON) $(VT_FLOW)/slack_histogram.py --level tce $(VT_MEASURE)/top/reports/vt.cells.tsv

# Stage timing against sign-off's on the layouts of releases 1.0 and 1.1,
# from which the guard band is derived
vt-guard: vt-measure
	$(PYTHON) $(VT_FLOW)/compare_slack.py --level tce_tile --stage $(VT_MEASURE)/tile/reports/vt.endpoints_before.tsv \
	    --signoff $(TILE)/signoff_full/timing/func/SS/sta.tsv
	$(PYTHON) $(VT_FLOW)/compare_slack.py --level tce --stage $(VT_MEASURE)/top/reports/vt.endpoints_before.tsv \
	    --signoff $(ECO)/signoff_full/timing/func/SS/sta.tsv

# ============================================================================
# Beside release 1.1
# ============================================================================
# The tile's swap needs only release 1.0, so it runs beside the 1.1 ECO of
# the top, and its sign-off beside the ECO's.
.PHONY: vt-tile-swap eco-views-beside-vt eco-signoff-beside-vt

vt-tile-swap: $(VT_TILE_SWAP)/views/tce_tile_ss.lib $(VT_TILE_SWAP)/tce_tile.v

eco-views-beside-vt:
	$(MAKE) --no-print-directory -j 2 eco-views vt-tile-swap

eco-signoff-beside-vt:
	$(MAKE) --no-print-directory -j 2 eco-signoff vt-tile-signoff

include flow/vt_recovery/release.mk
