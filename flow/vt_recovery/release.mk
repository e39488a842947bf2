# ============================================================================
# release.mk : checks, hand-off and pictures of release 1.2
# ============================================================================
# Each target runs the target of the same job in a sub-make, pointed at the
# swapped levels. Function and testbench are those of release 1.1.
VT_HANDOFF      := $(BUILD)/handoff_$(VT_RELEASE)
VT_HANDOFF_WORK := $(BUILD)/handoff_$(VT_RELEASE)_work

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The reset check runs on the synthesized netlists, which the swap leaves
# as they are.
VT_CHECKS := $(VT_TOP)/checks

vt-checks: $(VT_TOP_VIEWS) $(VT_TILE_VIEWS) $(ECO)/1_synth.v $(TILE)/1_synth.v
	$(MAKE) --no-print-directory checks CHECKS=$(VT_CHECKS) CHECKS_TOP_BUILD=$(VT_TOP) CHECKS_TILE_BUILD=$(VT_TILE) \
	    CHECKS_BENCH=$(ECO_BENCH) CHECKS_PACKAGE=$(ECO_SRC)/rtl/tce_pkg.sv \
	    CHECKS_RESET_RTL='$(strip $(ECO_RTL))' CHECKS_RESET_TOP_NETLIST=$(ECO)/1_synth.v \
	    CHECKS_RESET_TILE_NETLIST=$(TILE)/1_synth.v

# ----------------------------------------------------------------------------
# Power by level, group and threshold class
# ----------------------------------------------------------------------------
# Both releases, from the workload run of each release's power check
.PHONY: leakage-1.1

leakage-1.1:
	$(MAKE) --no-print-directory check-leakage CHECKS=$(ECO)/checks CHECKS_TOP_BUILD=$(ECO)

vt-leakage:
	$(MAKE) --no-print-directory check-leakage CHECKS=$(VT_CHECKS) CHECKS_TOP_BUILD=$(VT_TOP) \
	    CHECKS_TILE_BUILD=$(VT_TILE)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
vt-scan-sim: $(VT_TOP)/views/tce.v $(VT_TILE)/views/tce_tile.v
	$(MAKE) --no-print-directory tile-scan-sim TILE_SCAN_NETLIST=$(VT_TILE)/views/tce_tile.v \
	    TILE_SCAN_SIM=$(VT_TILE)/scan_sim
	$(MAKE) --no-print-directory top-scan-sim TCE_SCAN_NETLIST=$(VT_TOP)/views/tce.v TCE_CHAINS=$(ECO)/6_final.chains \
	    TCE_TILE_NETLIST=$(VT_TILE)/views/tce_tile.v TCE_SCAN_SIM=$(VT_TOP)/scan_sim

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
VT_HANDOFF_NOTE     := timing views of the top time the inputs of a gate that carry one net one by one, as in release 1.1
VT_HANDOFF_SETTINGS  = HANDOFF=$(VT_HANDOFF) HANDOFF_WORK=$(VT_HANDOFF_WORK) HANDOFF_TOP_VIEWS=$(VT_TOP)/views \
                       HANDOFF_TILE_VIEWS=$(VT_TILE)/views HANDOFF_RELEASE=$(VT_RELEASE) \
                       HANDOFF_NOTE='$(VT_HANDOFF_NOTE)'

vt-handoff: $(VT_TOP_VIEWS) $(VT_TILE_VIEWS)
	$(MAKE) --no-print-directory handoff $(VT_HANDOFF_SETTINGS)

vt-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(VT_HANDOFF_SETTINGS)

vt-chip-timing:
	$(MAKE) --no-print-directory chip-timing $(VT_HANDOFF_SETTINGS)

# ----------------------------------------------------------------------------
# Threshold maps
# ----------------------------------------------------------------------------
# The swap changes only the threshold implants, so the pictures show those
# alone: the SLVT implant, in magenta, where SLVT cells and fill stand. The map
# of release 1.1 is drawn beside that of 1.2.
VT_PICTURE     := doc/layout_top_$(VT_RELEASE).png
VT_PICTURE_1.1 := runs/vt_map_1.1.png
VT_SHOW         = SLVT drawing=ff40ff

vt-pictures: $(VT_TOP)/6_final.gds $(ECO)/6_final.gds
	$(call picture,$(VT_TOP)/6_final.gds,$(VT_SHOW),$(VT_PICTURE),1000,500)
	$(call picture,$(ECO)/6_final.gds,$(VT_SHOW),$(VT_PICTURE_1.1),1000,500)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The lock check of both release 1.2 configurations
CI_TARGETS += ci-vt

ci-vt:
	signoff run $(VT_TILE_SIGNOFF) --only lock --out $(BUILD)/signoff/ci_tce_tile_recovery
	signoff run $(VT_TOP_SIGNOFF) --only lock --out $(BUILD)/signoff/ci_tce_recovery
