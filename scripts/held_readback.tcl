# =============================================================================
# held_readback.tcl : spliced DEF read back, placed and checked
# =============================================================================

# Run by the open router on HELD_READBACK_DEF. The routing rules are checked
# in the area of the change, and the listed nets are extracted for their wire
# capacitance.
source flow/libraries.tcl
set reports $::env(HELD_REPORTS)
file mkdir $reports
set_thread_count [flow_setting HELD_THREADS 4]

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $kit/lef/fakeram_256x128.lef
read_def $::env(HELD_READBACK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

check_placement -verbose
puts "held_readback: placement checked"

# -----------------------------------------------------------------------------
# Routing rules about the listed nets
# -----------------------------------------------------------------------------

set names {}
set handle [open $::env(HELD_NETS)]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne "" && [string index $name 0] ne "#"} { lappend names $name }
}
close $handle

# HELD_BOX (x0 y0 x1 y1 in microns) is the area of the change that the
# routing step writes, so that the starting layout is checked in the same
# place.
set box [lmap value [flow_setting HELD_BOX ""] { expr {round($value * $dbu)} }]
if {[llength $box] != 4} { error "held_readback: HELD_BOX is not four numbers" }

# Markers as text blocks, one from each "violation type" line
proc read_markers {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set markers {}
    foreach block [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
        lappend markers [string trim $block]
    }
    return $markers
}

set drc_report $reports/readback_drc.rpt
file delete -force $drc_report
drt::check_drc -box $box -output_file $drc_report
if {![file exists $drc_report]} { error "held_readback: the rule check wrote no $drc_report" }
set markers [read_markers $drc_report]

# Markers that the starting layout has in the same box (HELD_KNOWN_DRC) are
# counted apart and do not fail the check.
set known {}
if {[flow_setting HELD_KNOWN_DRC ""] ne ""} {
    set known [read_markers [flow_setting HELD_KNOWN_DRC ""]]
}
set new {}
foreach marker $markers {
    if {$marker ni $known} { lappend new $marker }
}
puts [format "held_readback: box (%.3f %.3f) (%.3f %.3f) um" {*}[lmap value $box { expr {double($value) / $dbu} }]]
puts "held_readback: [llength $markers] violations, [expr {[llength $markers] - [llength $new]}] of them known, see $drc_report"
foreach marker [lrange $new 0 9] { puts "held_readback: new violation[regsub -all {\s+} $marker { }]" }

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

foreach library [corner_libraries SS] { read_liberty $library }
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/readback.spef
read_spef $reports/readback.spef
foreach name $names {
    if {[$block findNet $name] eq "NULL"} continue
    sta::redirect_string_begin
    report_net -digits 3 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: (\S+)} $text - wire] || ![regexp {Number of pins: (\d+)} $text - pins]} {
        error "held_readback: no capacitance for $name in:\n$text"
    }
    puts [format "held_readback: %-22s %3d pins, wire capacitance %s fF" $name $pins $wire]
}

if {[llength $new]} { error "held_readback: [llength $new] new violations about the listed nets" }
