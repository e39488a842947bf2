# ============================================================================
# function.mk : power-up seeds and own mutants of the reset mends
# ============================================================================
.PHONY: rs-power-up rs-power-up-before rs-mutants

RS_BENCH_LIMIT  := 600
RS_MODEL_CELLS  := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RS_MODELS       := $(RS)/models/cells.v tests/fakeram_256x128.sv

# The RTL instantiates the LVT clock gate, and the kit models the RVT cells alone
$(RS)/models/cells.v: $(RS_MODEL_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@.new
	mv $@.new $@

# $(call rs_file_list,rtl folder,bench,plusargs,file list) as part of a recipe line
rs_file_list = printf '%s\n' --threads 1 $(RS_MODELS) $(patsubst $(RS_SRC)/rtl/%,$(1)/%,$(RS_RTL)) $(2) $(3) > $(4)

# $(call rs_passed,log) as part of a recipe line
rs_passed = [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)

# ----------------------------------------------------------------------------
# Both resets at power-up, from random start states
# ----------------------------------------------------------------------------
# reset_power_up runs once for each seed, every flop of the engine starting
# from the seed's random state. Seeds 116, 155 and 388 are the ones of the
# first 400 whose state has busy_c, the framing flag and their synchronizer
# stages at 1, in which release 1.4 shows a framing flag from before the
# resets. rs-power-up passes when every seed passes on the release 1.5 copy.
# rs-power-up-before runs the same bench on the release 1.4 RTL and passes
# only when some seed fails the power-up check of FRAMING.
RS_POWER_UP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 116 155 388
RS_POWER_UP       := $(RS)/power_up

rs-power-up: $(RS_SRC)/patched $(RS_MODELS)
	@rm -rf $(RS_POWER_UP)/1.5 && mkdir -p $(RS_POWER_UP)/1.5
	@$(call rs_file_list,$(RS_SRC)/rtl,$(RS_SRC)/tb/tce_tb.sv,+test=reset_power_up,$(RS_POWER_UP)/1.5/run.f)
	@failed=""; \
	for seed in $(RS_POWER_UP_SEEDS); do \
	  log=$(RS_POWER_UP)/1.5/seed$$seed.log; \
	  timeout $(RS_BENCH_LIMIT) $(call simulate_random_start,$(RS_POWER_UP)/1.5/run.f,tce_tb,$$seed,$$log,$(TCE_TOP)); \
	  if $(call rs_passed,$$log); then verdict=passed; else verdict=failed; failed="$$failed $$seed"; fi; \
	  echo "seed $$seed: $$verdict, $$(grep -h 'first STATUS read' $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset_power_up failed for seeds$$failed, logs in $(RS_POWER_UP)/1.5"; exit 1; fi

rs-power-up-before: $(RS_SRC)/patched $(FR_SRC)/patched $(RS_MODELS)
	@rm -rf $(RS_POWER_UP)/1.4 && mkdir -p $(RS_POWER_UP)/1.4
	@$(call rs_file_list,$(FR_SRC)/rtl,$(RS_SRC)/tb/tce_tb.sv,+test=reset_power_up,$(RS_POWER_UP)/1.4/run.f)
	@caught=""; \
	for seed in $(RS_POWER_UP_SEEDS); do \
	  log=$(RS_POWER_UP)/1.4/seed$$seed.log; \
	  timeout $(RS_BENCH_LIMIT) $(call simulate_random_start,$(RS_POWER_UP)/1.4/run.f,tce_tb,$$seed,$$log,$(TCE_TOP)); \
	  if grep -Eq 'BENCH FAIL (FRAMING reads 1|power-up: STATUS read)' $$log; then caught="$$caught $$seed"; fi; \
	  echo "seed $$seed: $$(grep -h 'first STATUS read' $$log)"; \
	done; \
	if [ -z "$$caught" ]; then echo "no seed shows the release 1.4 FRAMING at power-up, logs in $(RS_POWER_UP)/1.4"; exit 1; fi; \
	echo "release 1.4 fails the power-up check of FRAMING for seeds$$caught"

# ----------------------------------------------------------------------------
# Mutants of the reset mends
# ----------------------------------------------------------------------------
# The mutants of eco/resets/mutants change the lines that the reset mends add
# or change. Those of eco/resets/mutants/framing are the mutants of the
# framing check, eco/framing/mutants, taken onto the release 1.5 copy, each
# on the line of the same function there. Seven of the 64 are left out: four
# mutate busy_h in the load of framing_h, a term that the mends removed, and
# three become on the remaining term busy_seen the same change as a
# regfile_load mutant.
#
# Each mutant goes into its own copy of the patched sources, and the bench
# runs on it in the simulator, in the order below, until one run fails. The
# unchanged copy must pass every run. A mutant that no run catches fails the
# target unless equivalent.rst names it; a mutant named there that a run
# catches fails it too.
RS_MUTANT_DIR  := $(RS)/mutants
RS_MUTANT_JOBS ?= 4
RS_EQUIVALENT  := eco/resets/mutants/equivalent.rst
RS_MUTANT_RUNS := reset_framing reset_streams fabric_reset core_reset handshake registers reset_power_up \
                  patterns pressure partial shapes idle weights sparse workload
RS_OWN_MUTANTS := $(sort $(basename $(notdir $(wildcard eco/resets/mutants/*.patch))))
RS_FRAMING     := $(sort $(basename $(notdir $(wildcard eco/resets/mutants/framing/*.patch))))
RS_MUTANTS     := $(RS_OWN_MUTANTS) $(addprefix framing_,$(RS_FRAMING))

# $(call rs_bench_run,copy,run) as part of a recipe line; leaves the run's
# log beside its file list and exits non-zero unless the run passed
rs_bench_run = $(call rs_file_list,$(1)/rtl,$(1)/tb/tce_tb.sv,+test=$(2),$(1)/$(2).f); \
    timeout $(RS_BENCH_LIMIT) $(call simulate_status,$(1)/$(2).f,tce_tb,1,$(1)/$(2).log) \
    && $(call rs_passed,$(1)/$(2).log)

# $(call rs_mutant,patch) as the recipe of one mutant's verdict
define rs_mutant
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(RS_SRC)/rtl $(RS_SRC)/tb $(@D)/
	@patch -s -F 0 -d $(@D) -p4 --no-backup-if-mismatch < $(1)
	@for run in $(RS_MUTANT_RUNS); do \
	  $(call rs_bench_run,$(@D),$$run) || { echo "caught by $$run" > $@; exit 0; }; \
	done; echo "survived" > $@
endef

$(RS_MUTANT_DIR)/good/verdict: $(RS_SRC)/patched $(RS_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(RS_SRC)/rtl $(RS_SRC)/tb $(@D)/
	@failed=""; \
	for run in $(RS_MUTANT_RUNS); do $(call rs_bench_run,$(@D),$$run) || failed="$$failed $$run"; done; \
	if [ -z "$$failed" ]; then echo "passed" > $@; else echo "failed by$$failed" > $@; fi

$(addprefix $(RS_MUTANT_DIR)/,$(addsuffix /verdict,$(RS_OWN_MUTANTS))): \
$(RS_MUTANT_DIR)/%/verdict: eco/resets/mutants/%.patch $(RS_SRC)/patched $(RS_MODELS)
	$(call rs_mutant,$<)

$(RS_MUTANT_DIR)/framing_%/verdict: eco/resets/mutants/framing/%.patch $(RS_SRC)/patched $(RS_MODELS)
	$(call rs_mutant,$<)

rs-mutants: $(RS_SRC)/patched $(RS_MODELS)
	@rm -rf $(RS_MUTANT_DIR)/good $(addprefix $(RS_MUTANT_DIR)/,$(RS_MUTANTS))
	@echo "$(words $(RS_OWN_MUTANTS)) mutants of the reset mends and $(words $(RS_FRAMING)) of the framing check," \
	    "$(RS_MUTANT_JOBS) at a time, logs under $(RS_MUTANT_DIR)"
	@$(MAKE) --no-print-directory -j $(RS_MUTANT_JOBS) $(RS_MUTANT_DIR)/good/verdict \
	    $(patsubst %,$(RS_MUTANT_DIR)/%/verdict,$(RS_MUTANTS))
	@failed=0; caught=0; argued=0; survived=0; \
	verdict=$$(cat $(RS_MUTANT_DIR)/good/verdict); echo "unchanged: $$verdict"; \
	[ "$$verdict" = passed ] || failed=1; \
	for name in $(RS_MUTANTS); do \
	  verdict=$$(cat $(RS_MUTANT_DIR)/$$name/verdict); \
	  listed=no; grep -q "\`\`$$name\`\`" $(RS_EQUIVALENT) && listed=yes; \
	  case "$$verdict,$$listed" in \
	    caught*,no)   echo "$$name: $$verdict"; caught=$$((caught + 1)) ;; \
	    caught*,yes)  echo "$$name: $$verdict, but $(RS_EQUIVALENT) names it"; failed=1 ;; \
	    survived,yes) echo "$$name: survived, argued in $(RS_EQUIVALENT)"; argued=$$((argued + 1)) ;; \
	    *)            echo "$$name: $$verdict, not caught"; survived=$$((survived + 1)); failed=1 ;; \
	  esac; \
	done; \
	echo "mutants: $$caught caught, $$argued argued, $$survived surviving"; exit $$failed
