# =============================================================================
# backend.mk : clock tree to GDS, hand-off views and sign-off
# =============================================================================

BACKEND_DIR     := build/backend
BACKEND_RESULTS := $(BACKEND_DIR)/results
BACKEND_REPORTS := $(BACKEND_DIR)/reports
BACKEND_STAMPS  := $(BACKEND_DIR)/stamps
VIEW_DIR        := $(BACKEND_DIR)/views
SIGNOFF_DIR     := $(BACKEND_DIR)/signoff
LAYOUT_HOOKS    := tools/layout_hooks.tcl
BACKEND_COMMON  := $(FLOW_COMMON) flow/rules.tcl flow/clock_nets.tcl $(LAYOUT_HOOKS)
BACKEND_RUN     := FLOW_RESULTS=$(BACKEND_RESULTS) FLOW_REPORTS=$(BACKEND_REPORTS) FLOW_HOOKS=$(LAYOUT_HOOKS)
FINAL_DEF       := $(BACKEND_RESULTS)/final.def
FINAL_GDS       := $(BACKEND_RESULTS)/final.gds
OPENROAD_PY     := openroad -python -no_splash -exit
SIGNOFF_JOBS    ?= 4

.PHONY: cts route eco finish gds views layout-checks rule-report clock-report vt-mix utilization \
        hold-report eqcheck-final test-layout-checks signoff picture

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

define backend_stamp
	@mkdir -p $(BACKEND_STAMPS)
	@sha256sum $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(BACKEND_STAMPS)/5_place.sha: $(FLOW_RESULTS)/5_place.odb FORCE
	$(call backend_stamp,$(FLOW_RESULTS)/5_place.odb)
$(BACKEND_STAMPS)/6_cts.sha: $(BACKEND_RESULTS)/5_place.odb FORCE
	$(call backend_stamp,$(BACKEND_RESULTS)/5_place.odb flow/cts.tcl flow/scan_stitch.tcl $(BACKEND_COMMON))
$(BACKEND_STAMPS)/7_route.sha: $(BACKEND_RESULTS)/6_cts.odb FORCE
	$(call backend_stamp,$(BACKEND_RESULTS)/6_cts.odb flow/route.tcl $(BACKEND_COMMON))
$(BACKEND_STAMPS)/8_eco.sha: $(BACKEND_RESULTS)/7_route.odb FORCE
	$(call backend_stamp,$(BACKEND_RESULTS)/7_route.odb flow/eco.tcl $(BACKEND_COMMON))
$(BACKEND_STAMPS)/final.sha: $(BACKEND_RESULTS)/8_eco.odb FORCE
	$(call backend_stamp,$(BACKEND_RESULTS)/8_eco.odb flow/finish.tcl $(FLOW_COMMON))
$(BACKEND_STAMPS)/gds.sha: $(FINAL_DEF) FORCE
	$(call backend_stamp,$(FINAL_DEF) flow/stream_gds.py)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

cts: $(BACKEND_RESULTS)/6_cts.odb
route: $(BACKEND_RESULTS)/7_route.odb
eco: $(BACKEND_RESULTS)/8_eco.odb
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)

# The front end's placed database is copied, so that its next run does not
# change a stage of this one halfway.
$(BACKEND_RESULTS)/5_place.odb: $(BACKEND_STAMPS)/5_place.sha
	@mkdir -p $(BACKEND_RESULTS) $(BACKEND_REPORTS)
	cp $(FLOW_RESULTS)/5_place.odb $(FLOW_RESULTS)/5_place.def $(FLOW_RESULTS)/3_scan.def $(BACKEND_RESULTS)/

$(BACKEND_RESULTS)/%.odb: $(BACKEND_STAMPS)/%.sha
	@mkdir -p $(BACKEND_RESULTS) $(BACKEND_REPORTS)
	$(BACKEND_RUN) $(LAYOUT) -log $(BACKEND_REPORTS)/$*.log flow/$(BACKEND_STAGE_$*).tcl > /dev/null

BACKEND_STAGE_6_cts   := cts
BACKEND_STAGE_7_route := route
BACKEND_STAGE_8_eco   := eco

$(FINAL_DEF): $(BACKEND_STAMPS)/final.sha
	$(BACKEND_RUN) $(LAYOUT) -log $(BACKEND_REPORTS)/finish.log flow/finish.tcl > /dev/null
	cat $(BACKEND_REPORTS)/final_timing.rpt

$(FINAL_GDS): $(BACKEND_STAMPS)/gds.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ > $(BACKEND_REPORTS)/gds.log 2>&1 \
	    || { tail -5 $(BACKEND_REPORTS)/gds.log; exit 1; }
	tail -1 $(BACKEND_REPORTS)/gds.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The timing models are written from a copy of the constraints without the
