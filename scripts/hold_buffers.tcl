# =============================================================================
# hold_buffers.tcl : hold buffers counted by the endpoint they delay
# =============================================================================

# Run by make hold-report, with HOLD_DB naming the database.
# A hold buffer is an instance that hold repair named hold*. Each is followed
# through further hold buffers to the pins that it delays, and counted under
# the class of those pins, or as mixed where they differ.

set db_file $::env(HOLD_DB)
if {![file exists $db_file]} { puts "FAIL hold_buffers: no database $db_file"; exit 1 }
read_db $db_file
set block [ord::get_db_block]

proc is_hold {inst} { string match hold* [$inst getName] }

proc pin_class {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]}                          { return macro }
    if {[string match SDFH* [$master getName]]} {
        switch -- $pin { SI { return scan_input } D { return data_input } SE { return scan_enable } }
        return flop_other
    }
    if {[string match ICG* [$master getName]]}      { return gate_enable }
    if {[string match DFF* [$master getName]]}      { return data_input }
    return logic
}

proc sink_classes {inst} {
    set out {}
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
    if {$out eq "" || $out eq "NULL"} { return {} }
    set classes {}
    foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend classes {*}[sink_classes $load]
        } else {
            lappend classes [pin_class $iterm]
        }
    }
    if {[llength [$out getBTerms]]} { lappend classes output_port }
    return [lsort -unique $classes]
}

# Counts
set count [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set classes [sink_classes $inst]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : [llength $classes] ? "mixed" : "none"}]
    dict incr count $class
}
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![string match *TAPCELL* [[$inst getMaster] getName]]} { incr cells }
}

puts [format "hold buffers: %d of %d cells (%.1f%%)" $total $cells [expr {100.0 * $total / max($cells, 1)}]]
foreach class {scan_input data_input macro output_port scan_enable gate_enable logic flop_other mixed none} {
    set number [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    puts [format "  %-12s %6d" $class $number]
}
