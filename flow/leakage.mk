# =============================================================================
# leakage.mk : release 1.6, Vt swap in place on release 1.5
# =============================================================================

# Release 1.5's final layout with cells moved between the RVT, LVT and SLVT
# versions of the same cell: SLVT back to LVT first, then LVT to RVT, each
# under the guards, then the fillers beside swapped cells. No cell moves and
# no wire changes, so release 1.5's sign-off parasitics time every pass.
LEAKAGE_DIR      := build/leakage
LEAKAGE_RELEASE  := 1.6
LEAKAGE_BEFORE   := release_1.5
LEAKAGE_VIEWS    := views/release-$(LEAKAGE_RELEASE)
LEAKAGE_TOML     := signoff/cfu_leakage.toml
LEAKAGE_RESULTS  := $(LEAKAGE_DIR)/results
LEAKAGE_REPORTS  := $(LEAKAGE_DIR)/reports
LEAKAGE_STAMPS   := $(LEAKAGE_DIR)/stamps
LEAKAGE_START    := $(G1066_SPARE_RESULTS)
LEAKAGE_RC       := $(LEAKAGE_DIR)/start-rc/parasitics
LEAKAGE_KEPT     := $(LEAKAGE_DIR)/kept.txt
LEAKAGE_THREADS  := 4
LEAKAGE_SETTINGS := $(subst VIEW_COMMITTED=$(G1066_VIEWS),VIEW_COMMITTED=$(LEAKAGE_VIEWS),$(subst VT_SET='LVT SLVT',VT_SET='LVT SLVT RVT',\
                    $(subst CELL_LEFS='asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef',\
                    CELL_LEFS='asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef',$(G1066_SETTINGS))))
LEAKAGE_MAKE     := $(MAKE) --no-print-directory $(LEAKAGE_SETTINGS)

# Guards in ps, judged on sign-off's parasitics. The setup guard of the
# passes stands 1 ps above the specification's 15 ps, because this timer
# read release 1.5's worst setup path 0.9 ps below sign-off, and the port
# pass aims 1 ps above its guard, because this timer read the hold at
# db_qid[7] 0.7 ps above sign-off.
LEAKAGE_SETUP_GUARD := 16
LEAKAGE_HOLD_GUARD  := 10
LEAKAGE_PORT_GUARD  := 12
LEAKAGE_PORT_MARGIN := 1
LEAKAGE_KEEP_FANOUT :=
LEAKAGE_GUARDS      := LEAKAGE_KEPT=$(LEAKAGE_KEPT) LEAKAGE_HOLD_GUARD=$(LEAKAGE_HOLD_GUARD) LEAKAGE_PORT_GUARD=$(LEAKAGE_PORT_GUARD) \
                       LEAKAGE_REFERENCE=$(LEAKAGE_DIR)/reference \
                       $(if $(LEAKAGE_KEEP_FANOUT),LEAKAGE_KEEP_FANOUT=$(LEAKAGE_KEEP_FANOUT)) \
                       FLOW_RESULTS=$(LEAKAGE_RESULTS) FLOW_REPORTS=$(LEAKAGE_REPORTS) FLOW_THREADS=$(LEAKAGE_THREADS)
LEAKAGE_COMMON      := flow/leakage_common.tcl constraints/cfu_common.sdc constraints/cfu_g1066_func.sdc constraints/cfu_g1066_shift.sdc

.PHONY: leakage-release-1.5 leakage-start leakage-count leakage-ports leakage-slvt leakage-rvt leakage-finish leakage-gds

define leakage_stamp
	@mkdir -p $(LEAKAGE_STAMPS)
	@new=$@.$$$$; { sha256sum $(1); echo "$(2)"; } | sha256sum > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@
endef

# -----------------------------------------------------------------------------
# Start: release 1.5's final layout and its sign-off parasitics
# -----------------------------------------------------------------------------

# Release 1.5's rebuilt final DEF and GDS must match its released
# checksums before the swaps start from its database. The views and the rest
# are checked in release 1.5's own sign-off. A start without released
# checksums names its own check.
LEAKAGE_START_CHECK := leakage-release-1.5
LEAKAGE_START_RUN   := signoff run $(G1066_TOML) --only parasitics

leakage-release-1.5: g1066-spare-gds
	@for file in final.def final.gds; do \
	    sum=$$(sha256sum $(LEAKAGE_START)/$$file | cut -d' ' -f1); \
	    grep -q "^$$sum  $$file$$" $(G1066_SUMS) || { echo "leakage: $(LEAKAGE_START)/$$file is not release 1.5's"; exit 1; }; \
	done
	@echo "leakage: release 1.5's final DEF and GDS as released"

