# =============================================================================
# gap_paths.tcl : failing endpoints of a routed layout by corner
# =============================================================================

# Reads GAP_DEF and GAP_SPEF, times mode GAP_MODE at the slow and fast
# corners and writes one JSON line per failing endpoint to GAP_OUT, then one
# line per corner and check with the count of endpoints timed, and in func a
# line for each port of GAP_PORTS. The file is written whole at the end or
# not at all.
source flow/libraries.tcl
set_thread_count 4

proc stop {message} {
    puts stderr "gap_paths: $message"
    exit 1
}

foreach name {GAP_DEF GAP_SPEF GAP_MODE GAP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set mode $::env(GAP_MODE)
set sdc  [mode_constraints $mode]
foreach file [list $::env(GAP_DEF) $::env(GAP_SPEF) $sdc] {
    if {![file readable $file] || [file size $file] == 0} { stop "cannot read $file" }
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $kit/lef/fakeram_256x128.lef
define_corners ss ff
foreach corner {ss ff} {
    set upper [string toupper $corner]
    foreach library [corner_libraries $upper] { read_liberty -corner $corner $library }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
}
read_def $::env(GAP_DEF)
set cells [llength [get_cells *]]
set nets  [llength [get_nets *]]
if {$cells < 1000 || $nets < 1000} { stop "$::env(GAP_DEF) gave $cells cells and $nets nets" }
foreach corner {ss ff} { read_spef -corner $corner $::env(GAP_SPEF) }

# Unconnected outputs (adder carries, spare macro read bits) carry no
# parasitics, so a few unannotated drivers are normal. Many mean a bad SPEF.
with_output_to_variable text report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { stop "no parasitic annotation summary" }
if {$unannotated * 20 > $nets} { stop "$unannotated of $nets nets have no parasitics" }

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [expr {[get_property [get_clocks core_clk] period]}]

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

proc json {args} {
    set fields {}
    foreach {key value} $args {
        if {![string is double -strict $value]} { set value "\"[string map {\\ \\\\ \" \\\"} $value]\"" }
        lappend fields "\"$key\": $value"
    }
    return "{[join $fields {, }]}"
}

# A port stands for its own unit, a top cell without the u_ prefix for "top".
proc unit {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name [$pin instance]]
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} { return $unit }
    return top
}

# Combinational cells from the startpoint to the endpoint, with the buffers
# and inverters among them. The path's pins run from the endpoint back to the
# clock source, so they are cut at the startpoint.
proc depth {end start} {
    set pins [lreverse [[$end path] pins]]
    set names [lmap pin $pins { get_full_name $pin }]
    set first [lsearch -exact $names [get_full_name $start]]
    if {$first < 0} { error "startpoint [get_full_name $start] is not on the path to [get_full_name [$end pin]]" }
    set origin [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
    set logic 0
    set buffers 0
    set inverters 0
    foreach pin [lrange $pins $first+1 end] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        set instance [$pin instance]
        if {[get_full_name $instance] eq $origin} continue
        set cell [$instance liberty_cell]
        if {$cell eq "NULL"} { error "[get_full_name $instance] has no library cell" }
        incr logic
        if {[$cell is_buffer]} { incr buffers }
        if {[$cell is_inverter]} { incr inverters }
    }
    list $logic $buffers $inverters
}

# A path whose requirement comes from set_max_delay or set_min_delay ends in
# the timer's own path delay type, which is_path_delay reports. It counts as
# bounded whatever its start and end are.
proc path_class {end start} {
    if {[$end is_path_delay]} { return bounded }
    set from [expr {[$start is_top_level_port] ? "in" : "reg"}]
    set to   [expr {[[$end pin] is_top_level_port] ? "out" : "reg"}]
    return ${from}2$to
}

set lines {}
foreach corner {ss ff} {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1]

        # Worst path of each endpoint over the path groups. An endpoint that a
        # bounded crossing and its own clock both reach takes the worse class.
        set worst {}
        foreach end $ends {
            set name [get_full_name [$end pin]]
            if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} { dict set worst $name $end }
        }
        if {![dict size $worst]} { stop "no endpoints timed at $corner $check" }

        set failing 0
        set least 1e30
        dict for {name end} $worst {
            set slack [expr {[$end slack] * 1e12}]
            set least [expr {min($least, $slack)}]
            if {$slack >= 0} continue
            set start [get_property $end startpoint]
            lassign [depth $end $start] logic buffers inverters
            lappend lines [json record path mode $mode corner $corner check $check \
                endpoint $name startpoint [get_full_name $start] slack_ps [format %.2f $slack] \
                class [path_class $end $start] depth $logic buffers $buffers inverters $inverters \
                unit [unit [$end pin]]]
            incr failing
        }
        lappend lines [json record checked mode $mode corner $corner check $check \
            endpoints [dict size $worst] failing $failing worst_ps [format %.2f $least] period_ps [format %.1f $period]]
        puts [format "gap_paths: %-5s %-2s %-5s %6d endpoints %6d failing, worst %.1f ps" $mode $corner $check [dict size $worst] $failing $least]
    }
}

# -----------------------------------------------------------------------------
# Watched ports
# -----------------------------------------------------------------------------

# Each port named in GAP_PORTS, passing or not: its worst path at SS setup and
# FF hold, with the time from the port to the endpoint and the time that the
# check leaves for it, both read from the timer's own path report.
package require json

proc port_arrival {check port} {
    foreach point [dict get $check source_path] {
        if {[dict get $point pin] eq $port} { return [dict get $point arrival] }
    }
    stop "the path from $port does not pass the port"
}

if {$mode eq "func" && [info exists ::env(GAP_PORTS)]} {
    foreach port $::env(GAP_PORTS) {
        if {![llength [get_ports -quiet $port]]} { stop "no port $port" }
        foreach {corner check side} {ss setup max ff hold min} {
            # The body runs in the helper's own scope, so it gets its values here.
            with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay $side -corner $corner \
                                              -format json -digits 4]

            # The timer's warnings may come ahead of the report.
            set text [string range $text [string first "\{" $text] end]
            if {[catch { set checks [dict get [::json::json2dict $text] checks] }] || ![llength $checks]} {
                stop "no $check path from $port at $corner"
            }
            set worst [lindex $checks 0]
            set start [port_arrival $worst $port]
            set end   [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner] 0]
            lassign [depth $end [get_property $end startpoint]] logic buffers inverters
            set last [lindex [dict get $worst source_path] end]
            lappend lines [json record port mode $mode corner $corner check $check port $port \
                endpoint [dict get $last pin] slack_ps [format %.2f [expr {[dict get $worst slack] * 1e12}]] \
                path_ps [format %.2f [expr {([dict get $worst data_arrival_time] - $start) * 1e12}]] \
                allowed_ps [format %.2f [expr {([dict get $worst required_time] - $start) * 1e12}]] \
                depth $logic unit [unit [$end pin]]]
            puts [format "gap_paths: %-14s %-2s %-5s slack %7.1f ps to %s" $port $corner $check \
                      [expr {[dict get $worst slack] * 1e12}] [dict get $last pin]]
        }
    }
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

set handle [open $::env(GAP_OUT).part w]
puts $handle [join $lines \n]
close $handle
file rename -force $::env(GAP_OUT).part $::env(GAP_OUT)
exit 0
