# ============================================================================
# Makefile : build driver for every level of the design
# ============================================================================
# Stages run in order and each restarts from the database of the one before.
# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds a hash of its input files and
# settings, and the stamp is rewritten only when that hash changes.

NUM_CORES ?= 4
BUILD     := build

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE help ci ci-function signoff

help:
	@echo "tile: tile-synth tile-floorplan tile-place tile-clock tile-grt tile-route tile-final"
	@echo "      tile-gds tile-views tile-scan-sim tile-equivalence tile-early tile-check"
	@echo "      tile-signoff ci-tile tile-clean"
	@echo "top:  top-synth top-floorplan top-place top-clock top-grt top-route top-final"
	@echo "      top-gds top-views top-clock-check top-early top-check top-signoff ci-top top-clean"
	@echo "ci:   runs $(CI_TARGETS) in turn (NUM_CORES=$(NUM_CORES))"
	@echo "pictures: layout pictures of both levels from their GDS"
	@echo "signoff: every level through sign-off and the own checks"
	@echo "handoff: handoff handoff-check handoff-check-bad-view chip-timing chip-timing-bad handoff-clean"
	@echo "eco:  eco-src eco-synth eco-layout eco-views eco-signoff eco-scan-sim eco-counter-sim eco-checks"
	@echo "      eco-handoff eco-handoff-check eco-chip-timing eco-pictures ci-eco (release 1.1)"
	@echo "vt:   vt-measure vt-guard vt-tile-swap vt-tile vt-tile-views vt-tile-signoff vt-top vt-top-views"
	@echo "      vt-top-signoff vt-scan-sim"
	@echo "      vt-checks vt-leakage leakage-1.1 vt-handoff vt-handoff-check vt-chip-timing vt-pictures"
	@echo "      ci-vt (release 1.2)"
	@echo "sp:   sp-tile sp-tile-views sp-tile-signoff sp-top sp-top-views sp-top-signoff sp-reach sp-reach-bad"
	@echo "      sp-scan-sim sp-checks sp-leakage sp-handoff sp-handoff-check sp-chip-timing sp-pictures"
	@echo "      ci-spares (release 1.3)"
	@echo "fr:   fr-src fr-synth fr-layout fr-top fr-views fr-signoff fr-reach fr-scan-sim fr-checks fr-leakage"
	@echo "      fr-power-share fr-power-bound fr-handoff fr-handoff-check fr-chip-timing fr-pictures fr-mutants"
	@echo "      ci-framing (release 1.4)"
	@echo "rs:   rs-src rs-synth rs-layout rs-top rs-views rs-signoff rs-reach rs-scan-sim rs-checks rs-power-share"
	@echo "      rs-power-bound rs-handoff rs-handoff-check rs-chip-timing rs-pictures rs-power-up rs-power-up-before"
	@echo "      rs-mutants rs-slack-change ci-resets (release 1.5)"

include tools/tools.mk

# ============================================================================
# Kit
# ============================================================================
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LIB  := $(KIT_DIR)/lib/NLDM
KIT_VTS  := LVT RVT SLVT

