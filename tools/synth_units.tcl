# =============================================================================
# synth_units.tcl : gatesyn synthesis of cfu, netlist kept by unit
# =============================================================================

# The same build as synth.tcl, which writes the flat netlist, and in addition
# the netlist with one module for each unit. An ECO takes the unchanged units
# from the released build by module.
set out_dir [lindex $argv 1]
source tools/synth.tcl
write_netlist $out_dir/cfu_units.v
