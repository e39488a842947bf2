# ============================================================================
# release.mk : release 1.5 layout, views, checks and hand-off
# ============================================================================
# The reset mends are wired on spares of the routed 1.4 top, with the
# change script of release 1.4. Cells, fill and every wire of nets that the
# change leaves alone stay as they are; the tile and its views are those of
# release 1.3.
RS_RELEASE      := 1.5
RS_START        := $(FR)/6_final
RS_CHAINS_IN    := $(FR)/6_final.chains
RS_GATES        := eco/resets/gates.tsv
RS_MOVES        := eco/resets/moves.tsv
RS_LAYERS       := M2-M6
RS_CLOCK_LAYERS := M4-M6
RS_CHAIN_LIMIT  := 320

.PHONY: rs-layout rs-top rs-views rs-signoff

rs_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(RS) $(sp_top_vars) $(3))

# ----------------------------------------------------------------------------
# Change, route of the touched nets, final database
# ----------------------------------------------------------------------------
RS_CHANGE_INPUTS := $(RS_START).odb $(RS_CHAINS_IN) $(RS_GATES) $(RS_MOVES) $(FR_FLOW)/fr_change.tcl \
                    $(FR_FLOW)/fr_route.tcl $(FR_FLOW)/fr_splice.py $(SP_FLOW)/spare_final.tcl $(SP_TOP_MACRO_LEFS)

$(RS)/stamps/change: $(RS_CHANGE_INPUTS) FORCE
	$(call stamp,$(RS_CHANGE_INPUTS),$(RS_LAYERS) $(RS_CLOCK_LAYERS) $(RS_CHAIN_LIMIT))

$(RS)/6_final.odb: $(RS)/stamps/change
	@mkdir -p $(RS)/logs $(RS)/reports
	@echo "reset mends wired on spares of $(TCE_TOP), log $(RS)/logs/7_changed.log"
	@$(call rs_layout,$(FR_FLOW)/fr_change.tcl,$(RS)/logs/7_changed.log,STAGE_IN=$(RS_START).odb \
	    GATES=$(RS_GATES) MOVES=$(RS_MOVES) CHAINS_IN=$(RS_CHAINS_IN) CHAIN_LIMIT=$(RS_CHAIN_LIMIT) \
	    NEW_NET_PREFIX=rs_ STAGE_OUT=7_changed)
	@grep -E '^(scan|touched nets|tie nets cleared|spares used)' $(RS)/logs/7_changed.log
	@echo "touched nets routed, log $(RS)/logs/7_change_route.log"
	@$(call rs_layout,$(FR_FLOW)/fr_route.tcl,$(RS)/logs/7_change_route.log,STAGE_IN=$(RS)/7_changed.odb \
	    TOUCHED=$(RS)/touched_nets.txt CHANGE_LAYERS=$(RS_LAYERS) CHANGE_CLOCK_LAYERS=$(RS_CLOCK_LAYERS))
	@grep -E '^(held nets|touched nets)' $(RS)/logs/7_change_route.log
	@$(PYTHON) $(FR_FLOW)/fr_splice.py --changed $(RS)/7_changed.def --routed $(RS)/7_change_route.def \
	    --nets $(RS)/touched_nets.txt --out $(RS)/7_spliced.def
	@$(call rs_layout,$(SP_FLOW)/spare_final.tcl,$(RS)/logs/6_final.log,DEF_IN=$(RS)/7_spliced.def \
	    MACRO_LEFS='$(SP_TOP_MACRO_LEFS)' STAGE_OUT=6_final)
	@grep -E '^spares' $(RS)/logs/6_final.log

$(RS)/6_final.def: $(RS)/6_final.odb ;
$(RS)/6_final.chains: $(RS)/6_final.odb ;

$(RS)/spare_map_tce.tsv: $(RS)/6_final.odb $(FR_FLOW)/fr_map.tcl
	@$(call rs_layout,$(FR_FLOW)/fr_map.tcl,$(RS)/logs/spare_map.log,STAGE_IN=$(RS)/6_final.odb MAP_OUT=$@)
	@grep '^spare map' $(RS)/logs/spare_map.log

