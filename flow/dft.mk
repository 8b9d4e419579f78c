# =============================================================================
# dft.mk : scan shift and reset simulations of the placed netlist
# =============================================================================

# DFT_CASE names a netlist edit from tests/cases, which the runs then take in
# a folder of their own to show that they fail. DFT_USED names the used list
# of a metal-only ECO, which the scan rules then read. A case whose input
# line reads "used list" edits that list instead of the netlist.
DFT_DIR     ?= build/dft
DFT_THREADS ?= 4
DFT_CASE    ?=
DFT_USED    ?=
DFT_SOURCE  ?= $(FLOW_RESULTS)/5_place.odb
DFT_WORK    := $(if $(DFT_CASE),$(DFT_DIR)/cases/$(basename $(notdir $(DFT_CASE))),$(DFT_DIR))
DFT_INPUT   := $(if $(DFT_CASE),$(shell sed -n 's/^# input: //p' $(DFT_CASE)))

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
CELL_MODELS := $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_VERILOG)/stdcell/empty.v
SRAM_MODEL  := tb/gate/fakeram_256x128.sv

.PHONY: scan-sim scan-rules xsim xsim-rtl xsim-netlist test-dft

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# The runs take the placed database, or the final one that DFT_SOURCE names,
# as it stands and never start the flow. A copy keeps it still while the flow
# runs again, and is renewed only when the flow's database has changed.
$(DFT_DIR)/results/5_place.odb: FORCE
	@test -f $(DFT_SOURCE) || { echo "no $(DFT_SOURCE), run the flow first"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(DFT_SOURCE) $@ || cp -v $(DFT_SOURCE) $@

$(DFT_DIR)/results/5_place.v: $(DFT_DIR)/results/5_place.odb flow/write_netlist.tcl flow/common.tcl
	@mkdir -p $(DFT_DIR)/reports
	FLOW_RESULTS=$(DFT_DIR)/results FLOW_REPORTS=$(DFT_DIR)/reports FLOW_THREADS=$(DFT_THREADS) \
	    $(LAYOUT) -log $(DFT_DIR)/reports/write_netlist.log flow/write_netlist.tcl > /dev/null

# The kit models its cells under RVT names only, with the same functions in
# every flavour.
$(DFT_DIR)/cfu_placed.v: $(DFT_DIR)/results/5_place.v
	sed 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' $< > $@

DFT_NETLIST    := $(DFT_WORK)/cfu_placed.v
DFT_RULES_USED := $(DFT_USED)

ifeq ($(DFT_INPUT),used list)
DFT_NETLIST    := $(DFT_DIR)/cfu_placed.v
DFT_RULES_USED := $(DFT_WORK)/spare_used.txt

$(DFT_RULES_USED): $(DFT_CASE) FORCE
	@test -n "$(DFT_USED)" || { echo "$(DFT_CASE) edits the used list, but DFT_USED names none"; exit 1; }
	@mkdir -p $(@D)
	sed -f $(DFT_CASE) $(DFT_USED) > $@
	@! cmp -s $(DFT_USED) $@ || { echo "$(DFT_CASE) changes nothing in $(DFT_USED)"; exit 1; }
else ifneq ($(DFT_CASE),)
$(DFT_WORK)/cfu_placed.v: $(DFT_DIR)/cfu_placed.v $(DFT_CASE) FORCE
	@mkdir -p $(@D)
	sed -f $(DFT_CASE) $< > $@
	@! cmp -s $< $@ || { echo "$(DFT_CASE) changes nothing in the netlist"; exit 1; }
endif

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

$(DFT_WORK)/scan_chains.svh: $(DFT_WORK)/cfu_placed.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --include $@ --report $(DFT_WORK)/scan_chains.rpt $(if $(DFT_USED),--used $(DFT_USED))

SCAN_FILES := tb/gate/scan_shift_tb.sv $(DFT_WORK)/cfu_placed.v $(CELL_MODELS) $(SRAM_MODEL)

scan-sim: $(DFT_WORK)/scan_chains.svh
	SIM_THREADS=$(DFT_THREADS) tools/gatesim.sh $(DFT_WORK) scan_shift scan_shift_tb $(SCAN_FILES)
	SIM_THREADS=$(DFT_THREADS) tools/gatesim.sh $(DFT_WORK) scan_shift_lag scan_shift_tb $(SCAN_FILES) +apb_lag=2.5

scan-rules: $(DFT_NETLIST) $(DFT_RULES_USED)
	python3 scripts/scan_chains.py $< --report $(DFT_WORK)/scan_rules.rpt --rules $(if $(DFT_RULES_USED),--used $(DFT_RULES_USED))

# -----------------------------------------------------------------------------
# Reset from unknown state
# -----------------------------------------------------------------------------

xsim: xsim-rtl xsim-netlist

xsim-rtl:
	SIM_THREADS=$(DFT_THREADS) tools/gatesim.sh $(DFT_DIR)/rtl reset_x_rtl reset_x_tb \
	    tb/gate/reset_x_tb.sv $(RTL) tb/gate/cells_lvt.sv $(CELL_MODELS) $(SRAM_MODEL)

xsim-netlist: $(DFT_WORK)/cfu_placed.v
	SIM_THREADS=$(DFT_THREADS) tools/gatesim.sh $(DFT_WORK) reset_x reset_x_tb \
	    tb/gate/reset_x_tb.sv $(DFT_WORK)/cfu_placed.v $(CELL_MODELS) $(SRAM_MODEL)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

test-dft: $(DFT_DIR)/cfu_placed.v
	MAKE="$(MAKE)" DFT_USED="$(DFT_USED)" scripts/test_dft.sh
