# =============================================================================
# spare.mk : release 1.3, spare cells on release 1.2's layout
# =============================================================================

# The ECO runs with the grade's libraries, constraints and layout settings,
# and starts from release 1.2's final database once that is rebuilt and held
# to its released checksums.
SPARE_DIR      := build/spare
SPARE_RESULTS  := $(SPARE_DIR)/results
SPARE_REPORTS  := $(SPARE_DIR)/reports
SPARE_STAMPS   := $(SPARE_DIR)/stamps
SPARE_PLAN     := $(SPARE_DIR)/plan/spare_plan.txt
SPARE_SETTINGS := $(subst views/release-1.2,views/release-1.3,$(subst flow/g933.tcl,flow/spare.tcl,$(G933_SETTINGS)))
SPARE_MAKE     := $(MAKE) --no-print-directory $(SPARE_SETTINGS)
SPARE_RUN      := FLOW_RESULTS=$(SPARE_RESULTS) FLOW_REPORTS=$(SPARE_REPORTS) FLOW_HOOKS=$(LAYOUT_HOOKS) \
                  SPARE_PLAN=$(SPARE_PLAN) SPARE_START_SPEF=$(G933_RESULTS)/final.spef
SPARE_COMMON   := $(BACKEND_COMMON) flow/g933.tcl flow/spare.tcl

.PHONY: spare-plan spare-eco spare-finish spare-gds spare-stage-plan spare-stage-eco spare-stage-finish spare-stage-gds

spare-plan spare-eco spare-finish spare-gds: spare-release-1.2
	$(SPARE_MAKE) $(patsubst spare-%,spare-stage-%,$@)

# Release 1.2's rebuild is held to its checksums once for each final
# database, since the check writes and checks all of its views.
.PHONY: spare-release-1.2
spare-release-1.2:
	@mkdir -p $(SPARE_STAMPS)
	@if sha256sum $(G933_RESULTS)/final.odb $(G933_SUMS) 2> /dev/null | cmp -s - $(SPARE_STAMPS)/release-1.2.checked; then \
	    echo "spare: release 1.2's final database was held to its released checksums before"; \
	else \
	    rm -f $(SPARE_STAMPS)/release-1.2.checked; \
	    $(MAKE) --no-print-directory g933-check-release && \
	    sha256sum $(G933_RESULTS)/final.odb $(G933_SUMS) > $(SPARE_STAMPS)/release-1.2.checked; \
	fi

spare-stage-plan: $(SPARE_PLAN)
spare-stage-eco: $(SPARE_RESULTS)/8_eco.odb
spare-stage-finish: $(SPARE_RESULTS)/final.def
spare-stage-gds: $(SPARE_RESULTS)/final.gds

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

define spare_stamp
	@mkdir -p $(SPARE_STAMPS)
	@new=$@.$$$$; { sha256sum $(1); echo "$(SETTINGS)"; } | sha256sum > $$new; \
	    cmp -s $$new $@ && rm $$new || mv $$new $@
endef

$(SPARE_STAMPS)/start.sha: FORCE
	$(call spare_stamp,$(G933_RESULTS)/final.odb $(G933_RESULTS)/final.spef $(G933_RESULTS)/3_scan.def)
$(SPARE_STAMPS)/plan.sha: $(SPARE_RESULTS)/start.odb FORCE
	$(call spare_stamp,$(SPARE_RESULTS)/start.odb flow/spare_plan.tcl $(SPARE_COMMON))
$(SPARE_STAMPS)/8_eco.sha: $(SPARE_RESULTS)/start.odb $(SPARE_PLAN) FORCE
	$(call spare_stamp,$(SPARE_RESULTS)/start.odb $(SPARE_PLAN) flow/spare_eco.tcl $(SPARE_COMMON))
$(SPARE_STAMPS)/final.sha: $(SPARE_RESULTS)/8_eco.odb FORCE
	$(call spare_stamp,$(SPARE_RESULTS)/8_eco.odb flow/finish.tcl $(SPARE_COMMON))
$(SPARE_STAMPS)/gds.sha: $(SPARE_RESULTS)/final.def FORCE
	$(call spare_stamp,$(SPARE_RESULTS)/final.def flow/stream_gds.py)

$(SPARE_RESULTS)/start.odb: $(SPARE_STAMPS)/start.sha
	@mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS)
	cp $(G933_RESULTS)/final.odb $@
	cp $(G933_RESULTS)/3_scan.def $(G933_RESULTS)/6_cts.odb $(SPARE_RESULTS)/

$(SPARE_PLAN): $(SPARE_STAMPS)/plan.sha
	@mkdir -p $(@D)
	$(SPARE_RUN) $(LAYOUT) -log $(SPARE_REPORTS)/spare_plan.log flow/spare_plan.tcl > /dev/null
	grep '^spare_plan:' $(SPARE_REPORTS)/spare_plan.log