leakage-start: $(LEAKAGE_START_CHECK)
	$(MAKE) --no-print-directory $(LEAKAGE_RC)/SS.spef $(LEAKAGE_KEPT)

$(LEAKAGE_STAMPS)/start.sha: FORCE
	$(call leakage_stamp,$(LEAKAGE_START)/final.def $(G1066_TOML) signoff/cfu_g1066.limits.toml,$(LEAKAGE_START_RUN))

# Sign-off's own extraction of release 1.5, at SS, TT and FF
$(LEAKAGE_RC)/SS.spef: $(LEAKAGE_STAMPS)/start.sha
	$(LEAKAGE_START_RUN) --out $(LEAKAGE_DIR)/start-rc -j 4
	@for corner in SS TT FF; do test -s $(LEAKAGE_RC)/$$corner.spef || { echo "leakage: no $$corner parasitics"; exit 1; }; done

# Cells whose masters stay: the clock network, synchronizers, spares, ties
# and taps
$(LEAKAGE_KEPT): $(LEAKAGE_STAMPS)/start.sha scripts/master_compare.py
	@mkdir -p $(LEAKAGE_DIR)
	python3 scripts/master_compare.py $(LEAKAGE_START)/final.def $(LEAKAGE_START)/final.def --kept-out $@ \
	    --out $(LEAKAGE_DIR)/kept.rpt | grep -E '^(pass|FAIL|note  master_compare: kept)'

# -----------------------------------------------------------------------------
# Count before the stage
# -----------------------------------------------------------------------------

# Leakage by unit and flavour on release 1.5, the hold of each end near the
# guard at both corners, and the cells that would pass each swap alone.
leakage-count: leakage-start
	$(MAKE) --no-print-directory $(LEAKAGE_REPORTS)/count.rpt

$(LEAKAGE_REPORTS)/count.rpt: $(LEAKAGE_RC)/SS.spef $(LEAKAGE_KEPT) flow/leakage_count.tcl flow/leakage_check.tcl $(LEAKAGE_COMMON)
	@mkdir -p $(LEAKAGE_REPORTS)
	for corner in SS FF; do \
	    $(LEAKAGE_GUARDS) LEAKAGE_DB=$(LEAKAGE_START)/final.odb LEAKAGE_CORNER=$$corner LEAKAGE_MODE=func \
	    LEAKAGE_SPEF=$(LEAKAGE_RC)/$$corner.spef LEAKAGE_SETUP_GUARD=15 LEAKAGE_CHECK=$(LEAKAGE_BEFORE)_func_$$corner \
	    LEAKAGE_BASELINE_OUT=$(LEAKAGE_DIR)/hold_base_$$corner.txt LEAKAGE_SETUP_BASELINE_OUT=$(LEAKAGE_DIR)/setup_base_$$corner.txt LEAKAGE_REFERENCE_WRITE=1 \
	        $(LAYOUT) -log $(LEAKAGE_REPORTS)/$(LEAKAGE_BEFORE)_func_$$corner.log flow/leakage_check.tcl > /dev/null || exit 1; \
	done
	$(LEAKAGE_GUARDS) LEAKAGE_DB=$(LEAKAGE_START)/final.odb LEAKAGE_CORNER=SS LEAKAGE_MODE=func LEAKAGE_SPEF=$(LEAKAGE_RC)/SS.spef \
	    LEAKAGE_SETUP_GUARD=$(LEAKAGE_SETUP_GUARD) $(LAYOUT) -log $(LEAKAGE_REPORTS)/count.log flow/leakage_count.tcl > /dev/null
	cat $@

# -----------------------------------------------------------------------------
# Passes
# -----------------------------------------------------------------------------

# The input port registers' hold comes first, at FF. Each swap pass then
# works at SS under the setup guard. Every pass is checked in each mode at SS
# and FF in sessions of their own, and a check that fails stops the stage.
leakage-ports leakage-slvt leakage-rvt: leakage-start
	$(MAKE) --no-print-directory $(LEAKAGE_RESULTS)/$(subst leakage-ports,0_ports,$(subst leakage-slvt,1_slvt,$(subst leakage-rvt,2_rvt,$@))).checked

