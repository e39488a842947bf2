# ============================================================================
# release.mk : checks, hand-off and pictures of release 1.1
# ============================================================================
# Each target runs the release 1.0 target of the same job in a sub-make,
# pointed at the patched top. The tile stays as released.
ECO_RELEASE      := 1.1
ECO_BENCH        := $(ECO_SRC)/tb/tce_tb.sv
ECO_HANDOFF      := $(BUILD)/handoff_$(ECO_RELEASE)
ECO_HANDOFF_WORK := $(BUILD)/handoff_$(ECO_RELEASE)_work

.PHONY: eco-checks eco-scan-sim eco-counter-sim eco-handoff eco-handoff-check eco-chip-timing eco-pictures ci-eco

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Insertion delay and skew of the patched top are measured here, by
# check-clock-tree over every flop and SRAM of the flat macro, the new
# flops included.
eco-checks: $(ECO_VIEWS) $(ECO)/1_synth.v
	$(MAKE) --no-print-directory checks CHECKS=$(ECO)/checks CHECKS_TOP_BUILD=$(ECO) \
	    CHECKS_BENCH=$(ECO_BENCH) CHECKS_PACKAGE=$(ECO_SRC)/rtl/tce_pkg.sv \
	    CHECKS_RESET_RTL='$(strip $(ECO_RTL))' CHECKS_RESET_TOP_NETLIST=$(ECO)/1_synth.v

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
eco-scan-sim: $(ECO)/views/tce.v $(ECO)/6_final.odb
	$(MAKE) --no-print-directory top-scan-sim TCE_SCAN_NETLIST=$(ECO)/views/tce.v \
	    TCE_CHAINS=$(ECO)/6_final.chains TCE_SCAN_SIM=$(ECO)/scan_sim

# ----------------------------------------------------------------------------
# Cycle counter to saturation
# ----------------------------------------------------------------------------
# CYCLES holds all ones after 2^32 - 1 counted cycles, which the engine's
# testbench cannot reach. The counter alone is run past that point, and again
# with each fault of eco/counters/counter_faults, which must be reported as
# a failure by the testbench itself. The runs go side by side.
ECO_COUNTER_BENCH  := eco/counters/tce_layer_counters_tb.sv
ECO_COUNTER_FAULTS := $(sort $(wildcard eco/counters/counter_faults/*.patch))
ECO_COUNTER_SIM    := $(ECO)/counter_sim

eco-counter-sim: $(ECO_SRC)/patched
	rm -rf $(ECO_COUNTER_SIM) && mkdir -p $(ECO_COUNTER_SIM)/good
	cp $(ECO_SRC)/rtl/tce_layer_counters.sv $(ECO_COUNTER_SIM)/good/
	for fault in $(ECO_COUNTER_FAULTS); do \
	  run=$(ECO_COUNTER_SIM)/$$(basename $$fault .patch); mkdir -p $$run; \
	  patch -s -o - $(ECO_SRC)/rtl/tce_layer_counters.sv < $$fault > $$run/tce_layer_counters.sv || exit 1; \
	done
	@echo "cycle counter to saturation, logs under $(ECO_COUNTER_SIM)"
	@for run in $(ECO_COUNTER_SIM)/*; do \
	  printf '%s\n' $(ECO_SRC)/rtl/tce_pkg.sv $$run/tce_layer_counters.sv $(ECO_COUNTER_BENCH) > $$run/files.f; \
	  ( $(call simulate_status,$$run/files.f,tce_layer_counters_tb,1,$$run/sim.log); echo $$? > $$run/status ) & \
	done; wait
	@failed=0; \
	for run in $(ECO_COUNTER_SIM)/*; do \
	  name=$$(basename $$run); status=$$(cat $$run/status); \
	  if [ $$name = good ]; then \
	    if [ "$$status" = 0 ] && [ "$$(tail -n 1 $$run/sim.log)" = "COUNTER PASS" ]; then \
	      echo "$$name: $$(grep '^cycle counter:' $$run/sim.log)"; \
	    else echo "$$name: failed (exit $$status), see $$run/sim.log"; failed=1; fi; \
	  elif [ "$$status" != 0 ] && grep -qx 'COUNTER FAIL' $$run/sim.log; then \
	    echo "$$name: caught, $$(grep '^cycle counter:' $$run/sim.log)"; \
	  else echo "$$name: not caught (exit $$status), see $$run/sim.log"; failed=1; fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The manifest script reads HANDOFF_RELEASE from the environment, where the
# sub-make puts every variable of its command line. As in handoff.mk, a
# views folder written before may be named instead of the ECO's.
ECO_HANDOFF_TOP_VIEWS ?= $(ECO)/views
ECO_HANDOFF_SETTINGS   = HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_HANDOFF_WORK) \
                         HANDOFF_TOP_VIEWS=$(ECO_HANDOFF_TOP_VIEWS) HANDOFF_RELEASE=$(ECO_RELEASE)

eco-handoff: $(ECO_VIEWS)
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_SETTINGS)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_SETTINGS)

eco-chip-timing:
	$(MAKE) --no-print-directory chip-timing $(ECO_HANDOFF_SETTINGS)

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# The close-up frames the west end of the spine, where the new cells are
# placed, as x1,y1,x2,y2 in microns. It leaves out M4 and M5, whose power
# stripes would hide the cells and their wires.
ECO_PICTURE        := doc/layout_top_$(ECO_RELEASE).png
ECO_CLOSEUP        := runs/layout_counters.png
ECO_CLOSEUP_WINDOW ?= 0,65,100,115
ECO_CLOSEUP_SHOW    = M1 drawing=909090$(comma)M2 drawing=3060ff$(comma)M3 drawing=30c060

eco-pictures: $(ECO)/6_final.gds
	$(call picture,$<,$(TOP_SHOW),$(ECO_PICTURE),1000,500)
	WINDOW=$(ECO_CLOSEUP_WINDOW) $(call picture,$<,$(ECO_CLOSEUP_SHOW),$(ECO_CLOSEUP),1000,500)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Lock, design and testbench on the patched sources, and the cycle counter
# to saturation. The mutants run in eco-signoff, outside CI.
CI_TARGETS += ci-eco

ci-eco:
	$(MAKE) --no-print-directory eco-src
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/ci_$(ECO_NAME)
	$(MAKE) --no-print-directory eco-counter-sim
