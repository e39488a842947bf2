# ============================================================================
# checks.mk : tool command lines of the project's own checks
# ============================================================================
# The checks under scripts/ that need the layout tool or the simulator run
# through these macros. Each one prints the figure lines of its check and
# fails when the tool fails or the check is missed.

CHECKS_THREADS ?= 3

# ----------------------------------------------------------------------------
# Layout tool
# ----------------------------------------------------------------------------
# $(call check_layout,script,log,result file,variables); the script writes
# its figure lines to the result file, which is printed in place of the
# log's end when the script got that far.
check_layout = rm -f $(strip $(3)); env RESULT='$(strip $(3))' LIBS_SS='$(LIBS_SS)' LIBS_FF='$(LIBS_FF)' \
    LIBS_TT='$(LIBS_TT)' $(4) $(LAYPNR) -exit -no_splash -threads $(CHECKS_THREADS) $(1) > $(2) 2>&1; status=$$?; \
    if [ -s $(3) ]; then cat $(3); else tail -n 25 $(2); fi; \
    [ $$status -eq 0 ] || { echo "$(1): exit $$status, see $(strip $(2))"; exit 1; }

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# Netlists run in four states with the kit's cell models and no timing.
CHECK_SIM_OPTIONS = --seed 1 -nospecify --threads $(CHECKS_THREADS)

# $(call check_bench,file list,top,log,plusargs); the run must pass
check_bench = $(POPPY) sim -f $(1) --top $(2) $(CHECK_SIM_OPTIONS) $(4) > $(3) 2>&1 \
    && grep -qx 'BENCH PASS' $(3) || $(call log_tail,$(3))

# $(call check_activity,file list,top,log,activity file,scope,from ps,to ps,plusargs)
# The run writes the activity of every net under the scope from the first
# time on, and is stopped at the second, which the simulator reports as a
# timeout.
check_activity = rm -f $(4) $(4).status; $(POPPY) sim -f $(1) --top $(2) $(CHECK_SIM_OPTIONS) \
    --activity $(4) --activity-scope $(5) --activity-from $(6) -timeout $(7) \
    --status $(4).status --status-ended $(8) > $(3) 2>&1; \
    grep -qx "timeout $(7)" $(4).status || $(call log_tail,$(3))

# $(call check_reset,file list,top,log,key); the bench prints its figure
# under the key and fails on an unknown output
check_reset = $(POPPY) sim -f $(1) --top $(2) $(CHECK_SIM_OPTIONS) +key=$(4) > $(3) 2>&1; status=$$?; \
    grep -h '^$(4) ' $(3) || tail -n 25 $(3); \
    [ $$status -eq 0 ] || { echo "$(2): exit $$status, see $(3)"; exit 1; }