# $(call kit_libs,corner) for every threshold, LVT first
kit_libs = $(foreach vt,$(KIT_VTS), \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS    := $(strip $(call kit_libs,SS))
LIBS_TT    := $(strip $(call kit_libs,TT))
LIBS_FF    := $(strip $(call kit_libs,FF))
TECH_LEF   := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
RC_TCL     := $(KIT_DIR)/setRC.tcl
RCX_RULES  := $(KIT_DIR)/rcx_patterns.rules
KIT_LYT    := $(KIT_DIR)/KLayout/asap7.lyt
KIT_GDS    := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Cell models for netlist simulation; the kit models the RVT cells alone
KIT_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                  SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(KIT_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
TRACKS_TCL := $(KIT_DIR)/openRoad/make_tracks.tcl

# Cells kept out of synthesis and repair. The fractional drive strengths
# crowd the pins, and only the LVT DFFHQN flops have a scan twin (SDFH).
# Layout may size the scan flops once they are in.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
                   DFFHQN*_R DFFHQN*_SL SDFL* SDFH*_R SDFH*_SL
DONT_USE        := $(DONT_USE_COMMON) SDF*
LAYOUT_DONT_USE := $(DONT_USE_COMMON)

SDC_HELPER_DIR := /opt/signoff
PYTHON         ?= python3

# ============================================================================
# Content stamps
# ============================================================================
# $(call stamp,files,settings) as the recipe of a stamp target
quote = '$(subst ','\'',$(1))'
define stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(call quote,$(2)) $(call quote,$(TOOL_VERSIONS)) > $@.settings
	@sha256sum $(1) $@.settings | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(call clean_log,log,codes) fails where the log holds any of the codes
clean_log = ! grep -E '$(subst $(space),|,$(strip $(2)))' $(1) || { echo "$(1): failures above"; exit 1; }

# ============================================================================
# Levels
# ============================================================================
# Each level's block.mk adds its CI target to CI_TARGETS.
CI_TARGETS := ci-function

include $(sort $(wildcard flow/*/block.mk))
include flow/handoff.mk
include flow/spares/spares.mk
include flow/tce_framing/release.mk
include flow/tce_resets/release.mk

# Own checks of the targets that sign-off does not measure
include scripts/checks.mk
include scripts/leakage.mk

# ============================================================================
# Layout pictures
# ============================================================================
# doc/layout_top.png and runs/layout_tile.png are drawn from the GDS of each
# level, with the signal layers only.
KLAYOUT  ?= klayout
KIT_LYP  := $(KIT_DIR)/KLayout/asap7.lyp
comma    := ,
TOP_SHOW  := M2 drawing=3060ff$(comma)M3 drawing=30c060$(comma)M4 drawing=ff4040
TILE_SHOW := M1 drawing=404040$(comma)M2 drawing=3060ff$(comma)M3 drawing=30c060$(comma)M4 drawing=ff4040$(comma)M5 drawing=ffb000

# $(call picture,GDS,layers,PNG,width,height)
picture = env GDS=$(1) LYP=$(KIT_LYP) SHOW='$(2)' OUT=$(3) WIDTH=$(4) HEIGHT=$(5) \
    $(KLAYOUT) -zz -r scripts/layout_picture.py

.PHONY: pictures
pictures: $(TCE)/6_final.gds $(TILE)/6_final.gds
	$(call picture,$(TCE)/6_final.gds,$(TOP_SHOW),doc/layout_top.png,1000,500)
	$(call picture,$(TILE)/6_final.gds,$(TILE_SHOW),runs/layout_tile.png,560,830)

# ============================================================================
# Continuous integration
# ============================================================================
# The sign-off command's function checks: lock, design, bench, coverage
# (from RTL freeze on) and mutants
ci-function:
	signoff run signoff/tce.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tce
	signoff run signoff/tce_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tce_tile

# Every CI target runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off of every level, outside CI
# ============================================================================
# Each level is rebuilt where its inputs changed, the tile is signed off
# before the top reads its report, and the own checks, the hand-off folder
# with its checks and the layout pictures follow. Release 1.1, the ECO on
# the routed top, then goes through the same steps, and so do release 1.2,
# the threshold swap, release 1.3, the spare cells, release 1.4, the
# framing check on those spares, and release 1.5, the reset mends on the
# spares of 1.4. Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	@failed=0; \
	for target in tile-signoff tile-scan-sim top-signoff top-scan-sim checks handoff handoff-check chip-timing \
	    pictures eco-views-beside-vt eco-signoff-beside-vt eco-scan-sim eco-counter-sim eco-checks eco-handoff \
	    eco-handoff-check eco-chip-timing eco-pictures leakage-1.1 vt-guard vt-handoff vt-handoff-check vt-chip-timing \
	    vt-scan-sim vt-checks vt-leakage vt-pictures vt-top-signoff-beside-sp sp-fr-signoff-beside-own fr-slack-change \
	    rs-signoff-beside-own rs-slack-change; do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "signoff: $$target failed"; }; \
	done; \
	test $$failed -eq 0
