# =============================================================================
# g1066.mk : release 1.5, the 1066 MHz grade of release 1.4's function
# =============================================================================

# The grade is a new layout of release 1.4's patched RTL (release 1.0's RTL
# with the patches of eco/nswp and eco/wzr), with the patches of eco/g1066
# on top, built by the same stages as release 1.2 in a folder of its own:
# LVT as the base, SLVT for setup repair, the grade's constraints at
# 0.937 ns, and release 1.0's outline, pins and pin order.
G1066_DIR      := build/g1066
G1066_SRC      := $(G1066_DIR)/src
G1066_DESIGN   := design_g1066.json
G1066_PATCHES  := $(sort $(wildcard eco/g1066/*.patch))
G1066_TOML     := signoff/cfu_g1066.toml
G1066_FLOW     := flow/g1066.tcl
G1066_RELEASE  := 1.5
G1066_VIEWS    := views/release-$(G1066_RELEASE)
G1066_RESULTS  := $(G1066_DIR)/backend/results
G1066_REPORTS  := $(G1066_DIR)/backend/reports
G1066_PINS     := $(FLOW_RESULTS)/2_floorplan.def
G1066_SDC      := constraints/cfu_common.sdc constraints/cfu_g1066_func.sdc constraints/cfu_g1066_shift.sdc constraints/cfu_shift.sdc
G1066_SETTINGS := DESIGN=$(G1066_DESIGN) FLOW_DIR=$(G1066_DIR)/flow BACKEND_DIR=$(G1066_DIR)/backend \
                  VT_SET='LVT SLVT' \
                  CELL_LEFS='asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef' \
                  FUNC_SDC=constraints/cfu_g1066_func.sdc SHIFT_SDC=constraints/cfu_g1066_shift.sdc \
                  SDC='$(G1066_SDC)' FLOW_SETTINGS=$(G1066_FLOW) PIN_SOURCE=$(G1066_PINS) VIEW_COMMITTED=$(G1066_VIEWS)
G1066_MAKE     := $(MAKE) --no-print-directory $(G1066_SETTINGS)

.PHONY: g1066-source g1066-synth g1066-place g1066-check-floorplan g1066-early g1066-cts g1066-route g1066-eco \
        g1066-finish g1066-gds g1066-bench g1066-seeds

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Release 1.4's patched copy with the patches of eco/g1066 on top, applied
# in name order, and made again whenever that copy or a patch changes.
g1066-source: $(G1066_SRC)/patched.sha

$(G1066_SRC)/patched.sha: wzr-source FORCE
	@mkdir -p $(G1066_DIR)
	@exec 9> $(G1066_DIR)/source.lock && flock 9 && \
	sha256sum $(WZR_SRC)/patched.sha $(G1066_PATCHES) | sha256sum > $(G1066_DIR)/source.sha.new && \
	if cmp -s $(G1066_DIR)/source.sha.new $@; then rm $(G1066_DIR)/source.sha.new; else \
	    rm -rf $(G1066_SRC) && mkdir -p $(G1066_SRC) && cp -r $(WZR_SRC)/rtl $(WZR_SRC)/tb $(G1066_SRC)/ && \
	    for patch in $(G1066_PATCHES); do patch -s -p1 -d $(G1066_SRC) < $$patch || exit 1; done && \
	    mv $(G1066_DIR)/source.sha.new $@ && echo "g1066: patched copy in $(G1066_SRC)"; fi

# The grade's bench: lock, design and the 12 runs at 0.937 ns
g1066-bench: g1066-source
	signoff run $(G1066_TOML) --only lock,design,bench --out $(G1066_DIR)/bench

# Seeds 1 to 80 of the random test at 0.937 ns
g1066-seeds: g1066-source
	JOBS=3 scripts/bench_seeds.sh $(G1066_DESIGN) $(G1066_DIR)/seeds 1-80

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Each stage of the release flow, run again only when its inputs change. The
# pins are release 1.0's, taken from its floorplan.
g1066-synth g1066-place g1066-cts g1066-route g1066-eco g1066-finish g1066-gds: g1066-source $(FLOW_RESULTS)/2_floorplan.odb
	$(G1066_MAKE) $(patsubst g1066-%,%,$@)

# Floorplan check, and sign-off's early check on the placed layout
g1066-check-floorplan: g1066-place
	$(G1066_MAKE) check-floorplan

g1066-early: g1066-place
	signoff run $(G1066_TOML) --early $(G1066_DIR)/flow/placed.def --out $(G1066_DIR)/early

# The placed netlist against the grade's RTL, scan held off
.PHONY: g1066-place-equivalence
g1066-place-equivalence: g1066-place
	$(G1066_MAKE) equivalence

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spare groups by release 1.3's rules, planned on the grade's own finished
# layout and placed by release 1.3's ECO step, with the grade's settings.
G1066_SPARE         := $(G1066_DIR)/spare
G1066_SPARE_RESULTS := $(G1066_SPARE)/results
G1066_SPARE_REPORTS := $(G1066_SPARE)/reports
G1066_SPARE_STAMPS  := $(G1066_SPARE)/stamps
G1066_SPARE_PLAN    := $(G1066_SPARE)/plan/spare_plan.txt
G1066_SPARE_RUN     := FLOW_RESULTS=$(G1066_SPARE_RESULTS) FLOW_REPORTS=$(G1066_SPARE_REPORTS) FLOW_HOOKS=$(LAYOUT_HOOKS) \
                       SPARE_PLAN=$(G1066_SPARE_PLAN) SPARE_START_SPEF=$(G1066_RESULTS)/final.spef
G1066_SPARE_COMMON  := $(BACKEND_COMMON) $(G1066_FLOW)

.PHONY: g1066-spare-plan g1066-spare-eco g1066-spare-finish g1066-spare-gds \
        g1066-stage-spare-plan g1066-stage-spare-eco g1066-stage-spare-finish g1066-stage-spare-gds

g1066-spare-plan g1066-spare-eco g1066-spare-finish g1066-spare-gds: g1066-finish
	$(G1066_MAKE) $(patsubst g1066-%,g1066-stage-%,$@)

g1066-stage-spare-plan: $(G1066_SPARE_PLAN)
g1066-stage-spare-eco: $(G1066_SPARE_RESULTS)/8_eco.odb
g1066-stage-spare-finish: $(G1066_SPARE_RESULTS)/final.def
g1066-stage-spare-gds: $(G1066_SPARE_RESULTS)/final.gds

define g1066_stamp
	@mkdir -p $(G1066_SPARE_STAMPS)
	@new=$@.$$$$; { sha256sum $(1); echo "$(SETTINGS)"; } | sha256sum > $$new; \
	    cmp -s $$new $@ && rm $$new || mv $$new $@
endef

$(G1066_SPARE_STAMPS)/start.sha: FORCE
	$(call g1066_stamp,$(G1066_RESULTS)/final.odb $(G1066_RESULTS)/final.spef $(G1066_RESULTS)/3_scan.def)
$(G1066_SPARE_STAMPS)/plan.sha: $(G1066_SPARE_RESULTS)/start.odb FORCE
	$(call g1066_stamp,$(G1066_SPARE_RESULTS)/start.odb flow/spare_plan.tcl $(G1066_SPARE_COMMON))
$(G1066_SPARE_STAMPS)/8_eco.sha: $(G1066_SPARE_RESULTS)/start.odb $(G1066_SPARE_PLAN) FORCE
	$(call g1066_stamp,$(G1066_SPARE_RESULTS)/start.odb $(G1066_SPARE_PLAN) flow/spare_eco.tcl $(G1066_SPARE_COMMON))
$(G1066_SPARE_STAMPS)/final.sha: $(G1066_SPARE_RESULTS)/8_eco.odb FORCE
	$(call g1066_stamp,$(G1066_SPARE_RESULTS)/8_eco.odb flow/finish.tcl $(G1066_SPARE_COMMON))
$(G1066_SPARE_STAMPS)/gds.sha: $(G1066_SPARE_RESULTS)/final.def FORCE
	$(call g1066_stamp,$(G1066_SPARE_RESULTS)/final.def flow/stream_gds.py)

$(G1066_SPARE_RESULTS)/start.odb: $(G1066_SPARE_STAMPS)/start.sha
	@mkdir -p $(G1066_SPARE_RESULTS) $(G1066_SPARE_REPORTS)
	cp $(G1066_RESULTS)/final.odb $@
	cp $(G1066_RESULTS)/3_scan.def $(G1066_RESULTS)/6_cts.odb $(G1066_SPARE_RESULTS)/

$(G1066_SPARE_PLAN): $(G1066_SPARE_STAMPS)/plan.sha
	@mkdir -p $(@D)
	$(G1066_SPARE_RUN) $(LAYOUT) -log $(G1066_SPARE_REPORTS)/spare_plan.log flow/spare_plan.tcl > /dev/null
	grep '^spare_plan:' $(G1066_SPARE_REPORTS)/spare_plan.log

$(G1066_SPARE_RESULTS)/8_eco.odb: $(G1066_SPARE_STAMPS)/8_eco.sha
	$(G1066_SPARE_RUN) $(LAYOUT) -log $(G1066_SPARE_REPORTS)/spare_eco.log flow/spare_eco.tcl > /dev/null
	grep '^spare:' $(G1066_SPARE_REPORTS)/spare_eco.log
	cat $(G1066_SPARE_REPORTS)/spare_size.rpt

$(G1066_SPARE_RESULTS)/final.def: $(G1066_SPARE_STAMPS)/final.sha
	$(G1066_SPARE_RUN) $(LAYOUT) -log $(G1066_SPARE_REPORTS)/finish.log flow/finish.tcl > /dev/null
	cat $(G1066_SPARE_REPORTS)/final_timing.rpt

$(G1066_SPARE_RESULTS)/final.gds: $(G1066_SPARE_STAMPS)/gds.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(G1066_SPARE_RESULTS)/final.def -rd gds_file=$@ > $(G1066_SPARE_REPORTS)/gds.log 2>&1 \
	    || { tail -5 $(G1066_SPARE_REPORTS)/gds.log; exit 1; }
	tail -1 $(G1066_SPARE_REPORTS)/gds.log

# -----------------------------------------------------------------------------
# Hand-off views of release 1.5
# -----------------------------------------------------------------------------

G1066_VIEW_SETTINGS := VIEW_DIR=$(G1066_SPARE)/views VIEW_DEF=$(G1066_SPARE_RESULTS)/final.def VIEW_GDS=$(G1066_SPARE_RESULTS)/final.gds \
                       VIEW_COMMITTED=$(G1066_VIEWS) BACKEND_REPORTS=$(G1066_SPARE_REPORTS)

.PHONY: g1066-views g1066-copy-views g1066-test-views

g1066-views: g1066-spare-gds
	$(G1066_MAKE) views $(G1066_VIEW_SETTINGS)
g1066-test-views: g1066-spare-gds
	$(G1066_MAKE) test-views $(G1066_VIEW_SETTINGS)
g1066-copy-views: g1066-spare-gds
	$(G1066_MAKE) copy-views $(G1066_VIEW_SETTINGS)

# -----------------------------------------------------------------------------
# Own scripts on the final layout
# -----------------------------------------------------------------------------

# Each runs with the grade's settings, on the final layout with its spares.
G1066_CHECKS := rule-report clock-report vt-mix utilization hold-report map equivalence dft leakage

.PHONY: g1066-layout-checks $(G1066_CHECKS:%=g1066-%) $(G1066_CHECKS:%=g1066-check-%)

g1066-layout-checks: g1066-rule-report g1066-clock-report g1066-vt-mix g1066-utilization g1066-hold-report

$(G1066_CHECKS:%=g1066-%): g1066-spare-finish
	$(G1066_MAKE) $(patsubst g1066-%,g1066-check-%,$@)

$(G1066_CHECKS:%=g1066-check-%): BACKEND_REPORTS = $(G1066_SPARE_REPORTS)

g1066-check-rule-report:
	$(call own_check,rule_report,$(OPENROAD_PY) scripts/rule_report.py $(G1066_SPARE_RESULTS)/final.def)

g1066-check-clock-report:
	$(call own_check,clock_report_func,CLOCK_RESULTS=$(G1066_SPARE_RESULTS) CLOCK_MODE=func openroad -no_splash -exit scripts/clock_report.tcl)
	$(call own_check,clock_report_shift,CLOCK_RESULTS=$(G1066_SPARE_RESULTS) CLOCK_MODE=shift openroad -no_splash -exit scripts/clock_report.tcl)

g1066-check-vt-mix:
	$(call own_check,vt_mix,$(OPENROAD_PY) scripts/vt_mix.py $(G1066_SPARE_RESULTS)/final.def)

g1066-check-utilization:
	$(call own_check,utilization,$(OPENROAD_PY) scripts/utilization.py $(G1066_SPARE_RESULTS)/3_scan.def $(G1066_SPARE_RESULTS)/final.def)

# Hold buffers by class of endpoint, after the tree and at the end
g1066-check-hold-report:
	HOLD_DB=$(G1066_SPARE_RESULTS)/6_cts.odb $(LAYOUT) scripts/hold_buffers.tcl > $(G1066_SPARE_REPORTS)/hold_buffers_cts.txt 2>&1
	HOLD_DB=$(G1066_SPARE_RESULTS)/final.odb $(LAYOUT) scripts/hold_buffers.tcl > $(G1066_SPARE_REPORTS)/hold_buffers.txt 2>&1
	grep -A10 '^hold buffers' $(G1066_SPARE_REPORTS)/hold_buffers.txt

# The groups as the final database holds them, for a later metal-only change
g1066-check-map:
	python3 scripts/spare_map.py $(G1066_SPARE_RESULTS)/final.def --plan $(G1066_SPARE_PLAN) --out $(G1066_SPARE)/spare_map.txt
	cmp -s $(G1066_SPARE)/spare_map.txt $(G1066_VIEWS)/spare_map.txt || \
	    { echo "g1066-map: $(G1066_VIEWS)/spare_map.txt differs from the rebuilt map"; exit 1; }

# The final netlist without its spare and tie cells, all idle, against the
# grade's RTL, scan held off, with fetch's gate copies paired
g1066-check-equivalence:
	DESIGN=$(G1066_DESIGN) FLOW_RESULTS=$(G1066_SPARE_RESULTS) THREADS=$(THREADS) EQUIVALENCE_DROP='spare_* tie_spare_*' \
	    EQUIVALENCE_GATE_COPIES=1 $(EQUIVALENCE) $(G1066_DIR)/flow final

# Scan shift through every chain, the scan rules with the spare count, and
# the reset from unknown state
g1066-check-dft:
	$(MAKE) --no-print-directory scan-sim scan-rules xsim DFT_DIR=$(G1066_SPARE)/dft DFT_SOURCE=$(G1066_SPARE_RESULTS)/final.odb

g1066-check-leakage:
	LEAKAGE_DEF=$(G1066_SPARE_RESULTS)/final.def openroad -no_splash -exit scripts/leakage.tcl > $(G1066_SPARE)/leakage.txt 2>&1; \
	    status=$$?; grep -E '^(note|FAIL) ' $(G1066_SPARE)/leakage.txt; exit $$status

# Bad inputs of the spare map, the leaf wires and the scan rules on the
# grade's layout
.PHONY: g1066-test-checks
g1066-test-checks: g1066-spare-finish
	scripts/test_spare_checks.sh $(G1066_RESULTS)/final.def $(G1066_SPARE_RESULTS)/final.def $(G1066_SPARE_PLAN)
	$(G1066_MAKE) test-dft DFT_DIR=$(G1066_SPARE)/dft DFT_SOURCE=$(G1066_SPARE_RESULTS)/final.odb

# -----------------------------------------------------------------------------
# Sign-off of release 1.5
# -----------------------------------------------------------------------------

g1066-signoff: g1066-spare-gds
	@mkdir -p $(G1066_DIR)/signoff
	status=0; \
	$(MAKE) --no-print-directory g1066-views || status=1; \
	signoff run $(G1066_TOML) --out $(G1066_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory g1066-layout-checks || status=1; \
	$(MAKE) --no-print-directory g1066-map || status=1; \
	$(MAKE) --no-print-directory g1066-equivalence || status=1; \
	$(MAKE) --no-print-directory g1066-dft || status=1; \
	$(MAKE) --no-print-directory g1066-leakage || status=1; \
	$(MAKE) --no-print-directory g1066-check-release || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Released files of release 1.5
# -----------------------------------------------------------------------------

# The final DEF, the GDS, the netlist, both SPEFs and both hand-off SDCs of
# a rebuild against the checksums of release 1.5's release run.
G1066_VIEW_DIR := $(G1066_SPARE)/views
G1066_RELEASED := $(G1066_SPARE_RESULTS)/final.def $(G1066_SPARE_RESULTS)/final.gds $(G1066_VIEW_DIR)/cfu.v \
                  $(G1066_VIEW_DIR)/cfu_ss.spef $(G1066_VIEW_DIR)/cfu_ff.spef \
                  $(G1066_VIEW_DIR)/sdc/cfu_func.sdc $(G1066_VIEW_DIR)/sdc/cfu_shift.sdc
G1066_SUMS     ?= $(G1066_VIEWS)/release-$(G1066_RELEASE).sha256

.PHONY: g1066-check-release g1066-copy-release

g1066-check-release: g1066-views
	@{ for file in $(G1066_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(G1066_DIR)/release.check
	@cmp -s $(G1066_DIR)/release.check $(G1066_SUMS) || { echo "g1066-check-release: the rebuild differs from release $(G1066_RELEASE):"; \
	    diff $(G1066_DIR)/release.check $(G1066_SUMS); exit 1; }
	@for mode in func shift; do cmp -s $(G1066_VIEW_DIR)/sdc/cfu_$$mode.sdc $(G1066_VIEWS)/cfu_$$mode.sdc || \
	    { echo "g1066-check-release: $(G1066_VIEWS)/cfu_$$mode.sdc differs from the rebuilt one"; exit 1; }; done
	@echo "g1066-check-release: final DEF, GDS, netlist, SPEF and SDC of release $(G1066_RELEASE) as released"

# Writes the checksums, the SDCs and the spare map, after a release run
g1066-copy-release: g1066-views
	@mkdir -p $(G1066_VIEWS)
	@{ for file in $(G1066_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(G1066_SUMS)
	cp $(G1066_VIEW_DIR)/sdc/cfu_func.sdc $(G1066_VIEW_DIR)/sdc/cfu_shift.sdc $(G1066_VIEWS)/
	python3 scripts/spare_map.py $(G1066_SPARE_RESULTS)/final.def --plan $(G1066_SPARE_PLAN) --out $(G1066_VIEWS)/spare_map.txt

# -----------------------------------------------------------------------------
# Gap
# -----------------------------------------------------------------------------

# Release 1.4's routed layout timed under the grade's constraints in each
# mode, and its failing endpoints by unit and class of path, with the ports
# that the plan names as thin.
.PHONY: g1066-gap

G1066_WATCHED := axi_arready ctx_req_valid sr_ready

g1066-gap: wzr-finish
	@mkdir -p $(G1066_DIR)/gap
	for mode in func shift; do \
	    FLOW_VT='LVT SLVT' FLOW_CELL_LEFS='asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef' \
	    FLOW_FUNC_SDC=constraints/cfu_g1066_func.sdc FLOW_SHIFT_SDC=constraints/cfu_g1066_shift.sdc \
	    GAP_DEF=$(WZR_RESULTS)/final.def GAP_SPEF=$(WZR_RESULTS)/final.spef GAP_MODE=$$mode GAP_PORTS='$(G1066_WATCHED)' \
	    GAP_OUT=$(G1066_DIR)/gap/gap_$$mode.jsonl openroad -no_splash -exit scripts/gap_paths.tcl \
	        > $(G1066_DIR)/gap/gap_$$mode.log 2>&1 || { tail -5 $(G1066_DIR)/gap/gap_$$mode.log; exit 1; }; \
	done
	python3 scripts/gap_table.py --table $(G1066_DIR)/gap/gap_table.rst $(G1066_DIR)/gap/gap_func.jsonl $(G1066_DIR)/gap/gap_shift.jsonl

# The same on the grade's own final layout
.PHONY: g1066-ports

g1066-ports: g1066-spare-finish
	@mkdir -p $(G1066_DIR)/ports
	for mode in func shift; do \
	    FLOW_VT='LVT SLVT' FLOW_CELL_LEFS='asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef' \
	    FLOW_FUNC_SDC=constraints/cfu_g1066_func.sdc FLOW_SHIFT_SDC=constraints/cfu_g1066_shift.sdc \
	    GAP_DEF=$(G1066_SPARE_RESULTS)/final.def GAP_SPEF=$(G1066_SPARE_RESULTS)/final.spef GAP_MODE=$$mode GAP_PORTS='$(G1066_WATCHED)' \
	    GAP_OUT=$(G1066_DIR)/ports/gap_$$mode.jsonl openroad -no_splash -exit scripts/gap_paths.tcl \
	        > $(G1066_DIR)/ports/gap_$$mode.log 2>&1 || { tail -5 $(G1066_DIR)/ports/gap_$$mode.log; exit 1; }; \
	done
	python3 scripts/gap_table.py --table $(G1066_DIR)/ports/gap_table.rst $(G1066_DIR)/ports/gap_func.jsonl $(G1066_DIR)/ports/gap_shift.jsonl

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

.PHONY: g1066-picture

# The layout with its SLVT cells marked, and its spare groups
g1066-picture: g1066-spare-finish
	$(G1066_MAKE) picture PICTURE_NAME=cfu_g1066 FINAL_DEF=$(G1066_SPARE_RESULTS)/final.def BACKEND_REPORTS=$(G1066_SPARE_REPORTS)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/spare_picture.py -rd picture=groups \
	    -rd def_in=$(G1066_SPARE_RESULTS)/final.def -rd png_out=doc/images/cfu_g1066_spares.png