$(LEAKAGE_STAMPS)/0_ports.sha: $(LEAKAGE_RC)/SS.spef $(LEAKAGE_KEPT) FORCE
	$(call leakage_stamp,$(LEAKAGE_START)/final.odb $(LEAKAGE_RC)/FF.spef $(LEAKAGE_KEPT) flow/leakage_ports.tcl $(LEAKAGE_COMMON),$(LEAKAGE_PORT_GUARD) $(LEAKAGE_PORT_MARGIN) $(LEAKAGE_KEEP_FANOUT))
$(LEAKAGE_STAMPS)/1_slvt.sha: $(LEAKAGE_RESULTS)/0_ports.checked FORCE
	$(call leakage_stamp,$(LEAKAGE_RESULTS)/0_ports.odb $(LEAKAGE_RC)/SS.spef $(LEAKAGE_KEPT) flow/leakage_pass.tcl $(LEAKAGE_COMMON),$(LEAKAGE_SETUP_GUARD) $(LEAKAGE_HOLD_GUARD) $(LEAKAGE_KEEP_FANOUT))
$(LEAKAGE_STAMPS)/2_rvt.sha: $(LEAKAGE_RESULTS)/1_slvt.checked FORCE
	$(call leakage_stamp,$(LEAKAGE_RESULTS)/1_slvt.odb $(LEAKAGE_RC)/SS.spef $(LEAKAGE_KEPT) flow/leakage_pass.tcl $(LEAKAGE_COMMON),$(LEAKAGE_SETUP_GUARD) $(LEAKAGE_HOLD_GUARD) $(LEAKAGE_KEEP_FANOUT))

$(LEAKAGE_RESULTS)/0_ports.odb: $(LEAKAGE_STAMPS)/0_ports.sha
	@mkdir -p $(LEAKAGE_RESULTS) $(LEAKAGE_REPORTS)
	$(LEAKAGE_GUARDS) LEAKAGE_DB=$(LEAKAGE_START)/final.odb LEAKAGE_CORNER=FF LEAKAGE_MODE=func LEAKAGE_SPEF=$(LEAKAGE_RC)/FF.spef \
	    LEAKAGE_PORT_MARGIN=$(LEAKAGE_PORT_MARGIN) $(LAYOUT) -log $(LEAKAGE_REPORTS)/0_ports.log flow/leakage_ports.tcl > /dev/null
	tail -2 $(LEAKAGE_REPORTS)/0_ports.rpt

$(LEAKAGE_RESULTS)/1_slvt.odb: $(LEAKAGE_STAMPS)/1_slvt.sha
	@mkdir -p $(LEAKAGE_RESULTS) $(LEAKAGE_REPORTS)
	$(LEAKAGE_GUARDS) LEAKAGE_DB=$(LEAKAGE_RESULTS)/0_ports.odb LEAKAGE_CORNER=SS LEAKAGE_MODE=func LEAKAGE_SPEF=$(LEAKAGE_RC)/SS.spef \
	    LEAKAGE_SETUP_GUARD=$(LEAKAGE_SETUP_GUARD) LEAKAGE_PASS=1_slvt LEAKAGE_FROM=SL LEAKAGE_TO=L \
	    $(LAYOUT) -log $(LEAKAGE_REPORTS)/1_slvt.log flow/leakage_pass.tcl > /dev/null
	grep -E '^leakage: 1_slvt +[0-9]+ cells|start|end' $(LEAKAGE_REPORTS)/1_slvt.rpt

$(LEAKAGE_RESULTS)/2_rvt.odb: $(LEAKAGE_STAMPS)/2_rvt.sha
	@mkdir -p $(LEAKAGE_RESULTS) $(LEAKAGE_REPORTS)
	$(LEAKAGE_GUARDS) LEAKAGE_DB=$(LEAKAGE_RESULTS)/1_slvt.odb LEAKAGE_CORNER=SS LEAKAGE_MODE=func LEAKAGE_SPEF=$(LEAKAGE_RC)/SS.spef \
	    LEAKAGE_SETUP_GUARD=$(LEAKAGE_SETUP_GUARD) LEAKAGE_PASS=2_rvt LEAKAGE_FROM=L LEAKAGE_TO=R \
	    $(LAYOUT) -log $(LEAKAGE_REPORTS)/2_rvt.log flow/leakage_pass.tcl > /dev/null
	grep -E '^leakage: 2_rvt +[0-9]+ cells|start|end' $(LEAKAGE_REPORTS)/2_rvt.rpt

