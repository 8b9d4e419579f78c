# =============================================================================
# wzr.mk : release 1.4, CTRL.WZ_REJECT as a metal-only ECO on release 1.3
# =============================================================================

WZR_DIR      := build/wzr
WZR_SRC      := $(WZR_DIR)/src
WZR_STAMPS   := $(WZR_DIR)/stamps
WZR_DESIGN   := design_wzr.json
WZR_PATCHES  := $(sort $(wildcard eco/wzr/*.patch))

.PHONY: wzr-source wzr-synth

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Release 1.1's patched copy with the patches of eco/wzr on top, applied in
# name order, and made again whenever that copy or a patch changes. Builds
# that run side by side each ask for it, so it is made under a lock.
wzr-source: $(WZR_SRC)/patched.sha

$(WZR_SRC)/patched.sha: nswp-source FORCE
	@mkdir -p $(WZR_DIR)
	@exec 9> $(WZR_DIR)/source.lock && flock 9 && \
	sha256sum $(NSWP_SRC)/patched.sha $(WZR_PATCHES) | sha256sum > $(WZR_DIR)/source.sha.new && \
	if cmp -s $(WZR_DIR)/source.sha.new $@; then rm $(WZR_DIR)/source.sha.new; else \
	    rm -rf $(WZR_SRC) && mkdir -p $(WZR_SRC) && cp -r $(NSWP_SRC)/rtl $(NSWP_SRC)/tb $(WZR_SRC)/ && \
	    for patch in $(WZR_PATCHES); do patch -s -p1 -d $(WZR_SRC) < $$patch || exit 1; done && \
	    mv $(WZR_DIR)/source.sha.new $@ && echo "wzr: patched copy in $(WZR_SRC)"; fi

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The patched RTL, synthesised by the grade's script and settings. Its
# netlist is the reference of sign-off's equivalence check.
WZR_FLOW     := $(WZR_DIR)/flow
WZR_NETLIST  := $(WZR_FLOW)/synth/cfu.v
WZR_SETTINGS := $(subst views/release-1.2,views/release-1.4,$(subst DESIGN=$(NSWP_DESIGN),DESIGN=$(WZR_DESIGN),$(subst FLOW_DIR=$(G933_DIR)/flow,FLOW_DIR=$(WZR_FLOW),$(G933_SETTINGS))))
WZR_MAKE     := $(MAKE) --no-print-directory $(WZR_SETTINGS)

wzr-synth: wzr-source
	$(WZR_MAKE) synth

# -----------------------------------------------------------------------------
# Start: release 1.3's routed database
# -----------------------------------------------------------------------------

WZR_RESULTS  := $(WZR_DIR)/results
WZR_REPORTS  := $(WZR_DIR)/reports
WZR_PATCH    := eco/wzr/patch.txt
WZR_RUN      := FLOW_RESULTS=$(WZR_RESULTS) FLOW_REPORTS=$(WZR_REPORTS) FLOW_HOOKS=$(LAYOUT_HOOKS) WZR_PATCH=$(WZR_PATCH)
WZR_COMMON   := $(BACKEND_COMMON) flow/g933.tcl
WZR_LIBS     := $(foreach flavour,LVT SLVT,$(foreach group,AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                  OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib,\
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: wzr-release-1.3 wzr-taps wzr-patch wzr-stage-patch

# Release 1.3's rebuild is held to its checksums once for each final
# database.
wzr-release-1.3:
	@mkdir -p $(WZR_STAMPS)
	@if sha256sum $(SPARE_RESULTS)/final.odb $(SPARE_SUMS) 2> /dev/null | cmp -s - $(WZR_STAMPS)/release-1.3.checked; then \
	    echo "wzr: release 1.3's final database was held to its released checksums before"; \
	else \
	    rm -f $(WZR_STAMPS)/release-1.3.checked; \
	    $(MAKE) --no-print-directory spare-check-release && \
	    sha256sum $(SPARE_RESULTS)/final.odb $(SPARE_SUMS) > $(WZR_STAMPS)/release-1.3.checked; \
	fi

define wzr_stamp
	@mkdir -p $(WZR_STAMPS)
	@new=$@.$$$$; { sha256sum $(1); echo "$(SETTINGS)"; } | sha256sum > $$new; \
	    cmp -s $$new $@ && rm $$new || mv $$new $@
endef

$(WZR_STAMPS)/start.sha: FORCE
	$(call wzr_stamp,$(SPARE_RESULTS)/final.odb $(SPARE_RESULTS)/final.v $(SPARE_RESULTS)/3_scan.def)

$(WZR_RESULTS)/start.odb: $(WZR_STAMPS)/start.sha
	@mkdir -p $(WZR_RESULTS) $(WZR_REPORTS)
	cp $(SPARE_RESULTS)/final.odb $@
	cp $(SPARE_RESULTS)/final.v $(WZR_RESULTS)/start.v
	cp $(SPARE_RESULTS)/3_scan.def $(SPARE_RESULTS)/6_cts.odb $(WZR_RESULTS)/

# The tapped nets, each found in release 1.3's netlist by the term it must
# carry
wzr-taps: $(WZR_DIR)/taps.json

$(WZR_DIR)/taps.json: $(WZR_RESULTS)/start.odb eco/wzr/terms.txt $(WZR_PATCH) scripts/net_signatures.py scripts/check_taps.py
	python3 scripts/net_signatures.py $(WZR_RESULTS)/start.v eco/wzr/terms.txt --liberty $(WZR_LIBS) \
	    --json $@.new > $(WZR_DIR)/taps.log || { rm -f $@.new; tail -5 $(WZR_DIR)/taps.log; exit 1; }
	python3 scripts/check_taps.py $(WZR_PATCH) $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

wzr-patch: wzr-release-1.3
	$(WZR_MAKE) wzr-stage-patch

wzr-stage-patch: $(WZR_RESULTS)/8_patched.def

$(WZR_STAMPS)/patch.sha: $(WZR_RESULTS)/start.odb $(WZR_DIR)/taps.json FORCE
	$(call wzr_stamp,$(WZR_RESULTS)/start.odb $(WZR_PATCH) flow/wzr_eco.tcl $(WZR_COMMON))

$(WZR_RESULTS)/8_patched.def: $(WZR_STAMPS)/patch.sha
	$(WZR_RUN) $(LAYOUT) -log $(WZR_REPORTS)/wzr_eco.log flow/wzr_eco.tcl > /dev/null
	grep '^wzr:' $(WZR_REPORTS)/wzr_eco.log

# -----------------------------------------------------------------------------
# Held routing: bad inputs
# -----------------------------------------------------------------------------

.PHONY: wzr-test-held-route wzr-stage-test-held-route

# The spare-cell change of tests/cases/held_g21.eco on release 1.3, its
# read-back and the bad inputs that each check must refuse
wzr-test-held-route: wzr-release-1.3
	$(WZR_MAKE) wzr-stage-test-held-route

wzr-stage-test-held-route: private THREADS = 4
wzr-stage-test-held-route:
	HELD_LAYOUT='$(LAYOUT)' scripts/test_held_route.sh $(SPARE_RESULTS)/final.def $(WZR_DIR)/heldtest

# -----------------------------------------------------------------------------
# Routing, timing and finish
# -----------------------------------------------------------------------------

# Only the patch's nets are routed, on M2 to M5, with every other wire held.
WZR_HELD := HELD_DEF_IN=$(WZR_RESULTS)/8_patched.def HELD_NETS=$(WZR_RESULTS)/wzr_nets.txt \
            HELD_DEF_OUT=$(WZR_RESULTS)/8_routed.def HELD_REPORTS=$(WZR_REPORTS)/held HELD_LAYERS=M2-M5 HELD_THREADS=$(THREADS)

.PHONY: wzr-route wzr-finish wzr-gds wzr-stage-route wzr-stage-finish wzr-stage-gds

wzr-route wzr-finish wzr-gds: wzr-release-1.3
	$(WZR_MAKE) $(patsubst wzr-%,wzr-stage-%,$@)

wzr-stage-route: $(WZR_RESULTS)/8_eco.odb
wzr-stage-finish: $(WZR_RESULTS)/final.def
wzr-stage-gds: $(WZR_RESULTS)/final.gds

$(WZR_STAMPS)/route.sha: $(WZR_RESULTS)/8_patched.def FORCE
	$(call wzr_stamp,$(WZR_RESULTS)/8_patched.def $(WZR_RESULTS)/wzr_nets.txt flow/held_route.tcl scripts/held_def.py flow/libraries.tcl)
$(WZR_STAMPS)/load.sha: $(WZR_RESULTS)/8_routed.def FORCE
	$(call wzr_stamp,$(WZR_RESULTS)/8_routed.def flow/wzr_load.tcl $(WZR_COMMON))
$(WZR_STAMPS)/final.sha: $(WZR_RESULTS)/8_eco.odb FORCE
	$(call wzr_stamp,$(WZR_RESULTS)/8_eco.odb flow/finish.tcl $(WZR_COMMON))
$(WZR_STAMPS)/gds.sha: $(WZR_RESULTS)/final.def FORCE
	$(call wzr_stamp,$(WZR_RESULTS)/final.def flow/stream_gds.py)

$(WZR_RESULTS)/8_routed.def: $(WZR_STAMPS)/route.sha
	@mkdir -p $(WZR_REPORTS)/held
	$(WZR_HELD) $(LAYOUT) -log $(WZR_REPORTS)/held/held_route.log flow/held_route.tcl > /dev/null
	grep '^held_route:' $(WZR_REPORTS)/held/held_route.log

$(WZR_RESULTS)/8_eco.odb: $(WZR_STAMPS)/load.sha
	$(WZR_RUN) $(LAYOUT) -log $(WZR_REPORTS)/wzr_load.log flow/wzr_load.tcl > /dev/null
	grep '^wzr' $(WZR_REPORTS)/wzr_load.log

$(WZR_RESULTS)/final.def: $(WZR_STAMPS)/final.sha
	$(WZR_RUN) $(LAYOUT) -log $(WZR_REPORTS)/finish.log flow/finish.tcl > /dev/null
	cat $(WZR_REPORTS)/final_timing.rpt

$(WZR_RESULTS)/final.gds: $(WZR_STAMPS)/gds.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(WZR_RESULTS)/final.def -rd gds_file=$@ > $(WZR_REPORTS)/gds.log 2>&1 \
	    || { tail -5 $(WZR_REPORTS)/gds.log; exit 1; }
	tail -1 $(WZR_REPORTS)/gds.log

# -----------------------------------------------------------------------------
# Hand-off views of release 1.4
# -----------------------------------------------------------------------------

WZR_VIEWS := VIEW_DIR=$(WZR_DIR)/views VIEW_DEF=$(WZR_RESULTS)/final.def VIEW_GDS=$(WZR_RESULTS)/final.gds \
             VIEW_COMMITTED=views/release-1.4 BACKEND_REPORTS=$(WZR_REPORTS)

.PHONY: wzr-views wzr-copy-views

wzr-views: wzr-gds
	$(WZR_MAKE) views $(WZR_VIEWS)
wzr-copy-views: wzr-gds
	$(WZR_MAKE) copy-views $(WZR_VIEWS)

# -----------------------------------------------------------------------------
# Mask list
# -----------------------------------------------------------------------------

# Release 1.4 may change M1 to M5 and V1 to V4 only. The stream writes the
# DEF region of the fetch group to 31/0, a number that no kit file names,
# so the check is given that name here.
PYTHON_EXE       ?= /opt/eda/bin/python3
WZR_MASK_OPTIONS := --allowed M1 M2 M3 M4 M5 V1 V2 V3 V4 --name 31/0=REGIONS

.PHONY: wzr-mask-list wzr-test-mask-list

wzr-mask-list: wzr-gds
	$(PYTHON_EXE) scripts/mask_list.py $(SPARE_RESULTS)/final.gds $(WZR_RESULTS)/final.gds \
	    $(WZR_MASK_OPTIONS) --out $(WZR_DIR)/mask_list.txt
	cmp -s $(WZR_DIR)/mask_list.txt views/release-1.4/mask_list.txt || \
	    { echo "wzr-mask-list: views/release-1.4/mask_list.txt differs from the rebuilt list"; exit 1; }

# Each spoiled copy of release 1.3's GDS must fail, but a label-only change
# must pass, and that GDS compared with itself must pass.
wzr-test-mask-list: wzr-release-1.3
	MASK_LIST_OPTIONS='$(WZR_MASK_OPTIONS)' PYTHON_EXE=$(PYTHON_EXE) scripts/test_mask_list.sh $(SPARE_RESULTS)/final.gds

# -----------------------------------------------------------------------------
# Reference netlist of sign-off's equivalence check
# -----------------------------------------------------------------------------

# The patched RTL synthesised by unit, with the units that the patch leaves
# as they are taken from release 1.2's build by unit, as release 1.1's was.
# Against the flat patched build, sign-off's solver left 12 macro inputs of
# the queue state's parity trees undecided.
WZR_UNITS    := $(WZR_DIR)/units
WZR_SYNTH    := $(WZR_DIR)/synth/cfu.v
WZR_KEPT     := cfu_db_intake cfu_arb cfu_apb cfu_fetch cfu_qstate cfu_stage cfu_split cfu_ctx
G933_NETLIST := $(G933_DIR)/flow/synth/cfu.v

.PHONY: wzr-reference

wzr-reference: $(WZR_SYNTH)

$(WZR_STAMPS)/units.sha: wzr-source FORCE
	@mkdir -p $(WZR_STAMPS)
	@new=$@.$$$$; sha256sum $(WZR_SRC)/patched.sha $(NSWP_SRC)/patched.sha $(WZR_DESIGN) $(NSWP_DESIGN) tools/synth.tcl tools/synth_units.tcl \
	    tools/tools.mk $(SDC) | sha256sum > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

# Both builds by unit, each of which must equal its flat build
$(WZR_UNITS)/patched/cfu_units.v $(WZR_UNITS)/released/cfu_units.v &: $(WZR_STAMPS)/units.sha
	@mkdir -p $(WZR_UNITS)/patched $(WZR_UNITS)/released
	$(MAKE) --no-print-directory wzr-synth
	$(MAKE) --no-print-directory g933-synth
	$(WZR_MAKE) wzr-units-build
	cmp $(WZR_UNITS)/patched/cfu.v $(WZR_NETLIST) || { echo "wzr: the patched build by unit differs from its flat netlist"; exit 1; }
	cmp $(WZR_UNITS)/released/cfu.v $(G933_NETLIST) || { echo "wzr: release 1.2's build by unit differs from its netlist"; exit 1; }

.PHONY: wzr-units-build
wzr-units-build:
	$(SYNTHESIZE_UNITS) $(WZR_DESIGN) $(WZR_UNITS)/patched $(TRACKER_DEPTH) $(THREADS) > $(WZR_UNITS)/patched/synth.log 2>&1 \
	    || { tail -20 $(WZR_UNITS)/patched/synth.log; exit 1; }
	$(SYNTHESIZE_UNITS) $(NSWP_DESIGN) $(WZR_UNITS)/released $(TRACKER_DEPTH) $(THREADS) > $(WZR_UNITS)/released/synth.log 2>&1 \
	    || { tail -20 $(WZR_UNITS)/released/synth.log; exit 1; }

$(WZR_SYNTH): $(WZR_UNITS)/patched/cfu_units.v $(WZR_UNITS)/released/cfu_units.v scripts/compose_units.py
	@mkdir -p $(@D)
	python3 scripts/compose_units.py $(WZR_UNITS)/released/cfu_units.v $(WZR_UNITS)/patched/cfu_units.v $@ --keep $(WZR_KEPT)

# -----------------------------------------------------------------------------
# Own scripts on the ECO layout
# -----------------------------------------------------------------------------

# Each runs with the grade's settings, on the final layout as it stands. The
# used list is the one that the patch step wrote, which must equal the
# committed one (wzr-used).
WZR_USED   := $(WZR_RESULTS)/spare_used.txt
WZR_RENAME := $(shell awk '$$1 == "register" { printf "%s=%s ", $$2, $$3 }' $(WZR_PATCH))
WZR_CHECKS := rule-report clock-report vt-mix utilization hold-report used map equivalence dft leakage new-paths

.PHONY: wzr-layout-checks $(WZR_CHECKS:%=wzr-%) $(WZR_CHECKS:%=wzr-check-%)

wzr-layout-checks: wzr-rule-report wzr-clock-report wzr-vt-mix wzr-utilization wzr-hold-report wzr-new-paths

$(WZR_CHECKS:%=wzr-%): wzr-finish
	$(WZR_MAKE) $(patsubst wzr-%,wzr-check-%,$@)

$(WZR_CHECKS:%=wzr-check-%): BACKEND_REPORTS = $(WZR_REPORTS)

wzr-check-rule-report:
	$(call own_check,rule_report,$(OPENROAD_PY) scripts/rule_report.py $(WZR_RESULTS)/final.def)

wzr-check-clock-report:
	$(call own_check,clock_report_func,CLOCK_RESULTS=$(WZR_RESULTS) CLOCK_MODE=func openroad -no_splash -exit scripts/clock_report.tcl)
	$(call own_check,clock_report_shift,CLOCK_RESULTS=$(WZR_RESULTS) CLOCK_MODE=shift openroad -no_splash -exit scripts/clock_report.tcl)

wzr-check-vt-mix:
	$(call own_check,vt_mix,$(OPENROAD_PY) scripts/vt_mix.py $(WZR_RESULTS)/final.def)

wzr-check-utilization:
	$(call own_check,utilization,$(OPENROAD_PY) scripts/utilization.py $(WZR_RESULTS)/3_scan.def $(WZR_RESULTS)/final.def)

wzr-check-hold-report:
	HOLD_DB=$(WZR_RESULTS)/final.odb $(LAYOUT) scripts/hold_buffers.tcl > $(WZR_REPORTS)/hold_buffers.txt 2>&1
	grep -A10 '^hold buffers' $(WZR_REPORTS)/hold_buffers.txt

# Setup and hold through every pin of the used cells, in each mode
wzr-check-new-paths:
	$(call own_check,new_paths_func,PATHS_RESULTS=$(WZR_RESULTS) PATHS_MODE=func PATHS_USED=$(WZR_USED) openroad -no_splash -exit scripts/new_paths.tcl)
	$(call own_check,new_paths_shift,PATHS_RESULTS=$(WZR_RESULTS) PATHS_MODE=shift PATHS_USED=$(WZR_USED) openroad -no_splash -exit scripts/new_paths.tcl)

# The used list and the map of the groups, with the used cells and their nets
wzr-check-used:
	cmp -s $(WZR_USED) views/release-1.4/spare_used.txt || \
	    { echo "wzr-used: views/release-1.4/spare_used.txt differs from the patch step's list"; exit 1; }

wzr-check-map:
	python3 scripts/spare_map.py $(WZR_RESULTS)/final.def --plan $(SPARE_PLAN) --used $(WZR_USED) --out $(WZR_DIR)/spare_map.txt
	cmp -s $(WZR_DIR)/spare_map.txt views/release-1.4/spare_map.txt || \
	    { echo "wzr-map: views/release-1.4/spare_map.txt differs from the rebuilt map"; exit 1; }

# The final netlist without its idle spare and tie cells against the patched
# RTL, scan held off, with the used spare flop named as the RTL's register
wzr-check-equivalence:
	python3 scripts/spare_unused.py $(WZR_RESULTS)/final.def --used $(WZR_USED) > $(WZR_DIR)/equivalence_drop.txt
	DESIGN=$(WZR_DESIGN) FLOW_RESULTS=$(WZR_RESULTS) THREADS=$(THREADS) EQUIVALENCE_DROP="$$(cat $(WZR_DIR)/equivalence_drop.txt)" \
	    EQUIVALENCE_RENAME='$(WZR_RENAME)' $(EQUIVALENCE) $(WZR_FLOW) final

# Scan shift through every chain, the scan rules with the used list, and the
# reset from unknown state
wzr-check-dft:
	$(MAKE) --no-print-directory scan-sim scan-rules xsim DFT_DIR=$(WZR_DIR)/dft DFT_SOURCE=$(WZR_RESULTS)/final.odb DFT_USED=$(WZR_USED)

wzr-check-leakage:
	LEAKAGE_DEF=$(WZR_RESULTS)/final.def openroad -no_splash -exit scripts/leakage.tcl > $(WZR_DIR)/leakage.txt 2>&1; \
	    status=$$?; grep -E '^(note|FAIL) ' $(WZR_DIR)/leakage.txt; exit $$status

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

.PHONY: wzr-test-checks wzr-test-spare-1.3

# The spare map, the leaf wires and the scan rules each fail on their
# spoiled case, with release 1.4's used list
wzr-test-checks: wzr-finish
	scripts/test_spare_checks.sh $(G933_RESULTS)/final.def $(WZR_RESULTS)/final.def $(SPARE_PLAN) $(WZR_USED)
	$(WZR_MAKE) test-dft DFT_DIR=$(WZR_DIR)/dft DFT_SOURCE=$(WZR_RESULTS)/final.odb DFT_USED=$(WZR_USED)

# The used-list cases on release 1.3's layout
wzr-test-spare-1.3: spare-finish
	scripts/test_spare_checks.sh $(G933_RESULTS)/final.def $(SPARE_RESULTS)/final.def $(SPARE_PLAN) tests/cases/spare_used_release_1.3.txt
	$(SPARE_MAKE) test-dft DFT_DIR=$(WZR_DIR)/dft_1.3 DFT_SOURCE=$(SPARE_RESULTS)/final.odb DFT_USED=tests/cases/spare_used_release_1.3.txt

# -----------------------------------------------------------------------------
# Sign-off of release 1.4
# -----------------------------------------------------------------------------

wzr-signoff: wzr-gds wzr-reference
	@mkdir -p $(WZR_DIR)/signoff
	status=0; \
	$(MAKE) --no-print-directory wzr-views || status=1; \
	signoff run signoff/cfu_wzr.toml --out $(WZR_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory wzr-layout-checks || status=1; \
	$(MAKE) --no-print-directory wzr-used || status=1; \
	$(MAKE) --no-print-directory wzr-map || status=1; \
	$(MAKE) --no-print-directory wzr-equivalence || status=1; \
	$(MAKE) --no-print-directory wzr-dft || status=1; \
	$(MAKE) --no-print-directory wzr-leakage || status=1; \
	$(MAKE) --no-print-directory wzr-mask-list || status=1; \
	$(MAKE) --no-print-directory wzr-check-release || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Released files of release 1.4
# -----------------------------------------------------------------------------

WZR_VIEW_DIR := $(WZR_DIR)/views
WZR_RELEASED := $(WZR_RESULTS)/final.def $(WZR_RESULTS)/final.gds $(WZR_VIEW_DIR)/cfu.v \
                $(WZR_VIEW_DIR)/cfu_ss.spef $(WZR_VIEW_DIR)/cfu_ff.spef \
                $(WZR_VIEW_DIR)/sdc/cfu_func.sdc $(WZR_VIEW_DIR)/sdc/cfu_shift.sdc
WZR_SUMS     ?= views/release-1.4/release-1.4.sha256

.PHONY: wzr-check-release wzr-copy-release

wzr-check-release: wzr-views
	@{ for file in $(WZR_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(WZR_DIR)/release-1.4.check
	@cmp -s $(WZR_DIR)/release-1.4.check $(WZR_SUMS) || { echo "wzr-check-release: the rebuild differs from release 1.4:"; \
	    diff $(WZR_DIR)/release-1.4.check $(WZR_SUMS); exit 1; }
	@for mode in func shift; do cmp -s $(WZR_VIEW_DIR)/sdc/cfu_$$mode.sdc views/release-1.4/cfu_$$mode.sdc || \
	    { echo "wzr-check-release: views/release-1.4/cfu_$$mode.sdc differs from the rebuilt one"; exit 1; }; done
	@echo "wzr-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.4 as released"

# Writes the checksums, the SDCs, the used list, the spare map and the mask
# list, after a release run
wzr-copy-release: wzr-views
	@{ for file in $(WZR_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(WZR_SUMS)
	cp $(WZR_VIEW_DIR)/sdc/cfu_func.sdc $(WZR_VIEW_DIR)/sdc/cfu_shift.sdc $(WZR_USED) views/release-1.4/
	python3 scripts/spare_map.py $(WZR_RESULTS)/final.def --plan $(SPARE_PLAN) --used $(WZR_USED) --out views/release-1.4/spare_map.txt
	$(PYTHON_EXE) scripts/mask_list.py $(SPARE_RESULTS)/final.gds $(WZR_RESULTS)/final.gds \
	    $(WZR_MASK_OPTIONS) --out views/release-1.4/mask_list.txt

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

.PHONY: wzr-crossings

# Release 1.3's nets whose wires cross the used cells' pins, from which the
# goal on nets rerouted is set
wzr-crossings: wzr-patch
	python3 scripts/spare_crossings.py $(SPARE_RESULTS)/final.def $(SPARE_RESULTS)/final.def \
	    --cells "($$(grep -v '^#' $(WZR_USED) | awk '{ print $$1 }' | paste -sd'|'))$$"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

.PHONY: wzr-picture

# Release 1.4 with its used spare cells and the wires of the patch nets
wzr-picture: wzr-finish
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/spare_picture.py -rd picture=used \
	    -rd def_in=$(WZR_RESULTS)/final.def -rd used=$(WZR_USED) -rd nets=$(WZR_RESULTS)/wzr_nets.txt \
	    -rd png_out=doc/images/cfu_wzr_layout.png
