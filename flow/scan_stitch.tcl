# =============================================================================
# scan_stitch.tcl : scan chains in clock-tree order
# =============================================================================

# Chains 0 to 6 hold the core_clk flops and chain 7 the apb_clk flops. SDFH
# has only QN, so every chain inverts.
#
# Neighbours in a chain should share as much of their clock path as
# possible. Where they sit under different clock gates or leaf buffers, the
# 5% derate on both branches earns little common-path credit and the short
# QN to SI wire needs hold buffers. The chains are therefore cut from a walk
# of the clock tree: after placement the tree is the clock gates, and after
# clock tree synthesis it is the built tree with its leaf buffers.

# Bands of 10 um from the south, west to east and back.
proc serpentine {insts} {
    set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term  [$block findBTerm $name]
    if {$term eq "NULL"} { error "scan: no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# The RTL ties scan_out low through a buffer or a tie cell. An AND2 of the
# chain's last QN with scan_mode takes the place of the constant, so the port
# stays low in functional mode, where the last flop may hold an unknown value.
proc gate_scan_out {index net} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set gate   [odb::dbInst_create $block $master scan_out_gate_$index]
    set gated  [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net scan_mode]
    [$gate findITerm Y] connect $gated
    set term [$block findBTerm scan_out\[$index\]]
    $gate setLocation [[$term getBBox] xMin] [[$term getBBox] yMin]
    $gate setPlacementStatus PLACED

    # Repair would otherwise fold the gate into the chain's last flop logic.
    $gate setDoNotTouch 1
    return $gated
}

proc drive_scan_out {name net} {
    set out [port_net $name]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            $iterm disconnect
            set term [[ord::get_db_block] findBTerm $name]
            $term disconnect
            $term connect $net
            return
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { $input disconnect; $input connect $net; return }
        }
    }
    error "scan: $name has no driver to replace"
}

# The last flop must not be a synchronizer stage, whose output may feed only
# the next stage.
proc no_synchronizer_last {flops} {
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [string match *sync* [[lindex $flops $last] getName]]} { incr last -1 }
    concat [lreplace $flops $last $last] [list [lindex $flops $last]]
}

proc link_chain {head flops} {
    set previous $head
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] [$flop getName]__qn]
            [$flop findITerm QN] connect $previous
        }
    }
    return $previous
}

proc stitch_chain {index flops} {
    set flops [no_synchronizer_last $flops]
    set last [link_chain [port_net scan_in\[$index\]] $flops]
    drive_scan_out scan_out\[$index\] [gate_scan_out $index $last]
    return [llength $flops]
}

# -----------------------------------------------------------------------------
# Clock-tree order
# -----------------------------------------------------------------------------

