# ============================================================================
# checks.mk : the project's own checks beside the sign-off command
# ============================================================================
include tools/checks.mk

CHECKS      := $(BUILD)/checks
CHECKS_FROM ?= final

SRAM_LIB := $(KIT_LIB)/fakeram_256x128.lib

CHECKS_TOP_BUILD  ?= $(BUILD)/tce
CHECKS_TILE_BUILD ?= $(BUILD)/tce_tile
CHECKS_TILE_LEF   ?= $(CHECKS_TILE_BUILD)/views/tce_tile.lef
CHECKS_SDC_func   := constraints/tce.func.sdc
CHECKS_SDC_shift  := constraints/tce.shift.sdc
CHECKS_BENCH      := tb/tce_tb.sv
CHECKS_PACKAGE    ?= rtl/tce_pkg.sv

.PHONY: checks check-flat-timing check-clock-tree check-power check-vt-mix check-tile-floorplan \
        check-reset check-decap checks-clean

CHECK_TARGETS := check-flat-timing check-clock-tree check-power check-vt-mix check-tile-floorplan check-reset \
                 check-decap

# Every check runs, so that each figure is printed, and any miss fails the whole
checks:
	@status=0; for target in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; done; exit $$status

checks-clean:
	rm -rf $(CHECKS)

# ============================================================================
# Inputs
# ============================================================================
# CHECKS_FROM=final reads the routed levels. CHECKS_FROM=placed reads the
# placed databases, with the wires estimated from the placement and one
# SPEF for every corner, and gives placed figures only. The checks
# read what the flow has built and never build it, so no file of a level
# is a prerequisite here: a missing one fails its check.
ifeq ($(CHECKS_FROM),final)
CHECKS_TOP_NETLIST  ?= $(CHECKS_TOP_BUILD)/views/tce.v
CHECKS_TOP_SPEF_SS  ?= $(CHECKS_TOP_BUILD)/views/tce_ss.spef
CHECKS_TOP_SPEF_FF  ?= $(CHECKS_TOP_BUILD)/views/tce_ff.spef
CHECKS_TOP_DEF      ?= $(CHECKS_TOP_BUILD)/6_final.def
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_BUILD)/views/tce_tile.v
CHECKS_TILE_SPEF_SS ?= $(CHECKS_TILE_BUILD)/views/tce_tile_ss.spef
CHECKS_TILE_SPEF_FF ?= $(CHECKS_TILE_BUILD)/views/tce_tile_ff.spef
CHECKS_TILE_DEF     ?= $(CHECKS_TILE_BUILD)/6_final.def
CHECKS_CLOCKS       ?= propagated
else ifeq ($(CHECKS_FROM),placed)
CHECKS_PLACED       := $(CHECKS)/placed
CHECKS_TOP_NETLIST  := $(CHECKS_PLACED)/tce.v
CHECKS_TOP_SPEF_SS  := $(CHECKS_PLACED)/tce.spef
CHECKS_TOP_SPEF_FF  := $(CHECKS_PLACED)/tce.spef
CHECKS_TOP_DEF      ?= $(CHECKS_TOP_BUILD)/3_place.def
CHECKS_TILE_NETLIST := $(CHECKS_PLACED)/tce_tile.v
CHECKS_TILE_SPEF_SS := $(CHECKS_PLACED)/tce_tile.spef
CHECKS_TILE_SPEF_FF := $(CHECKS_PLACED)/tce_tile.spef
CHECKS_TILE_DEF     ?= $(CHECKS_TILE_BUILD)/3_place.def
CHECKS_CLOCKS       ?= ideal
else
$(error CHECKS_FROM is final or placed, not $(CHECKS_FROM))
endif

# Both levels are extracted with one set of rules for every corner, so
# power at TT reads the slow corner's SPEF.
CHECKS_TOP_SPEF_TT  ?= $(CHECKS_TOP_SPEF_SS)
CHECKS_TILE_SPEF_TT ?= $(CHECKS_TILE_SPEF_SS)

