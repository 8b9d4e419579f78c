# =============================================================================
# compare_sdc.tcl : hand-off constraints against the project's, as timed
# =============================================================================

# Run as: tclsh scripts/compare_sdc.tcl HANDOFF PROJECT READBACK [...], a
# triple for each mode: the hand-off SDC, and the figure prefixes that
# scripts/handoff_sdc.tcl wrote on reading the project's constraints and on
# reading the hand-off SDC alone.

set failed 0
proc judge {item ok detail} {
    global failed
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} { incr failed }
}

proc stop {message} {
    puts "FAIL  compare_sdc: $message"
    exit 1
}

if {[llength $argv] == 0 || [llength $argv] % 3} {
    stop "usage: compare_sdc.tcl HANDOFF PROJECT HANDOFF_READ \[...\]"
}

# -----------------------------------------------------------------------------
# Reading an SDC
# -----------------------------------------------------------------------------

# The file is evaluated in a safe interpreter that knows only the SDC
# commands below, each of which records its arguments. Anything else, a
# variable or a sourced file among them, stops the comparison.
set sdc_commands {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_latency set_clock_transition set_clock_groups set_input_delay set_output_delay set_load
    set_driving_cell set_input_transition set_timing_derate set_case_analysis set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_max_area set_operating_conditions set_wire_load_mode set_wire_load_model set_logic_zero set_logic_one
    set_sense set_clock_sense set_ideal_network set_data_check set_clock_gating_check group_path
}
set getters {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins}

proc objects {kind args} {
    set names {}
    foreach word $args {
        if {$word eq "-quiet"} continue
        if {[string match -* $word]} { error "$kind $word is not read" }
        foreach name $word { lappend names "[string range $kind 4 end]:$name" }
    }
    return $names
}

proc flat {value} {
    set items {}
    foreach item $value {
        if {[llength $item] > 1} {
            lappend items {*}[flat $item]
        } else {
            lappend items $item
        }
    }
    return $items
}

proc record {command args} {
    global records
    lappend records [list $command $args]
    return ""
}

proc read_constraints {path} {
    global records sdc_commands getters
    if {![file readable $path]} { stop "cannot read $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set records {}
    set child [interp create -safe]
    foreach command [$child eval info commands] {
        if {$command ni {list concat}} { $child hide $command }
    }
    foreach command $sdc_commands { $child alias $command record $command }
    foreach getter $getters { $child alias $getter objects $getter }
    if {[catch { $child invokehidden eval $text } message]} {
        interp delete $child
        stop "$path: $message"
    }
    interp delete $child
    return $records
}

# -----------------------------------------------------------------------------
# Items
# -----------------------------------------------------------------------------

# Options of a command: flags, options with a value, and the rest in order.
proc options {words valued} {
    set found [dict create positional {}]
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $valued} {
                incr at
                dict set found $word [lindex $words $at]
            } else {
                dict set found $word 1
            }
        } else {
            dict lappend found positional $word
        }
    }
    return $found
}

proc edges {found} {
    if {[dict exists $found -rise] && ![dict exists $found -fall]} { return rise }
    if {[dict exists $found -fall] && ![dict exists $found -rise]} { return fall }
    return {rise fall}
}

proc sides {found} {
    if {[dict exists $found -max] && ![dict exists $found -min]} { return max }
    if {[dict exists $found -min] && ![dict exists $found -max]} { return min }
    return {min max}
}