# A macro missing from the LEFs would be drawn as an empty cell at the wrong
# origin, with only a warning, so the log is searched for it.
$(RS)/6_final.gds: $(RS)/6_final.odb $(SP_TILE)/views/tce_tile.gds $(SP_TOP_MACRO_LEFS) flow/lib/merge_gds.py
	@echo "GDS of $(TCE_TOP) with the reset mends, log $(RS)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(RS)/6_final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SP_TOP_MACRO_LEFS) --gds $(KIT_GDS) --blocks $(SP_TILE)/views/tce_tile.gds \
	    --black-boxes fakeram_256x128 --lyt $(KIT_LYT) --top $(TCE_TOP) --out $@ > $(RS)/logs/6_gds.log 2>&1 \
	    || { cat $(RS)/logs/6_gds.log; rm -f $@; exit 1; }
	@! grep 'Macro not found' $(RS)/logs/6_gds.log || { rm -f $@; exit 1; }

rs-layout: $(RS)/6_final.odb
rs-top: $(RS)/6_final.gds $(RS)/spare_map_tce.tsv

# ----------------------------------------------------------------------------
# Views, each corner in a session of its own
# ----------------------------------------------------------------------------
RS_VIEWS := $(addprefix $(RS)/views/tce,.lef .gds .v .sdc) \
            $(foreach corner,$(TCE_VIEW_CORNERS),$(RS)/views/tce_$(corner).lib $(RS)/views/tce_$(corner).spef)

$(RS)/views/tce.lef: $(RS)/6_final.odb $(TCE_FLOW)/views.tcl
	@mkdir -p $(@D)
	@echo "abstract of $(TCE_TOP) with the reset mends"
	@$(call rs_layout,$(TCE_FLOW)/views.tcl,$(RS)/logs/views_lef.log,STAGE_IN=$< VIEW=lef)

