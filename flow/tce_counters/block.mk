# ============================================================================
# block.mk : release 1.1 layer counters, an ECO on the routed top
# ============================================================================
ECO_NAME    := tce_counters
ECO         := $(BUILD)/tce_counters
ECO_FLOW    := flow/tce_counters
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(wildcard eco/counters/rtl.patch eco/counters/tb.patch)
ECO_SIGNOFF ?= signoff/tce_counters.toml

.PHONY: eco-src eco-synth eco-layout eco-probe eco-views eco-signoff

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

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script and settings as the released top. The netlist is the
# reference for equivalence and the source of the cells that the ECO adds.
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out rtl/tce.sv,$(TCE_RTL))) \
           $(ECO_SRC)/rtl/tce_layer_counters.sv $(ECO_SRC)/rtl/tce.sv

$(ECO)/stamps/synth: $(ECO)/stamps/src $(TCE_SDC) $(TCE_MACRO_LIBS_SS) $(TOOLS_DIR)/synth.tcl FORCE
	$(call stamp,$(ECO)/stamps/src $(TCE_SDC) $(TCE_MACRO_LIBS_SS) $(TOOLS_DIR)/synth.tcl, \
	    $(LIBS_SS) $(DONT_USE) $(SYNTH_EFFORT))

$(ECO)/1_synth.v: private MACRO_LIBS_SS = $(TCE_MACRO_LIBS_SS)
$(ECO)/1_synth.v: $(ECO)/stamps/synth $(ECO_SRC)/patched
	@mkdir -p $(ECO)/logs
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	@echo "synthesis of the patched $(TCE_TOP), log $(ECO)/logs/1_synth.log"
	@$(call synthesize,$(TCE_TOP),$(ECO_RTL),tce_tile,$(TCE_SDC),$(ECO)/synth,$(ECO)/logs/1_synth.log)
	$(call clean_log,$(ECO)/logs/1_synth.log,$(SYNTH_LOG_FAILURES))
	cp $(ECO)/synth/$(TCE_TOP).v $@

eco-synth: $(ECO)/1_synth.v

# ----------------------------------------------------------------------------
# ECO on the released routed top
# ----------------------------------------------------------------------------
eco_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(ECO) SDC=$(TCE_SDC) \
    MACRO_LEFS='$(TCE_MACRO_LEFS)' MACRO_LIBS_SS='$(TCE_MACRO_LIBS_SS)' MACRO_LIBS_FF='$(TCE_MACRO_LIBS_FF)' $(3))

# The cones of every changed endpoint, from the two synthesized netlists
ECO_RELEASED_SYNTH ?= $(TCE)/1_synth.v
ECO_START          ?= $(TCE)/6_final.odb
ECO_CHAINS_IN      ?= $(TCE)/3_place.chains
ECO_PATCH_LIBS     := $(LIBS_SS) $(TCE_MACRO_LIBS_SS)

$(ECO)/patch.tcl: $(ECO_RELEASED_SYNTH) $(ECO)/1_synth.v $(ECO_FLOW)/eco_patch.py
	@mkdir -p $(ECO)/reports $(ECO)/patch_work
	$(PYTHON) $(ECO_FLOW)/eco_patch.py --released $(ECO_RELEASED_SYNTH) --patched $(ECO)/1_synth.v \
	    --liberty $(ECO_PATCH_LIBS) --work $(ECO)/patch_work --out $@.new --report $(ECO)/reports/patch.rpt
	mv $@.new $@

$(ECO)/stamps/6_eco: $(ECO_START) $(ECO_CHAINS_IN) $(ECO)/patch.tcl $(ECO_FLOW)/eco.tcl $(TCE_SCRIPTS) \
        $(TCE_SDC) $(TCE_MACRO_VIEWS) FORCE
	$(call stamp,$(ECO_START) $(ECO_CHAINS_IN) $(ECO)/patch.tcl $(ECO_FLOW)/eco.tcl $(TCE_SCRIPTS) \
	    $(TCE_SDC) $(TCE_MACRO_VIEWS),$(LIBS_SS) $(LIBS_FF) $(LAYOUT_DONT_USE))

