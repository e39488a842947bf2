# ============================================================================
# tools.mk : command lines of the synthesis, layout, simulation, equivalence tools
# ============================================================================
# Every call of gatesyn, laypnr, poppy and eqcheck in the project goes
# through the macros below. Each macro writes its log and exits non-zero
# with the log's end printed when the tool fails.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

TOOLS_DIR := tools
HOOKS_DIR := $(TOOLS_DIR)/hooks

# Versions, part of every stage's content stamp
TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; \
                        $(EQCHECK) --version 2>&1 | head -1)

# Prints the end of a failed tool's log
log_tail = { echo "failed, see $(1)"; tail -n 25 $(1); exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,top,rtl,black boxes,sdc,out folder,log)
synthesize = env SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_BLACKBOX='$(3)' SYNTH_SDC='$(4)' \
    SYNTH_OUT='$(5)' SYNTH_REPORTS='$(5)/reports' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
    SYNTH_LIBS='$(LIBS_SS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS_SS)' \
    SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' SYNTH_RC='$(RC_TCL)' SYNTH_DONT_USE='$(DONT_USE)' \
    SDC_HELPER_DIR='$(SDC_HELPER_DIR)' NUM_CORES='$(NUM_CORES)' \
    $(GATESYN) --run-record $(5)/synth.record.json $(TOOLS_DIR)/synth.tcl > $(6) 2>&1 || $(call log_tail,$(6))

SYNTH_EFFORT ?= high

# Failures in a synthesis log: a constraint that could not be applied
SYNTH_LOG_FAILURES := SDC-002

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# $(call layout,script,log,variables); variables are NAME=value words
layout = env HOOKS_DIR='$(HOOKS_DIR)' NUM_CORES='$(NUM_CORES)' \
    TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' LIBS_SS='$(LIBS_SS)' LIBS_TT='$(LIBS_TT)' LIBS_FF='$(LIBS_FF)' \
    RC_TCL='$(RC_TCL)' RCX_RULES='$(RCX_RULES)' TRACKS_TCL='$(TRACKS_TCL)' DONT_USE='$(LAYOUT_DONT_USE)' $(3) \
    $(LAYPNR) -exit -no_splash -threads $(NUM_CORES) $(1) > $(2) 2>&1 || $(call log_tail,$(2))

# Failures in a layout log: a constraint whose object is not found, or that
# does nothing because a list came out empty
LAYOUT_LOG_FAILURES := STA-0101 STA-0349 STA-0351 STA-0353 STA-0361 STA-0363 STA-0366 STA-0471 STA-0473

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call reference,top,rtl,out file,ports to remove,log)
reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(LIBS_SS)) \
    $(addprefix --remove-port ,$(4)) --findings $(3).findings -o $(3) $(2) > $(5) 2>&1 || $(call log_tail,$(5))

# $(call equivalence,real folder,job file,log); eqcheck refuses paths through links
equivalence = cd $(1) && $(EQCHECK) --config $(2) > $(3) 2>&1 || $(call log_tail,$(1)/$(3))

# $(call equivalence_job,out,top,reference,netlist,hints,clocks,constants)
equivalence_job = sed -e 's|@TOP@|$(strip $(2))|g' -e 's|@REFERENCE@|$(strip $(3))|g' \
    -e 's|@NETLIST@|$(strip $(4))|g' -e 's|@HINTS@|$(strip $(5))|g' -e 's|@CLOCKS@|$(strip $(6))|g' \
    -e 's|@CONSTANTS@|$(strip $(7))|g' \
    -e 's|@THREADS@|$(NUM_CORES)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIBS_SS)))|g" \
    -e '/^$(hash)/d' $(EQUIVALENCE_TEMPLATE) > $(1)

EQUIVALENCE_TEMPLATE := $(TOOLS_DIR)/eqcheck.job.in

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,file list,top,seed,log)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || $(call log_tail,$(4))

# $(call simulate_status,file list,top,seed,log); the simulator's exit status
# is left to the caller, for runs that must fail
simulate_status = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call simulate_random_start,file list,top,seed,log,module); every flop
# of module and below starts from a random two-state value drawn from seed.
# The exit status is left to the caller.
simulate_random_start = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) \
    --two-state-module $(5) > $(4) 2>&1

# $(call simulate_netlist,file list,top,seed,log); cell models run without
# their specify blocks, so that every gate switches in zero time. Left to
# itself the simulator takes every core of the machine.
simulate_netlist = $(POPPY) sim -nospecify --threads $(NUM_CORES) --build-threads $(NUM_CORES) \
    -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || $(call log_tail,$(4))

empty :=
space := $(empty) $(empty)
comma := ,
hash  := \#
