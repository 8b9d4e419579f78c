# =============================================================================
# leakage_finish.tcl : fillers beside swapped cells, and the final database
# =============================================================================

set kit     $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
read_db $::env(LEAKAGE_DB)

set block [ord::get_db_block]

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} { return $suffix }
    return ""
}

proc is_filler {inst} { string match FILLER* [[$inst getMaster] getName] }

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

# Cells of each row, by their left edge. Macros sit outside the rows.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}

# -----------------------------------------------------------------------------
# Fillers
# -----------------------------------------------------------------------------

# A run of abutting fillers takes the flavour of its neighbours where they
# agree. Where they differ it keeps its own flavour if one of them has it,
# and otherwise takes the left one's, so that no run leaves an implant island
# of its own between two cells.
set runs_changed 0
set fillers_changed 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set index 0
    while {$index < $count} {
        if {![is_filler [lindex $cells $index 2]]} { incr index; continue }
        set first $index
        while {$index + 1 < $count && [is_filler [lindex $cells [expr {$index + 1}] 2]] &&
               [lindex $cells [expr {$index + 1}] 0] == [lindex $cells $index 1]} { incr index }
        set last $index
        incr index

        set left ""
        set right ""
        if {$first > 0 && [lindex $cells [expr {$first - 1}] 1] == [lindex $cells $first 0]} {
            set left [flavour [[[lindex $cells [expr {$first - 1}] 2] getMaster] getName]]
        }
        if {$last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == [lindex $cells $last 1]} {
            set right [flavour [[[lindex $cells [expr {$last + 1}] 2] getMaster] getName]]
        }
        set own [flavour [[[lindex $cells $first 2] getMaster] getName]]
        if {$left eq "" && $right eq ""} continue
        if {$left eq $right || $right eq ""} {
            set wanted $left
        } elseif {$left eq ""} {
            set wanted $right
        } elseif {$own in [list $left $right]} {
            set wanted $own
        } else {
            set wanted $left
        }

        set changed 0
        foreach item [lrange $cells $first $last] {
            set inst [lindex $item 2]
            set master [[$inst getMaster] getName]
            if {[flavour $master] eq $wanted} continue
            $inst swapMaster [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $master _$wanted]]
            incr fillers_changed
            set changed 1
        }
        incr runs_changed $changed
    }
}

set handle [open $reports/fillers.rpt w]
set line "leakage: fillers  $fillers_changed fillers in $runs_changed runs took their neighbours' flavour"
puts $line
puts $handle $line
close $handle

write_db $results/final.odb
write_def $results/final.def