# driving cell, which would name a cell of the slow library in every corner.
views: $(VIEW_DIR)/cfu.gds $(VIEW_DIR)/cfu_ss.lib $(VIEW_DIR)/cfu_ff.lib $(VIEW_DIR)/sdc/cfu_func.sdc

$(VIEW_DIR)/constraints/cfu_func.sdc: $(SDC)
	@mkdir -p $(VIEW_DIR)/constraints
	sed '/set_driving_cell/d' constraints/cfu_common.sdc > $(VIEW_DIR)/constraints/cfu_common.sdc
	cp constraints/cfu_func.sdc constraints/cfu_shift.sdc $(VIEW_DIR)/constraints/

$(VIEW_DIR)/sdc/cfu_func.sdc: $(SDC)
	@mkdir -p $(VIEW_DIR)/sdc
	cp $(SDC) $(VIEW_DIR)/sdc/

$(VIEW_DIR)/cfu.gds: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL_GDS) $@

$(VIEW_DIR)/cfu_%.lib: $(FINAL_DEF) $(VIEW_DIR)/constraints/cfu_func.sdc flow/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) $(BACKEND_RUN) $(LAYOUT) -log $(BACKEND_REPORTS)/views_$*.log flow/views.tcl > /dev/null

# -----------------------------------------------------------------------------
# Own sign-off scripts
# -----------------------------------------------------------------------------

# Each writes its verdict lines to a report and fails on a miss.
define own_check
	@mkdir -p $(BACKEND_REPORTS)
	@$(2) > $(BACKEND_REPORTS)/$(1).txt 2>&1; status=$$?; grep -E '^(pass|FAIL|note) ' $(BACKEND_REPORTS)/$(1).txt; \
	    tail -1 $(BACKEND_REPORTS)/$(1).txt; exit $$status
endef

layout-checks: rule-report clock-report vt-mix utilization hold-report

rule-report: $(FINAL_DEF)
	$(call own_check,rule_report,$(OPENROAD_PY) scripts/rule_report.py $(FINAL_DEF))

clock-report: $(FINAL_DEF)
	$(call own_check,clock_report_func,CLOCK_MODE=func openroad -no_splash -exit scripts/clock_report.tcl)
	$(call own_check,clock_report_shift,CLOCK_MODE=shift openroad -no_splash -exit scripts/clock_report.tcl)

vt-mix: $(FINAL_DEF)
	$(call own_check,vt_mix,$(OPENROAD_PY) scripts/vt_mix.py $(FINAL_DEF))

utilization: $(FINAL_DEF)
	$(call own_check,utilization,$(OPENROAD_PY) scripts/utilization.py $(BACKEND_RESULTS)/3_scan.def $(FINAL_DEF))

# Hold buffers by the class of endpoint that they delay, at the tree and at
# the end.
hold-report: $(FINAL_DEF)
	@mkdir -p $(BACKEND_REPORTS)
	HOLD_DB=$(BACKEND_RESULTS)/6_cts.odb $(LAYOUT) scripts/hold_buffers.tcl > $(BACKEND_REPORTS)/hold_buffers_cts.txt 2>&1
	HOLD_DB=$(BACKEND_RESULTS)/final.odb $(LAYOUT) scripts/hold_buffers.tcl > $(BACKEND_REPORTS)/hold_buffers.txt 2>&1
	grep -A10 '^hold buffers' $(BACKEND_REPORTS)/hold_buffers.txt

# The final netlist, with its chains stitched again after the tree, against
# the RTL with scan held off.
eqcheck-final: $(FINAL_DEF)
	FLOW_RESULTS=$(BACKEND_RESULTS) THREADS=$(THREADS) tools/eqcheck.sh $(FLOW_DIR) final

# Every own check must fail on its spoiled layout in tests/cases.
test-layout-checks: $(FINAL_DEF)
	scripts/test_layout_checks.sh $(FINAL_DEF) $(BACKEND_RESULTS)/3_scan.def

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Builds what is out of date, from synthesis on in a clean checkout, runs the
# sign-off command and then the own scripts. A miss of either fails.
signoff: $(FINAL_GDS) $(FINAL_DEF)
	@mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run signoff/cfu.toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory eqcheck-final || status=1; \
	$(MAKE) --no-print-directory scan-sim scan-rules xsim DFT_DIR=$(BACKEND_DIR)/dft DFT_SOURCE=$(BACKEND_RESULTS)/final.odb || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

picture: $(FINAL_DEF)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=doc/images/cfu_routed.png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(BACKEND_REPORTS)/picture.log 2>&1
	klayout -zz -rd gds_in=$(FINAL_GDS) -rd png_out=doc/images/cfu_layout.png -r scripts/layout_overview.py \
	    > $(BACKEND_REPORTS)/overview.log 2>&1