CHECKS_NETLISTS := $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST)
CHECKS_SPEFS    := $(sort $(CHECKS_TOP_SPEF_SS) $(CHECKS_TOP_SPEF_FF) $(CHECKS_TILE_SPEF_SS) $(CHECKS_TILE_SPEF_FF))

# $(call checks_need,files) as a recipe line
checks_need = @for file in $(1); do [ -f $$file ] || { echo "$$file is missing"; exit 1; }; done

# Variables of every flat session
checks_flat = TOP_NETLIST=$(CHECKS_TOP_NETLIST) TILE_NETLIST=$(CHECKS_TILE_NETLIST) \
    TOP_SPEF=$(CHECKS_TOP_SPEF_$(1)) TILE_SPEF=$(CHECKS_TILE_SPEF_$(1)) MACRO_LIBS=$(SRAM_LIB)

# ----------------------------------------------------------------------------
# Placed stand-ins
# ----------------------------------------------------------------------------
# Written again at each check, which takes seconds
CHECKS_PLACED_TOP_DB  ?= $(CHECKS_TOP_BUILD)/3_place.odb
CHECKS_PLACED_TILE_DB ?= $(CHECKS_TILE_BUILD)/3_place.odb
CHECKS_PLACED_TILE_LIB ?= $(CHECKS_TILE_BUILD)/views/tce_tile_ss.lib

.PHONY: checks-placed
checks-placed: NUM_CORES = $(CHECKS_THREADS)
checks-placed:
	$(call checks_need,$(CHECKS_PLACED_TOP_DB) $(CHECKS_PLACED_TILE_DB) $(CHECKS_PLACED_TILE_LIB))
	@mkdir -p $(CHECKS)/placed
	@$(call layout,scripts/placed_views.tcl,$(CHECKS)/placed/tce_tile.log, \
	    STAGE_IN=$(CHECKS_PLACED_TILE_DB) CORNER=ss \
	    NETLIST_OUT=$(CHECKS)/placed/tce_tile.v SPEF_OUT=$(CHECKS)/placed/tce_tile.spef)
	@$(call layout,scripts/placed_views.tcl,$(CHECKS)/placed/tce.log, \
	    STAGE_IN=$(CHECKS_PLACED_TOP_DB) CORNER=ss MACRO_LIBS='$(SRAM_LIB) $(CHECKS_PLACED_TILE_LIB)' \
	    NETLIST_OUT=$(CHECKS)/placed/tce.v SPEF_OUT=$(CHECKS)/placed/tce.spef)
	@echo "placed stand-ins in $(CHECKS)/placed, figures made from them are placed figures"

ifeq ($(CHECKS_FROM),placed)
CHECKS_LEVELS := checks-placed
endif

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's models come in RVT alone. LVT and SLVT cells behave the same,
# so the models are copied under their names too.
CHECKS_CELL_MODELS := $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_, AO_RVT_TT_201020.v \
                      INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

