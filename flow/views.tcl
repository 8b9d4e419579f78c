# =============================================================================
# views.tcl : timing view, parasitics and netlist of one corner
# =============================================================================

# One session a corner, since with both corners loaded the fast view would
# take the slow clock-to-output. The constraints are the sign-off mode's,
# copied without the driving cell, which names a cell of the slow library.
# The abstract is written from the DEF by scripts/write_abstract.py.
source flow/libraries.tcl
set results $::env(FLOW_RESULTS)
set views   $::env(VIEW_DIR)
set corner  $::env(VIEW_CORNER)
set upper   [string toupper $corner]
set_thread_count $::env(FLOW_THREADS)

foreach library [corner_libraries $upper] { read_liberty $library }
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_db $results/final.odb
source $kit/setRC.tcl

set ::clock_tree_built 1
read_sdc $views/constraints/[file tail [mode_constraints func]]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics and timing model
# -----------------------------------------------------------------------------

# An ECO that changes no wire hands off sign-off's own extraction of its
# layout (VIEW_PARASITICS, one SPEF a corner), so that the views time the
# block as sign-off did. The flow's extraction read up to 24 ps worse on long
# paths that a Vt swap had brought near its guard. The copy takes a fixed
# date line, so that a rebuild keeps its checksum.
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) ne ""} {
    set source [open $::env(VIEW_PARASITICS)/$upper.spef]
    set copy [open $views/cfu_$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[string match {\*DATE *} $line]} { set line {*DATE "sign-off extraction of the final layout"} }
        puts $copy $line
    }
    close $source
    close $copy
} else {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $views/cfu_$corner.spef
}
read_spef $views/cfu_$corner.spef
write_timing_model -library_name cfu_$corner $views/cfu_$corner.lib

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

if {$corner eq "ss"} {
    write_verilog $views/cfu.v
}
