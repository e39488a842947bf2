# ============================================================================
# function.mk : own mutants of the release 1.4 framing check
# ============================================================================
.PHONY: fr-mutants

# ----------------------------------------------------------------------------
# Mutants of the new lines
# ----------------------------------------------------------------------------
# Each patch of eco/framing/mutants goes into its own copy of the patched
# sources, and the bench runs on it in the simulator, in the order below,
# until one run fails. The unchanged copy must pass every run. A mutant that
# no run catches fails the target unless equivalent.rst names it, with the
# argument that no output can show it; a mutant named there that a run
# catches fails it too.
FR_MUTANTS       := $(sort $(basename $(notdir $(wildcard eco/framing/mutants/*.patch))))
FR_EQUIVALENT    := eco/framing/mutants/equivalent.rst
FR_MUTANT_DIR    := $(FR)/mutants
FR_MUTANT_JOBS   ?= 4
FR_MUTANT_RUNS   := registers handshake fabric_reset core_reset patterns pressure partial shapes idle weights \
                    sparse workload
FR_MUTANT_LIMIT  := 600
FR_MUTANT_CELLS  := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FR_MUTANT_MODELS := $(FR_MUTANT_DIR)/models/cells.v tests/fakeram_256x128.sv

# The RTL instantiates the LVT clock gate, and the kit models the RVT cells alone
$(FR_MUTANT_DIR)/models/cells.v: $(FR_MUTANT_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@.new
	mv $@.new $@

# $(call fr_bench_run,copy,run) as part of a recipe line; leaves the run's
# log beside its file list and exits non-zero unless the run passed
fr_bench_run = printf '%s\n' --threads 1 $(FR_MUTANT_MODELS) $(patsubst $(FR_SRC)/%,$(1)/%,$(FR_RTL)) \
        $(1)/tb/tce_tb.sv +test=$(2) > $(1)/$(2).f; \
    timeout $(FR_MUTANT_LIMIT) $(call simulate_status,$(1)/$(2).f,tce_tb,1,$(1)/$(2).log) \
    && [ "$$(tail -n 1 $(1)/$(2).log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$(2).log

$(FR_MUTANT_DIR)/good/verdict: $(FR_SRC)/patched $(FR_MUTANT_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(FR_SRC)/rtl $(FR_SRC)/tb $(@D)/
	@failed=""; \
	for run in $(FR_MUTANT_RUNS); do $(call fr_bench_run,$(@D),$$run) || failed="$$failed $$run"; done; \
	if [ -z "$$failed" ]; then echo "passed" > $@; else echo "failed by$$failed" > $@; fi

$(FR_MUTANT_DIR)/%/verdict: eco/framing/mutants/%.patch $(FR_SRC)/patched $(FR_MUTANT_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(FR_SRC)/rtl $(FR_SRC)/tb $(@D)/
	@patch -s -d $(@D) -p4 --no-backup-if-mismatch < $<
	@for run in $(FR_MUTANT_RUNS); do \
	  $(call fr_bench_run,$(@D),$$run) || { echo "caught by $$run" > $@; exit 0; }; \
	done; echo "survived" > $@

fr-mutants: $(FR_SRC)/patched $(FR_MUTANT_MODELS)
	@rm -rf $(FR_MUTANT_DIR)/good $(addprefix $(FR_MUTANT_DIR)/,$(FR_MUTANTS))
	@echo "$(words $(FR_MUTANTS)) mutants of the framing check, $(FR_MUTANT_JOBS) at a time, logs under $(FR_MUTANT_DIR)"
	@$(MAKE) --no-print-directory -j $(FR_MUTANT_JOBS) $(FR_MUTANT_DIR)/good/verdict \
	    $(patsubst %,$(FR_MUTANT_DIR)/%/verdict,$(FR_MUTANTS))
	@failed=0; \
	verdict=$$(cat $(FR_MUTANT_DIR)/good/verdict); echo "unchanged: $$verdict"; \
	[ "$$verdict" = passed ] || failed=1; \
	for name in $(FR_MUTANTS); do \
	  verdict=$$(cat $(FR_MUTANT_DIR)/$$name/verdict); \
	  listed=no; grep -q "\`\`$$name\`\`" $(FR_EQUIVALENT) && listed=yes; \
	  case "$$verdict,$$listed" in \
	    caught*,no)   echo "$$name: $$verdict" ;; \
	    caught*,yes)  echo "$$name: $$verdict, but $(FR_EQUIVALENT) calls it equivalent"; failed=1 ;; \
	    survived,yes) echo "$$name: survived, argued in $(FR_EQUIVALENT)" ;; \
	    *)            echo "$$name: $$verdict, not caught"; failed=1 ;; \
	  esac; \
	done; exit $$failed