$(CHECKS)/models/cells.v: $(CHECKS_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ > $@.new
	for flavor in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $^ >> $@.new; done
	mv $@.new $@

CHECKS_MODELS := $(CHECKS)/models/cells.v tests/fakeram_256x128.sv

# ============================================================================
# 1. Flat timing
# ============================================================================
# $(call flat_timing,mode,corner,CORNER)
flat_timing = ( $(call check_layout,scripts/flat_timing.tcl,$(CHECKS)/flat_timing/$(1)_$(2).log, \
    $(CHECKS)/flat_timing/$(1)_$(2).txt,$(call checks_flat,$(3)) MODE=$(1) CORNER=$(2) \
    SDC=$(CHECKS_SDC_$(1)) CLOCKS=$(CHECKS_CLOCKS) REPORT=$(CHECKS)/flat_timing/$(1)_$(2) \
    HOOKS_DIR=$(HOOKS_DIR)) \
    && $(call clean_log,$(CHECKS)/flat_timing/$(1)_$(2).log,$(LAYOUT_LOG_FAILURES)) ) || status=1;

check-flat-timing: $(CHECKS_LEVELS)
	$(call checks_need,$(CHECKS_NETLISTS) $(CHECKS_SPEFS))
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; \
	$(call flat_timing,func,ss,SS) $(call flat_timing,func,ff,FF) \
	$(call flat_timing,shift,ss,SS) $(call flat_timing,shift,ff,FF) \
	exit $$status

# ============================================================================
# 2. Clock insertion delay and skew
# ============================================================================
# $(call clock_tree,corner,CORNER)
clock_tree = ( $(call check_layout,scripts/clock_tree.tcl,$(CHECKS)/clock_tree/$(1).log, \
    $(CHECKS)/clock_tree/$(1).txt,$(call checks_flat,$(2)) CORNER=$(1) SDC=$(CHECKS_SDC_func) \
    REPORT=$(CHECKS)/clock_tree/$(1).sinks.rpt) ) || status=1;

check-clock-tree: $(CHECKS_LEVELS)
	$(call checks_need,$(CHECKS_NETLISTS) $(CHECKS_SPEFS))
	@mkdir -p $(CHECKS)/clock_tree
	@status=0; $(call clock_tree,ss,SS) $(call clock_tree,ff,FF) exit $$status

# ============================================================================
# 3. Power
# ============================================================================
# Each run passes once on the netlists, which gives its window, and runs
# again to record the activity of that window alone.
CHECKS_POWER      := $(CHECKS)/power
CHECKS_POWER_RUNS := workload idle partial
CHECKS_SCOPE      := tce_tb.dut

# $(call power_run,run)
define power_run
.PHONY: check-power-$(1)
check-power-$(1): $(CHECKS_LEVELS) $(CHECKS_MODELS)
	$$(call checks_need,$(CHECKS_NETLISTS) $(CHECKS_TOP_SPEF_TT) $(CHECKS_TILE_SPEF_TT))
	@mkdir -p $(CHECKS_POWER)/$(1)
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_PACKAGE) $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) \
	    $(CHECKS_BENCH) > $(CHECKS_POWER)/$(1)/netlists.f
	@$$(call check_bench,$(CHECKS_POWER)/$(1)/netlists.f,tce_tb,$(CHECKS_POWER)/$(1)/bench.log,+test=$(1))
	@from=$$$$(awk '$$$$1 == "FIGURE" && $$$$2 == "$(1)_start_ns" {printf "%d", $$$$3 * 1000 + 0.5}' \
	        $(CHECKS_POWER)/$(1)/bench.log); \
	to=$$$$(awk '$$$$1 == "FIGURE" && $$$$2 == "$(1)_end_ns" {printf "%d", $$$$3 * 1000 + 0.5}' \
	        $(CHECKS_POWER)/$(1)/bench.log); \
	if [ -z "$$$$from" ] || [ -z "$$$$to" ]; then echo "run $(1) printed no window"; exit 1; fi; \
	$$(call check_activity,$(CHECKS_POWER)/$(1)/netlists.f,tce_tb,$(CHECKS_POWER)/$(1)/activity.log, \
	    $(CHECKS_POWER)/$(1)/activity.saif,$(CHECKS_SCOPE),$$$$from,$$$$to,+test=$(1))
	@$(PYTHON) scripts/saif_pins.py --activity $(CHECKS_POWER)/$(1)/activity.saif \
	    --scope $(subst .,/,$(CHECKS_SCOPE)) --top $(CHECKS_TOP_NETLIST) --tile $(CHECKS_TILE_NETLIST) \
	    --out $(CHECKS_POWER)/$(1)/pins.saif
	@$$(call check_layout,scripts/power.tcl,$(CHECKS_POWER)/$(1)/power.log,$(CHECKS_POWER)/$(1)/figure.txt, \
	    $$(call checks_flat,TT) RUN=$(1) SDC=$(CHECKS_SDC_func) CLOCKS=$(CHECKS_CLOCKS) \
	    ACTIVITY=$(CHECKS_POWER)/$(1)/pins.saif SCOPE=$(subst .,/,$(CHECKS_SCOPE)) \
	    REPORT=$(CHECKS_POWER)/$(1)/power.txt)
