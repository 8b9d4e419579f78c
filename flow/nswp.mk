# =============================================================================
# nswp.mk : ECO nswp, namespace write protection on release 1.0
# =============================================================================

NSWP_DIR     := build/nswp
NSWP_SRC     := $(NSWP_DIR)/src
NSWP_STAMPS  := $(NSWP_DIR)/stamps
NSWP_DESIGN  := eco/nswp/design.json
NSWP_PATCHES := $(sort $(wildcard eco/nswp/*.patch))
NSWP_BASE    := $(shell find rtl tb -type f | sort)

.PHONY: nswp-source

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The released RTL and testbench stay as they are. The patches apply, in name
# order, to a copy that is made again whenever a source or a patch changes.
nswp-source: $(NSWP_SRC)/patched.sha

# Builds that run side by side each ask for the copy, so it is made under a
# lock.
$(NSWP_SRC)/patched.sha: FORCE
	@mkdir -p $(NSWP_DIR)
	@exec 9> $(NSWP_DIR)/source.lock && flock 9 && \
	sha256sum $(NSWP_BASE) $(NSWP_PATCHES) | sha256sum > $(NSWP_DIR)/source.sha.new && \
	if cmp -s $(NSWP_DIR)/source.sha.new $@; then rm $(NSWP_DIR)/source.sha.new; else \
	    rm -rf $(NSWP_SRC) && mkdir -p $(NSWP_SRC) && cp -r rtl tb $(NSWP_SRC)/ && \
	    for patch in $(NSWP_PATCHES); do patch -s -p1 -d $(NSWP_SRC) < $$patch || exit 1; done && \
	    mv $(NSWP_DIR)/source.sha.new $@ && echo "nswp: patched copy in $(NSWP_SRC)"; fi

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

NSWP_FLOW     := $(NSWP_DIR)/flow
NSWP_NETLIST  := $(NSWP_FLOW)/synth/cfu.v
NSWP_RELEASED := $(NSWP_DIR)/released
NSWP_SYNTH    := $(NSWP_DIR)/synth/cfu.v

# Units whose RTL and inputs the patch leaves as they are. The patch changes
# parse and regs, and its points that differ lie in parse, split and ctx
# (make nswp-compare).
NSWP_KEPT     := cfu_db_intake cfu_arb cfu_apb cfu_fetch cfu_qstate cfu_stage

.PHONY: nswp-synth nswp-start nswp-eco nswp-finish nswp-gds

nswp-synth: $(NSWP_SYNTH)

$(NSWP_STAMPS)/synth.sha: nswp-source FORCE
	@mkdir -p $(NSWP_STAMPS)
	@new=$@.$$$$; sha256sum $(NSWP_SRC)/patched.sha $(NSWP_DESIGN) tools/synth.tcl tools/synth_units.tcl tools/tools.mk $(SDC) | sha256sum > $$new; \
	    cmp -s $$new $@ && rm $$new || mv $$new $@
$(NSWP_STAMPS)/released.sha: $(FLOW_NETLIST) FORCE
	@mkdir -p $(NSWP_STAMPS)
	@new=$@.$$$$; sha256sum $(FLOW_NETLIST) $(DESIGN) tools/synth.tcl tools/synth_units.tcl tools/tools.mk $(SDC) | sha256sum > $$new; \
	    cmp -s $$new $@ && rm $$new || mv $$new $@

# The patched RTL, synthesised whole by the same script, flat and by unit
$(NSWP_NETLIST): $(NSWP_STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE_UNITS) $(NSWP_DESIGN) $(@D) $(TRACKER_DEPTH) $(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells_by_unit.txt

# Release 1.0's RTL by unit. Its flat netlist must equal release 1.0's.
$(NSWP_RELEASED)/cfu_units.v: $(NSWP_STAMPS)/released.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE_UNITS) $(DESIGN) $(@D) $(TRACKER_DEPTH) $(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cmp $(@D)/cfu.v $(FLOW_NETLIST) || { echo "nswp: release 1.0's build by unit differs from its netlist"; exit 1; }

# The synthesised netlist of release 1.1: the units that the patch changes,
# and the top, from the patched build, the others as release 1.0 built them.
# The synthesis builds units in place with the timing of the whole, so the
# patched build differs in every unit, and sign-off's equivalence solver left
# two parity trees of the unchanged queue state undecided against it.
$(NSWP_SYNTH): $(NSWP_NETLIST) $(NSWP_RELEASED)/cfu_units.v scripts/compose_units.py
	@mkdir -p $(@D)
	python3 scripts/compose_units.py $(NSWP_RELEASED)/cfu_units.v $(NSWP_FLOW)/synth/cfu_units.v $@ --keep $(NSWP_KEPT)

# -----------------------------------------------------------------------------
# Start: release 1.0's routed database
# -----------------------------------------------------------------------------

NSWP_RESULTS := $(NSWP_DIR)/results
NSWP_REPORTS := $(NSWP_DIR)/reports
NSWP_RUN     := FLOW_RESULTS=$(NSWP_RESULTS) FLOW_REPORTS=$(NSWP_REPORTS) FLOW_HOOKS=$(LAYOUT_HOOKS)
NSWP_LIBS    := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
                  SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

nswp-start: $(NSWP_RESULTS)/start.odb

# The rebuilt release 1.0 must equal the released layout byte for byte.
$(NSWP_STAMPS)/start.sha: $(FINAL_DEF) FORCE
	@mkdir -p $(NSWP_STAMPS)
	@sha256sum $(FINAL_DEF) | sed 's# .*#  release-1.0/final.def#' > $@.check
	@cmp -s $@.check eco/nswp/release-1.0.sha256 || { echo "nswp: $(FINAL_DEF) differs from release 1.0:"; \
	    cat $@.check eco/nswp/release-1.0.sha256; exit 1; }
	@echo "nswp: release 1.0 rebuilt, final DEF $$(cut -c1-16 $@.check)... as released"
	@new=$@.$$$$; sha256sum $(BACKEND_RESULTS)/final.odb $(BACKEND_RESULTS)/final.v | sha256sum > $$new; \
	    cmp -s $$new $@ && rm $$new || mv $$new $@

$(NSWP_RESULTS)/start.odb: $(NSWP_STAMPS)/start.sha
	@mkdir -p $(NSWP_RESULTS) $(NSWP_REPORTS)
	cp $(BACKEND_RESULTS)/final.odb $@
	cp $(BACKEND_RESULTS)/3_scan.def $(BACKEND_RESULTS)/6_cts.odb $(NSWP_RESULTS)/

# Nets of release 1.0 that the new terms join, found by simulating its
# netlist against terms of its RTL.
$(NSWP_DIR)/found_nets.tcl: $(NSWP_STAMPS)/start.sha eco/nswp/terms.txt scripts/net_signatures.py
	python3 scripts/net_signatures.py $(BACKEND_RESULTS)/final.v eco/nswp/terms.txt --liberty $(NSWP_LIBS) \
	    --tcl $@ --need single status_80 command_10 > $(NSWP_DIR)/found_nets.log
	cat $@

# -----------------------------------------------------------------------------
# ECO stage and finish
# -----------------------------------------------------------------------------

$(NSWP_STAMPS)/8_eco.sha: $(NSWP_RESULTS)/start.odb $(NSWP_DIR)/found_nets.tcl FORCE
	$(call backend_stamp,$(NSWP_RESULTS)/start.odb $(NSWP_DIR)/found_nets.tcl flow/nswp_eco.tcl $(BACKEND_COMMON))
$(NSWP_STAMPS)/final.sha: $(NSWP_RESULTS)/8_eco.odb FORCE
	$(call backend_stamp,$(NSWP_RESULTS)/8_eco.odb flow/finish.tcl $(FLOW_COMMON))
$(NSWP_STAMPS)/gds.sha: $(NSWP_RESULTS)/final.def FORCE
	$(call backend_stamp,$(NSWP_RESULTS)/final.def flow/stream_gds.py)

nswp-eco: $(NSWP_RESULTS)/8_eco.odb
nswp-finish: $(NSWP_RESULTS)/final.def
nswp-gds: $(NSWP_RESULTS)/final.gds

$(NSWP_RESULTS)/8_eco.odb: $(NSWP_STAMPS)/8_eco.sha
	$(NSWP_RUN) NSWP_FOUND=$(NSWP_DIR)/found_nets.tcl $(LAYOUT) -log $(NSWP_REPORTS)/nswp_eco.log flow/nswp_eco.tcl > /dev/null
	cat $(NSWP_REPORTS)/nswp_timing.rpt
	head -4 $(NSWP_REPORTS)/nswp_size.rpt

$(NSWP_RESULTS)/final.def: $(NSWP_STAMPS)/final.sha
	$(NSWP_RUN) $(LAYOUT) -log $(NSWP_REPORTS)/finish.log flow/finish.tcl > /dev/null
	cat $(NSWP_REPORTS)/final_timing.rpt

$(NSWP_RESULTS)/final.gds: $(NSWP_STAMPS)/gds.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(NSWP_RESULTS)/final.def -rd gds_file=$@ > $(NSWP_REPORTS)/gds.log 2>&1 \
	    || { tail -5 $(NSWP_REPORTS)/gds.log; exit 1; }
	tail -1 $(NSWP_REPORTS)/gds.log

# -----------------------------------------------------------------------------
# Checks of the ECO layout
# -----------------------------------------------------------------------------

.PHONY: nswp-equivalence

# The ECO's final netlist against the patched RTL, scan held off
nswp-equivalence: $(NSWP_RESULTS)/final.def
	DESIGN=$(NSWP_DESIGN) FLOW_RESULTS=$(NSWP_RESULTS) THREADS=$(THREADS) $(EQUIVALENCE) $(NSWP_FLOW) final

.PHONY: nswp-staging-seeds

# +test=random over seeds 1 to 200, outside the bench's time budget
nswp-staging-seeds: nswp-source
	scripts/staging_seeds.sh $(NSWP_DESIGN) $(NSWP_DIR)/staging_seeds

# -----------------------------------------------------------------------------
# Hand-off views of release 1.1
# -----------------------------------------------------------------------------

NSWP_VIEWS := VIEW_DIR=$(NSWP_DIR)/views VIEW_DEF=$(NSWP_RESULTS)/final.def VIEW_GDS=$(NSWP_RESULTS)/final.gds \
              VIEW_COMMITTED=views/release-1.1 BACKEND_REPORTS=$(NSWP_REPORTS)

.PHONY: nswp-views nswp-test-views nswp-copy-views

nswp-views: $(NSWP_RESULTS)/final.def $(NSWP_RESULTS)/final.gds
	$(MAKE) --no-print-directory views $(NSWP_VIEWS)
nswp-test-views: $(NSWP_RESULTS)/final.def $(NSWP_RESULTS)/final.gds
	$(MAKE) --no-print-directory test-views $(NSWP_VIEWS)
nswp-copy-views: $(NSWP_RESULTS)/final.def $(NSWP_RESULTS)/final.gds
	$(MAKE) --no-print-directory copy-views $(NSWP_VIEWS)

# -----------------------------------------------------------------------------
# Own scripts on the ECO layout
# -----------------------------------------------------------------------------

NSWP_CHECKS := nswp-rule-report nswp-clock-report nswp-vt-mix nswp-utilization nswp-hold-report
NSWP_DFT    := DFT_DIR=$(NSWP_DIR)/dft DFT_SOURCE=$(NSWP_RESULTS)/final.odb

.PHONY: nswp-layout-checks nswp-dft nswp-signoff $(NSWP_CHECKS)

nswp-layout-checks: $(NSWP_CHECKS)
$(NSWP_CHECKS): BACKEND_REPORTS = $(NSWP_REPORTS)

nswp-rule-report: $(NSWP_RESULTS)/final.def
	$(call own_check,rule_report,$(OPENROAD_PY) scripts/rule_report.py $(NSWP_RESULTS)/final.def)

nswp-clock-report: $(NSWP_RESULTS)/final.def
	$(call own_check,clock_report_func,CLOCK_RESULTS=$(NSWP_RESULTS) CLOCK_MODE=func openroad -no_splash -exit scripts/clock_report.tcl)
	$(call own_check,clock_report_shift,CLOCK_RESULTS=$(NSWP_RESULTS) CLOCK_MODE=shift openroad -no_splash -exit scripts/clock_report.tcl)

nswp-vt-mix: $(NSWP_RESULTS)/final.def
	$(call own_check,vt_mix,$(OPENROAD_PY) scripts/vt_mix.py $(NSWP_RESULTS)/final.def)

nswp-utilization: $(NSWP_RESULTS)/final.def
	$(call own_check,utilization,$(OPENROAD_PY) scripts/utilization.py $(NSWP_RESULTS)/3_scan.def $(NSWP_RESULTS)/final.def)

nswp-hold-report: $(NSWP_RESULTS)/final.def
	HOLD_DB=$(NSWP_RESULTS)/final.odb $(LAYOUT) scripts/hold_buffers.tcl > $(NSWP_REPORTS)/hold_buffers.txt 2>&1
	grep -A10 '^hold buffers' $(NSWP_REPORTS)/hold_buffers.txt

# Scan shift through every chain and the reset from unknown state, on the
# ECO's final netlist and on the patched RTL
nswp-dft: $(NSWP_RESULTS)/final.def nswp-source
	$(MAKE) --no-print-directory scan-sim scan-rules xsim $(NSWP_DFT) DESIGN=$(NSWP_DESIGN)

# -----------------------------------------------------------------------------
# Sign-off of release 1.1
# -----------------------------------------------------------------------------

NSWP_SIGNOFF := $(NSWP_DIR)/signoff

nswp-signoff: $(NSWP_RESULTS)/final.gds $(NSWP_RESULTS)/final.def nswp-synth
	@mkdir -p $(NSWP_SIGNOFF)
	status=0; \
	$(MAKE) --no-print-directory nswp-views || status=1; \
	signoff run signoff/cfu_nswp.toml --out $(NSWP_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory nswp-layout-checks || status=1; \
	$(MAKE) --no-print-directory nswp-equivalence || status=1; \
	$(MAKE) --no-print-directory nswp-dft || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Points that the patch changes
# -----------------------------------------------------------------------------

.PHONY: nswp-compare

# Release 1.0's synthesised netlist against the patched one, register by
# register and at every macro input.
nswp-compare: nswp-synth
	THREADS=$(THREADS) tools/compare_points.sh $(SYNTH_DIR)/cfu.v $(NSWP_NETLIST) $(NSWP_DIR)/compare \
	    'u_parse.stage_write_protect$$_DFF_P_' > $(NSWP_DIR)/compare_points.txt; \
	    status=$$?; cat $(NSWP_DIR)/compare_points.txt; exit $$status

# -----------------------------------------------------------------------------
# Both releases rebuilt
# -----------------------------------------------------------------------------

# From the committed files: release 1.0's final DEF at its released checksum
# (checked before the ECO starts), and release 1.1's synthesized netlist and
# final DEF as run 012 built them.
.PHONY: check-releases

check-releases: $(NSWP_STAMPS)/start.sha $(NSWP_SYNTH) $(NSWP_RESULTS)/final.def
	@{ sha256sum $(NSWP_SYNTH) | sed 's# .*#  release-1.1/synth.v#'; \
	   sha256sum $(NSWP_RESULTS)/final.def | sed 's# .*#  release-1.1/final.def#'; } > $(NSWP_DIR)/release-1.1.check
	@cmp -s $(NSWP_DIR)/release-1.1.check eco/nswp/release-1.1.sha256 || { echo "check-releases: release 1.1 differs from run 012's:"; \
	    diff $(NSWP_DIR)/release-1.1.check eco/nswp/release-1.1.sha256; exit 1; }
	@echo "check-releases: release 1.0's final DEF as released; release 1.1's synthesized netlist and final DEF as run 012 built them"
