# =============================================================================
# port_timing.tcl : flat or model port timing at one corner
# =============================================================================

# Run as: openroad -exit scripts/port_timing.tcl, with PORT_CORNER (ss or
# ff), PORT_VIEWS (the views folder), PORT_LIST ({port clock} pairs),
# PORT_OUT (JSON written) and, to time through a model, PORT_MODEL.
# Through the model the block stands as one cell in a wrapper with the same
# ports, as the chip will see it, under the same constraints as the flat
# netlist.
source flow/libraries.tcl
set views  $::env(PORT_VIEWS)
set corner $::env(PORT_CORNER)
set upper  [string toupper $corner]
set model  [expr {[info exists ::env(PORT_MODEL)] ? $::env(PORT_MODEL) : ""}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$model eq ""} {
    foreach flavour {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach library [corner_libraries $upper] { read_liberty $library }
    read_liberty $kit/lib/NLDM/fakeram_256x128.lib
    read_verilog $views/cfu.v
    link_design cfu
    read_spef $views/cfu_$corner.spef
    set ::clock_tree_built 1
} else {
    # The wrapper takes its port declarations from the hand-off netlist.
    # The first library read sets the time unit, and the SRAM's is not the
    # constraints' ps. Its derates name it, so it is read all the same.
    read_lef $views/cfu.lef
    read_liberty $model
    read_liberty $kit/lib/NLDM/fakeram_256x128.lib
    set handle [open $views/cfu.v]
    set text [read $handle]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?\w+\s*;} [lindex [split $text ")"] 1]]
    set names [lmap line $declarations { regsub {.*\s(\w+)\s*;$} $line {\1} }]
    if {![llength $names]} { error "port_timing: no port declarations in $views/cfu.v" }
    set wrapper $::env(PORT_OUT).v
    set handle [open $wrapper w]
    puts $handle "module cfu_chip ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "cfu u_cfu ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design cfu_chip
}

read_sdc $views/constraints/[file tail [mode_constraints func]]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Worst path of each arc
# -----------------------------------------------------------------------------

# Inputs take the paths captured by their clock, outputs those launched by it.
proc worst_path {port clock arc} {
    set edge [expr {[string match *rise $arc] ? "rise" : "fall"}]
    set delay [expr {[string match setup* $arc] || [string match *max* $arc] ? "max" : "min"}]
    if {[string match setup* $arc] || [string match hold* $arc]} {
        set command [list report_checks -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
    } else {
        set command [list report_checks -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
    }
    sta::redirect_string_begin
    set failed [catch { {*}$command -format json -fields {slew cap} } message]
    set text [sta::redirect_string_end]
    if {$failed} { error "port_timing: $port $arc: $message" }
    # The timer's warnings (no common period of core_clk and apb_clk at the
    # 933 MHz grade) land in the same text once.
    regsub -all -line {^\[WARNING [^\n]*\n?} $text "" text
    return $text
}

set records {}
foreach {port clock} $::env(PORT_LIST) {
    set found [get_ports -quiet $port]
    if {![llength $found]} { error "port_timing: no port $port" }
    set direction [get_property $found direction]
    if {$direction eq "input"} {
        set arcs {setup_rise setup_fall hold_rise hold_fall}
    } else {
        set arcs {clock_to_output_max_rise clock_to_output_max_fall clock_to_output_min_rise clock_to_output_min_fall}
    }
    set load [expr {$direction eq "output" ? [sta::capacitance_sta_ui [sta::port_ext_pin_cap $found max]] : 0.0}]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set slew [get_property $source slew_max]
    foreach arc $arcs {
        lappend records [format {{"port": "%s", "clock": "%s", "arc": "%s", "load": %.6g, "clock_rise": %.6g,
            "clock_slew": %.6g, "report": %s}} $port $clock $arc $load $edge $slew [string trim [worst_path $port $clock $arc]]]
    }
}

set handle [open $::env(PORT_OUT) w]
puts $handle [format {{"corner": "%s", "timing": "%s", "records": [%s]}} $corner \
                  [expr {$model eq "" ? "flat" : "model"}] [join $records ",\n"]]
close $handle
puts "port_timing: [llength $records] arcs at $corner written to $::env(PORT_OUT)"
