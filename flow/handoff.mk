# ============================================================================
# handoff.mk : hand-off folder, view checks and chip-level timing
# ============================================================================
# The hand-off is copied and derived from the view folders of both levels.
# These default to the folders that the level flows write, so that a clean
# checkout builds every view first. HANDOFF_TOP_VIEWS and HANDOFF_TILE_VIEWS
# may name folders written before, which are then taken as they stand.
HANDOFF            ?= $(BUILD)/handoff
HANDOFF_WORK       ?= $(BUILD)/handoff_work
HANDOFF_TOP_VIEWS  ?= $(TCE)/views
HANDOFF_TILE_VIEWS ?= $(TILE)/views
HANDOFF_THREADS    ?= $(NUM_CORES)
HANDOFF_EXTRAS     ?=
STA                ?= sta

HANDOFF_MODES        := func shift
HANDOFF_TOP_CORNERS  := $(TCE_VIEW_CORNERS)
HANDOFF_TILE_CORNERS := $(TILE_CORNERS)
HANDOFF_SRAM_LIB     := $(KIT_LIB)/fakeram_256x128.lib
HANDOFF_SCRIPTS      := scripts/handoff/common.tcl flow/lib/common.tcl

.PHONY: handoff handoff-check handoff-check-bad-view chip-timing chip-timing-bad handoff-clean

# $(call handoff_sta,script,log,variables) runs one timing session. It
# fails with the script, and on any warning but the kit libraries' own
# (timing groups on output pins, which the timer skips).
handoff_sta = mkdir -p $(dir $(2)) && env LIBS_SS='$(LIBS_SS)' LIBS_TT='$(LIBS_TT)' LIBS_FF='$(LIBS_FF)' $(3) \
    $(STA) -no_splash -exit -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 \
    || { echo "$(1) failed, see $(2)"; grep -v '^Warning 1212: $(KIT_LIB)/' $(2) | tail -n 20; exit 1; }; \
    ! grep -E '^(Warning|Error)' $(2) | grep -v '^Warning 1212: $(KIT_LIB)/' \
    || { echo "$(2): warnings above"; exit 1; }

# Libraries of the macros inside each level at one corner
handoff_macro_libs = $(if $(filter tce,$(1)),$(HANDOFF_SRAM_LIB) $(HANDOFF)/tce_tile_$(2).lib)

# ============================================================================
# Hand-off folder
# ============================================================================
HANDOFF_TOP_COPIES  := tce.gds tce.lef tce.v \
                       $(foreach corner,$(HANDOFF_TOP_CORNERS),tce_$(corner).lib tce_$(corner).spef)
HANDOFF_TILE_COPIES := tce_tile.gds tce_tile.lef tce_tile.v \
                       $(foreach corner,$(HANDOFF_TILE_CORNERS),tce_tile_$(corner).lib tce_tile_$(corner).spef)
HANDOFF_CASES       := $(foreach mode,$(HANDOFF_MODES), \
                           $(foreach corner,$(HANDOFF_TOP_CORNERS),tce_$(mode)_$(corner)) \
                           $(foreach corner,$(HANDOFF_TILE_CORNERS),tce_tile_$(mode)_$(corner)))
HANDOFF_FILES       := $(addprefix $(HANDOFF)/,$(HANDOFF_TOP_COPIES) $(HANDOFF_TILE_COPIES) \
                           $(addsuffix .sdc,$(HANDOFF_CASES)) $(notdir $(HANDOFF_EXTRAS)))

handoff: $(HANDOFF)/manifest.txt

