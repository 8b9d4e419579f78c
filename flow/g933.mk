# =============================================================================
# g933.mk : release 1.2, the 933 MHz grade of release 1.1
# =============================================================================

# The grade is a new layout of release 1.1's patched RTL, built by the same
# stages as release 1.0 in a folder of its own, with LVT as the base and
# SLVT for setup repair, and the grade's constraints at 1.070 ns.
G933_DIR      := build/g933
G933_RESULTS  := $(G933_DIR)/backend/results
G933_PINS     := $(FLOW_RESULTS)/2_floorplan.def
G933_REPORTS  := $(G933_DIR)/backend/reports
G933_SETTINGS := DESIGN=$(NSWP_DESIGN) FLOW_DIR=$(G933_DIR)/flow BACKEND_DIR=$(G933_DIR)/backend \
                 VT_SET='LVT SLVT' \
                 CELL_LEFS='asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef' \
                 FUNC_SDC=constraints/cfu_g933_func.sdc SHIFT_SDC=constraints/cfu_g933_shift.sdc \
                 SDC='constraints/cfu_common.sdc constraints/cfu_g933_func.sdc constraints/cfu_g933_shift.sdc constraints/cfu_shift.sdc' \
                 FLOW_SETTINGS=flow/g933.tcl PIN_SOURCE=$(G933_PINS) VIEW_COMMITTED=views/release-1.2
G933_MAKE     := $(MAKE) --no-print-directory $(G933_SETTINGS)

.PHONY: g933-synth g933-place g933-check-floorplan g933-early g933-cts g933-route g933-eco g933-finish g933-gds \
        g933-views g933-test-views g933-copy-views g933-layout-checks g933-equivalence g933-dft g933-signoff g933-picture

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Each stage of the release flow, run again only when its inputs change. The
# pins are release 1.0's, taken from its floorplan.
g933-synth g933-place g933-cts g933-route g933-eco g933-finish g933-gds: nswp-source $(FLOW_RESULTS)/2_floorplan.odb
	$(G933_MAKE) $(patsubst g933-%,%,$@)

# Floorplan and scan targets, and sign-off's early check, on the placed layout
g933-check-floorplan: g933-place
	$(G933_MAKE) check-floorplan

g933-early: g933-place
	signoff run signoff/cfu_g933.toml --early $(G933_DIR)/flow/placed.def --out $(G933_DIR)/early

# -----------------------------------------------------------------------------
# Views and own scripts
# -----------------------------------------------------------------------------

g933-views g933-test-views g933-copy-views g933-layout-checks: g933-gds
	$(G933_MAKE) $(patsubst g933-%,%,$@)

# Pictures of the grade's layout, SLVT cells marked
g933-picture: g933-finish
	$(G933_MAKE) picture PICTURE_NAME=cfu_g933

# The final netlist against the patched RTL, scan held off
g933-equivalence: g933-finish
	$(G933_MAKE) equivalence-final

# Scan shift through every chain and the reset from unknown state, on the
# final netlist and on the patched RTL
g933-dft: g933-finish
	$(G933_MAKE) scan-sim scan-rules xsim DFT_DIR=$(G933_DIR)/dft DFT_SOURCE=$(G933_RESULTS)/final.odb

# -----------------------------------------------------------------------------
# Gap
# -----------------------------------------------------------------------------

# Release 1.1's routed layout timed under the grade's constraints in each
# mode, and its failing endpoints by unit and class of path.
.PHONY: g933-gap

g933-gap: $(NSWP_RESULTS)/final.def
	@mkdir -p $(G933_DIR)/gap
	for mode in func shift; do \
	    FLOW_FUNC_SDC=constraints/cfu_g933_func.sdc FLOW_SHIFT_SDC=constraints/cfu_g933_shift.sdc \
	    GAP_DEF=$(NSWP_RESULTS)/final.def GAP_SPEF=$(NSWP_RESULTS)/final.spef GAP_MODE=$$mode \
	    GAP_OUT=$(G933_DIR)/gap/gap_$$mode.jsonl openroad -no_splash -exit scripts/gap_paths.tcl \
	        > $(G933_DIR)/gap/gap_$$mode.log 2>&1 || { tail -5 $(G933_DIR)/gap/gap_$$mode.log; exit 1; }; \
	done
	python3 scripts/gap_table.py --table $(G933_DIR)/gap/gap_table.rst $(G933_DIR)/gap/gap_func.jsonl $(G933_DIR)/gap/gap_shift.jsonl

# -----------------------------------------------------------------------------
# Sign-off of release 1.2
# -----------------------------------------------------------------------------

# The drop-in check compares the grade's pins with release 1.1's layout.
.PHONY: g933-leakage

g933-leakage: g933-finish
	LEAKAGE_DEF=$(G933_RESULTS)/final.def openroad -no_splash -exit scripts/leakage.tcl > $(G933_DIR)/leakage.txt 2>&1; \
	    status=$$?; grep -E '^(note|FAIL) ' $(G933_DIR)/leakage.txt; exit $$status

g933-signoff: g933-gds $(NSWP_RESULTS)/final.def
	@mkdir -p $(G933_DIR)/signoff
	status=0; \
	$(MAKE) --no-print-directory g933-views || status=1; \
	signoff run signoff/cfu_g933.toml --out $(G933_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory g933-layout-checks || status=1; \
	$(MAKE) --no-print-directory g933-equivalence || status=1; \
	$(MAKE) --no-print-directory g933-dft || status=1; \
	$(MAKE) --no-print-directory g933-leakage || status=1; \
	$(MAKE) --no-print-directory g933-check-release || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Released files of release 1.2
# -----------------------------------------------------------------------------

# The final DEF, the GDS, the netlist, both SPEFs and both hand-off SDCs of
# a rebuild against the checksums of release 1.2's release run; the SDCs are
# also committed beside the abstract and the Liberty models. The GDS holds
# no write time, so its checksum repeats.
G933_VIEWS    := $(G933_DIR)/backend/views
G933_RELEASED := $(G933_RESULTS)/final.def $(G933_RESULTS)/final.gds $(G933_VIEWS)/cfu.v $(G933_VIEWS)/cfu_ss.spef $(G933_VIEWS)/cfu_ff.spef \
                 $(G933_VIEWS)/sdc/cfu_func.sdc $(G933_VIEWS)/sdc/cfu_shift.sdc
G933_SUMS     ?= views/release-1.2/release-1.2.sha256

.PHONY: g933-check-release g933-copy-release

g933-check-release: g933-views
	@{ for file in $(G933_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(G933_DIR)/release-1.2.check
	@cmp -s $(G933_DIR)/release-1.2.check $(G933_SUMS) || { echo "g933-check-release: the rebuild differs from release 1.2:"; \
	    diff $(G933_DIR)/release-1.2.check $(G933_SUMS); exit 1; }
	@for mode in func shift; do cmp -s $(G933_VIEWS)/sdc/cfu_$$mode.sdc views/release-1.2/cfu_$$mode.sdc || \
	    { echo "g933-check-release: views/release-1.2/cfu_$$mode.sdc differs from the rebuilt one"; exit 1; }; done
	@echo "g933-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.2 as released"

# Writes the checksums and copies the SDCs, after a release run
g933-copy-release: g933-views
	@{ for file in $(G933_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(G933_SUMS)
	cp $(G933_VIEWS)/sdc/cfu_func.sdc $(G933_VIEWS)/sdc/cfu_shift.sdc views/release-1.2/
