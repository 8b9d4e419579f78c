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
        hold-report equivalence-final test-layout-checks signoff picture

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

define backend_stamp
	@mkdir -p $(BACKEND_STAMPS)
	@new=$@.$$$$; { sha256sum $(1); echo "$(SETTINGS)"; } | sha256sum > $$new; \
	    cmp -s $$new $@ && rm $$new || mv $$new $@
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

# The views are written from the final layout and checked against it: the
# abstract against the DEF, each mode's SDC read back alone against the
# project's constraints, and the timing models against flat timing.
# The views of another layout (an ECO's) are made by the same rules, with
# VIEW_DIR, VIEW_DEF, VIEW_GDS and VIEW_COMMITTED given on make's command line.
VIEW_DEF       ?= $(FINAL_DEF)
VIEW_GDS       ?= $(FINAL_GDS)
VIEW_COMMITTED ?= views
VIEW_PARASITICS ?=
VIEW_RESULTS   := $(patsubst %/,%,$(dir $(VIEW_DEF)))
VIEW_REPORTS := $(VIEW_DIR)/reports
VIEW_THREADS ?= 4
VIEW_MODES   := func shift
VIEW_FILES   := $(VIEW_DIR)/cfu.gds $(VIEW_DIR)/cfu.lef $(VIEW_DIR)/cfu.v \
                $(VIEW_DIR)/cfu_ss.lib $(VIEW_DIR)/cfu_ff.lib $(VIEW_DIR)/cfu_ss.spef $(VIEW_DIR)/cfu_ff.spef \
                $(VIEW_MODES:%=$(VIEW_DIR)/sdc/cfu_%.sdc)
VIEW_RUN     := FLOW_THREADS=$(VIEW_THREADS) openroad -threads $(VIEW_THREADS) -no_splash -exit
ABSTRACT_PY  := scripts/block_shapes.py scripts/rect_region.py scripts/layout_db.py

# Ports whose model arcs are compared with flat timing, each with its clock:
# doorbell, AXI4 read, sub-request, tag return, context and APB.
MODEL_PORTS  := db_valid core_clk db_qid[3] core_clk db_value[15] core_clk db_ready core_clk \
                axi_arready core_clk axi_rvalid core_clk axi_rdata[0] core_clk axi_rlast core_clk \
                axi_arvalid core_clk axi_araddr[6] core_clk axi_rready core_clk \
                sr_ready core_clk sr_valid core_clk sr_lba[0] core_clk sr_last core_clk \
                tr_valid core_clk tr_tag[0] core_clk tr_ready core_clk \
                ctx_req_valid core_clk ctx_req_tag[0] core_clk ctx_req_ready core_clk \
                ctx_rsp_valid core_clk ctx_rsp_data[0] core_clk \
                apb_psel apb_clk apb_penable apb_clk apb_paddr[2] apb_clk apb_pwdata[0] apb_clk \
                apb_prdata[0] apb_clk apb_pready apb_clk apb_irq apb_clk

.PHONY: view-files check-views check-abstract check-handoff-sdc check-models test-views copy-views

views: view-files check-views
view-files: $(VIEW_FILES)
check-views: check-abstract check-handoff-sdc check-models

# The timing models are written from a copy of the constraints without the
# driving cell, which would name a cell of the slow library in every corner.
VIEW_SDC := $(VIEW_DIR)/constraints/$(notdir $(FUNC_SDC))
$(VIEW_SDC): $(SDC)
	@mkdir -p $(VIEW_DIR)/constraints
	for file in $(SDC); do sed '/set_driving_cell/d' $$file > $(VIEW_DIR)/constraints/$$(basename $$file); done

