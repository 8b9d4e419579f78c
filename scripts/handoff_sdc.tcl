# =============================================================================
# handoff_sdc.tcl : hand-off constraints of one mode, written or read back
# =============================================================================

# Run as: openroad -exit scripts/handoff_sdc.tcl, with HANDOFF_MODE (func or
# shift), HANDOFF_VIEWS (netlist and SPEF of both corners), HANDOFF_SDC,
# HANDOFF_FIGURES (prefix of the figures written) and HANDOFF_READ: project
# reads the mode's project constraints as the flow does and writes HANDOFF_SDC,
# handoff reads HANDOFF_SDC alone.
source flow/libraries.tcl
set views   $::env(HANDOFF_VIEWS)
set mode    $::env(HANDOFF_MODE)
set origin  $::env(HANDOFF_READ)
set handoff $::env(HANDOFF_SDC)
set figures $::env(HANDOFF_FIGURES)
if {$origin ni {project handoff}} { error "handoff_sdc: HANDOFF_READ is project or handoff, not $origin" }
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x128.lef
define_corners ss ff
foreach corner {ss ff} {
    set upper [string toupper $corner]
    foreach library [corner_libraries $upper] { read_liberty -corner $corner $library }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
}
read_verilog $views/cfu.v
link_design cfu
foreach corner {ss ff} { read_spef -corner $corner $views/cfu_$corner.spef }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The project's constraints count port budgets from the mean clock arrival,
# so they are read once the tree is built, with both corners loaded. The
# timer then writes what it holds, with every delay a number.
if {$origin eq "project"} {
    set ::clock_tree_built 1
    read_sdc [mode_constraints $mode]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $handoff.body
    set in  [open $handoff.body]
    set out [open $handoff w]
    puts $out "# Hand-off constraints of cfu in mode $mode, written by the timer from"
    puts $out "# [mode_constraints $mode] on the routed layout (scripts/handoff_sdc.tcl)."
    puts -nonewline $out [read $in]
    close $in
    close $out
    file delete $handoff.body
} else {
    read_sdc $handoff
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

write_sdc -no_timestamp $figures.sdc

set handle [open $figures.txt w]
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
    set found [get_clocks $clock]
    set waveform [lmap time [$found waveform] { format %.4f [sta::time_sta_ui $time] }]
    puts $handle [format "clock %s period %.4f waveform {%s} propagated %s sources {%s}" $clock \
                      [get_property $found period] $waveform [$found is_propagated] \
                      [lsort [lmap item [get_property $found sources] { get_full_name $item }]]]
}
foreach delay {max min} {
    puts $handle [format "worst_slack %s %.4f" $delay [worst_slack -$delay]]
    puts $handle [format "total_negative_slack %s %.4f" $delay [total_negative_slack -$delay]]
}
foreach port [lsort [lmap item [concat [all_inputs] [all_outputs]] { get_full_name $item }]] {
    set found [get_ports $port]
    set line "port $port"
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property $found $property]
        append line [expr {[string is double -strict $value] ? [format " %s %.4f" $property $value] : " $property $value"}]
    }
    puts $handle $line
}
close $handle
puts "handoff_sdc: $mode read from $origin, figures in $figures.txt"
