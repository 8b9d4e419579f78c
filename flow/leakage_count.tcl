# =============================================================================
# leakage_count.tcl : leakage and swap candidates before the stage, at SS
# =============================================================================

source flow/leakage_common.tcl

set guard  $::env(LEAKAGE_SETUP_GUARD)
set handle [open $reports/count.rpt w]
set scene  [sta::cmd_corner]

proc inst_leakage {inst} {
    global scene
    expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2] * 1e6}
}

# Mean leakage of each cell over its states, in pW, from the libraries of
# this corner. The trials scale an instance's own leakage by the ratio of
# these means, since the power figures are computed again after every swap.
proc library_means {} {
    global kit corner
    set means [dict create]
    set in_leakage 0
    foreach file [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*] {
        if {[string match *FAKE* $file]} continue
        set handle [open $file]
        if {[string match *.gz $file]} { zlib push gunzip $handle }
        set cell ""
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set cell $name
                dict set means $cell {0.0 0}
            } elseif {$cell ne "" && [regexp {^\s*value\s*:\s*"?([-0-9.eE+]+)"?\s*;} $line -> value] && $in_leakage} {
                lassign [dict get $means $cell] sum count
                dict set means $cell [list [expr {$sum + $value}] [incr count]]
            }
            if {[regexp {^\s*leakage_power\s*\(} $line]} { set in_leakage 1 } elseif {[regexp {^\s*(pin|internal_power|timing)\s*\(} $line]} { set in_leakage 0 }
        }
        close $handle
    }
    dict map {cell item} $means { lassign $item sum count; expr {$count ? $sum / $count : 0.0} }
}

proc kind_of {inst} {
    global kept
    set name [$inst getName]
    if {[dict exists $kept $name]} { return [dict get $kept $name] }
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { return register }
    return logic
}

# -----------------------------------------------------------------------------
# Leakage by unit, kind and flavour
# -----------------------------------------------------------------------------

set by_flavour [dict create]
set by_unit    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set suffix [flavour [$master getName]]
    set leak [inst_leakage $inst]
    set kind [kind_of $inst]
    dict incr by_flavour "$kind $suffix count"
    dict set by_flavour "$kind $suffix uw" [expr {[dict exists $by_flavour "$kind $suffix uw"] ? [dict get $by_flavour "$kind $suffix uw"] + $leak : $leak}]
    set unit [unit_of [$inst getName]]
    dict set by_unit "$unit $suffix" [expr {[dict exists $by_unit "$unit $suffix"] ? [dict get $by_unit "$unit $suffix"] + $leak : $leak}]
}

report_line $handle "count: leakage of standard cells before the stage at $corner, by kind and flavour (cells, uW)"
set total 0.0
foreach key [lsort [dict keys $by_flavour "* count"]] {
    lassign $key kind suffix
    set uw [dict get $by_flavour "$kind $suffix uw"]
    set total [expr {$total + $uw}]
    report_line $handle [format "count:   %-13s %-3s %7d %9.2f" $kind $suffix [dict get $by_flavour $key] $uw]
}
report_line $handle [format "count:   total             %9.2f uW" $total]
report_line $handle "count: by unit and flavour (uW)"
foreach unit [lsort -unique [lmap key [dict keys $by_unit] { lindex $key 0 }]] {
    set row [format "count:   %-10s" $unit]
    foreach suffix {SL L R} {
        append row [format " %s %8.2f" $suffix [expr {[dict exists $by_unit "$unit $suffix"] ? [dict get $by_unit "$unit $suffix"] : 0.0}]]
    }
    report_line $handle $row
}

# -----------------------------------------------------------------------------
# Cells that pass each swap alone
# -----------------------------------------------------------------------------

# Each candidate is swapped by itself on the start and taken back. It
# qualifies when every endpoint keeps the setup guard, or its start where
# that was under the guard. Scan flops also give
# their own cost: the loss on the paths that they launch and capture.
set means [library_means]
set own_leakage [dict create]
foreach inst [$block getInsts] {
    if {[is_candidate $inst]} { dict set own_leakage $inst [inst_leakage $inst] }
}

# An end under the guard at the start keeps its own slack instead.
set setup_floor [expr {min($guard, [worst_slack -max])}]

foreach {pass from to} {1_slvt SL L 2_rvt L R} {
    set tried [dict create]
    set passed [dict create]
    set saved [dict create]
    set launch {}
    set capture {}
    foreach inst [$block getInsts] {
        if {![is_candidate $inst] || [flavour [[$inst getMaster] getName]] ne $from} continue
        set key "[unit_of [$inst getName]] [kind_of $inst]"
        dict incr tried $key
        set scan_flop [string match SDFHx1_* [[$inst getMaster] getName]]
        if {$scan_flop && $pass eq "2_rvt"} {
            set d_pin [sta::db_to_sta_pin [$inst findITerm D]]
            set before [list [through_slack $inst] [expr {[$d_pin slack max] * 1e12}]]
        }
        set master [[$inst getMaster] getName]
        set gain [expr {[dict get $own_leakage $inst] * (1.0 - [dict get $means [twin $master $to]] / [dict get $means $master])}]
        swap_to $inst $to
        set ok [expr {[worst_slack -max] >= $setup_floor && [through_slack $inst] >= $guard}]
        if {$scan_flop && $pass eq "2_rvt"} {
            lappend launch  [expr {[lindex $before 0] - [through_slack $inst]}]
            lappend capture [expr {[lindex $before 1] - [$d_pin slack max] * 1e12}]
        }
        swap_to $inst $from
        if {$ok} {
            dict incr passed $key
            dict set saved $key [expr {[dict exists $saved $key] ? [dict get $saved $key] + $gain : $gain}]
        }
    }
    report_line $handle "count: $pass ($from to $to), each swap alone against the guard of $guard ps: unit, kind, tried, passed, uW saved at $corner (estimate)"
    set all_tried 0
    set all_passed 0
    set all_saved 0.0
    foreach key [lsort [dict keys $tried]] {
        set count [expr {[dict exists $passed $key] ? [dict get $passed $key] : 0}]
        set gain [expr {[dict exists $saved $key] ? [dict get $saved $key] : 0.0}]
        report_line $handle [format "count:   %-10s %-9s %6d %6d %8.2f" {*}$key [dict get $tried $key] $count $gain]
        incr all_tried [dict get $tried $key]
        incr all_passed $count
        set all_saved [expr {$all_saved + $gain}]
    }
    report_line $handle [format "count:   all                  %6d %6d %8.2f" $all_tried $all_passed $all_saved]
    if {[llength $launch]} {
        set launch [lsort -real $launch]
        set capture [lsort -real $capture]
        set middle [expr {[llength $launch] / 2}]
        report_line $handle [format "count: SDFHx1 LVT to RVT at %s over %d flops: launch paths lose %.1f ps (median), capture paths %.1f ps (median)" \
                                 $corner [llength $launch] [lindex $launch $middle] [lindex $capture $middle]]
    }
}
close $handle