$(addprefix $(HANDOFF)/,$(HANDOFF_TOP_COPIES)): $(HANDOFF)/%: $(HANDOFF_TOP_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/,$(HANDOFF_TILE_COPIES)): $(HANDOFF)/%: $(HANDOFF_TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# Other files that a release hands over, such as its spare maps
$(foreach extra,$(HANDOFF_EXTRAS),$(eval $(HANDOFF)/$(notdir $(extra)): $(extra) ; @mkdir -p $$(@D) && cp $$< $$@))

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------
# Each mode and corner is timed in a session of its own on the handed-off
# netlist and parasitics, and written with its port budgets as numbers.
# $(call handoff_sdc,level,mode,corner)
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_$(3).spef constraints/$(1).$(2).sdc \
        $(call handoff_macro_libs,$(1),$(3)) scripts/handoff/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	@echo "hand-off SDC of $(1), $(2) at $(3)"
	@$$(call handoff_sta,scripts/handoff/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3).log, \
	    TOP=$(1) MODE=$(2) CORNER=$(3) SDC=constraints/$(1).$(2).sdc SDC_OUT=$$@ \
	    NETLIST=$(HANDOFF)/$(1).v SPEF=$(HANDOFF)/$(1)_$(3).spef \
	    MACRO_LIBS='$(call handoff_macro_libs,$(1),$(3))')
endef

$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_TOP_CORNERS),$(eval $(call handoff_sdc,tce,$(mode),$(corner)))) \
    $(foreach corner,$(HANDOFF_TILE_CORNERS),$(eval $(call handoff_sdc,tce_tile,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Written at every call, since the commit may move while the files stay.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff/manifest.py FORCE
	$(PYTHON) scripts/handoff/manifest.py --out $@ $(HANDOFF_FILES)

# ============================================================================
# Views against the layout
# ============================================================================
# For each level, mode and corner the handed-off netlist and parasitics are
# timed with the project's SDC and with the hand-off SDC, and the Liberty
# view, as the one instance of a wrapper, with the hand-off SDC. The tile
# views stand in the top's netlist, as when the top's view was written.
HANDOFF_CHECK := $(HANDOFF_WORK)/check

# $(call handoff_timing,case,level,mode,corner)
define handoff_timing
$(HANDOFF_CHECK)/$(1).project.txt: $(HANDOFF)/$(2).v $(HANDOFF)/$(2)_$(4).spef constraints/$(2).$(3).sdc \
        $(call handoff_macro_libs,$(2),$(4)) scripts/handoff/port_timing.tcl $(HANDOFF_SCRIPTS)
	@echo "$(2) netlist, $(3) at $(4), project SDC"
	@$$(call handoff_sta,scripts/handoff/port_timing.tcl,$(HANDOFF_CHECK)/logs/$(1).project.log, \
	    TOP=$(2) CORNER=$(4) SDC=constraints/$(2).$(3).sdc OUT=$$@ NETLIST=$(HANDOFF)/$(2).v \
	    SPEF=$(HANDOFF)/$(2)_$(4).spef MACRO_LIBS='$(call handoff_macro_libs,$(2),$(4))')

$(HANDOFF_CHECK)/$(1).handoff.txt: $(HANDOFF)/$(2).v $(HANDOFF)/$(2)_$(4).spef $(HANDOFF)/$(1).sdc \
        $(call handoff_macro_libs,$(2),$(4)) scripts/handoff/port_timing.tcl $(HANDOFF_SCRIPTS)
	@echo "$(2) netlist, $(3) at $(4), hand-off SDC"
	@$$(call handoff_sta,scripts/handoff/port_timing.tcl,$(HANDOFF_CHECK)/logs/$(1).handoff.log, \
	    TOP=$(2) CORNER=$(4) SDC=$(HANDOFF)/$(1).sdc OUT=$$@ NETLIST=$(HANDOFF)/$(2).v \
	    SPEF=$(HANDOFF)/$(2)_$(4).spef MACRO_LIBS='$(call handoff_macro_libs,$(2),$(4))')

$(HANDOFF_CHECK)/$(1).view.txt: $(HANDOFF)/$(2)_$(4).lib $(HANDOFF)/$(1).sdc \
        scripts/handoff/port_timing.tcl $(HANDOFF_SCRIPTS)
	@echo "$(2) view, $(3) at $(4), hand-off SDC"
	@$$(call handoff_sta,scripts/handoff/port_timing.tcl,$(HANDOFF_CHECK)/logs/$(1).view.log, \
	    TOP=$(2) CORNER=$(4) SDC=$(HANDOFF)/$(1).sdc OUT=$$@ VIEW=$(HANDOFF)/$(2)_$(4).lib \
	    MACRO_LIBS='$(if $(filter tce,$(2)),$(HANDOFF_SRAM_LIB))')
endef

$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_TOP_CORNERS), \
        $(eval $(call handoff_timing,tce_$(mode)_$(corner),tce,$(mode),$(corner)))) \
    $(foreach corner,$(HANDOFF_TILE_CORNERS), \
        $(eval $(call handoff_timing,tce_tile_$(mode)_$(corner),tce_tile,$(mode),$(corner)))))