$(RS)/views/tce_%.lib $(RS)/views/tce_%.spef: $(RS)/6_final.odb $(ECO_FLOW)/views.tcl \
        $(TCE_FLOW)/views.tcl $(HOOKS_DIR)/eco/views.tcl $(TCE_SDC) $(SP_TILE)/views/tce_tile_ss.lib \
        $(SP_TILE)/views/tce_tile_ff.lib
	@mkdir -p $(@D)
	@echo "timing view of $(TCE_TOP) with the reset mends at $*"
	@$(call rs_layout,$(ECO_FLOW)/views.tcl,$(RS)/logs/views_$*.log,STAGE_IN=$< VIEW=$*)
	@$(call clean_log,$(RS)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

$(RS)/views/tce.v: $(RS)/6_final.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $(TCE_TOP) with the reset mends"
	@$(call rs_layout,flow/lib/write_netlist.tcl,$(RS)/logs/views_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

$(RS)/views/tce.gds: $(RS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(RS)/views/tce.sdc: $(TCE_SDC)
	@mkdir -p $(@D)
	cp $< $@

rs-views: $(RS_VIEWS)

# The configuration reads the 1.3 tile's sign-off report.
rs-signoff: $(RS)/6_final.gds $(RS_VIEWS) $(SP_TILE_VIEWS) $(RS)/1_synth.v $(RS_SRC)/patched
	@test -f $(SP_TILE)/signoff_full/report.json || { echo "run make sp-tile-signoff first"; exit 1; }
	signoff run $(RS_SIGNOFF) --out $(RS)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# ============================================================================
# Own checks
# ============================================================================
# Function and testbench are those of release 1.4 with the reset patches.
# The reset check runs on the resynthesized netlist.
RS_CHECKS := $(RS)/checks
RS_BENCH  := $(RS_SRC)/tb/tce_tb.sv

.PHONY: rs-checks rs-scan-sim rs-reach rs-power-share rs-power-bound rs-handoff rs-handoff-check \
        rs-chip-timing rs-pictures rs-slack-change ci-resets

rs-checks: $(RS_VIEWS) $(SP_TILE_VIEWS) $(RS)/1_synth.v $(TILE)/1_synth.v $(RS_SRC)/patched
	$(MAKE) --no-print-directory checks CHECKS=$(RS_CHECKS) CHECKS_TOP_BUILD=$(RS) CHECKS_TILE_BUILD=$(SP_TILE) \
	    CHECKS_BENCH=$(RS_BENCH) CHECKS_PACKAGE=$(RS_SRC)/rtl/tce_pkg.sv \
	    CHECKS_RESET_RTL='$(strip $(RS_RTL))' CHECKS_RESET_TOP_NETLIST=$(RS)/1_synth.v \
	    CHECKS_RESET_TILE_NETLIST=$(TILE)/1_synth.v

# ----------------------------------------------------------------------------
# Scan shift simulation on the changed netlist
# ----------------------------------------------------------------------------
rs-scan-sim: $(RS)/views/tce.v $(SP_TILE)/views/tce_tile.v $(RS)/6_final.chains
	$(MAKE) --no-print-directory top-scan-sim TCE_SCAN_NETLIST=$(RS)/views/tce.v TCE_CHAINS=$(RS)/6_final.chains \
	    TCE_TILE_NETLIST=$(SP_TILE)/views/tce_tile.v TCE_SCAN_SIM=$(RS)/scan_sim

# ----------------------------------------------------------------------------
# Reach of the spares left
# ----------------------------------------------------------------------------
# As for release 1.4: the figures go to a report, and the target fails only
# where the check gave none.
$(RS)/spare_map_left.tsv: $(RS)/spare_map_tce.tsv
	awk -F'\t' 'NR == 1 || $$8 == "tied"' $< > $@

rs-reach: $(RS)/spare_map_left.tsv
	@mkdir -p $(RS)/reports
	@$(call sp_reach,$(RS)/spare_map_left.tsv,$(RS)/6_final.def,$(SP_TOP_BOUND),tce) > $(RS)/reports/reach_left.rpt; \
	    cat $(RS)/reports/reach_left.rpt; \
	    test $$(grep -cE '^reach tce +[a-z0-9]+ +[0-9]+ spares, worst' $(RS)/reports/reach_left.rpt) -eq 9 \
	    && grep -qE '^reach tce +[0-9]+ standard cells, (pass|fail)$$' $(RS)/reports/reach_left.rpt \
	    || { echo "rs-reach: the reach check gave no figures"; exit 1; }

# ----------------------------------------------------------------------------
# Power share of the change
# ----------------------------------------------------------------------------
# The share is bounded from the extraction of both layouts as for release
# 1.4, and the full-load run of the own checks must stay within release
# 1.4's figure plus that share. The two reset nets and the tie nets hold
# in function; every other touched net is taken to switch once a cycle.
RS_SHARE_SETTINGS := --vdd 0.7 --clock '^clknet_.*_hclk$$|^fr_hclk$$=0.4' --clock '^clknet_.*_clk$$=1.0' \
    --domain '^(rs_busy|fr_busy|fr_fresh|fr_stale|fr_hold|fr_framing_h|net16220)=0.4' --domain '.=1.0' \
    --static '^(_05694_|net16220|spare_)' --activity 1.0 --coupled 0.5 --neighbour-ghz 1.0 --pin-ff 0.6 \
    --leakage-uw 0.05

$(RS)/reports/power_share.rpt: $(FR)/views/tce_ss.spef $(RS)/views/tce_ss.spef $(FR_FLOW)/power_share.py
	@mkdir -p $(@D)
	$(PYTHON) $(FR_FLOW)/power_share.py --before $(FR)/views/tce_ss.spef --after $(RS)/views/tce_ss.spef \
	    --nets $(RS)/touched_nets.txt $(RS_SHARE_SETTINGS) > $@.new
	mv $@.new $@

rs-power-share: $(RS)/reports/power_share.rpt
	@tail -2 $<

rs-power-bound: $(RS)/reports/power_share.rpt
	$(PYTHON) scripts/power_bound.py --before $(FR_CHECKS)/power/workload/power.txt \
	    --after $(RS_CHECKS)/power/workload/power.txt --share $<

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
RS_HANDOFF      := $(BUILD)/handoff_$(RS_RELEASE)
RS_HANDOFF_WORK := $(BUILD)/handoff_$(RS_RELEASE)_work
RS_HANDOFF_NOTE := timing views of the top time the inputs of a gate that carry one net one by one, as in release 1.1
RS_HANDOFF_SETTINGS = HANDOFF=$(RS_HANDOFF) HANDOFF_WORK=$(RS_HANDOFF_WORK) HANDOFF_TOP_VIEWS=$(RS)/views \
                      HANDOFF_TILE_VIEWS=$(SP_TILE)/views HANDOFF_RELEASE=$(RS_RELEASE) \
                      HANDOFF_NOTE='$(RS_HANDOFF_NOTE)' \
                      HANDOFF_EXTRAS='$(RS)/spare_map_tce.tsv $(SP_TILE)/spare_map_tce_tile.tsv'

rs-handoff: $(RS_VIEWS) $(SP_TILE_VIEWS) $(RS)/spare_map_tce.tsv $(SP_TILE)/spare_map_tce_tile.tsv
	$(MAKE) --no-print-directory handoff $(RS_HANDOFF_SETTINGS)

rs-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(RS_HANDOFF_SETTINGS)

rs-chip-timing:
	$(MAKE) --no-print-directory chip-timing $(RS_HANDOFF_SETTINGS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed top dimmed, the spares used by this change marked in yellow
# and the touched nets' wires drawn over it in white.
RS_PICTURE := doc/layout_top_$(RS_RELEASE).png

$(RS)/spare_map_changed.tsv: $(RS)/spare_map_tce.tsv $(RS)/plan.tsv
	awk -F'\t' 'NR == FNR { if (FNR > 1) changed[$$3] = 1; next } FNR == 1 || ($$1 in changed)' \
	    $(RS)/plan.tsv $< > $@

rs-pictures: $(RS)/6_final.gds $(RS)/spare_map_changed.tsv $(RS)/7_change_route.def
	MARKS=$(RS)/spare_map_changed.tsv MARK_UM=4 MARK_COLOR=ffff00 WIRES_DEF=$(RS)/7_change_route.def \
	    WIRES_NETS=$(RS)/touched_nets.txt WIRE_COLOR=ffffff \
	    $(call picture,$(RS)/6_final.gds,$(SP_SHOW),$(RS_PICTURE),1000,500)

# ----------------------------------------------------------------------------
# Released paths that lose slack
# ----------------------------------------------------------------------------
rs-slack-change:
	@mkdir -p $(RS)/reports
	$(PYTHON) scripts/slack_change.py --before $(FR)/signoff_full/timing/func/SS/sta.tsv \
	    --after $(RS)/signoff_full/timing/func/SS/sta.tsv --kind max --label 'setup SS ' \
	    > $(RS)/reports/slack_change_setup_ss.rpt
	$(PYTHON) scripts/slack_change.py --before $(FR)/signoff_full/timing/func/FF/sta.tsv \
	    --after $(RS)/signoff_full/timing/func/FF/sta.tsv --kind min --label 'hold FF ' \
	    > $(RS)/reports/slack_change_hold_ff.rpt
	@head -2 $(RS)/reports/slack_change_setup_ss.rpt $(RS)/reports/slack_change_hold_ff.rpt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The patched testbench's runs and the lock check of the 1.5 configuration
CI_TARGETS += ci-resets

ci-resets:
	$(MAKE) --no-print-directory rs-src
	signoff run $(RS_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/ci_$(RS_NAME)

# ============================================================================
# After release 1.4
# ============================================================================
# The 1.5 layout needs the 1.4 top. Its sign-off runs beside its own
# checks, after the sign-off runs of 1.3 and 1.4.
.PHONY: rs-layouts rs-own rs-signoff-beside-own

RS_OWN := rs-reach rs-scan-sim rs-checks rs-power-bound rs-handoff rs-handoff-check rs-chip-timing rs-pictures \
          rs-power-up rs-power-up-before rs-mutants

rs-layouts: $(RS)/6_final.gds $(RS)/spare_map_tce.tsv $(RS_VIEWS) $(RS)/1_synth.v $(RS_SRC)/patched

rs-own:
	@failed=0; \
	for target in $(RS_OWN); do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "rs-own: $$target failed"; }; \
	done; \
	test $$failed -eq 0

rs-signoff-beside-own: rs-layouts $(SP_TILE_VIEWS)
	@test -f $(SP_TILE)/signoff_full/report.json || { echo "run make sp-tile-signoff first"; exit 1; }
	@$(call beside,signoff run $(RS_SIGNOFF) --out $(RS)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS), \
	    $(RS)/logs/signoff_full.log,rs-own)
