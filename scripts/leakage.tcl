# =============================================================================
# leakage.tcl : leakage power of a final layout at TT and SS
# =============================================================================

# Run as: openroad -exit scripts/leakage.tcl, with LEAKAGE_DEF (the final
# DEF). Leakage depends on the cells alone, so no activity is read. The
# macros' view gives their leakage at its one typical corner.
#
# The table by unit and flavour goes to LEAKAGE_TABLE (leakage_table.rst
# beside the DEF unless set), and the power reports beside it. Limits in mW
# for the standard cells can be set as LEAKAGE_TARGETS="ss=0.70 tt=0.097".
# CHECK_CASE names a script that spoils the layout, to show that the checks
# fail.
source flow/libraries.tcl
set layout $::env(LEAKAGE_DEF)
if {![file readable $layout]} { puts "FAIL  leakage: cannot read $layout"; exit 1 }
set table_file [flow_setting LEAKAGE_TABLE [file join [file dirname $layout] leakage_table.rst]]
file mkdir [file dirname $table_file]

array set target {}
foreach item [flow_setting LEAKAGE_TARGETS ""] {
    if {![regexp {^(tt|ss)=([0-9]+\.?[0-9]*)$} $item -> corner limit]} {
        puts "FAIL  leakage: target $item is not one of tt=MW and ss=MW"
        exit 1
    }
    if {[info exists target($corner)]} {
        puts "FAIL  leakage: two targets for $corner"
        exit 1
    }
    set target($corner) $limit
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x128.lef

define_corners tt ss
foreach corner {tt ss} {
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_[string toupper $corner]_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_[string toupper $corner]_nldm_220123.lib
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
}
read_def $layout
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# A cell in a unit's hierarchy belongs to the unit, except for clock gates,
# which count with the clock tree. Top cells are told apart by the prefix
# of the step that made them.
array set flavour_name {R RVT L LVT SL SLVT}
set flavours {RVT LVT SLVT}
set kinds    {reg logic}
set classes  {{clock tree} {hold buffers} {repair buffers} {port buffers} {spares and ties} {other top} taps fillers}

array set cell_count {}
set members {}
set units {}
set macros 0
set unmodelled {}
foreach inst [sta::network_leaf_instances] {
    set name   [get_full_name $inst]
    set master [get_name [$inst cell]]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        lappend unmodelled "$name ($master)"
        continue
    }
    set flavour $flavour_name($suffix)
    set kind [expr {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] ? "reg" : "logic"}]

    if {[regexp {^(FILLER|DECAP)} $master]} {
        set group fillers
    } elseif {[string match TAPCELL* $master]} {
        set group taps
    } elseif {[string match ICG* $master]} {
        set group {clock tree}
    } elseif {[regexp {^(u_[^.]+)\.} $name -> group]} {
        if {$group ni $units} { lappend units $group }
    } else {
        switch -regexp -- $name {
            {^(clkbuf|clkload|leaf_split|macro_delay)} { set group {clock tree} }
            {^hold}                                    { set group {hold buffers} }
            {^(rebuffer|split|remap|load_slew)}        { set group {repair buffers} }
            {^(port_buffer|input|output)}              { set group {port buffers} }
            {^(spare_g|tie_spare_g)}                   { set group {spares and ties} }
            default                                    { set group {other top} }
        }
    }
    if {[$inst liberty_cell] eq "NULL" && $group ni {fillers taps}} { lappend unmodelled "$name ($master)" }

    set key $group,$kind,$flavour
    if {![info exists cell_count($key)]} { set cell_count($key) 0 }
    incr cell_count($key)
    lappend members $inst $key
}
set groups [concat [lsort $units] $classes]

# -----------------------------------------------------------------------------
# Leakage by corner
# -----------------------------------------------------------------------------

# Only the last corner's power is kept, so each corner's instances are summed
# right after its report. Asking for the corners in turn recomputes the
# design's power at every instance.
array set cell_leakage {}
set failed 0
foreach corner {tt ss} {
    set file [file join [file dirname $table_file] leakage_$corner.rpt]
    report_power -corner $corner > $file

    set scene [sta::find_scene $corner]
    foreach {inst key} $members {
        set leakage [lindex [sta::instance_power $inst $scene] 2]
        if {[info exists cell_leakage($corner,$key)]} {
            set cell_leakage($corner,$key) [expr {$cell_leakage($corner,$key) + $leakage}]
        } else {
            set cell_leakage($corner,$key) $leakage
        }
    }

    # Standard cells are the sequential, combinational and clock groups of
    # the design's power, whose leakage comes third in each.
    set power [sta::design_power $scene]
    set reported($corner) [expr {([lindex $power 6] + [lindex $power 10] + [lindex $power 14]) * 1e6}]

    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> total]} {
        puts "FAIL  leakage: no total in the power report at $corner"
        set failed 1
        continue
    }
    set cells 0.0
    foreach {whole group value} [regexp -all -inline -line {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $text] {
        set cells [expr {$cells + $value}]
    }
    puts [format "note  leakage_%s  %.4f mW in standard cells, %.4f mW with the macros' typical view" $corner \
              [expr {$cells * 1e3}] [expr {$total * 1e3}]]
}

