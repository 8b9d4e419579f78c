# =============================================================================
# common.tcl : kit views, corners and stage hand-off
# =============================================================================

source flow/libraries.tcl
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
file mkdir $results $reports
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set tech_lef  $kit/lef/asap7_tech_1x_201209.lef
set macro_lef $kit/lef/fakeram_256x128.lef
set macro_lib $kit/lib/NLDM/fakeram_256x128.lib

# Standard cells at SS and FF in the build's library set. The macro has one
# typical view, which serves both corners under its own derate.
define_corners ss ff
foreach corner {ss ff} {
    foreach library [corner_libraries [string toupper $corner]] {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $macro_lib
}
puts "libraries: [join [lmap library [corner_libraries SS] { file tail $library }] {, }] and their FF twins"

# Repair keeps to the cells that synthesis may use, and sizes scan flops and
# clock gates freely.
set_dont_use {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Flavours after the base one are kept for setup repair alone: buffers for
# slew and hold, and the tree, stay in the base flavour.
if {[llength [swap_only_cells]]} { set_dont_use [swap_only_cells] }

proc with_vt_swap {body} {
    set cells [swap_only_cells]
    if {[llength $cells]} { unset_dont_use $cells }
    set failed [catch { uplevel 1 $body } result options]
    if {[llength $cells]} { set_dont_use $cells }
    return -options $options $result
}

# -----------------------------------------------------------------------------
# Routing and parasitics
# -----------------------------------------------------------------------------

# Signals stay on M2 to M7, since M8 and M9 carry only the power grid.
# The layers are set once the floorplan has tracks.
proc set_flow_layers {} {
    global kit
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    }
    source $kit/setRC.tcl
}

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

proc load_stage {name} {
    global results
    read_db $results/$name.odb
    set_flow_layers
}

# The flow times both modes in one pass: func constraints with scan left free.
# A name in them that matches nothing stops the flow.
proc read_flow_constraints {{files {}}} {
    if {![llength $files]} { set files [mode_constraints func] }
    global reports
    set ::cfu_scan_free 1
    with_output_to_variable messages { foreach file $files { read_sdc $file } }
    set handle [open $reports/read_constraints.rpt w]
    puts -nonewline $handle $messages
    close $handle
    puts -nonewline $messages
    puts "constraints: [join $files {, }], core_clk period [get_property [get_clocks core_clk] period] ps"
    if {[regexp {not found|does nothing|\[ERROR} $messages]} {
        error "constraints: a name matches nothing, see $reports/read_constraints.rpt"
    }
}

# Sign-off's extraction read hold at macro inputs up to 3 ps worse than the
# routed layout's own extraction, where other ends read better, so the last
# hold repair aims 3 ps further at the macros alone.
proc add_macro_hold_margin {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
    }
    set_clock_uncertainty -hold 13 $pins
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every endpoint constrained, every register clocked, every input and output
# with its delay.
proc check_constraints {name} {
    global reports
    with_output_to_variable text { check_setup -verbose }
    set handle [open $reports/$name.rpt w]
    puts -nonewline $handle $text
    close $handle
    if {[regexp {Warning|Error} $text]} {
        puts -nonewline $text
        error "constraints: check_setup finds faults, see $reports/$name.rpt"
    }
}

# Macros placed, fixed, inside the core, turned only about a vertical edge
# and clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "$name is turned [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend faults "$name leaves the core" }
        foreach {other area} $boxes {
            if {[$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0] &&
                [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]} { lappend faults "$name overlaps $other" }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { lappend faults "no macros found" }
    if {[llength $faults]} { error "macros: [join $faults {; }]" }
}

# Every supply pin on its net, and each net one grid that reaches them all.
proc check_supplies {} {
    global reports
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    set text "supply pins without a net: $open\n"
    foreach net {VDD VSS} {
        if {[catch { with_output_to_variable found { check_power_grid -net $net } } message]} {
            append text "check_power_grid $net: $message\n"
            incr open
        }
        append text $found
    }
    set handle [open $reports/supplies.rpt w]
    puts -nonewline $handle $text
    close $handle
    if {$open || [regexp {Unconnected|Cut off|\[ERROR} $text]} {
        error "supplies: open supply pins, see $reports/supplies.rpt"
    }
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}
