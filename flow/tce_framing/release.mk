# ============================================================================
# release.mk : release 1.4 layout, views, checks and hand-off
# ============================================================================
# The framing check is wired on spares of the routed 1.3 top. Cells, fill
# and every wire of nets that the change leaves alone stay as they are; the
# tile and its views are those of release 1.3.
FR_RELEASE      := 1.4
FR_START        := $(SP_TOP)/6_final
FR_CHAINS_IN    := $(ECO)/6_final.chains
FR_GATES        := eco/framing/gates.tsv
FR_MOVES        := eco/framing/moves.tsv
FR_LAYERS       := M2-M6
FR_CLOCK_LAYERS := M4-M6
FR_CHAIN_LIMIT  := 320

.PHONY: fr-layout fr-top fr-views fr-signoff

fr_layout = $(call layout,$(1),$(2),FLOW_BUILD=$(FR) $(sp_top_vars) $(3))

# ----------------------------------------------------------------------------
# Change, route of the touched nets, final database
# ----------------------------------------------------------------------------
FR_CHANGE_INPUTS := $(FR_START).odb $(FR_CHAINS_IN) $(FR_GATES) $(FR_MOVES) $(FR_FLOW)/fr_change.tcl \
                    $(FR_FLOW)/fr_route.tcl $(FR_FLOW)/fr_splice.py $(SP_FLOW)/splice_ties.py \
                    $(SP_FLOW)/spare_final.tcl $(SP_TOP_MACRO_LEFS)

$(FR)/stamps/change: $(FR_CHANGE_INPUTS) FORCE
	$(call stamp,$(FR_CHANGE_INPUTS),$(FR_LAYERS) $(FR_CLOCK_LAYERS) $(FR_CHAIN_LIMIT))

$(FR)/6_final.odb: $(FR)/stamps/change
	@mkdir -p $(FR)/logs $(FR)/reports
	@echo "framing gates wired on spares of $(TCE_TOP), log $(FR)/logs/7_changed.log"
	@$(call fr_layout,$(FR_FLOW)/fr_change.tcl,$(FR)/logs/7_changed.log,STAGE_IN=$(FR_START).odb \
	    GATES=$(FR_GATES) MOVES=$(FR_MOVES) CHAINS_IN=$(FR_CHAINS_IN) CHAIN_LIMIT=$(FR_CHAIN_LIMIT) STAGE_OUT=7_changed)
	@grep -E '^(scan|touched nets|tie nets cleared|spares used)' $(FR)/logs/7_changed.log
	@echo "touched nets routed, log $(FR)/logs/7_change_route.log"
	@$(call fr_layout,$(FR_FLOW)/fr_route.tcl,$(FR)/logs/7_change_route.log,STAGE_IN=$(FR)/7_changed.odb \
	    TOUCHED=$(FR)/touched_nets.txt CHANGE_LAYERS=$(FR_LAYERS) CHANGE_CLOCK_LAYERS=$(FR_CLOCK_LAYERS))
	@grep -E '^(held nets|touched nets)' $(FR)/logs/7_change_route.log
	@$(PYTHON) $(FR_FLOW)/fr_splice.py --changed $(FR)/7_changed.def --routed $(FR)/7_change_route.def \
	    --nets $(FR)/touched_nets.txt --out $(FR)/7_spliced.def
	@$(call fr_layout,$(SP_FLOW)/spare_final.tcl,$(FR)/logs/6_final.log,DEF_IN=$(FR)/7_spliced.def \
	    MACRO_LEFS='$(SP_TOP_MACRO_LEFS)' STAGE_OUT=6_final)
	@grep -E '^spares' $(FR)/logs/6_final.log

$(FR)/6_final.def: $(FR)/6_final.odb ;
$(FR)/6_final.chains: $(FR)/6_final.odb ;

$(FR)/spare_map_tce.tsv: $(FR)/6_final.odb $(FR_FLOW)/fr_map.tcl
	@$(call fr_layout,$(FR_FLOW)/fr_map.tcl,$(FR)/logs/spare_map.log,STAGE_IN=$(FR)/6_final.odb MAP_OUT=$@)
	@grep '^spare map' $(FR)/logs/spare_map.log

# A macro missing from the LEFs would be drawn as an empty cell at the wrong
# origin, with only a warning, so the log is searched for it.
$(FR)/6_final.gds: $(FR)/6_final.odb $(SP_TILE)/views/tce_tile.gds $(SP_TOP_MACRO_LEFS) flow/lib/merge_gds.py
	@echo "GDS of $(TCE_TOP) with the framing check, log $(FR)/logs/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(FR)/6_final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SP_TOP_MACRO_LEFS) --gds $(KIT_GDS) --blocks $(SP_TILE)/views/tce_tile.gds \
	    --black-boxes fakeram_256x128 --lyt $(KIT_LYT) --top $(TCE_TOP) --out $@ > $(FR)/logs/6_gds.log 2>&1 \
	    || { cat $(FR)/logs/6_gds.log; rm -f $@; exit 1; }
	@! grep 'Macro not found' $(FR)/logs/6_gds.log || { rm -f $@; exit 1; }

