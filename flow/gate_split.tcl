# =============================================================================
# gate_split.tcl : copies of a clock gate near its registers
# =============================================================================

# Registers of a gated branch split in two along the wider side of their
# box, again and again, until no group holds more than the limit.
proc split_groups {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

proc group_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# A gate whose enable arrives late is clocked far up the tree when it drives
# a large branch. Copies that each drive one group of registers sit at the
# tree's last level instead, so their enables see a later edge. Every copy
# takes the gate's clock, enable and test enable.
proc split_clock_gate {name limit} {
    set block [ord::get_db_block]
    set gate  [$block findInst $name]
    if {$gate eq "NULL"} { set gate [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$gate eq "NULL"} { error "gate_split: no cell $name" }
    set out   [[$gate findITerm GCLK] getNet]
    set loads [net_loads $out]
    foreach iterm $loads {
        if {[is_clock_gate [$iterm getInst]] || [is_clock_buffer [$iterm getInst]]} {
            error "gate_split: $name drives [[$iterm getInst] getName], not only registers"
        }
    }

    set groups [split_groups $loads $limit]
    $gate setLocation {*}[group_centre [lindex $groups 0]]
    set copy 0
    foreach group [lrange $groups 1 end] {
        incr copy
        set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
        foreach pin {CLK ENA SE} { [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block [$out getName]_copy$copy]
        $net setSigType CLOCK
        [$twin findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $twin setLocation {*}[group_centre $group]
        $twin setPlacementStatus PLACED
    }
    puts [format "gate_split: %-40s %4d registers in %d groups" $name [llength $loads] [llength $groups]]
    return [llength $groups]
}