$(VIEW_DIR)/cfu.gds: $(VIEW_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $(VIEW_GDS) $@

$(VIEW_DIR)/cfu.lef: $(VIEW_DEF) scripts/write_abstract.py $(ABSTRACT_PY)
	@mkdir -p $(VIEW_REPORTS)
	$(OPENROAD_PY) scripts/write_abstract.py $(VIEW_DEF) $@ > $(VIEW_REPORTS)/write_abstract.log 2>&1 \
	    || { tail -5 $(VIEW_REPORTS)/write_abstract.log; exit 1; }
	grep '^write_abstract:' $(VIEW_REPORTS)/write_abstract.log

# Each corner in a session of its own. The slow one also writes the netlist.
# The model is committed, so the tool's stamp on its first line gives way to
# the name of its generator.
$(VIEW_DIR)/cfu_%.lib $(VIEW_DIR)/cfu_%.spef: $(VIEW_DEF) $(VIEW_SDC) flow/views.tcl flow/libraries.tcl $(if $(VIEW_PARASITICS),$(VIEW_PARASITICS)/SS.spef)
	@mkdir -p $(VIEW_REPORTS)
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) FLOW_RESULTS=$(VIEW_RESULTS) FLOW_REPORTS=$(VIEW_REPORTS) FLOW_THREADS=$(VIEW_THREADS) \
	    $(LAYOUT) -log $(VIEW_REPORTS)/views_$*.log flow/views.tcl > /dev/null
	sed -i '1s|^/\* generated-by: .*\*/$$|/* Timing model of cfu at $*, generated by make views (flow/views.tcl). Do not edit. */|' \
	    $(VIEW_DIR)/cfu_$*.lib
	head -1 $(VIEW_DIR)/cfu_$*.lib | grep -q 'generated by make views'
$(VIEW_DIR)/cfu_%.lib $(VIEW_DIR)/cfu_%.spef: private THREADS = $(VIEW_THREADS)

$(VIEW_DIR)/cfu.v: $(VIEW_DIR)/cfu_ss.lib
	@test -s $@ || { echo "views: the slow corner's session wrote no netlist"; exit 1; }

# The project's constraints read as the flow reads them, and written again
# by the timer with plain numbers, so that nothing is sourced at the chip.
$(VIEW_DIR)/sdc/cfu_%.sdc: $(VIEW_DIR)/cfu.v $(VIEW_DIR)/cfu_ss.spef $(VIEW_DIR)/cfu_ff.spef $(SDC) scripts/handoff_sdc.tcl
	@mkdir -p $(VIEW_DIR)/sdc $(VIEW_REPORTS)
	HANDOFF_MODE=$* HANDOFF_VIEWS=$(VIEW_DIR) HANDOFF_READ=project HANDOFF_SDC=$@ \
	    HANDOFF_FIGURES=$(VIEW_REPORTS)/sdc_$*_project $(VIEW_RUN) scripts/handoff_sdc.tcl \
	    > $(VIEW_REPORTS)/sdc_$*_project.log 2>&1 || { tail -5 $(VIEW_REPORTS)/sdc_$*_project.log; exit 1; }

# -----------------------------------------------------------------------------
# View checks
# -----------------------------------------------------------------------------

check-abstract: $(VIEW_DIR)/cfu.lef $(VIEW_DEF)
	$(call own_check,check_abstract,$(OPENROAD_PY) scripts/check_abstract.py $(VIEW_DIR)/cfu.lef $(VIEW_DEF))
	$(call own_check,read_abstract_klayout,klayout -zz -rd lef_file=$(VIEW_DIR)/cfu.lef -r scripts/read_abstract_klayout.py)

check-handoff-sdc: $(VIEW_MODES:%=$(VIEW_DIR)/sdc/cfu_%.sdc)
	@for mode in $(VIEW_MODES); do \
	    HANDOFF_MODE=$$mode HANDOFF_VIEWS=$(VIEW_DIR) HANDOFF_READ=handoff HANDOFF_SDC=$(VIEW_DIR)/sdc/cfu_$$mode.sdc \
	        HANDOFF_FIGURES=$(VIEW_REPORTS)/sdc_$${mode}_handoff $(VIEW_RUN) scripts/handoff_sdc.tcl \
	        > $(VIEW_REPORTS)/sdc_$${mode}_handoff.log 2>&1 || { tail -5 $(VIEW_REPORTS)/sdc_$${mode}_handoff.log; exit 1; }; \
	done
	$(call own_check,compare_sdc,tclsh scripts/compare_sdc.tcl $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/sdc/cfu_$(mode).sdc \
	    $(VIEW_REPORTS)/sdc_$(mode)_project $(VIEW_REPORTS)/sdc_$(mode)_handoff))