$(ECO)/6_eco.odb: $(ECO)/stamps/6_eco
	@mkdir -p $(ECO)/logs
	@echo "ECO of $(TCE_TOP) on its routed database, log $(ECO)/logs/6_eco.log"
	@$(call eco_layout,$(ECO_FLOW)/eco.tcl,$(ECO)/logs/6_eco.log, \
	    STAGE_IN=$(ECO_START) PATCH=$(ECO)/patch.tcl CHAINS_IN=$(ECO_CHAINS_IN))
	$(call clean_log,$(ECO)/logs/6_eco.log,$(LAYOUT_LOG_FAILURES))

# The final database and DEF are written in a session of their own, as in
# the released flow, before any extraction.
$(ECO)/6_final.odb: $(ECO)/6_eco.odb $(TCE_FLOW)/final.tcl
	@echo "final database of the patched $(TCE_TOP), log $(ECO)/logs/6_final.log"
	@$(call eco_layout,$(TCE_FLOW)/final.tcl,$(ECO)/logs/6_final.log,STAGE_IN=$(ECO)/6_eco.odb)
	$(call clean_log,$(ECO)/logs/6_final.log,$(LAYOUT_LOG_FAILURES))

eco-layout: $(ECO)/6_final.odb

eco-probe:
	@mkdir -p $(ECO)/logs
	@$(call eco_layout,$(PROBE),$(ECO)/logs/probe.log,STAGE_IN=$(TCE)/6_final.odb)

# ----------------------------------------------------------------------------
# GDS and views of the patched top
# ----------------------------------------------------------------------------
ECO_VIEWS := $(addprefix $(ECO)/views/tce,.lef .gds .v .sdc) \
             $(foreach corner,$(TCE_VIEW_CORNERS),$(ECO)/views/tce_$(corner).lib $(ECO)/views/tce_$(corner).spef)

$(ECO)/6_final.gds: $(ECO)/6_final.odb $(TCE_TILE_GDS) flow/lib/merge_gds.py
	@echo "GDS of the patched $(TCE_TOP), log $(ECO)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(ECO)/6_final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(TCE_MACRO_LEFS) --gds $(KIT_GDS) --blocks $(TCE_TILE_GDS) \
	    --black-boxes fakeram_256x128 --lyt $(KIT_LYT) --top $(TCE_TOP) --out $@ > $(ECO)/logs/6_gds.log 2>&1 \
	    || { cat $(ECO)/logs/6_gds.log; rm -f $@; exit 1; }

$(ECO)/views/tce.lef: $(ECO)/6_final.odb $(TCE_FLOW)/views.tcl
	@mkdir -p $(@D)
	@echo "abstract of the patched $(TCE_TOP)"
	@$(call eco_layout,$(TCE_FLOW)/views.tcl,$(ECO)/logs/views_lef.log,STAGE_IN=$(ECO)/6_final.odb VIEW=lef)

# The timing views take the hook eco/views before the release 1.0 script.
$(ECO)/views/tce_%.lib $(ECO)/views/tce_%.spef: $(ECO)/6_final.odb $(ECO_FLOW)/views.tcl $(TCE_FLOW)/views.tcl \
        $(HOOKS_DIR)/eco/views.tcl $(TCE_SDC)
	@mkdir -p $(@D)
	@echo "timing view of the patched $(TCE_TOP) at $*"
	@$(call eco_layout,$(ECO_FLOW)/views.tcl,$(ECO)/logs/views_$*.log,STAGE_IN=$(ECO)/6_final.odb VIEW=$*)
	@$(call clean_log,$(ECO)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

$(ECO)/views/tce.v: $(ECO)/6_final.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of the patched $(TCE_TOP)"
	@$(call eco_layout,flow/lib/write_netlist.tcl,$(ECO)/logs/views_netlist.log, \
	    STAGE_IN=$(ECO)/6_final.odb NETLIST_OUT=$@)

$(ECO)/views/tce.gds: $(ECO)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO)/views/tce.sdc: $(TCE_SDC)
	@mkdir -p $(@D)
	cp $< $@

eco-views: $(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
eco-signoff: $(ECO)/6_final.odb $(ECO)/6_final.gds $(ECO_VIEWS) tile-views
	signoff run $(ECO_SIGNOFF) --out $(ECO)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

include flow/tce_counters/release.mk