$(SPARE_RESULTS)/8_eco.odb: $(SPARE_STAMPS)/8_eco.sha
	$(SPARE_RUN) $(LAYOUT) -log $(SPARE_REPORTS)/spare_eco.log flow/spare_eco.tcl > /dev/null
	grep '^spare:' $(SPARE_REPORTS)/spare_eco.log
	cat $(SPARE_REPORTS)/spare_size.rpt

$(SPARE_RESULTS)/final.def: $(SPARE_STAMPS)/final.sha
	$(SPARE_RUN) $(LAYOUT) -log $(SPARE_REPORTS)/finish.log flow/finish.tcl > /dev/null
	cat $(SPARE_REPORTS)/final_timing.rpt

$(SPARE_RESULTS)/final.gds: $(SPARE_STAMPS)/gds.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(SPARE_RESULTS)/final.def -rd gds_file=$@ > $(SPARE_REPORTS)/gds.log 2>&1 \
	    || { tail -5 $(SPARE_REPORTS)/gds.log; exit 1; }
	tail -1 $(SPARE_REPORTS)/gds.log

# -----------------------------------------------------------------------------
# Hand-off views of release 1.3
# -----------------------------------------------------------------------------

SPARE_VIEWS := VIEW_DIR=$(SPARE_DIR)/views VIEW_DEF=$(SPARE_RESULTS)/final.def VIEW_GDS=$(SPARE_RESULTS)/final.gds \
               VIEW_COMMITTED=views/release-1.3 BACKEND_REPORTS=$(SPARE_REPORTS)

.PHONY: spare-views spare-copy-views

spare-views: spare-gds
	$(SPARE_MAKE) views $(SPARE_VIEWS)
spare-copy-views: spare-gds
	$(SPARE_MAKE) copy-views $(SPARE_VIEWS)

# -----------------------------------------------------------------------------
# Own scripts on the spare layout
# -----------------------------------------------------------------------------

# Each runs with the grade's settings, on the final layout as it stands.
SPARE_CHECKS := rule-report clock-report vt-mix utilization hold-report wires map equivalence dft leakage

.PHONY: spare-layout-checks $(SPARE_CHECKS:%=spare-%) $(SPARE_CHECKS:%=spare-check-%)

spare-layout-checks: spare-rule-report spare-clock-report spare-vt-mix spare-utilization spare-hold-report spare-wires

$(SPARE_CHECKS:%=spare-%): spare-finish
	$(SPARE_MAKE) $(patsubst spare-%,spare-check-%,$@)

$(SPARE_CHECKS:%=spare-check-%): BACKEND_REPORTS = $(SPARE_REPORTS)

spare-check-rule-report:
	$(call own_check,rule_report,$(OPENROAD_PY) scripts/rule_report.py $(SPARE_RESULTS)/final.def)

spare-check-clock-report:
	$(call own_check,clock_report_func,CLOCK_RESULTS=$(SPARE_RESULTS) CLOCK_MODE=func openroad -no_splash -exit scripts/clock_report.tcl)
	$(call own_check,clock_report_shift,CLOCK_RESULTS=$(SPARE_RESULTS) CLOCK_MODE=shift openroad -no_splash -exit scripts/clock_report.tcl)

spare-check-vt-mix:
	$(call own_check,vt_mix,$(OPENROAD_PY) scripts/vt_mix.py $(SPARE_RESULTS)/final.def)

spare-check-utilization:
	$(call own_check,utilization,$(OPENROAD_PY) scripts/utilization.py $(SPARE_RESULTS)/3_scan.def $(SPARE_RESULTS)/final.def)

spare-check-hold-report:
	HOLD_DB=$(SPARE_RESULTS)/final.odb $(LAYOUT) scripts/hold_buffers.tcl > $(SPARE_REPORTS)/hold_buffers.txt 2>&1
	grep -A10 '^hold buffers' $(SPARE_REPORTS)/hold_buffers.txt

# Every leaf that the spare flops join keeps release 1.2's wire.
spare-check-wires:
	$(call own_check,spare_wires,python3 scripts/spare_wires.py $(G933_RESULTS)/final.def $(SPARE_RESULTS)/final.def)

# The groups as the final database holds them, for a later metal-only change
spare-check-map:
	python3 scripts/spare_map.py $(SPARE_RESULTS)/final.def --plan $(SPARE_PLAN) --out $(SPARE_DIR)/spare_map.txt
	cmp -s $(SPARE_DIR)/spare_map.txt views/release-1.3/spare_map.txt || \
	    { echo "spare-map: views/release-1.3/spare_map.txt differs from the rebuilt map"; exit 1; }

# The final netlist without the spare groups against the patched RTL, scan
# held off
spare-check-equivalence:
	DESIGN=$(NSWP_DESIGN) FLOW_RESULTS=$(SPARE_RESULTS) THREADS=$(THREADS) EQUIVALENCE_DROP='spare_* tie_spare_*' \
	    $(EQUIVALENCE) $(G933_DIR)/flow final