# Guards of a pass (or of the final layout) in both modes at SS and FF, each
# end's hold against release 1.5's where that was under the guard
$(LEAKAGE_RESULTS)/%.checked: $(LEAKAGE_RESULTS)/%.odb $(LEAKAGE_REPORTS)/count.rpt flow/leakage_check.tcl
	status=0; for check in func_SS func_FF shift_SS shift_FF; do \
	    mode=$${check%_*}; corner=$${check#*_}; \
	    $(LEAKAGE_GUARDS) LEAKAGE_DB=$< LEAKAGE_CORNER=$$corner LEAKAGE_MODE=$$mode LEAKAGE_SPEF=$(LEAKAGE_RC)/$$corner.spef \
	    LEAKAGE_SETUP_GUARD=15 LEAKAGE_CHECK=$*_$$check LEAKAGE_BASELINE_IN=$(LEAKAGE_DIR)/hold_base_$$corner.txt \
	    LEAKAGE_SETUP_BASELINE_IN=$(LEAKAGE_DIR)/setup_base_SS.txt \
	        $(LAYOUT) -log $(LEAKAGE_REPORTS)/$*_$$check.log flow/leakage_check.tcl > /dev/null || status=1; \
	    grep -h -E '^(pass|FAIL)|setup|hold .* ends' $(LEAKAGE_REPORTS)/$*_$$check.rpt; \
	done; \
	grep -h 'under the port guard' $(LEAKAGE_REPORTS)/$*_func_FF.rpt; \
	test $$status = 0 && touch $@

# -----------------------------------------------------------------------------
# Fillers and the final layout
# -----------------------------------------------------------------------------

leakage-finish: leakage-start
	$(MAKE) --no-print-directory $(LEAKAGE_RESULTS)/final.checked

leakage-gds: leakage-finish
	$(MAKE) --no-print-directory $(LEAKAGE_RESULTS)/final.gds

$(LEAKAGE_STAMPS)/final.sha: $(LEAKAGE_RESULTS)/2_rvt.checked FORCE
	$(call leakage_stamp,$(LEAKAGE_RESULTS)/2_rvt.odb flow/leakage_finish.tcl)
$(LEAKAGE_STAMPS)/gds.sha: $(LEAKAGE_RESULTS)/final.checked FORCE
	$(call leakage_stamp,$(LEAKAGE_RESULTS)/final.def flow/stream_gds.py)

$(LEAKAGE_RESULTS)/final.odb: $(LEAKAGE_STAMPS)/final.sha
	@mkdir -p $(LEAKAGE_RESULTS) $(LEAKAGE_REPORTS)
	FLOW_RESULTS=$(LEAKAGE_RESULTS) FLOW_REPORTS=$(LEAKAGE_REPORTS) LEAKAGE_DB=$(LEAKAGE_RESULTS)/2_rvt.odb \
	    $(LAYOUT) -log $(LEAKAGE_REPORTS)/finish.log flow/leakage_finish.tcl > /dev/null
	cat $(LEAKAGE_REPORTS)/fillers.rpt
	cp $(LEAKAGE_START)/3_scan.def $(LEAKAGE_START)/6_cts.odb $(LEAKAGE_START)/final.spef $(LEAKAGE_RESULTS)/

$(LEAKAGE_RESULTS)/final.gds: $(LEAKAGE_STAMPS)/gds.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(LEAKAGE_RESULTS)/final.def -rd gds_file=$@ > $(LEAKAGE_REPORTS)/gds.log 2>&1 \
	    || { tail -5 $(LEAKAGE_REPORTS)/gds.log; exit 1; }
	tail -1 $(LEAKAGE_REPORTS)/gds.log

# -----------------------------------------------------------------------------
# Sign-off's slack on each pass
# -----------------------------------------------------------------------------

.PHONY: leakage-slack-0_ports leakage-slack-1_slvt leakage-slack-2_rvt leakage-slack-final

leakage-slack-0_ports: leakage-ports
leakage-slack-1_slvt: leakage-slvt
leakage-slack-2_rvt: leakage-rvt
leakage-slack-final: leakage-finish
leakage-slack-0_ports leakage-slack-1_slvt leakage-slack-2_rvt leakage-slack-final:
	signoff run $(LEAKAGE_TOML) --only slack -D stage=$(patsubst leakage-slack-%,%,$@) \
	    --out $(LEAKAGE_DIR)/$(patsubst leakage-%,%,$@) -j 4

# The stage's sessions run at a pinned thread count, so that they repeat.
$(LEAKAGE_RESULTS)/0_ports.odb $(LEAKAGE_RESULTS)/1_slvt.odb $(LEAKAGE_RESULTS)/2_rvt.odb $(LEAKAGE_RESULTS)/final.odb \
$(LEAKAGE_REPORTS)/count.rpt: THREADS = $(LEAKAGE_THREADS)
$(LEAKAGE_RESULTS)/%.checked: THREADS = $(LEAKAGE_THREADS)

# -----------------------------------------------------------------------------
# Hand-off views of release 1.6
# -----------------------------------------------------------------------------

# The hand-off SPEF is sign-off's extraction of the final layout.
LEAKAGE_FINAL_RC := $(LEAKAGE_DIR)/final-rc/parasitics
LEAKAGE_VIEW_SETTINGS := VIEW_DIR=$(LEAKAGE_DIR)/views VIEW_DEF=$(LEAKAGE_RESULTS)/final.def VIEW_GDS=$(LEAKAGE_RESULTS)/final.gds \
                    VIEW_COMMITTED=$(LEAKAGE_VIEWS) BACKEND_REPORTS=$(LEAKAGE_REPORTS) VIEW_PARASITICS=$(LEAKAGE_FINAL_RC)

.PHONY: leakage-views leakage-copy-views leakage-abstract leakage-final-rc

leakage-final-rc: leakage-gds
	$(MAKE) --no-print-directory $(LEAKAGE_FINAL_RC)/SS.spef

$(LEAKAGE_STAMPS)/final-rc.sha: FORCE
	$(call leakage_stamp,$(LEAKAGE_RESULTS)/final.def $(LEAKAGE_TOML) signoff/cfu_g1066.limits.toml)

$(LEAKAGE_FINAL_RC)/SS.spef: $(LEAKAGE_STAMPS)/final-rc.sha
	signoff run $(LEAKAGE_TOML) --only parasitics --out $(LEAKAGE_DIR)/final-rc -j 4
	@for corner in SS FF; do test -s $(LEAKAGE_FINAL_RC)/$$corner.spef || { echo "leakage: no $$corner parasitics"; exit 1; }; done

leakage-views: leakage-final-rc
	$(LEAKAGE_MAKE) views $(LEAKAGE_VIEW_SETTINGS)
	$(if $(LEAKAGE_ABSTRACT),$(MAKE) --no-print-directory $(LEAKAGE_ABSTRACT))
leakage-copy-views: leakage-final-rc
	$(LEAKAGE_MAKE) copy-views $(LEAKAGE_VIEW_SETTINGS)

# The swap changes no pin, obstruction or outline, so the abstract must be
# release 1.5's byte for byte.
LEAKAGE_ABSTRACT := leakage-abstract

leakage-abstract:
	cmp $(LEAKAGE_DIR)/views/cfu.lef views/release-1.5/cfu.lef
	cmp views/release-1.6/cfu.lef views/release-1.5/cfu.lef
	@echo "leakage-abstract: the LEF abstract of release 1.6 equals release 1.5's"

# -----------------------------------------------------------------------------
# Own scripts on the final layout
# -----------------------------------------------------------------------------

LEAKAGE_TARGETS := ss=0.70 tt=0.097
LEAKAGE_CHECKS  := rule-report clock-report vt-mix utilization hold-report map equivalence dft leakage masters mask-list

.PHONY: leakage-layout-checks $(LEAKAGE_CHECKS:%=leakage-%) $(LEAKAGE_CHECKS:%=leakage-check-%)

leakage-layout-checks: leakage-rule-report leakage-clock-report leakage-vt-mix leakage-utilization leakage-hold-report

$(LEAKAGE_CHECKS:%=leakage-%): leakage-finish
	$(LEAKAGE_MAKE) $(patsubst leakage-%,leakage-check-%,$@)

$(LEAKAGE_CHECKS:%=leakage-check-%): BACKEND_REPORTS = $(LEAKAGE_REPORTS)

leakage-check-rule-report:
	$(call own_check,rule_report,$(OPENROAD_PY) scripts/rule_report.py $(LEAKAGE_RESULTS)/final.def)

leakage-check-clock-report:
	$(call own_check,clock_report_func,CLOCK_RESULTS=$(LEAKAGE_RESULTS) CLOCK_MODE=func openroad -no_splash -exit scripts/clock_report.tcl)
	$(call own_check,clock_report_shift,CLOCK_RESULTS=$(LEAKAGE_RESULTS) CLOCK_MODE=shift openroad -no_splash -exit scripts/clock_report.tcl)

leakage-check-vt-mix:
	$(call own_check,vt_mix,$(OPENROAD_PY) scripts/vt_mix.py $(LEAKAGE_RESULTS)/final.def)

leakage-check-utilization:
	$(call own_check,utilization,$(OPENROAD_PY) scripts/utilization.py $(LEAKAGE_RESULTS)/3_scan.def $(LEAKAGE_RESULTS)/final.def)

# The swap adds no hold buffer: the count must stay release 1.5's.
leakage-check-hold-report:
	HOLD_DB=$(LEAKAGE_RESULTS)/final.odb $(LAYOUT) scripts/hold_buffers.tcl > $(LEAKAGE_REPORTS)/hold_buffers.txt 2>&1
	grep -A10 '^hold buffers' $(LEAKAGE_REPORTS)/hold_buffers.txt
	HOLD_DB=$(LEAKAGE_START)/final.odb $(LAYOUT) scripts/hold_buffers.tcl > $(LEAKAGE_REPORTS)/hold_buffers_$(LEAKAGE_BEFORE).txt 2>&1
	grep -A10 '^hold buffers' $(LEAKAGE_REPORTS)/hold_buffers.txt > $(LEAKAGE_REPORTS)/hold_buffers.table
	grep -A10 '^hold buffers' $(LEAKAGE_REPORTS)/hold_buffers_$(LEAKAGE_BEFORE).txt > $(LEAKAGE_REPORTS)/hold_buffers_$(LEAKAGE_BEFORE).table
	diff $(LEAKAGE_REPORTS)/hold_buffers.table $(LEAKAGE_REPORTS)/hold_buffers_$(LEAKAGE_BEFORE).table \
	    || { echo "leakage-hold-report: the hold buffers differ from $(LEAKAGE_BEFORE)'s"; exit 1; }

# The spare groups as release 1.5 left them, masters included
leakage-check-map:
	python3 scripts/spare_map.py $(LEAKAGE_RESULTS)/final.def --plan $(G1066_SPARE_PLAN) --out $(LEAKAGE_DIR)/spare_map.txt
	cmp -s $(LEAKAGE_DIR)/spare_map.txt $(G1066_VIEWS)/spare_map.txt || \
	    { echo "leakage-map: the spare map differs from $(LEAKAGE_VIEWS)'s"; exit 1; }
	@echo "leakage-map: the spare map equals $(LEAKAGE_VIEWS)'s"

# The final netlist without its spare and tie cells against the grade's RTL,
# as for release 1.5
leakage-check-equivalence:
	DESIGN=$(G1066_DESIGN) FLOW_RESULTS=$(LEAKAGE_RESULTS) THREADS=$(THREADS) EQUIVALENCE_DROP='spare_* tie_spare_*' \
	    EQUIVALENCE_GATE_COPIES=1 $(EQUIVALENCE) $(G1066_DIR)/flow final

# Scan shift through every chain, the scan rules and the reset from unknown
# state; the chain table must equal release 1.5's.
leakage-check-dft:
	$(MAKE) --no-print-directory scan-sim scan-rules xsim DFT_DIR=$(LEAKAGE_DIR)/dft DFT_SOURCE=$(LEAKAGE_RESULTS)/final.odb
	$(MAKE) --no-print-directory $(LEAKAGE_DIR)/dft-$(LEAKAGE_BEFORE)/scan_chains.svh DFT_DIR=$(LEAKAGE_DIR)/dft-$(LEAKAGE_BEFORE) DFT_SOURCE=$(LEAKAGE_START)/final.odb
	sed 1d $(LEAKAGE_DIR)/dft/scan_chains.rpt > $(LEAKAGE_DIR)/dft/chain_table.txt
	sed 1d $(LEAKAGE_DIR)/dft-$(LEAKAGE_BEFORE)/scan_chains.rpt > $(LEAKAGE_DIR)/dft-$(LEAKAGE_BEFORE)/chain_table.txt
	diff $(LEAKAGE_DIR)/dft/chain_table.txt $(LEAKAGE_DIR)/dft-$(LEAKAGE_BEFORE)/chain_table.txt \
	    || { echo "leakage-dft: the chain table differs from $(LEAKAGE_BEFORE)'s"; exit 1; }
	@echo "leakage-dft: the chain table equals $(LEAKAGE_BEFORE)'s"

# Leakage at TT and SS against the targets, by unit and flavour, and beside
# release 1.5's
leakage-check-leakage:
	LEAKAGE_DEF=$(LEAKAGE_RESULTS)/final.def LEAKAGE_TARGETS='$(LEAKAGE_TARGETS)' LEAKAGE_TABLE=$(LEAKAGE_DIR)/leakage_table.rst \
	    openroad -no_splash -exit scripts/leakage.tcl > $(LEAKAGE_DIR)/leakage.txt 2>&1; \
	    status=$$?; grep -E '^(note|pass|FAIL) ' $(LEAKAGE_DIR)/leakage.txt; exit $$status
	@mkdir -p $(LEAKAGE_DIR)/$(LEAKAGE_BEFORE)
	LEAKAGE_DEF=$(LEAKAGE_START)/final.def LEAKAGE_TABLE=$(LEAKAGE_DIR)/$(LEAKAGE_BEFORE)/leakage_table.rst \
	    openroad -no_splash -exit scripts/leakage.tcl > $(LEAKAGE_DIR)/$(LEAKAGE_BEFORE)/leakage.txt 2>&1
	python3 scripts/leakage_table.py --labels $(LEAKAGE_BEFORE) $(LEAKAGE_RELEASE) --table $(LEAKAGE_DIR)/leakage_$(LEAKAGE_BEFORE)_$(LEAKAGE_RELEASE).rst \
	    $(LEAKAGE_DIR)/$(LEAKAGE_BEFORE)/leakage_table.rst $(LEAKAGE_DIR)/leakage_table.rst

# Masters against release 1.5: kept cells unchanged, swaps within one cell,
# fillers with a neighbour's flavour, and the narrow Vt regions before and
# after
leakage-check-masters:
	python3 scripts/master_compare.py $(LEAKAGE_START)/final.def $(LEAKAGE_RESULTS)/final.def --out $(LEAKAGE_DIR)/master_compare.txt

# Only the SLVT and LVT implant layers may change. Labels that the kit's
# flavours place differently are reported apart. The stream writes the DEF
# region of the fetch group to 31/0, a number that no kit file names.
LEAKAGE_MASK_OPTIONS := --allowed SLVT LVT --name 31/0=REGIONS

leakage-check-mask-list:
	$(PYTHON_EXE) scripts/mask_list.py $(LEAKAGE_START)/final.gds $(LEAKAGE_RESULTS)/final.gds \
	    $(LEAKAGE_MASK_OPTIONS) --out $(LEAKAGE_DIR)/mask_list.txt
	cmp -s $(LEAKAGE_DIR)/mask_list.txt $(LEAKAGE_VIEWS)/mask_list.txt || \
	    { echo "leakage-mask-list: $(LEAKAGE_VIEWS)/mask_list.txt differs from the rebuilt list"; exit 1; }

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

.PHONY: leakage-test-checks

# The master compare on release 1.5 with each kept class spoiled, the mask
# list with release 1.6's options on release 1.5's GDS, and the leakage
# script, which must fail release 1.5 against release 1.6's targets
leakage-test-checks: leakage-release-1.5
	scripts/test_master_compare.sh $(LEAKAGE_START)/final.def
	MASK_LIST_OPTIONS='$(LEAKAGE_MASK_OPTIONS)' PYTHON_EXE=$(PYTHON_EXE) scripts/test_mask_list.sh $(LEAKAGE_START)/final.gds
	$(MAKE) --no-print-directory leakage-test-leakage

.PHONY: leakage-test-leakage
leakage-test-leakage:
	@mkdir -p $(LEAKAGE_DIR)/test-leakage
	@LEAKAGE_DEF=$(LEAKAGE_START)/final.def LEAKAGE_TARGETS='$(LEAKAGE_TARGETS)' LEAKAGE_TABLE=$(LEAKAGE_DIR)/test-leakage/leakage_table.rst \
	    openroad -no_splash -exit scripts/leakage.tcl > $(LEAKAGE_DIR)/test-leakage/targets.txt 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  leakage_tt: ' $(LEAKAGE_DIR)/test-leakage/targets.txt \
	        && grep -q '^FAIL  leakage_ss: ' $(LEAKAGE_DIR)/test-leakage/targets.txt; then \
	    echo "caught  release 1.5 against the targets ($$(grep '^FAIL  leakage_ss' $(LEAKAGE_DIR)/test-leakage/targets.txt))"; \
	else echo "MISSED  release 1.5 against the targets (exit $$status)"; exit 1; fi

# -----------------------------------------------------------------------------
# Sign-off of release 1.6
# -----------------------------------------------------------------------------

leakage-signoff: leakage-gds
	@mkdir -p $(LEAKAGE_DIR)/signoff
	status=0; \
	$(MAKE) --no-print-directory leakage-views || status=1; \
	signoff run $(LEAKAGE_TOML) --out $(LEAKAGE_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory leakage-layout-checks || status=1; \
	$(MAKE) --no-print-directory leakage-map || status=1; \
	$(MAKE) --no-print-directory leakage-masters || status=1; \
	$(MAKE) --no-print-directory leakage-equivalence || status=1; \
	$(MAKE) --no-print-directory leakage-dft || status=1; \
	$(MAKE) --no-print-directory leakage-leakage || status=1; \
	$(MAKE) --no-print-directory leakage-mask-list || status=1; \
	$(MAKE) --no-print-directory leakage-check-release || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Released files of release 1.6
# -----------------------------------------------------------------------------

LEAKAGE_VIEW_DIR := $(LEAKAGE_DIR)/views
LEAKAGE_RELEASED := $(LEAKAGE_RESULTS)/final.def $(LEAKAGE_RESULTS)/final.gds $(LEAKAGE_VIEW_DIR)/cfu.v \
                    $(LEAKAGE_VIEW_DIR)/cfu_ss.spef $(LEAKAGE_VIEW_DIR)/cfu_ff.spef \
                    $(LEAKAGE_VIEW_DIR)/sdc/cfu_func.sdc $(LEAKAGE_VIEW_DIR)/sdc/cfu_shift.sdc
LEAKAGE_SUMS     ?= $(LEAKAGE_VIEWS)/release-$(LEAKAGE_RELEASE).sha256

.PHONY: leakage-check-release leakage-copy-release

leakage-check-release: leakage-views
	@{ for file in $(LEAKAGE_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(LEAKAGE_DIR)/release.check
	@cmp -s $(LEAKAGE_DIR)/release.check $(LEAKAGE_SUMS) || { echo "leakage-check-release: the rebuild differs from release $(LEAKAGE_RELEASE):"; \
	    diff $(LEAKAGE_DIR)/release.check $(LEAKAGE_SUMS); exit 1; }
	@for mode in func shift; do cmp -s $(LEAKAGE_VIEW_DIR)/sdc/cfu_$$mode.sdc $(LEAKAGE_VIEWS)/cfu_$$mode.sdc || \
	    { echo "leakage-check-release: $(LEAKAGE_VIEWS)/cfu_$$mode.sdc differs from the rebuilt one"; exit 1; }; done
	@echo "leakage-check-release: final DEF, GDS, netlist, SPEF and SDC of release $(LEAKAGE_RELEASE) as released"

# Writes the checksums, the SDCs and the mask list, after a release run
leakage-copy-release: leakage-views
	@mkdir -p $(LEAKAGE_VIEWS)
	@{ for file in $(LEAKAGE_RELEASED); do sha256sum $$file | sed "s# .*#  $$(basename $$file)#"; done; } > $(LEAKAGE_SUMS)
	cp $(LEAKAGE_VIEW_DIR)/sdc/cfu_func.sdc $(LEAKAGE_VIEW_DIR)/sdc/cfu_shift.sdc $(LEAKAGE_VIEWS)/
	$(PYTHON_EXE) scripts/mask_list.py $(LEAKAGE_START)/final.gds $(LEAKAGE_RESULTS)/final.gds \
	    $(LEAKAGE_MASK_OPTIONS) --out $(LEAKAGE_VIEWS)/mask_list.txt

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

.PHONY: leakage-picture

# The layout with its SLVT cells marked and its RVT cells drawn pale. The
# pictures are drawn here rather than by the back end's picture target,
# whose rule for the final DEF would reach release 1.5's stages with this
# release's settings.
LEAKAGE_PICTURE := cfu_leakage

leakage-picture: leakage-finish
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LEAKAGE_RESULTS)/final.def PICTURE_FILE=doc/images/$(LEAKAGE_PICTURE)_routed.png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(LEAKAGE_REPORTS)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_in=$(LEAKAGE_RESULTS)/final.def -rd png_out=doc/images/$(LEAKAGE_PICTURE)_layout.png \
	    -r scripts/layout_overview.py > $(LEAKAGE_REPORTS)/overview.log 2>&1 \
	    || { tail -5 $(LEAKAGE_REPORTS)/overview.log; exit 1; }
	grep -E '^layout_overview: (pins|wrote|[0-9]+ (SLVT|RVT))' $(LEAKAGE_REPORTS)/overview.log
