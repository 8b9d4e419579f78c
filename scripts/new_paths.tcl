# =============================================================================
# new_paths.tcl : setup and hold through the used spare cells
# =============================================================================

# Reads the final DEF and its SPEF and times one mode (PATHS_MODE) at the
# slow and fast corners through every pin of each cell in the used list
# (PATHS_USED). Slack must be positive wherever a pin is timed, and in the
# functional mode every pin but scan enable, which both modes hold constant,
# must be timed. In shift mode the timer passes no edge through a clock gate
# whose test enable is held at 1, so paths that start behind one are untimed
# there (sign-off times them).
source flow/libraries.tcl
set results $::env(PATHS_RESULTS)
set mode    $::env(PATHS_MODE)
set failed  0
set every_pin [expr {$mode eq "func"}]
set constraints [mode_constraints $mode]

proc stop {message} {
    puts "FAIL  new_paths: $message"
    exit 1
}

foreach file [list $results/final.def $results/final.spef $constraints $::env(PATHS_USED)] {
    if {![file readable $file]} { stop "cannot read $file" }
}

set used {}
set handle [open $::env(PATHS_USED)]
foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend used [lindex $line 0] }
}
close $handle
if {![llength $used]} { stop "$::env(PATHS_USED) names no cell" }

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
read_sdc $constraints
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Slack at each pin
# -----------------------------------------------------------------------------

puts [format "%-5s %-22s %-4s %-9s %10s %10s %10s %10s" "" cell pin mode ss_setup ss_hold ff_setup ff_hold]
foreach name $used {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} continue
        set static [expr {$pin eq "SE"}]
        set figures {}
        foreach corner {ss ff} {
            foreach delay {max min} {
                set paths [find_timing_paths -through [get_pins $name/$pin] -path_delay $delay -corner $corner]
                lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
            }
        }
        lassign $figures ss_setup ss_hold ff_setup ff_hold
        set ok 1
        foreach value $figures {
            if {($value eq "" && $every_pin && !$static) || ($value ne "" && $value < 0)} { set ok 0 }
        }
        if {!$ok} { incr failed }
        set shown [lmap value $figures { expr {$value eq "" ? "untimed" : [format %.1f $value]} }]
        puts [format "%-5s %-22s %-4s %-9s %10s %10s %10s %10s" [expr {$ok ? "pass" : "FAIL"}] $name $pin $mode {*}$shown]
    }
}

if {$failed} {
    puts "FAIL  new_paths: $failed pins of the used cells miss timing[expr {$every_pin ? { or are untimed} : {}}] in $mode"
    exit 1
}
puts "new_paths: [llength $used] used cells, positive slack at every timed pin in $mode[expr {$every_pin ? {, every pin but scan enable timed} : {}}]"