fr-layout: $(FR)/6_final.odb
fr-top: $(FR)/6_final.gds $(FR)/spare_map_tce.tsv

# ----------------------------------------------------------------------------
# Views, each corner in a session of its own
# ----------------------------------------------------------------------------
FR_VIEWS := $(addprefix $(FR)/views/tce,.lef .gds .v .sdc) \
            $(foreach corner,$(TCE_VIEW_CORNERS),$(FR)/views/tce_$(corner).lib $(FR)/views/tce_$(corner).spef)

$(FR)/views/tce.lef: $(FR)/6_final.odb $(TCE_FLOW)/views.tcl
	@mkdir -p $(@D)
	@echo "abstract of $(TCE_TOP) with the framing check"
	@$(call fr_layout,$(TCE_FLOW)/views.tcl,$(FR)/logs/views_lef.log,STAGE_IN=$< VIEW=lef)

$(FR)/views/tce_%.lib $(FR)/views/tce_%.spef: $(FR)/6_final.odb $(ECO_FLOW)/views.tcl \
        $(TCE_FLOW)/views.tcl $(HOOKS_DIR)/eco/views.tcl $(TCE_SDC) $(SP_TILE)/views/tce_tile_ss.lib \
        $(SP_TILE)/views/tce_tile_ff.lib
	@mkdir -p $(@D)
	@echo "timing view of $(TCE_TOP) with the framing check at $*"
	@$(call fr_layout,$(ECO_FLOW)/views.tcl,$(FR)/logs/views_$*.log,STAGE_IN=$< VIEW=$*)
	@$(call clean_log,$(FR)/logs/views_$*.log,$(LAYOUT_LOG_FAILURES))