# The clock path of a register, from the instance that drives its clock pin
# up to the net of the clock port.
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { lappend path [$net getName]; break }
        set source [$driver getInst]
        lappend path [$source getName]
        set net "NULL"
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
        }
    }
    return $path
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] u v
        set x [expr {$x + $u}]
        set y [expr {$y + $v}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Depth-first walk of one clock tree. At each node the nearest child to the
# walk's present position comes next, and inside a leaf group the nearest
# flop, so that chain wires stay short. Large groups, as behind a clock
# gate before the tree is built, go in serpentine bands.
proc tree_walk {node} {
    upvar 1 children children flops flops position position
    set order {}
    if {[info exists flops($node)]} {
        set group $flops($node)
        if {[llength $group] > 64} {
            set group [serpentine $group]
        } else {
            set left $group
            set group {}
            while {[llength $left]} {
                set best 0
                set nearest 1e18
                for {set index 0} {$index < [llength $left]} {incr index} {
                    set gap [distance $position [[lindex $left $index] getLocation]]
                    if {$gap < $nearest} { set nearest $gap; set best $index }
                }
                lappend group [lindex $left $best]
                set position [[lindex $left $best] getLocation]
                set left [lreplace $left $best $best]
            }
        }
        lappend order {*}$group
        set position [[lindex $group end] getLocation]
    }
    if {[info exists children($node)]} {
        set left $children($node)
        while {[llength $left]} {
            set best 0
            set nearest 1e18
            for {set index 0} {$index < [llength $left]} {incr index} {
                set gap [distance $position [lindex $left $index 1]]
                if {$gap < $nearest} { set nearest $gap; set best $index }
            }
            lappend order {*}[tree_walk [lindex $left $best 0]]
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Flops of each clock port in tree order, as a dict from the port's net name.
proc tree_order {insts start} {
    array set flops {}
    array set children {}
    array set members {}
    set roots {}
    foreach inst $insts {
        set path [clock_path $inst]
        lappend flops([lindex $path 0]) $inst
        foreach child [lrange $path 0 end-1] parent [lrange $path 1 end] {
            lappend members($parent,$child) $inst
        }
        lappend members(root,[lindex $path end]) $inst
    }
    foreach key [array names members] {
        lassign [split $key ,] parent child
        set entry [list $child [centre $members($key)]]
        if {$parent eq "root"} { lappend roots $entry } else { lappend children($parent) $entry }
    }
    foreach parent [array names children] { set children($parent) [lsort -unique -index 0 $children($parent)] }
    set order {}
    foreach root [lsort -unique -index 0 $roots] {
        set position $start
        dict set order [lindex $root 0] [tree_walk [lindex $root 0]]
    }
    return $order
}

# Flops of one clock port in tree order, walked from the scan inputs.
proc tree_flops {insts port} {
    set block [ord::get_db_block]
    set box   [[$block findBTerm scan_in\[0\]] getBBox]
    set order [tree_order $insts [list [$box xMin] [$box yMin]]]
    set root  [[[$block findBTerm $port] getNet] getName]
    if {![dict exists $order $root] || [dict size $order] != 1} {
        error "scan: the $port flops hang from [dict keys $order], not from $root alone"
    }
    dict get $order $root
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    # The database keeps bus indexes escaped (\[0\]) where the timer does not.
    set apb_names [lmap cell [all_registers -cells -clock apb_clk] { get_full_name $cell }]
    set core {}
    set apb  {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string map {\\ {}} [$inst getName]] in $apb_names} { lappend apb $inst } else { lappend core $inst }
    }
    set core [tree_flops $core core_clk]
    set apb  [tree_flops $apb apb_clk]
    set chains 7
    set length [expr {([llength $core] + $chains - 1) / $chains}]
    for {set index 0} {$index < $chains} {incr index} {
        set piece [lrange $core [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        puts "scan: chain $index, [stitch_chain $index $piece] flops"
    }
    puts "scan: chain 7, [stitch_chain 7 $apb] flops"

    # Tie cells left without loads go.
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
        }
        if {!$loads} { odb::dbInst_destroy $inst }
    }
}

# -----------------------------------------------------------------------------
# Stitching again after the tree
# -----------------------------------------------------------------------------

# The net that feeds a chain's first SI, behind the buffers of its port.
proc chain_head {index} {
    set net [port_net scan_in\[$index\]]
    while {1} {
        set loads [net_loads $net]
        foreach iterm $loads { if {[[$iterm getMTerm] getName] eq "SI"} { return $net } }
        if {[llength $loads] != 1} { error "scan: scan_in\[$index\] reaches no chain" }
        set net [output_net [[lindex $loads 0] getInst]]
    }
}

# Buffers and inverters left without a load, as on the old chain wires, go.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set net [output_net $inst]
            if {$net ne "NULL" && ([llength [net_loads $net]] || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set found 1
        }
    }
    return $removed
}

# The same flops, cut again from the built tree's walk into chains of the
# same lengths; ports, scan_out gates and chain count stay.
proc restitch_scan_chains {} {
    set block [ord::get_db_block]
    set heads [lmap index {0 1 2 3 4 5 6 7} { chain_head $index }]
    set core {}
    set apb  {}
    set apb_net [[[$block findBTerm apb_clk] getNet] getName]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[lindex [clock_path $inst] end] eq $apb_net} { lappend apb $inst } else { lappend core $inst }
    }
    set core [tree_flops $core core_clk]
    set apb  [tree_flops $apb apb_clk]
    set chains 7
    set length [expr {([llength $core] + $chains - 1) / $chains}]
    set pieces {}
    for {set index 0} {$index < $chains} {incr index} {
        lappend pieces [lrange $core [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    }
    lappend pieces $apb
    foreach index {0 1 2 3 4 5 6 7} piece $pieces head $heads {
        set piece [no_synchronizer_last $piece]
        set last  [link_chain $head $piece]
        set gate  [$block findInst scan_out_gate_$index]
        if {$gate eq "NULL"} { error "scan: no scan_out_gate_$index" }
        $gate setDoNotTouch 0
        [$gate findITerm A] disconnect
        [$gate findITerm A] connect $last
        $gate setDoNotTouch 1
        puts "scan: chain $index stitched again, [llength $piece] flops"
    }
    puts "scan: [remove_unloaded_buffers] buffers left without a load removed"
}