proc value {quantity group kind flavour} {
    global cell_count cell_leakage
    if {$quantity eq "cells"} {
        set key $group,$kind,$flavour
        return [expr {[info exists cell_count($key)] ? $cell_count($key) : 0}]
    }
    set key $quantity,$group,$kind,$flavour
    return [expr {[info exists cell_leakage($key)] ? $cell_leakage($key) * 1e6 : 0.0}]
}

proc total {quantity groups kinds flavours} {
    set sum 0
    foreach group $groups {
        foreach kind $kinds {
            foreach flavour $flavours { set sum [expr {$sum + [value $quantity $group $kind $flavour]}] }
        }
    }
    return $sum
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {[llength $unmodelled]} {
    puts "FAIL  leakage_models: [llength $unmodelled] without a flavour or a Liberty model, first [lrange $unmodelled 0 4]"
    set failed 1
}

foreach corner {tt ss} {
    set spare [total $corner {fillers taps} $kinds $flavours]
    set line [format "leakage_fillers_%s: %.4f uW in %d fillers and taps" $corner $spare \
                  [total cells {fillers taps} $kinds $flavours]]
    if {$spare != 0.0} { puts "FAIL  $line"; set failed 1 } else { puts "pass  $line" }

    set summed [total $corner $groups $kinds $flavours]
    set sum($corner) $summed
    set line [format "leakage_sum_%s: %.4f uW by instance, %.4f uW in the power report" $corner $summed $reported($corner)]
    if {$reported($corner) <= 0.0 || abs($summed - $reported($corner)) > 1e-3 * $reported($corner)} {
        puts "FAIL  $line, more than 0.1% apart"
        set failed 1
    } else {
        puts "pass  $line"
    }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

proc simple_table {headings rows} {
    set widths {}
    foreach heading $headings { lappend widths [string length $heading] }
    foreach row $rows {
        set column 0
        foreach text $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $text])}]
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $headings] $rows] {
        set texts [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
        foreach text [lrange $row 1 end] width [lrange $widths 1 end] { lappend texts [format %*s $width $text] }
        lappend lines [string trimright [join $texts "  "]]
        if {$row eq $headings} { lappend lines $rule }
    }
    return [concat $lines [list $rule ""]]
}

proc title {text mark} { return [list $text [string repeat $mark [string length $text]] ""] }

set headings {Group}
foreach kind {Reg Logic} { foreach flavour $flavours { lappend headings "$kind $flavour" } }
lappend headings Reg Logic Total

set lines [title "Leakage of [[ord::get_db_block] getName]" =]
lappend lines "Standard cells of $layout are counted by unit or kind of top cell," \
    "by register or logic and by flavour. Leakage is that of each instance's Liberty" \
    "model at the corner. Clock gates count as registers of the clock tree, and the" \
    "$macros macros are left out." ""

foreach {quantity heading pattern} {cells Cells %d tt {Leakage at TT (uW)} %.3f ss {Leakage at SS (uW)} %.3f} {
    set rows {}
    foreach group [concat $groups Total] {
        set parts [expr {$group eq "Total" ? $groups : [list $group]}]
        set row [list $group]
        foreach kind $kinds { foreach flavour $flavours { lappend row [format $pattern [total $quantity $parts $kind $flavour]] } }
        foreach kind $kinds { lappend row [format $pattern [total $quantity $parts $kind $flavours]] }
        lappend row [format $pattern [total $quantity $parts $kinds $flavours]]
        lappend rows $row
    }
    set what [expr {$quantity eq "cells" ? "number of cells" : "leakage at [string toupper $quantity]"}]
    lappend lines {*}[title $heading -] "The table below gives the $what of each group." ""
    lappend lines {*}[simple_table $headings $rows]
}

# Fillers and taps carry a flavour but no logic, so they stay out of the shares.
set logic [lsearch -all -inline -not -regexp $groups {^(fillers|taps)$}]
set count [total cells $logic $kinds $flavours]
set rows {}
foreach flavour [concat $flavours Total] {
    set parts [expr {$flavour eq "Total" ? $flavours : [list $flavour]}]
    set part [total cells $logic $kinds $parts]
    lappend rows [list $flavour $part [format %.1f [expr {$count ? 100.0 * $part / $count : 0.0}]] \
                      [format %.3f [total tt $logic $kinds $parts]] [format %.3f [total ss $logic $kinds $parts]]]
}
lappend lines {*}[title "Flavours" -] "The table below gives each flavour's share of the cells, without fillers and taps." ""
lappend lines {*}[simple_table {Flavour Cells {Share (%)} {TT (uW)} {SS (uW)}} $rows]

set handle [open $table_file w]
puts -nonewline $handle [join $lines \n]
close $handle
puts [join $lines \n]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

foreach corner {tt ss} {
    if {![info exists target($corner)]} { continue }
    set value [expr {$sum($corner) * 1e-3}]
    if {$value > $target($corner)} {
        puts [format "FAIL  leakage_%s: %.4f mW exceeds the target of %s mW" $corner $value $target($corner)]
        set failed 1
    } else {
        puts [format "pass  leakage_%s: %.4f mW is within the target of %s mW" $corner $value $target($corner)]
    }
}
exit $failed