# {category {key value}} for one session's constraints.
proc items {records} {
    set items [dict create clocks {} port_delays {} derates {} loads {} driving_cells {} case_analysis {} other {}]
    foreach entry $records {
        lassign $entry command words
        switch -- $command {
            create_clock {
                set found [options $words {-name -period -waveform -comment}]
                set period [dict get $found -period]
                set waveform [expr {[dict exists $found -waveform] ? [dict get $found -waveform] : [list 0 [expr {$period / 2.0}]]}]
                set waveform [lmap time $waveform { format %.4f $time }]
                dict set items clocks "clock [dict get $found -name]" \
                    [list period [format %.4f $period] waveform $waveform sources [lsort [flat [dict get $found positional]]]]
            }
            set_clock_uncertainty {
                set found [options $words {-from -to -rise_from -fall_from -rise_to -fall_to}]
                lassign [dict get $found positional] value targets
                set checks [expr {[dict exists $found -setup] ? "setup" : ([dict exists $found -hold] ? "hold" : "setup hold")}]
                foreach target [flat $targets] {
                    foreach check $checks { dict set items clocks "uncertainty $target $check" [format %.4f $value] }
                }
            }
            set_propagated_clock {
                foreach target [flat $words] { dict set items clocks "propagated $target" 1 }
            }
            set_input_delay - set_output_delay {
                set found [options $words {-clock -reference_pin}]
                lassign [dict get $found positional] value ports
                set clock [expr {[dict exists $found -clock] ? [flat [dict get $found -clock]] : "none"}]
                set edge [expr {[dict exists $found -clock_fall] ? "fall" : "rise"}]
                set reference [expr {[dict exists $found -reference_pin] ? [join [flat [dict get $found -reference_pin]]] : "none"}]
                set latency {}
                foreach flag {-source_latency_included -network_latency_included} {
                    if {[dict exists $found $flag]} { lappend latency $flag }
                }
                foreach port [flat $ports] {
                    foreach rf [edges $found] {
                        foreach side [sides $found] {
                            dict set items port_delays "$command $port $clock $edge $rf $side" \
                                [list delay [format %.4f $value] reference_pin $reference latency $latency]
                        }
                    }
                }
            }
            set_load {
                set found [options $words {}]
                lassign [dict get $found positional] value targets
                set kind [expr {[dict exists $found -wire_load] ? "wire" : "pin"}]
                foreach target [flat $targets] {
                    foreach side [sides $found] { dict set items loads "load $target $kind $side" [format %.4f $value] }
                }
            }
            set_driving_cell {
                set found [options $words {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall
                    -multiply_by}]
                set cell {}
                foreach option {-library -lib_cell -pin -from_pin -input_transition_rise -input_transition_fall -multiply_by} {
                    if {[dict exists $found $option]} { lappend cell $option [dict get $found $option] }
                }
                foreach port [flat [dict get $found positional]] {
                    foreach rf [edges $found] {
                        foreach side [sides $found] { dict set items driving_cells "driving_cell $port $rf $side" $cell }
                    }
                }
            }
            set_timing_derate {
                set found [options $words {}]
                lassign [dict get $found positional] value targets
                set kinds {}
                foreach flag {-cell_delay -cell_check -net_delay} {
                    if {[dict exists $found $flag]} { lappend kinds $flag }
                }
                if {![llength $kinds]} { set kinds {-cell_delay -net_delay} }
                set paths {}
                foreach flag {-clock -data} {
                    if {[dict exists $found $flag]} { lappend paths $flag }
                }
                if {![llength $paths]} { set paths {-clock -data} }
                set late [expr {[dict exists $found -late] ? "late" : ([dict exists $found -early] ? "early" : "early late")}]
                set targets [expr {[llength $targets] ? [lsort -unique [flat $targets]] : "design"}]
                foreach target $targets {
                    foreach kind $kinds {
                        foreach path $paths {
                            foreach rf [edges $found] {
                                foreach side $late {
                                    dict set items derates "derate $target $kind $path $rf $side" [format %.4f $value]
                                }
                            }
                        }
                    }
                }
            }
            set_case_analysis {
                lassign $words value ports
                foreach port [flat $ports] { dict set items case_analysis "case $port" $value }
            }
            current_design {
                dict set items other "current_design" $words
            }
            default {
                set canonical [lmap word $words { expr {[llength $word] > 1 ? [lsort [flat $word]] : $word} }]
                dict set items other "$command $canonical" 1
            }
        }
    }
    return $items
}

proc figures {path} {
    if {![file readable $path]} { stop "cannot read $path" }
    set handle [open $path]
    set found [dict create]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        dict set found [lrange $line 0 1] [lrange $line 2 end]
    }
    close $handle
    if {![dict size $found]} { stop "$path holds no figures" }
    return $found
}

# The timer keeps times as single floats, so a period written with four
# decimals and read again can come back one unit of the last place off
# (937 ps becomes 937.0001). Numbers within 0.001 ps are taken as equal.
proc same_figures {first second} {
    if {$first eq $second} { return 1 }
    set words  [regexp -all -inline {[^\s{}]+} $first]
    set others [regexp -all -inline {[^\s{}]+} $second]
    if {[llength $words] != [llength $others]} { return 0 }
    foreach word $words other $others {
        if {$word eq $other} continue
        if {![string is double -strict $word] || ![string is double -strict $other]} { return 0 }
        if {abs($word - $other) > 0.001} { return 0 }
    }
    return 1
}

proc differences {first second} {
    set faults {}
    foreach key [lsort [dict keys $first]] {
        if {![dict exists $second $key]} {
            lappend faults "only in the project's: $key"
        } elseif {![same_figures [dict get $first $key] [dict get $second $key]]} {
            lappend faults "$key: [dict get $first $key] against [dict get $second $key]"
        }
    }
    foreach key [lsort [dict keys $second]] {
        if {![dict exists $first $key]} { lappend faults "only in the hand-off: $key" }
    }
    return $faults
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

foreach {handoff project readback} $argv {
    set mode [regsub {^cfu_} [file rootname [file tail $handoff]] {}]

    set handle [open $handoff]
    set text [read $handle]
    close $handle
    set outside [regexp -all -line {^\s*(source|package|namespace|proc)\M|/opt/signoff} $text]
    read_constraints $handoff
    judge "${mode}_self_contained" [expr {!$outside}] \
        "$handoff holds SDC commands alone, [llength [split $text \n]] lines, $outside lines that reach outside"

    set mine   [items [read_constraints $project.sdc]]
    set theirs [items [read_constraints $readback.sdc]]
    foreach category {clocks port_delays derates loads driving_cells case_analysis other} {
        set faults [differences [dict get $mine $category] [dict get $theirs $category]]
        set count [dict size [dict get $mine $category]]
        set needed [expr {$category in {clocks port_delays derates loads}}]
        judge "${mode}_$category" [expr {![llength $faults] && ($count || !$needed)}] \
            "$count items as the project's constraints are read, [llength $faults] differ on reading the hand-off alone"
        foreach fault [lrange $faults 0 3] { puts "      $fault" }
    }

    set faults [differences [figures $project.txt] [figures $readback.txt]]
    judge "${mode}_timing" [expr {![llength $faults]}] \
        "clock properties, worst and total slacks and the slack of every port and edge: [llength $faults] differ"
    foreach fault [lrange $faults 0 3] { puts "      $fault" }
}

puts "compare_sdc: $failed checks failed"
exit [expr {$failed ? 1 : 0}]