check-models: $(VIEW_DIR)/cfu_ss.lib $(VIEW_DIR)/cfu_ff.lib $(VIEW_DIR)/cfu.v $(VIEW_DIR)/cfu.lef
	@for corner in ss ff; do \
	    for timing in flat model; do \
	        PORT_CORNER=$$corner PORT_VIEWS=$(VIEW_DIR) PORT_LIST='$(MODEL_PORTS)' PORT_OUT=$(VIEW_REPORTS)/ports_$${timing}_$$corner.json \
	            PORT_MODEL=$$([ $$timing = model ] && echo $(VIEW_DIR)/cfu_$$corner.lib) $(VIEW_RUN) scripts/port_timing.tcl \
	            > $(VIEW_REPORTS)/ports_$${timing}_$$corner.log 2>&1 || { tail -5 $(VIEW_REPORTS)/ports_$${timing}_$$corner.log; exit 1; }; \
	    done; \
	done
	$(call own_check,model_table,python3 scripts/model_table.py --table $(VIEW_REPORTS)/model_table.rst \
	    $(foreach corner,ss ff,$(corner) $(VIEW_REPORTS)/ports_model_$(corner).json $(VIEW_REPORTS)/ports_flat_$(corner).json))
	cat $(VIEW_REPORTS)/model_table.rst

# Every view check must fail on its spoiled case in tests/cases.
test-views: $(VIEW_FILES)
	MODEL_PORTS='$(MODEL_PORTS)' VIEW_THREADS=$(VIEW_THREADS) scripts/test_view_checks.sh $(VIEW_DIR) $(VIEW_DEF)

# The committed views are copies of a build that passed its checks, never
# edited by hand.
copy-views: check-views
	@mkdir -p $(VIEW_COMMITTED)
	cp $(VIEW_DIR)/cfu.lef $(VIEW_DIR)/cfu_ss.lib $(VIEW_DIR)/cfu_ff.lib $(VIEW_COMMITTED)/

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
	$(call own_check,clock_report_func,CLOCK_RESULTS=$(BACKEND_RESULTS) CLOCK_MODE=func openroad -no_splash -exit scripts/clock_report.tcl)
	$(call own_check,clock_report_shift,CLOCK_RESULTS=$(BACKEND_RESULTS) CLOCK_MODE=shift openroad -no_splash -exit scripts/clock_report.tcl)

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
equivalence-final: $(FINAL_DEF)
	FLOW_RESULTS=$(BACKEND_RESULTS) THREADS=$(THREADS) $(EQUIVALENCE) $(FLOW_DIR) final

# Every own check must fail on its spoiled layout in tests/cases.
test-layout-checks: $(FINAL_DEF)
	scripts/test_layout_checks.sh $(FINAL_DEF) $(BACKEND_RESULTS)/3_scan.def

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Release 1.0's sign-off: the hand-off views, which the sign-off command
# compares with the committed ones, the sign-off command and the own scripts.
# A miss of any fails.
release-signoff: $(FINAL_GDS) $(FINAL_DEF)
	@mkdir -p $(SIGNOFF_DIR)
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/cfu.toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory scan-sim scan-rules xsim DFT_DIR=$(BACKEND_DIR)/dft DFT_SOURCE=$(BACKEND_RESULTS)/final.odb || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

PICTURE_NAME ?= cfu

picture: $(FINAL_DEF)
	@mkdir -p doc/images $(BACKEND_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=doc/images/$(PICTURE_NAME)_routed.png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(BACKEND_REPORTS)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_in=$(FINAL_DEF) -rd png_out=doc/images/$(PICTURE_NAME)_layout.png \
	    -r scripts/layout_overview.py > $(BACKEND_REPORTS)/overview.log 2>&1 \
	    || { tail -5 $(BACKEND_REPORTS)/overview.log; exit 1; }
	grep -E '^layout_overview: (pins|wrote)' $(BACKEND_REPORTS)/overview.log