endef

$(foreach run,$(CHECKS_POWER_RUNS),$(eval $(call power_run,$(run))))

check-power: $(addprefix check-power-,$(CHECKS_POWER_RUNS))
	@$(PYTHON) scripts/power_ratios.py $(foreach run,$(CHECKS_POWER_RUNS),$(run)=$(CHECKS_POWER)/$(run))

# ============================================================================
# 4. Vt mix
# ============================================================================
check-vt-mix: $(CHECKS_LEVELS)
	$(call checks_need,$(CHECKS_NETLISTS))
	@$(PYTHON) scripts/vt_mix.py --top $(CHECKS_TOP_NETLIST) --tile $(CHECKS_TILE_NETLIST)

# ============================================================================
# 5. Tile utilization and channels
# ============================================================================
check-tile-floorplan:
	$(call checks_need,$(CHECKS_TILE_DEF) $(CHECKS_TOP_DEF) $(CHECKS_TILE_LEF))
	@$(PYTHON) scripts/tile_floorplan.py --tile-def $(CHECKS_TILE_DEF) --top-def $(CHECKS_TOP_DEF) \
	    --lef $(CELL_LEFS) $(CHECKS_TILE_LEF)

# ============================================================================
# 6. Control outputs after reset, four-state
# ============================================================================
# On the RTL and on the synthesized netlists, from an all-X start
CHECKS_RESET              := $(CHECKS)/reset
CHECKS_RESET_BENCH        := tests/tce_reset_tb.sv
CHECKS_RESET_TOP_NETLIST  ?= $(CHECKS_TOP_BUILD)/1_synth.v
CHECKS_RESET_TILE_NETLIST ?= $(CHECKS_TILE_BUILD)/1_synth.v
CHECKS_RESET_RTL          ?= $(TCE_RTL)

check-reset: $(CHECKS_MODELS)
	$(call checks_need,$(CHECKS_RESET_RTL) $(CHECKS_RESET_TOP_NETLIST) $(CHECKS_RESET_TILE_NETLIST))
	@mkdir -p $(CHECKS_RESET)
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_RESET_RTL) $(CHECKS_RESET_BENCH) > $(CHECKS_RESET)/rtl.f
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_PACKAGE) $(CHECKS_RESET_TILE_NETLIST) $(CHECKS_RESET_TOP_NETLIST) \
	    $(CHECKS_RESET_BENCH) > $(CHECKS_RESET)/netlists.f
	@status=0; \
	( $(call check_reset,$(CHECKS_RESET)/rtl.f,tce_reset_tb,$(CHECKS_RESET)/rtl.log,reset_known_rtl) ) \
	    || status=1; \
	( $(call check_reset,$(CHECKS_RESET)/netlists.f,tce_reset_tb,$(CHECKS_RESET)/netlists.log,reset_known_netlist) ) \
	    || status=1; \
	exit $$status

# ============================================================================
# 7. Decap capacitance of the top
# ============================================================================
# Each decap cell's supply capacitance is measured by circuit simulation of
# the kit's extracted netlist at TT, and the placed cells are added up.
CHECKS_DECAP := $(CHECKS)/decap

check-decap:
	$(call checks_need,$(CHECKS_TOP_DEF))
	@mkdir -p $(CHECKS_DECAP)
	@$(PYTHON) scripts/decap_capacitance.py $(CHECKS_DECAP)/capacitance.csv --work $(CHECKS_DECAP)/run \
	    > $(CHECKS_DECAP)/capacitance.log 2>&1 || { tail -n 20 $(CHECKS_DECAP)/capacitance.log; exit 1; }
	@$(PYTHON) scripts/decap_report.py --def $(CHECKS_TOP_DEF) --capacitance $(CHECKS_DECAP)/capacitance.csv
