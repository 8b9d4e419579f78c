# =============================================================================
# leakage_pass.tcl : one Vt swap pass under the setup guard, at SS
# =============================================================================

source flow/leakage_common.tcl

set pass       $::env(LEAKAGE_PASS)
set from       $::env(LEAKAGE_FROM)
set to         $::env(LEAKAGE_TO)
set guard      $::env(LEAKAGE_SETUP_GUARD)
set hold_guard $::env(LEAKAGE_HOLD_GUARD)
set handle     [open $reports/$pass.rpt w]

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

set start_setup      [worst_slack -max]
set start_hold       [worst_slack -min]
set start_electrical [electrical_misses]
set start_leakage    [leakage_mw]
report_line $handle [format "leakage: %s start  setup %.1f ps  hold %.1f ps  electrical misses %d  leakage %.4f mW at %s" \
                         $pass $start_setup $start_hold $start_electrical $start_leakage $corner]
set setup_floor [expr {min($guard, $start_setup)}]
set hold_floor  [expr {min($hold_guard, $start_hold)}]
set start_low   [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard] {
    dict set start_low [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# An end misses when it falls under the guard, or under its start where that
# was under the guard.
proc setup_miss {} {
    global guard start_low
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $guard] {
        set end [get_full_name [$path pin]]
        set floor $guard
        if {[dict exists $start_low $end]} { set floor [expr {min($guard, [dict get $start_low $end] - 0.05)}] }
        if {[$path slack] * 1e12 < $floor} { return $path }
    }
    return ""
}

# Cells are tried from the most slack down, so that the paths near the guard
# are spent last. A swap that makes any end miss is taken back at once.
set order {}
foreach inst [$block getInsts] {
    if {![is_candidate $inst] || [flavour [[$inst getMaster] getName]] ne $from} continue
    lappend order [list [through_slack $inst] $inst]
}
set order [lsort -real -decreasing -index 0 $order]

set swapped {}
set swapped_set [dict create]
set taken_back 0
set below 0
foreach item $order {
    lassign $item slack inst
    if {$slack < $guard + 0.5} { incr below; continue }
    swap_to $inst $to
    if {[worst_slack -max] < $setup_floor || [setup_miss] ne ""} {
        swap_to $inst $from
        incr taken_back
    } else {
        lappend swapped $inst
        dict set swapped_set $inst 1
    }
}

# A swap also moves its cell's input load on the nets of other paths and the
# clock pins of its leaf. Should an end still miss after the pass, the
# swapped cells of its worst path, the swapped loads of that path's nets and
# the swapped registers on its registers' leaves are taken back.
set setup_back 0
while {[set path [setup_miss]] ne ""} {
    set undone 0
    foreach pin [[$path path] pins] {
        set cells {}
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL"} { lappend cells $inst }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] { lappend cells [$load getInst] }
        }
        foreach cell $cells {
            if {![dict exists $swapped_set $cell]} continue
            swap_to $cell $from
            dict unset swapped_set $cell
            incr undone
        }
    }
    if {!$undone} {
        foreach pin [concat [[$path path] pins] [list [$path pin]]] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
            foreach load [[[$inst findITerm CLK] getNet] getITerms] {
                set cell [$load getInst]
                if {![dict exists $swapped_set $cell]} continue
                swap_to $cell $from
                dict unset swapped_set $cell
                incr undone
            }
        }
    }
    if {!$undone} {
        error [format "leakage: setup %.2f ps at %s, under the guard, on a path without a swapped cell, load or leaf neighbour" \
                   [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
    incr setup_back $undone
}
set swapped [lmap inst $swapped { expr {[dict exists $swapped_set $inst] ? $inst : [continue]} }]
incr taken_back $setup_back

# -----------------------------------------------------------------------------
# Hold and electrical guards
# -----------------------------------------------------------------------------

# A swap weakens its cell's drive and may move its input pin loads, so each
# pin over its limit takes back its net's driver, or else the swapped loads
# on that net.
set electrical_back 0
while {[electrical_misses] > $start_electrical} {
    set undone 0
    foreach pin [electrical_pins] {
        set driver [net_driver $pin]
        set cells {}
        if {$driver ne "NULL" && [dict exists $swapped_set $driver]} {
            set cells [list $driver]
        } elseif {$driver ne "NULL"} {
            foreach iterm [[[[ord::get_db_block] findITerm $pin] getNet] getITerms] {
                if {[dict exists $swapped_set [$iterm getInst]]} { lappend cells [$iterm getInst] }
            }
        }
        foreach inst $cells {
            if {![dict exists $swapped_set $inst]} continue
            swap_to $inst $from
            dict unset swapped_set $inst
            incr undone
        }
    }
    if {!$undone} { error "leakage: slew, capacitance or fanout over its limit where no swapped cell can be taken back" }
    incr electrical_back $undone
}
set swapped [lmap inst $swapped { expr {[dict exists $swapped_set $inst] ? $inst : [continue]} }]

# A higher Vt only slows a path, so hold can fall only where a swapped
# register's own hold time or clock pin load moved. Swaps on the worst hold
# path are taken back until the guard holds.
set hold_back 0
while {[worst_slack -min] < $hold_floor} {
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
    set undone 0
    foreach pin [[$path path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![dict exists $swapped_set $inst]} continue
        swap_to $inst $from
        dict unset swapped_set $inst
        incr undone
    }
    if {!$undone} { error "leakage: hold under $hold_floor ps on a path without a swapped cell" }
    incr hold_back $undone
}
set swapped [lmap inst $swapped { expr {[dict exists $swapped_set $inst] ? $inst : [continue]} }]

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set kinds [dict create]
set swap_list [open $reports/$pass.swapped w]
foreach inst $swapped {
    set master [[$inst getMaster] getName]
    set kind [expr {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] ? "register" : "logic"}]
    dict incr kinds "[unit_of [$inst getName]] $kind"
    puts $swap_list "[$inst getName] [twin $master $from] $master"
}
close $swap_list

report_line $handle [format "leakage: %s  %d cells from %s to %s, %d taken back for setup, %d for hold, %d for slew and load, %d under the guard untried" \
                         $pass [llength $swapped] $from $to $taken_back $hold_back $electrical_back $below]
foreach key [lsort [dict keys $kinds]] {
    report_line $handle [format "leakage: %s  %-12s %-9s %6d" $pass {*}$key [dict get $kinds $key]]
}
report_line $handle [format "leakage: %s end  setup %.1f ps  hold %.1f ps  electrical misses %d  leakage %.4f mW at %s" \
                         $pass [worst_slack -max] [worst_slack -min] [electrical_misses] [leakage_mw] $corner]
close $handle

write_db $results/$pass.odb
write_def $results/$pass.def