HANDOFF_TABLES := $(foreach case,$(HANDOFF_CASES),$(addprefix $(HANDOFF_CHECK)/$(case),.project.txt .handoff.txt .view.txt))

handoff-check: $(HANDOFF_TABLES) scripts/handoff/compare_timing.py
	$(PYTHON) scripts/handoff/compare_timing.py --tables $(HANDOFF_CHECK) --sdc $(HANDOFF) \
	    --report $(HANDOFF_CHECK)/views_against_layout.rpt $(HANDOFF_CASES)

# The check must fail on a view with one arc changed: the tile's setup arc
# at exp_advance is made 20 ps shorter in a copy of its SS view.
HANDOFF_BAD := $(HANDOFF_WORK)/bad_view

handoff-check-bad-view: $(HANDOFF)/tce_tile_ss.lib $(HANDOFF)/tce_tile_func_ss.sdc \
        $(HANDOFF_CHECK)/tce_tile_func_ss.project.txt $(HANDOFF_CHECK)/tce_tile_func_ss.handoff.txt
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(PYTHON) scripts/handoff/change_arc.py --pin exp_advance --type setup_rising --add -20 \
	    $(HANDOFF)/tce_tile_ss.lib $(HANDOFF_BAD)/tce_tile_ss.lib
	cp $(HANDOFF_CHECK)/tce_tile_func_ss.project.txt $(HANDOFF_CHECK)/tce_tile_func_ss.handoff.txt $(HANDOFF_BAD)
	@$(call handoff_sta,scripts/handoff/port_timing.tcl,$(HANDOFF_BAD)/view.log, \
	    TOP=tce_tile CORNER=ss SDC=$(HANDOFF)/tce_tile_func_ss.sdc OUT=$(HANDOFF_BAD)/tce_tile_func_ss.view.txt \
	    VIEW=$(HANDOFF_BAD)/tce_tile_ss.lib)
	@$(PYTHON) scripts/handoff/compare_timing.py --tables $(HANDOFF_BAD) --sdc $(HANDOFF) \
	    --report $(HANDOFF_BAD)/views_against_layout.rpt tce_tile_func_ss; status=$$?; \
	if [ $$status -eq 1 ]; then echo "the check failed on the changed arc, as it must"; \
	else echo "the check ended with $$status on a view with a changed arc"; exit 1; fi

# ============================================================================
# Chip-level timing
# ============================================================================
# A few instances of the macro beside chip registers, timed from the
# hand-off folder alone at each corner in a session of its own. The chip's
# registers take CHIP_LATENCY of clock insertion, and the run fails on a pin
# that does not link, a pin left unconstrained or a negative slack.
CHIP_ENGINES ?= 3
CHIP_LATENCY ?= 600
CHIP_TIMING  := $(HANDOFF_WORK)/chip
CHIP_INPUTS  := $(HANDOFF)/tce.lef $(HANDOFF)/tce.v scripts/chip/chip_timing.tcl flow/lib/common.tcl \
                $(foreach corner,$(HANDOFF_TOP_CORNERS),$(HANDOFF)/tce_$(corner).lib $(HANDOFF)/tce_func_$(corner).sdc)

