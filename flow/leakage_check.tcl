# =============================================================================
# leakage_check.tcl : guards of a swap pass at one corner and mode
# =============================================================================

source flow/leakage_common.tcl

set name        $::env(LEAKAGE_CHECK)
set setup_guard $::env(LEAKAGE_SETUP_GUARD)
set hold_guard  $::env(LEAKAGE_HOLD_GUARD)
set port_guard  $::env(LEAKAGE_PORT_GUARD)
set handle      [open $reports/$name.rpt w]
set failed      0

proc miss {text} {
    global handle failed
    report_line $handle "FAIL  $text"
    set failed 1
}

# -----------------------------------------------------------------------------
# Setup and electrical
# -----------------------------------------------------------------------------

# Functional setup is guarded at SS only; shift and the fast corner need
# only to be met. An end under the guard at the start keeps its own slack
# there instead: the start's run writes those ends, and the passes' checks
# read them.
set setup [worst_slack -max]
set floor [expr {$mode eq "func" && $corner eq "SS" ? $setup_guard : 0.0}]
set low_setup [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    dict set low_setup [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
}
report_line $handle [format "check: %s setup %.2f ps, guard %.1f ps, %d ends under it" $name $setup $floor [dict size $low_setup]]
if {[info exists ::env(LEAKAGE_SETUP_BASELINE_OUT)]} {
    set out [open $::env(LEAKAGE_SETUP_BASELINE_OUT) w]
    dict for {pin slack} $low_setup { puts $out [format "%s %.3f" $pin $slack] }
    close $out
} else {
    set baseline [dict create]
    if {[info exists ::env(LEAKAGE_SETUP_BASELINE_IN)]} {
        set in [open $::env(LEAKAGE_SETUP_BASELINE_IN)]
        foreach line [split [read $in] \n] {
            if {$line eq ""} continue
            if {![regexp {^(\S+) (\S+)$} $line -> pin slack]} { error "leakage: unreadable line in the setup baseline: $line" }
            dict set baseline $pin $slack
        }
        close $in
    }
    dict for {pin slack} $low_setup {
        set allowed $floor
        if {[dict exists $baseline $pin]} { set allowed [expr {min($floor, [dict get $baseline $pin])}] }
        if {$slack < $allowed - 0.05} { miss [format "check: %s setup %.2f ps at %s, under %.2f ps" $name $slack $pin $allowed] }
    }
}

set electrical [electrical_misses]
report_line $handle "check: $name slew, capacitance and fanout misses $electrical"
if {$electrical} { miss "check: $name $electrical pins over their slew, capacitance or fanout limit" }

# -----------------------------------------------------------------------------
# Hold by endpoint
# -----------------------------------------------------------------------------

# Every endpoint keeps the hold guard, or release 1.5's hold where that was
# lower. The baseline run writes the ends under the guard.
set low_ends [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$hold_guard + 10}]] {
    dict set low_ends [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
}
set hold [worst_slack -min]
report_line $handle [format "check: %s hold %.2f ps, %d ends under %.1f ps" $name $hold [dict size $low_ends] [expr {$hold_guard + 10}]]

if {[info exists ::env(LEAKAGE_BASELINE_OUT)]} {
    set out [open $::env(LEAKAGE_BASELINE_OUT) w]
    dict for {pin slack} $low_ends { puts $out [format "%s %.3f" $pin $slack] }
    close $out
}
if {[info exists ::env(LEAKAGE_BASELINE_IN)]} {
    set baseline [dict create]
    set in [open $::env(LEAKAGE_BASELINE_IN)]
    foreach line [split [read $in] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (\S+)$} $line -> pin slack]} { error "leakage: unreadable line in the hold baseline: $line" }
        dict set baseline $pin $slack
    }
    close $in
    dict for {pin slack} $low_ends {
        set allowed $hold_guard
        if {[dict exists $baseline $pin]} { set allowed [expr {min($hold_guard, [dict get $baseline $pin])}] }
        if {$mode eq "shift"} { set allowed [expr {min($allowed, 0.0)}] }
        if {$slack < $allowed - 0.05} { miss [format "check: %s hold %.2f ps at %s, under %.2f ps" $name $slack $pin $allowed] }
    }
}

# -----------------------------------------------------------------------------
# Input port registers
# -----------------------------------------------------------------------------

# Worst hold from each input port, other than the clocks and the resets,
# whose hold check the constraints leave out.
if {$mode eq "func"} {
    set ports [dict create]
    foreach port [get_ports -filter "direction == input"] {
        set port_name [get_full_name $port]
        if {$port_name in {core_clk apb_clk core_rst_n apb_rst_n}} continue
        set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
        if {$path eq ""} continue
        dict set ports $port_name [list [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
    set ranked [lsort -real -index 1 [lmap {port item} $ports { list $port {*}$item }]]
    foreach item [lrange $ranked 0 9] {
        report_line $handle [format "check: %s port %-18s hold %7.2f ps at %s" $name {*}$item]
    }
    if {$corner eq "FF"} {
        foreach item $ranked {
            if {[lindex $item 1] < $port_guard} { report_line $handle [format "check: %s port %s under the port guard of %.1f ps" $name [lindex $item 0] $port_guard] }
        }
    }
}

report_line $handle [expr {$failed ? "FAIL  check: $name" : "pass  check: $name"}]
close $handle
exit $failed
