# =============================================================================
# clock_report.tcl : insertion, skew and macro clock lead by corner
# =============================================================================

# Reads the final DEF and its SPEF, and times one mode (CLOCK_MODE) at the
# slow and fast corners. CHECK_CASE names a script that spoils the layout
# before the checks, to show that they fail.
source flow/libraries.tcl
set results [expr {[info exists ::env(CLOCK_RESULTS)] ? $::env(CLOCK_RESULTS) : "build/backend/results"}]
set mode    [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set failed  0

set most_insertion 350.0
set most_skew      80.0
set lead_window    {0.0 20.0}

proc judge {name ok detail} {
    global failed
    puts [format "%-5s %-30s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failed }
}

proc stop {message} {
    puts "FAIL  clock_report: $message"
    exit 1
}

foreach file [list $results/final.def $results/final.spef [mode_constraints $mode]] {
    if {![file readable $file]} { stop "cannot read $file" }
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
read_def $results/final.def
foreach corner {ss ff} { read_spef -corner $corner $results/final.spef }

set ::clock_tree_built 1
read_sdc [mode_constraints $mode]
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# A clock gate whose test enable is held at 1 passes no rising edge in the
# timer, although its clock arc is the same whatever SE holds. Scan enable is
# therefore set free for this measurement of the shift mode.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Rising-edge arrival at a clock pin, early, late and their middle, in ps.
proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} { return {} }
    list $early $late [expr {($early + $late) / 2.0}]
}

set macros {}
foreach inst [get_cells *] {
    if {[string match fakeram* [get_property $inst ref_name]]} {
        lappend macros [get_full_name $inst]
    }
}
if {[llength $macros] != 9} { stop "found [llength $macros] macros, not nine" }

set arrivals {}
foreach clock {core_clk apb_clk} {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} { stop "no register clock pins on $clock" }
    set sinks [lmap pin $pins { get_full_name $pin }]
    if {$clock eq "core_clk"} { foreach macro $macros { lappend sinks $macro/clk } }
    foreach corner {ss ff} {
        set late_most -1e9
        set middles {}
        set missing {}
        foreach pin $sinks {
            set times [arrival $pin $corner $clock]
            if {![llength $times]} { lappend missing $pin; continue }
            lassign $times early late middle
            set late_most [expr {max($late_most, $late)}]
            dict set middles $pin $middle
        }
        judge "clocked_${clock}_$corner" [expr {![llength $missing]}] \
            "[expr {[llength $sinks] - [llength $missing]}] of [llength $sinks] sinks reached[expr {[llength $missing] ? ", not: [lrange $missing 0 4]" : ""}]"
        if {![dict size $middles]} continue
        set values [dict values $middles]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        judge "insertion_${clock}_${mode}_$corner" [expr {$late_most <= $most_insertion}] \
            [format "%.1f ps latest arrival (at most %.0f)" $late_most $most_insertion]
        judge "skew_${clock}_${mode}_$corner" [expr {$skew <= $most_skew}] \
            [format "%.1f ps between the earliest and latest sink, macros included (at most %.0f)" $skew $most_skew]
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        set mean [expr {$sum / [llength $values]}]
        puts [format "%-5s %-30s %s" note "mean_${clock}_${mode}_$corner" [format "%.1f ps mean arrival over %d sinks" $mean [llength $values]]]
        dict set arrivals $clock $corner $middles
    }
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Each macro's clock pin must come at or up to 20 ps before the mean arrival
# of the registers that feed it.
lassign $lead_window least most
foreach macro $macros {
    set inputs [get_pins -quiet $macro/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs { get_full_name $pin }] $macro/clk]
    set feeding {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin] && ![string match ICG* [get_property $cell ref_name]]} { lappend feeding [get_full_name $pin] }
    }
    if {![llength $feeding]} { stop "no register feeds $macro" }
    foreach corner {ss ff} {
        if {![dict exists $arrivals core_clk $corner $macro/clk]} {
            judge "lead_[lindex [split $macro .] end-1]_${mode}_$corner" 0 "$macro/clk is not reached"
            continue
        }
        set sum 0.0
        foreach pin $feeding { set sum [expr {$sum + [dict get $arrivals core_clk $corner $pin]}] }
        set lead [expr {$sum / [llength $feeding] - [dict get $arrivals core_clk $corner $macro/clk]}]
        judge "lead_[lindex [split $macro .] end-1]_${mode}_$corner" [expr {$lead >= $least && $lead <= $most}] \
            [format "%.1f ps before the mean of %d feeding registers (%.0f to %.0f)" $lead [llength $feeding] $least $most]
    }
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# Only where the mode's constraints limit the slew on clock paths. Every
# pin of the trees counts: ports, buffers, gates and clock pins.
set limit [expr {[info exists ::clock_slew_limit] ? $::clock_slew_limit : ""}]
foreach file [list [mode_constraints $mode] constraints/cfu_common.sdc] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> value]} { set limit $value }
}
if {$limit ne ""} {
    set tree {}
    set nets [get_nets -of_objects [get_ports {core_clk apb_clk}]]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets] {
            lappend tree [get_full_name $pin]
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|CKINV|INV|ICG)} [get_property $cell ref_name]]} continue
            if {[regexp {^ICG} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] ne "CLK"} continue
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                lappend next [get_nets -of_objects $out]
            }
        }
        set nets $next
    }
    foreach corner {ss ff} {
        set worst 0.0
        set where ""
        foreach pin [lsort -unique $tree] {
            with_output_to_variable text [list report_slews -scenes $corner $pin]
            foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
                if {$value > $worst} { set worst $value; set where $pin }
            }
        }
        judge "clock_slew_${mode}_$corner" [expr {$worst > 0 && $worst <= $limit}] \
            [format "%.1f ps at %s, %d pins of the trees (at most %s)" $worst $where [llength [lsort -unique $tree]] $limit]
    }
} else {
    puts "note  clock_slew_$mode: the constraints set no slew limit on clock paths"
}

puts "clock_report: $failed checks failed"
exit [expr {$failed ? 1 : 0}]