# Scan shift through every chain, the scan rules with the spare count, and
# the reset from unknown state
spare-check-dft:
	$(MAKE) --no-print-directory scan-sim scan-rules xsim DFT_DIR=$(SPARE_DIR)/dft DFT_SOURCE=$(SPARE_RESULTS)/final.odb

spare-check-leakage:
	LEAKAGE_DEF=$(SPARE_RESULTS)/final.def openroad -no_splash -exit scripts/leakage.tcl > $(SPARE_DIR)/leakage.txt 2>&1; \
	    status=$$?; grep -E '^(note|FAIL) ' $(SPARE_DIR)/leakage.txt; exit $$status

# -----------------------------------------------------------------------------
# Sign-off of release 1.3
# -----------------------------------------------------------------------------

spare-signoff: spare-gds
	@mkdir -p $(SPARE_DIR)/signoff
	status=0; \
	$(MAKE) --no-print-directory spare-views || status=1; \
	signoff run signoff/cfu_spare.toml --out $(SPARE_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare-layout-checks || status=1; \
	$(MAKE) --no-print-directory spare-equivalence || status=1; \
	$(MAKE) --no-print-directory spare-dft || status=1; \
	$(MAKE) --no-print-directory spare-leakage || status=1; \
	$(MAKE) --no-print-directory spare-map || status=1; \
	$(MAKE) --no-print-directory spare-check-release || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Released files of release 1.3
# -----------------------------------------------------------------------------

SPARE_VIEW_DIR := $(SPARE_DIR)/views
SPARE_RELEASED := $(SPARE_RESULTS)/final.def $(SPARE_RESULTS)/final.gds $(SPARE_VIEW_DIR)/cfu.v \
                  $(SPARE_VIEW_DIR)/cfu_ss.spef $(SPARE_VIEW_DIR)/cfu_ff.spef \
                  $(SPARE_VIEW_DIR)/sdc/cfu_func.sdc $(SPARE_VIEW_DIR)/sdc/cfu_shift.sdc
SPARE_SUMS     ?= views/release-1.3/release-1.3.sha256

.PHONY: spare-check-release spare-copy-release

spare-check-release: spare-views
	@{ for file in $(SPARE_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(SPARE_DIR)/release-1.3.check
	@cmp -s $(SPARE_DIR)/release-1.3.check $(SPARE_SUMS) || { echo "spare-check-release: the rebuild differs from release 1.3:"; \
	    diff $(SPARE_DIR)/release-1.3.check $(SPARE_SUMS); exit 1; }
	@for mode in func shift; do cmp -s $(SPARE_VIEW_DIR)/sdc/cfu_$$mode.sdc views/release-1.3/cfu_$$mode.sdc || \
	    { echo "spare-check-release: views/release-1.3/cfu_$$mode.sdc differs from the rebuilt one"; exit 1; }; done
	@echo "spare-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.3 as released"

# Writes the checksums, the SDCs and the spare map, after a release run
spare-copy-release: spare-views
	@{ for file in $(SPARE_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(SPARE_SUMS)
	cp $(SPARE_VIEW_DIR)/sdc/cfu_func.sdc $(SPARE_VIEW_DIR)/sdc/cfu_shift.sdc views/release-1.3/
	python3 scripts/spare_map.py $(SPARE_RESULTS)/final.def --plan $(SPARE_PLAN) --out views/release-1.3/spare_map.txt

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

.PHONY: spare-test-checks

# The spare map, the leaf wires and the scan rules each fail on their
# spoiled case in tests/cases.
spare-test-checks: spare-finish
	scripts/test_spare_checks.sh $(G933_RESULTS)/final.def $(SPARE_RESULTS)/final.def $(SPARE_PLAN)
	$(SPARE_MAKE) test-dft DFT_DIR=$(SPARE_DIR)/dft DFT_SOURCE=$(SPARE_RESULTS)/final.odb

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

.PHONY: spare-picture

# The tile grid over release 1.2's layout, and release 1.3 with its groups
spare-picture: spare-plan spare-finish
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/spare_picture.py -rd picture=grid \
	    -rd def_in=$(G933_RESULTS)/final.def -rd plan=$(SPARE_PLAN) -rd png_out=doc/images/spare_grid.png
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/spare_picture.py -rd picture=groups \
	    -rd def_in=$(SPARE_RESULTS)/final.def -rd png_out=doc/images/cfu_spare_layout.png

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

.PHONY: spare-crossings

# Release 1.2's nets whose wires cross the pins of the placed groups, from
# which the goal on nets rerouted is set
spare-crossings: spare-eco
	python3 scripts/spare_crossings.py $(G933_RESULTS)/final.def $(SPARE_RESULTS)/spare_placed.def
