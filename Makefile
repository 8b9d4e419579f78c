# =============================================================================
# Makefile : synthesis, layout and checks of cfu
# =============================================================================

include tools/tools.mk

DESIGN      ?= design.json
FLOW_DIR    ?= build/flow
SYNTH_DIR   := $(FLOW_DIR)/synth
STAMPS      := $(FLOW_DIR)/stamps
RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

# The build's library set (base flavour first), cell LEF files and constraint
# files. The defaults are release 1.0's; another build gives its own on make's
# command line (flow/g933.mk).
VT_SET      ?= LVT
CELL_LEFS   ?= asap7sc7p5t_28_L_1x_220121a.lef
FUNC_SDC    ?= constraints/cfu_func.sdc
SHIFT_SDC   ?= constraints/cfu_shift.sdc
FLOW_SETTINGS ?=
PIN_SOURCE  ?=
SDC         ?= constraints/cfu_common.sdc $(FUNC_SDC) $(SHIFT_SDC)
FLOW_COMMON := flow/common.tcl flow/libraries.tcl $(SDC) $(FLOW_SETTINGS)
SETTINGS    := vt=$(VT_SET) lefs=$(CELL_LEFS) func=$(FUNC_SDC) shift=$(SHIFT_SDC) settings=$(FLOW_SETTINGS) pins=$(PIN_SOURCE)

export FLOW_RESULTS := $(FLOW_DIR)/results
export FLOW_REPORTS := $(FLOW_DIR)/reports
export FLOW_NETLIST := $(SYNTH_DIR)/cfu.v
export FLOW_THREADS := $(THREADS)
export FLOW_VT        := $(VT_SET)
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_FUNC_SDC  := $(FUNC_SDC)
export FLOW_SHIFT_SDC := $(SHIFT_SDC)
export FLOW_SETTINGS
export FLOW_PIN_SOURCE := $(PIN_SOURCE)

.PHONY: ci synth floorplan place check-floorplan early equivalence ci-flow model bench test-checks FORCE

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and changes only with them, so a
# stage runs again when an input's content changes, not its date.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.$$$$; { sha256sum $(1); echo "$(2)"; } | sha256sum > $$new; \
	    cmp -s $$new $@ && rm $$new || mv $$new $@
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(DESIGN) $(RTL) tools/synth.tcl tools/tools.mk $(SDC) $(FLOW_SETTINGS),$(TRACKER_DEPTH) $(SETTINGS))
$(STAMPS)/1_setup.sha: $(FLOW_NETLIST) FORCE
	$(call stamp,$(FLOW_NETLIST) flow/setup.tcl $(FLOW_COMMON),$(SETTINGS))
$(STAMPS)/2_floorplan.sha: $(FLOW_RESULTS)/1_setup.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/1_setup.odb flow/floorplan.tcl $(FLOW_COMMON) $(PIN_SOURCE),$(SETTINGS))
$(STAMPS)/3_scan.sha: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),$(SETTINGS))
$(STAMPS)/4_pdn.sha: $(FLOW_RESULTS)/3_scan.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/3_scan.odb flow/pdn.tcl flow/rules.tcl $(FLOW_COMMON),$(SETTINGS))
$(STAMPS)/5_place.sha: $(FLOW_RESULTS)/4_pdn.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/4_pdn.odb flow/place.tcl flow/rules.tcl flow/scan_stitch.tcl $(FLOW_COMMON),$(SETTINGS))
$(STAMPS)/timing.sha: $(FLOW_RESULTS)/5_place.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/5_place.odb flow/report_timing.tcl $(FLOW_COMMON),$(SETTINGS))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cells_by_unit.txt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

floorplan: $(FLOW_RESULTS)/4_pdn.odb
place: $(FLOW_DIR)/placed.def $(FLOW_REPORTS)/placed_func.rpt

$(FLOW_RESULTS)/%.odb: $(STAMPS)/%.sha
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	$(LAYOUT) -log $(FLOW_REPORTS)/$*.log flow/$(STAGE_$*).tcl > /dev/null

STAGE_1_setup     := setup
STAGE_2_floorplan := floorplan
STAGE_3_scan      := scan_swap
STAGE_4_pdn       := pdn
STAGE_5_place     := place

$(FLOW_DIR)/placed.def: $(FLOW_RESULTS)/5_place.odb
	cp $(FLOW_RESULTS)/5_place.def $@

$(FLOW_REPORTS)/placed_func.rpt: $(STAMPS)/timing.sha
	FLOW_MODE=func $(LAYOUT) -log $(FLOW_REPORTS)/timing_func.log flow/report_timing.tcl > /dev/null
	FLOW_MODE=shift $(LAYOUT) -log $(FLOW_REPORTS)/timing_shift.log flow/report_timing.tcl > /dev/null
	cat $(FLOW_REPORTS)/placed_func.rpt $(FLOW_REPORTS)/placed_shift.rpt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/placed.def
	openroad -no_splash -exit scripts/check_floorplan.tcl

early: $(FLOW_DIR)/placed.def
	signoff run signoff/cfu.toml --early $(FLOW_DIR)/placed.def

equivalence: $(FLOW_RESULTS)/5_place.odb
	THREADS=$(THREADS) $(EQUIVALENCE) $(FLOW_DIR) 5_place

test-checks:
	LAYOUT="$(LAYOUT)" scripts/test_checks.sh

ci-flow: synth floorplan place check-floorplan test-checks early equivalence

# -----------------------------------------------------------------------------
# Other groups
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model

bench:
	signoff run signoff/cfu.toml --only lock,design,bench

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------

ci:
	scripts/ci.sh
include flow/dft.mk
include flow/backend.mk
include flow/nswp.mk
include flow/g933.mk
include flow/spare.mk
include flow/wzr.mk
include flow/g1066.mk
include flow/leakage.mk
include flow/r17.mk
include flow/r18.mk

# -----------------------------------------------------------------------------
# Sign-off of release 1.8
# -----------------------------------------------------------------------------

# Release 1.8 from synthesis on, in a clean checkout, with release 1.0's
# floorplan first for the pins that every release keeps. The earlier
# releases keep their own targets, outside this run.
signoff:
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/2_floorplan.odb
	$(MAKE) --no-print-directory r18-signoff