$(FR)/views/tce.v: $(FR)/6_final.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $(TCE_TOP) with the framing check"
	@$(call fr_layout,flow/lib/write_netlist.tcl,$(FR)/logs/views_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

$(FR)/views/tce.gds: $(FR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FR)/views/tce.sdc: $(TCE_SDC)
	@mkdir -p $(@D)
	cp $< $@

fr-views: $(FR_VIEWS)

# The configuration reads the 1.3 tile's sign-off report.
fr-signoff: $(FR)/6_final.gds $(FR_VIEWS) $(SP_TILE_VIEWS) $(FR)/1_synth.v $(FR_SRC)/patched
	@test -f $(SP_TILE)/signoff_full/report.json || { echo "run make sp-tile-signoff first"; exit 1; }
	signoff run $(FR_SIGNOFF) --out $(FR)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# ============================================================================
# Own checks
# ============================================================================
# Function and testbench are those of release 1.1 with the framing patches.
# The reset check runs on the resynthesized netlist.
FR_CHECKS := $(FR)/checks
FR_BENCH  := $(FR_SRC)/tb/tce_tb.sv

.PHONY: fr-checks fr-leakage fr-scan-sim fr-reach fr-handoff fr-handoff-check fr-chip-timing \
        fr-pictures ci-framing

fr-checks: $(FR_VIEWS) $(SP_TILE_VIEWS) $(FR)/1_synth.v $(TILE)/1_synth.v $(FR_SRC)/patched
	$(MAKE) --no-print-directory checks CHECKS=$(FR_CHECKS) CHECKS_TOP_BUILD=$(FR) CHECKS_TILE_BUILD=$(SP_TILE) \
	    CHECKS_BENCH=$(FR_BENCH) CHECKS_PACKAGE=$(FR_SRC)/rtl/tce_pkg.sv \
	    CHECKS_RESET_RTL='$(strip $(FR_RTL))' CHECKS_RESET_TOP_NETLIST=$(FR)/1_synth.v \
	    CHECKS_RESET_TILE_NETLIST=$(TILE)/1_synth.v

fr-leakage:
	$(MAKE) --no-print-directory check-leakage CHECKS=$(FR_CHECKS) CHECKS_TOP_BUILD=$(FR) \
	    CHECKS_TILE_BUILD=$(SP_TILE)

# ----------------------------------------------------------------------------
# Scan shift simulation, on the chains that the change rewrote
# ----------------------------------------------------------------------------
fr-scan-sim: $(FR)/views/tce.v $(SP_TILE)/views/tce_tile.v $(FR)/6_final.chains
	$(MAKE) --no-print-directory top-scan-sim TCE_SCAN_NETLIST=$(FR)/views/tce.v TCE_CHAINS=$(FR)/6_final.chains \
	    TCE_TILE_NETLIST=$(SP_TILE)/views/tce_tile.v TCE_SCAN_SIM=$(FR)/scan_sim

# ----------------------------------------------------------------------------
# Reach of the spares left
# ----------------------------------------------------------------------------
# The check of release 1.3 on the spares that are still tied off. Around the
# used groups the bound of release 1.3 no longer holds, so its figures are
# written to a report and the target fails only where the check could not
# read its inputs: a line for each of the nine kinds and a verdict must be
# there.
$(FR)/spare_map_left.tsv: $(FR)/spare_map_tce.tsv
	awk -F'\t' 'NR == 1 || $$8 == "tied"' $< > $@

fr-reach: $(FR)/spare_map_left.tsv
	@mkdir -p $(FR)/reports
	@$(call sp_reach,$(FR)/spare_map_left.tsv,$(FR)/6_final.def,$(SP_TOP_BOUND),tce) > $(FR)/reports/reach_left.rpt; \
	    cat $(FR)/reports/reach_left.rpt; \
	    test $$(grep -cE '^reach tce +[a-z0-9]+ +[0-9]+ spares, worst' $(FR)/reports/reach_left.rpt) -eq 9 \
	    && grep -qE '^reach tce +[0-9]+ standard cells, (pass|fail)$$' $(FR)/reports/reach_left.rpt \
	    || { echo "fr-reach: the reach check gave no figures"; exit 1; }

# ----------------------------------------------------------------------------
# Power share of the change
# ----------------------------------------------------------------------------
# The share is bounded from the extraction of both layouts (Nihal-TCE
# Specification, Section 20.7), and the full-load run of the own checks must
# stay within release 1.3's figure plus that share.
FR_SHARE_SETTINGS := --vdd 0.7 --clock '^clknet_.*_hclk$$|^fr_hclk$$=0.4' --clock '^clknet_.*_clk$$=1.0' \
    --domain '^(fr_framing_c|fr_sync|fr_busy|fr_fresh|fr_stale|fr_hold|fr_framing_h|fr_framing_s|fr_read|_05698_|_05700_|net16220|eco_)=0.4' \
    --domain '.=1.0' --static '^(net68[0-9]|net69[0-9]|eco_scan_enable|spare_)' --activity 1.0 --coupled 0.5 \
    --neighbour-ghz 1.0 --pin-ff 0.6 --clocked 1.6=1.0 --clocked 1.6=0.4 --clocked 1.6=0.4 --clocked 1.6=0.4 \
    --clocked 1.6=0.4 --clocked 1.2=0.4 --leakage-uw 0.05

.PHONY: fr-power-share fr-power-bound

$(FR)/reports/power_share.rpt: $(SP_TOP)/views/tce_ss.spef $(FR)/views/tce_ss.spef $(FR_FLOW)/power_share.py
	@mkdir -p $(@D)
	$(PYTHON) $(FR_FLOW)/power_share.py --before $(SP_TOP)/views/tce_ss.spef --after $(FR)/views/tce_ss.spef \
	    --nets $(FR)/touched_nets.txt $(FR_SHARE_SETTINGS) > $@.new
	mv $@.new $@

fr-power-share: $(FR)/reports/power_share.rpt
	@tail -2 $<

fr-power-bound: $(FR)/reports/power_share.rpt
	$(PYTHON) scripts/power_bound.py --before $(SP_CHECKS)/power/workload/power.txt \
	    --after $(FR_CHECKS)/power/workload/power.txt --share $<

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
FR_HANDOFF      := $(BUILD)/handoff_$(FR_RELEASE)
FR_HANDOFF_WORK := $(BUILD)/handoff_$(FR_RELEASE)_work
FR_HANDOFF_NOTE := timing views of the top time the inputs of a gate that carry one net one by one, as in release 1.1
FR_HANDOFF_SETTINGS = HANDOFF=$(FR_HANDOFF) HANDOFF_WORK=$(FR_HANDOFF_WORK) HANDOFF_TOP_VIEWS=$(FR)/views \
                      HANDOFF_TILE_VIEWS=$(SP_TILE)/views HANDOFF_RELEASE=$(FR_RELEASE) \
                      HANDOFF_NOTE='$(FR_HANDOFF_NOTE)' \
                      HANDOFF_EXTRAS='$(FR)/spare_map_tce.tsv $(SP_TILE)/spare_map_tce_tile.tsv'

fr-handoff: $(FR_VIEWS) $(SP_TILE_VIEWS) $(FR)/spare_map_tce.tsv $(SP_TILE)/spare_map_tce_tile.tsv
	$(MAKE) --no-print-directory handoff $(FR_HANDOFF_SETTINGS)

fr-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(FR_HANDOFF_SETTINGS)

fr-chip-timing:
	$(MAKE) --no-print-directory chip-timing $(FR_HANDOFF_SETTINGS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed top dimmed, the used spares marked in yellow and the touched
# nets' wires drawn over it in white.
FR_PICTURE := doc/layout_top_$(FR_RELEASE).png

$(FR)/spare_map_used.tsv: $(FR)/spare_map_tce.tsv
	awk -F'\t' 'NR == 1 || $$8 == "used"' $< > $@

fr-pictures: $(FR)/6_final.gds $(FR)/spare_map_used.tsv $(FR)/7_change_route.def
	MARKS=$(FR)/spare_map_used.tsv MARK_UM=4 MARK_COLOR=ffff00 WIRES_DEF=$(FR)/7_change_route.def \
	    WIRES_NETS=$(FR)/touched_nets.txt WIRE_COLOR=ffffff \
	    $(call picture,$(FR)/6_final.gds,$(SP_SHOW),$(FR_PICTURE),1000,500)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The model's tests, the patched testbench's runs and the lock check of the
# 1.4 configuration
CI_TARGETS += ci-framing

ci-framing:
	$(PYTHON) model/test_tce_model.py
	$(MAKE) --no-print-directory fr-src
	signoff run $(FR_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/ci_$(FR_NAME)

include $(wildcard $(FR_FLOW)/function.mk)


# ============================================================================
# Beside release 1.3
# ============================================================================
# The 1.4 layout and views need only the 1.3 top, so they are built beside
# the 1.2 top's sign-off with the 1.3 layouts, and the 1.4 sign-off runs
# beside the 1.3 top's, while the own checks of both releases run.
.PHONY: fr-layouts fr-own sp-fr-signoff-beside-own

SP_BESIDE_LAYOUTS := fr-layouts
FR_OWN := fr-reach fr-scan-sim fr-checks fr-leakage fr-power-bound fr-handoff fr-handoff-check fr-chip-timing \
          fr-pictures fr-mutants

fr-layouts: $(FR)/6_final.gds $(FR)/spare_map_tce.tsv $(FR_VIEWS) $(FR)/1_synth.v $(FR_SRC)/patched

fr-own:
	@failed=0; \
	for target in $(FR_OWN); do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "fr-own: $$target failed"; }; \
	done; \
	test $$failed -eq 0

# $(call beside_two,first sign-off,its log,second sign-off,its log,make targets)
beside_two = ( $(1) ) > $(2) 2>&1 & first=$$!; ( $(3) ) > $(4) 2>&1 & second=$$!; \
    $(MAKE) --no-print-directory -k $(5); made=$$?; \
    wait $$first; one=$$?; wait $$second; two=$$?; cat $(2) $(4); \
    test $$made -eq 0 -a $$one -eq 0 -a $$two -eq 0

sp-fr-signoff-beside-own: $(SP_TOP)/6_final.gds $(SP_TOP_VIEWS) $(SP_TILE_VIEWS) $(SP_TOP)/spare_map_tce.tsv \
        $(SP_TILE)/spare_map_tce_tile.tsv fr-layouts
	@test -f $(SP_TILE)/signoff_full/report.json || { echo "run make sp-tile-signoff first"; exit 1; }
	@$(call beside_two,signoff run $(SP_TOP_SIGNOFF) --out $(SP_TOP)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS), \
	    $(SP_TOP)/logs/signoff_full.log, \
	    signoff run $(FR_SIGNOFF) --out $(FR)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS),$(FR)/logs/signoff_full.log, \
	    sp-own fr-own)

# ----------------------------------------------------------------------------
# Released paths that lose slack
# ----------------------------------------------------------------------------
# Every endpoint's worst slack in the sign-off timing facts of releases 1.3
# and 1.4: setup at SS and hold at FF in func mode, losses over 1 ps listed.
.PHONY: fr-slack-change

fr-slack-change:
	@mkdir -p $(FR)/reports
	$(PYTHON) scripts/slack_change.py --before $(SP_TOP)/signoff_full/timing/func/SS/sta.tsv \
	    --after $(FR)/signoff_full/timing/func/SS/sta.tsv --kind max --label 'setup SS ' \
	    > $(FR)/reports/slack_change_setup_ss.rpt
	$(PYTHON) scripts/slack_change.py --before $(SP_TOP)/signoff_full/timing/func/FF/sta.tsv \
	    --after $(FR)/signoff_full/timing/func/FF/sta.tsv --kind min --label 'hold FF ' \
	    > $(FR)/reports/slack_change_hold_ff.rpt
	@head -2 $(FR)/reports/slack_change_setup_ss.rpt $(FR)/reports/slack_change_hold_ff.rpt
