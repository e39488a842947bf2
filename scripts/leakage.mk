# ============================================================================
# leakage.mk : power by level, group and threshold class
# ============================================================================
# Kept out of CHECK_TARGETS. It reads the activity of the workload power
# run and never runs that simulation itself.

CHECKS_LEAKAGE  := $(CHECKS)/leakage
CHECKS_WORKLOAD := $(CHECKS_POWER)/workload/pins.saif

# ============================================================================
# Breakdown at TT, SS and FF
# ============================================================================
# $(call power_breakdown,corner,CORNER)
power_breakdown = ( $(call check_layout,scripts/power_breakdown.tcl,$(CHECKS_LEAKAGE)/$(1).log, \
    $(CHECKS_LEAKAGE)/$(1).txt,$(call checks_flat,$(2)) CORNER=$(1) SDC=$(CHECKS_SDC_func) \
    CLOCKS=$(CHECKS_CLOCKS) ACTIVITY=$(CHECKS_WORKLOAD) SCOPE=$(subst .,/,$(CHECKS_SCOPE)) \
    TOP_DEF=$(CHECKS_TOP_DEF) TILE_DEF=$(CHECKS_TILE_DEF) CELL_LEFS='$(CELL_LEFS)' \
    REPORT=$(CHECKS_LEAKAGE)/$(1).rpt) ) || status=1;

.PHONY: check-leakage
check-leakage:
	$(call checks_need,$(CHECKS_NETLISTS) $(CHECKS_SPEFS) $(CHECKS_TOP_DEF) $(CHECKS_TILE_DEF) $(CHECKS_WORKLOAD))
	@mkdir -p $(CHECKS_LEAKAGE)
	@status=0; \
	$(call power_breakdown,tt,TT) $(call power_breakdown,ss,SS) $(call power_breakdown,ff,FF) \
	exit $$status
