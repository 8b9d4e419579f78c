# =============================================================================
# wzr_eco.tcl : netlist patch of WZ_REJECT on release 1.3's spares
# =============================================================================

source flow/common.tcl
source $::env(FLOW_HOOKS)
load_stage start

set block [ord::get_db_block]

proc stop {message} { error "wzr: $message" }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name" }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { stop "no pin $name/$pin" }
    return $iterm
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# Every start cell with its master and place
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Patch table
# -----------------------------------------------------------------------------

set taps {}
set reads {}
set hops {}
set new_nets {}
set pins {}
set moves {}
set functions {}
set registers {}
set handle [open $::env(WZR_PATCH)]
foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
        tap  { lappend taps [lindex $line 1] }
        read { lappend reads [lrange $line 1 2] }
        hop  { lappend hops [lrange $line 1 3] }
        net  { lappend new_nets [lindex $line 1] }
        pin  {
            lappend pins [lrange $line 1 3]
            if {[llength $line] > 4} { dict set functions [lindex $line 1] [lrange $line 4 end] }
        }
        load { lappend moves [lrange $line 1 4] }
        register { lappend registers [lrange $line 1 2] }
        default { stop "cannot read the patch line '$line'" }
    }
}
close $handle
puts "wzr: [llength $taps] taps, [llength $new_nets] new nets, [llength $pins] spare pins, [llength $moves] moved loads"

# -----------------------------------------------------------------------------
# Nets read by structure
# -----------------------------------------------------------------------------

# The read data of a register bit: the net on both A2 and A3 of the gate that
# drives the register's D.
foreach record $reads {
    lassign $record net register
    set driver [[[find_iterm $register D] getNet] getFirstOutput]
    set gate [$driver getInst]
    if {[net_name [$gate findITerm A2]] ne $net || [net_name [$gate findITerm A3]] ne $net} {
        stop "$net is not the read data of $register (its D gate [$gate getName] reads [net_name [$gate findITerm A2]])"
    }
    puts "wzr: $net is the read data of $register, through [$gate getName]"
}

# A scan hop: the first flop's QN drives the second flop's SI, and both sit
# on the clock leaf of the register that joins the hop.
set register_leaf ""
foreach {instance pin net} [join $pins] {
    if {[string match spare_*_flop* $instance] && $pin eq "D"} { set register_leaf [net_name [find_iterm $instance CLK]] }
}
foreach record $hops {
    lassign $record net from to
    if {[net_name [find_iterm $from QN]] ne $net || [net_name [find_iterm $to SI]] ne $net} {
        stop "$from and $to are not joined by $net in a scan chain"
    }
    foreach flop [list $from $to] {
        if {[net_name [find_iterm $flop CLK]] ne $register_leaf} {
            stop "$flop is not on the register's clock leaf $register_leaf"
        }
    }
    puts "wzr: scan hop $from to $to on $net, both on $register_leaf"
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set changed {}
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} { stop "new net $name exists already" }
    odb::dbNet_create $block $name
    dict set changed $name new
}

proc patch_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { stop "no net $name" }
    return $net
}

# Spare pins leave their tie net, or were open outputs.
foreach record $pins {
    lassign $record instance pin name
    if {![regexp {^spare_(g[0-9]+)_} $instance - group]} { stop "$instance is not a spare cell" }
    set iterm [find_iterm $instance $pin]
    set old [net_name $iterm]
    if {[$iterm isOutputSignal]} {
        if {$old ne "-"} { stop "$instance/$pin drives $old already" }
    } elseif {$old ne "tie_spare_${group}_low"} {
        stop "$instance/$pin is on $old, not on its tie net"
    }
    if {$old ne "-"} {
        $iterm disconnect
        dict set changed $old tie
    }
    $iterm connect [patch_net $name]
    if {![dict exists $changed $name]} { dict set changed $name tapped }
}

# Loads move from the named net alone.
foreach record $moves {
    lassign $record instance pin from to
    set iterm [find_iterm $instance $pin]
    if {[net_name $iterm] ne $from} { stop "$instance/$pin is on [net_name $iterm], not on $from" }
    $iterm disconnect
    $iterm connect [patch_net $to]
    if {![dict exists $changed $from]} { dict set changed $from tapped }
    if {![dict exists $changed $to]} { dict set changed $to tapped }
}

# Each register is a spare flop that the patch uses, with its D on a new net.
foreach record $registers {
    lassign $record instance register
    if {![string match spare_*_flop* $instance]} { stop "$instance, named for $register, is not a spare flop" }
    if {[net_name [find_iterm $instance D]] ni $new_nets} {
        stop "$instance, named for $register, has its D on no new net"
    }
}

# Each new net has one driver and loads.
foreach name $new_nets {
    set net [patch_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || !$loads} { stop "new net $name has $drivers drivers and $loads loads" }
}

# Nothing is added, removed, resized or moved.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} { stop "$name is a new cell" }
    lassign [dict get $start $name] master place orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
        stop "$name has changed master or place"
    }
}
if {[llength [$block getInsts]] != [dict size $start]} { stop "cells were removed" }

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------

proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
    }
    return [dict keys $layers]
}

# Their old wires go, so that the router lays each one again. A tapped net
# with wires above M5 would change a held mask.
set held_layers {M6 M7 M8 M9}
set net_list {}
dict for {name kind} $changed {
    set net [patch_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer $held_layers {
            if {$layer in [wire_layers $wire]} { stop "$name has wires on $layer" }
        }
        odb::dbWire_destroy $wire
    }
    lappend net_list $name
}
set handle [open $results/wzr_nets.txt w]
puts $handle [join [lsort $net_list] \n]
close $handle
puts "wzr: [llength $net_list] nets to route: [llength $new_nets] new, [llength [lsearch -all [dict values $changed] tie]] tie nets, the rest tapped"

# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------

set used {}
foreach record $pins { dict set used [lindex $record 0] 1 }
set handle [open $results/spare_used.txt w]
puts $handle "# Generated by flow/wzr_eco.tcl from eco/wzr/patch.txt. It must not be edited by hand."
puts $handle "# instance            function"
foreach name [lsort [dict keys $used]] {
    set function [expr {[dict exists $functions $name] ? [dict get $functions $name] : "-"}]
    puts $handle [format "%-20s  %s" $name $function]
}
close $handle
puts "wzr: [dict size $used] spare cells used"

write_db $results/8_patched.odb
write_def $results/8_patched.def
write_verilog $results/8_patched.v
