# ============================================================================
# release.mk : checks, hand-off and pictures of release 1.3
# ============================================================================
# Each target runs the target of the same job in a sub-make, pointed at the
# levels with spares. Function and testbench are those of release 1.1.
SP_HANDOFF      := $(BUILD)/handoff_$(SP_RELEASE)
SP_HANDOFF_WORK := $(BUILD)/handoff_$(SP_RELEASE)_work

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The reset check runs on the synthesized netlists, which the spares leave
# as they are.
SP_CHECKS := $(SP_TOP)/checks

sp-checks: $(SP_TOP_VIEWS) $(SP_TILE_VIEWS) $(ECO)/1_synth.v $(TILE)/1_synth.v
	$(MAKE) --no-print-directory checks CHECKS=$(SP_CHECKS) CHECKS_TOP_BUILD=$(SP_TOP) CHECKS_TILE_BUILD=$(SP_TILE) \
	    CHECKS_BENCH=$(ECO_BENCH) CHECKS_PACKAGE=$(ECO_SRC)/rtl/tce_pkg.sv \
	    CHECKS_RESET_RTL='$(strip $(ECO_RTL))' CHECKS_RESET_TOP_NETLIST=$(ECO)/1_synth.v \
	    CHECKS_RESET_TILE_NETLIST=$(TILE)/1_synth.v

sp-leakage:
	$(MAKE) --no-print-directory check-leakage CHECKS=$(SP_CHECKS) CHECKS_TOP_BUILD=$(SP_TOP) \
	    CHECKS_TILE_BUILD=$(SP_TILE)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
sp-scan-sim: $(SP_TOP)/views/tce.v $(SP_TILE)/views/tce_tile.v
	$(MAKE) --no-print-directory tile-scan-sim TILE_SCAN_NETLIST=$(SP_TILE)/views/tce_tile.v \
	    TILE_SCAN_SIM=$(SP_TILE)/scan_sim
	$(MAKE) --no-print-directory top-scan-sim TCE_SCAN_NETLIST=$(SP_TOP)/views/tce.v TCE_CHAINS=$(ECO)/6_final.chains \
	    TCE_TILE_NETLIST=$(SP_TILE)/views/tce_tile.v TCE_SCAN_SIM=$(SP_TOP)/scan_sim

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
SP_HANDOFF_NOTE     := timing views of the top time the inputs of a gate that carry one net one by one, as in release 1.1
SP_HANDOFF_SETTINGS  = HANDOFF=$(SP_HANDOFF) HANDOFF_WORK=$(SP_HANDOFF_WORK) HANDOFF_TOP_VIEWS=$(SP_TOP)/views \
                       HANDOFF_TILE_VIEWS=$(SP_TILE)/views HANDOFF_RELEASE=$(SP_RELEASE) \
                       HANDOFF_NOTE='$(SP_HANDOFF_NOTE)' \
                       HANDOFF_EXTRAS='$(SP_TOP)/spare_map_tce.tsv $(SP_TILE)/spare_map_tce_tile.tsv'

sp-handoff: $(SP_TOP_VIEWS) $(SP_TILE_VIEWS) $(SP_TOP)/spare_map_tce.tsv $(SP_TILE)/spare_map_tce_tile.tsv
	$(MAKE) --no-print-directory handoff $(SP_HANDOFF_SETTINGS)

sp-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(SP_HANDOFF_SETTINGS)

sp-chip-timing:
	$(MAKE) --no-print-directory chip-timing $(SP_HANDOFF_SETTINGS)

# ----------------------------------------------------------------------------
# Spare pictures
# ----------------------------------------------------------------------------
# The routed layout dimmed, with each spare and tie cell marked in yellow.
# Text labels are left out, so the SRAM names do not run together.
SP_PICTURE_TOP  := doc/layout_top_$(SP_RELEASE).png
SP_PICTURE_TILE := runs/layout_tile_$(SP_RELEASE).png
SP_SHOW          = M2 drawing=203060$(comma)M3 drawing=204020$(comma)M4 drawing=502020

sp-pictures: $(SP_TOP)/6_final.gds $(SP_TILE)/6_final.gds $(SP_TOP)/spare_map_tce.tsv $(SP_TILE)/spare_map_tce_tile.tsv
	MARKS=$(SP_TOP)/spare_map_tce.tsv MARK_UM=3 MARK_COLOR=ffff00 \
	    $(call picture,$(SP_TOP)/6_final.gds,$(SP_SHOW),$(SP_PICTURE_TOP),1000,500)
	MARKS=$(SP_TILE)/spare_map_tce_tile.tsv MARK_UM=1.2 MARK_COLOR=ffff00 \
	    $(call picture,$(SP_TILE)/6_final.gds,$(SP_SHOW),$(SP_PICTURE_TILE),560,830)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The lock check of both release 1.3 configurations
CI_TARGETS += ci-spares

ci-spares:
	signoff run $(SP_TILE_SIGNOFF) --only lock --out $(BUILD)/signoff/ci_tce_tile_spares
	signoff run $(SP_TOP_SIGNOFF) --only lock --out $(BUILD)/signoff/ci_tce_spares
