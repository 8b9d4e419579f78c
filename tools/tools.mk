# =============================================================================
# tools.mk : the tools that run each step
# =============================================================================

THREADS       ?= 8
TRACKER_DEPTH ?= 32

# synthesis
SYNTHESIZE     = gatesyn tools/synth.tcl $(DESIGN) $(SYNTH_DIR) $(TRACKER_DEPTH) $(THREADS)

# synthesis that also writes the netlist by unit, given the design file, the
# folder, the tracker depth and the threads
SYNTHESIZE_UNITS = gatesyn tools/synth_units.tcl

# layout stages, each a Tcl script of the flow
LAYOUT         = laypnr -threads $(THREADS) -no_splash -exit

# equivalence of a layout netlist with the RTL, given the flow folder and the
# stage
EQUIVALENCE    = tools/eqcheck.sh