# The macro's unused inputs and constant outputs, from its netlist
$(CHIP_TIMING)/macro_ports_%.txt: $(HANDOFF)/tce.v $(HANDOFF)/tce_tile_%.lib scripts/chip/macro_ports.tcl \
        $(HANDOFF_SCRIPTS)
	@$(call handoff_sta,scripts/chip/macro_ports.tcl,$(CHIP_TIMING)/macro_ports_$*.log, \
	    CORNER=$* HANDOFF=$(HANDOFF) SRAM_LIB=$(HANDOFF_SRAM_LIB) OUT=$@)

CHIP_PORTS := $(foreach corner,$(HANDOFF_TOP_CORNERS),$(CHIP_TIMING)/macro_ports_$(corner).txt)

# $(call chip_run,corner,name,variables)
chip_run = ( $(call handoff_sta,scripts/chip/chip_timing.tcl,$(CHIP_TIMING)/$(2).log, \
    CORNER=$(1) HANDOFF=$(HANDOFF) WORK=$(CHIP_TIMING)/$(2) ENGINES=$(CHIP_ENGINES) CHIP_LATENCY=$(CHIP_LATENCY) \
    MACRO_PORTS=$(CHIP_TIMING)/macro_ports_$(1).txt REPORT=$(CHIP_TIMING)/$(2).rpt $(3)) ); result=$$?; \
    grep -h '^chip timing' $(CHIP_TIMING)/$(2).log; [ $$result -eq 0 ]

chip-timing: $(CHIP_INPUTS) $(CHIP_PORTS)
	@status=0; for corner in $(HANDOFF_TOP_CORNERS); do \
	    $(call chip_run,$$corner,chip_timing_$$corner) || status=1; \
	done; exit $$status

# The run must fail on each of three bad inputs: a LEF pin renamed, the
# arcs of one input pin taken out of the view, and the result budget raised
# past the period.
CHIP_BAD := $(CHIP_TIMING)/bad

chip-timing-bad: $(CHIP_INPUTS) $(CHIP_PORTS) scripts/handoff/change_arc.py
	rm -rf $(CHIP_BAD) && mkdir -p $(CHIP_BAD)
	sed -e 's/^\(  PIN\|  END\) act_tvalid$$/\1 act_tvalid_renamed/' $(HANDOFF)/tce.lef > $(CHIP_BAD)/tce.lef
	$(PYTHON) scripts/handoff/change_arc.py --pin wgt_tvalid --drop $(HANDOFF)/tce_ss.lib $(CHIP_BAD)/tce_ss.lib
	sed -E '/^set_output_delay -max .*res_tdata/s/-max -?[0-9.]+/-max 900/' \
	    $(HANDOFF)/tce_func_ss.sdc > $(CHIP_BAD)/tce_func_ss.sdc
	@failed=0; \
	for case in lef:LEF=$(CHIP_BAD)/tce.lef liberty:LIBERTY=$(CHIP_BAD)/tce_ss.lib sdc:SDC=$(CHIP_BAD)/tce_func_ss.sdc; do \
	    name=$${case%%:*}; \
	    if { $(call chip_run,ss,bad/$$name,$${case#*:}); } > /dev/null 2>&1; then \
	        echo "chip timing passed the bad $$name"; \
	    elif sed -n '/^Problems/{n;p;}' $(CHIP_BAD)/$$name.rpt 2> /dev/null | grep -qv '^  none'; then \
	        failed=$$((failed + 1)); echo "chip timing failed on the bad $$name, as it must:"; \
	        sed -n '/^Problems/,/^$$/p' $(CHIP_BAD)/$$name.rpt | sed -n '2,4p'; \
	    else \
	        echo "chip timing could not run on the bad $$name, see $(CHIP_TIMING)/bad/$$name.log"; \
	    fi; \
	done; \
	[ $$failed -eq 3 ]

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
