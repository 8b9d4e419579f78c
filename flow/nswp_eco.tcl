# =============================================================================
# nswp_eco.tcl : namespace write protection spliced into release 1.0
# =============================================================================

source flow/common.tcl
source flow/rules.tcl
source flow/clock_nets.tcl
source $::env(FLOW_HOOKS)
source $::env(NSWP_FOUND)
load_stage start
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
add_macro_hold_margin

set db    [ord::get_db]
set block [ord::get_db_block]

# The router follows every edit from here on.
global_route -start_incremental

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

# Every cell of the start with its master, place and status, to find what
# the ECO adds, resizes and moves.
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set touched_nets {}
set new_cells {}
set removed_cells {}

proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} { error "nswp: no instance $name" }
    return $found
}

proc iterm {name pin} {
    set found [[inst $name] findITerm $pin]
    if {$found eq "NULL"} { error "nswp: no pin $name/$pin" }
    return $found
}

proc net {name} {
    set found [[ord::get_db_block] findNet $name]
    if {$found eq "NULL"} { error "nswp: no net $name" }
    return $found
}

proc note_net {net} {
    global touched_nets
    if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

# Connects the pin to the net and notes both nets for rerouting.
proc attach {iterm net} {
    note_net [$iterm getNet]
    note_net $net
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# A new cell at the centre of the cells that it connects to. Legalization
# then puts it into the nearest gap.
proc add_cell {master name connections} {
    global db block new_cells
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    set xs {}
    set ys {}
    foreach {pin net} $connections {
        attach [$cell findITerm $pin] $net
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $cell || [[$owner getMaster] isBlock]} continue
            if {[$owner getPlacementStatus] eq "NONE"} continue
            lassign [$owner getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    lappend new_cells $cell
    return $cell
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "nswp: [$net getName] has no driving cell"
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# A register's output, known only as QN on the scan flops of this kit.
proc register_qn {name} {
    return [[iterm $name QN] getNet]
}

# -----------------------------------------------------------------------------
# Nets of release 1.0 that the new terms join
# -----------------------------------------------------------------------------

# Found by simulating release 1.0's netlist against terms of its RTL.
foreach term {single status_80 command_10} {
    lassign $found_net($term) name inverted
    if {$inverted} { error "nswp: only the complement of $term was found" }
    set found($term) [net $name]
    puts "nswp: $term is net $name"
}

set opcode_qn {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend opcode_qn [register_qn "u_parse.stage_opcode\[$bit\]\$_DFF_P_"]
}
set field_ok [register_qn {u_parse.stage_field_bad$_DFF_P_}]
set ns_ok    [register_qn {u_parse.stage_ns_bad$_DFF_P_}]
set ns_macro [inst u_parse.u_ns.u_macro]
set cx1      [inst u_ctx.u_cx1.u_macro]

# -----------------------------------------------------------------------------
# Stage register
# -----------------------------------------------------------------------------

# The new register hangs on the leaf of the stage register nearest to the
# namespace word's bit 98, and enters the scan chain just ahead of that
# register's successor, so the chain keeps the tree's order.
proc chain_successor {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set owner [$load getInst]
            set master [[$owner getMaster] getName]
            if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} { return $owner }
            if {[string match BUF* $master]} { lappend queue [[$owner findITerm Y] getNet] }
        }
    }
    return NULL
}

set read_pin [$ns_macro findITerm "rd_out\[98\]"]
lassign [$read_pin getAvgXY] ok pin_x pin_y
set neighbour {}
foreach inst [$block getInsts] {
    if {![string match {u_parse.stage_*} [$inst getName]]} continue
    if {[chain_successor $inst] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$neighbour eq "" || $distance < [lindex $neighbour 1]} { set neighbour [list $inst $distance] }
}
set neighbour [lindex $neighbour 0]
set successor [chain_successor $neighbour]
puts "nswp: stage neighbour [$neighbour getName] on [[[$neighbour findITerm CLK] getNet] getName], successor [$successor getName]"

set protect_qn [new_net nswp_write_protect_qn]
set chain_in   [[$successor findITerm SI] getNet]
set flop [add_cell SDFHx1_ASAP7_75t_L {u_parse.stage_write_protect$_DFF_P_} [list \
    D   [$read_pin getNet] \
    CLK [[$neighbour findITerm CLK] getNet] \
    SE  [[$neighbour findITerm SE] getNet] \
    SI  $chain_in \
    QN  $protect_qn]]
attach [$successor findITerm SI] $protect_qn
$flop setLocation {*}[$neighbour getLocation]

# -----------------------------------------------------------------------------
# Write protection check
# -----------------------------------------------------------------------------

# Write (01h) or Write Zeroes (08h), from the opcode's inverted bits
set opcode_zero [new_net nswp_opcode_high_zero]
add_cell AND5x1_ASAP7_75t_L nswp_opcode_high_and [list \
    A [lindex $opcode_qn 7] B [lindex $opcode_qn 6] C [lindex $opcode_qn 5] D [lindex $opcode_qn 4] \
    E [lindex $opcode_qn 2] Y $opcode_zero]
set opcode_low [new_net nswp_opcode_low_one]
add_cell XOR2x1_ASAP7_75t_L nswp_opcode_low_xor [list A [lindex $opcode_qn 3] B [lindex $opcode_qn 0] Y $opcode_low]

# write class, field valid
set write_checked [new_net nswp_write_checked]
add_cell AND4x1_ASAP7_75t_L nswp_write_class_and [list \
    A $opcode_zero B [lindex $opcode_qn 1] C $opcode_low D $field_ok Y $write_checked]

# and namespace valid, then protected
set write_open [new_net nswp_write_open]
add_cell NAND2x1_ASAP7_75t_L nswp_namespace_ok_nand [list A $write_checked B $ns_ok Y $write_open]
set protect_fail [new_net nswp_protect_fail]
add_cell NOR2x2_ASAP7_75t_L nswp_protect_fail_nor [list A $write_open B $protect_qn Y $protect_fail]
set protect_pass [new_net nswp_protect_pass]
add_cell INVx1_ASAP7_75t_L nswp_protect_pass_inv [list A $protect_fail Y $protect_pass]

# -----------------------------------------------------------------------------
# Status and split
# -----------------------------------------------------------------------------

# Status 80h only where the check passes. The gate takes the driver's place
# and the loads stay on their wires' far ends.
proc insert_after {driver_net gate_master gate_name other_pin other_net} {
    set loads {}
    foreach load [$driver_net getITerms] {
        if {![$load isOutputSignal]} { lappend loads $load }
    }
    set output [new_net ${gate_name}_out]
    foreach load $loads { attach $load $output }
    add_cell $gate_master $gate_name [list A $driver_net $other_pin $other_net Y $output]
}
insert_after $found(status_80) AND2x2_ASAP7_75t_L nswp_status_range_and B $protect_pass

# A failed command is a single sub-request
insert_after $found(single) OR2x2_ASAP7_75t_L nswp_single_or B $protect_fail

# Status bit 5 into CX1 and into split's status register, where release 1.0
# ties them low.
proc free_tie {iterm} {
    global removed_cells
    set net [$iterm getNet]
    set tie [[driver_of $net] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} { error "nswp: [$net getName] is not tied" }
    $iterm disconnect
    if {[llength [$net getITerms]] == 1} {
        lappend removed_cells [list [$tie getName] "tie cell of $net freed by the splice"]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    } else {
        note_net $net
    }
}

set status_pin [$cx1 findITerm "wd_in\[90\]"]
free_tie $status_pin
attach $status_pin $protect_fail

set load_gate [driver_of [[iterm {u_split.status[5]$_DFFE_PP_} D] getNet]]
set load_gate [$load_gate getInst]
set load_net  [[$load_gate findITerm A1] getNet]
foreach {pin net} [list A2 $protect_fail A3 $load_net] {
    set term [$load_gate findITerm $pin]
    free_tie $term
    attach $term $net
}

# Namespace word bit 98 from NS_CMD bit 10, zero during the scrub
set write_gate [driver_of [[$ns_macro findITerm "wd_in\[98\]"] getNet]]
set write_gate [$write_gate getInst]
set tie_term [$write_gate findITerm A]
free_tie $tie_term
attach $tie_term $found(command_10)
puts "nswp: namespace bit 98 through [$write_gate getName]"

puts "nswp: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $touched_nets] nets touched"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new gate moves to the centre of every pin on its nets, now that all
# of them are joined. The failure term reaches CX1, split and parse, and
# placed by its inputs alone it drove 90 um of wire at 0.34 ns of slew.
proc centre_of_nets {cell} {
    set xs {}
    set ys {}
    foreach term [$cell getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $cell} continue
            lassign [$other getAvgXY] ok x y
            if {!$ok} continue
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
foreach round {1 2} {
    foreach cell $new_cells {
        if {[string match SDFH* [[$cell getMaster] getName]]} continue
        $cell setLocation {*}[centre_of_nets $cell]
    }
}

# Fill goes, and every start cell is locked, so that legalization moves only
# the new cells. Each new cell keeps one free site on each side, whatever its
# pin count, so that none abuts a locked cell's padding.
proc legalize_new {} {
    global block start new_cells
    remove_fillers
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    apply_padding
    set_placement_padding -instances [lmap cell $new_cells { $cell getName }] -left 1 -right 1
    detailed_placement
    dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
}

# Start cells whose master or place differ, after each step. Fill is placed
# again by position and is not counted.
proc start_changes {} {
    global block start
    set resized {}
    set moved {}
    set removed {}
    dict for {name record} $start {
        lassign $record master place
        set inst [$block findInst $name]
        if {[string match FILLER* $master]} continue
        if {$inst eq "NULL"} {
            lappend removed $name
            continue
        }
        if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
        if {[$inst getLocation] ne $place} { lappend moved $name }
    }
    return [list $resized $moved $removed]
}

legalize_new
lassign [start_changes] resized moved removed
puts "nswp: after legalization [llength $resized] start cells resized, [llength $moved] moved, [llength $removed] removed"
if {[llength $moved]} { error "nswp: start cells moved: [lrange $moved 0 9]" }

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

proc reroute {label} {
    global block touched_nets new_cells reports
    foreach cell $new_cells {
        if {[$block findInst [$cell getName]] eq "NULL"} continue
        foreach term [$cell getITerms] { note_net [$term getNet] }
    }
    set destroyed 0
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "nswp: $label reroutes [dict size $touched_nets] nets, $destroyed with wires destroyed"
    global_route -end_incremental
    detailed_route -output_drc $reports/nswp_drc_$label.rpt -bottom_routing_layer M2 -top_routing_layer M7
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
}

reroute splice

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

proc extract {} {
    global kit results
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $results/nswp.spef
    foreach corner {ss ff} { read_spef -corner $corner $results/nswp.spef }
}

proc slack_line {label} {
    set text ""
    foreach corner {ss ff} {
        append text [format "%-8s %-3s setup_wns %8.1f  setup_tns %10.1f  hold_wns %8.1f\n" $label $corner \
                         [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                         [worst_slack -min -corner $corner]]
    }
    return $text
}

proc missed {} {
    expr {min([worst_slack -max -corner ss], [worst_slack -max -corner ff]) < 0 ||
          min([worst_slack -min -corner ss], [worst_slack -min -corner ff]) < 0}
}

extract
set report [slack_line splice]
puts -nonewline $report

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# Only hold buffers are added here, and they are new cells like the splice's
# own. Setup is not repaired, since that would resize start cells.
set rounds 0
while {[missed] && $rounds < 2} {
    incr rounds
    set touched_nets {}
    set before [lmap inst [$block getInsts] { $inst getName }]
    global_route -start_incremental
    repair_timing -hold -hold_margin 12 {*}[layout_options hold_repair]
    set known {}
    foreach name $before { dict set known $name 1 }
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
            lappend new_cells $inst
            foreach term [$inst getITerms] { note_net [$term getNet] }
        }
    }
    legalize_new
    reroute hold_$rounds
    extract
    append report [slack_line "hold $rounds"]
}

# -----------------------------------------------------------------------------
# Size of the change
# -----------------------------------------------------------------------------

lassign [start_changes] resized moved removed
set handle [open $reports/nswp_size.rpt w]
puts $handle [format "%-16s %6d" "cells added" [llength [lmap cell $new_cells { expr {[$block findInst [$cell getName]] ne "NULL" ? 1 : [continue]} }]]]
puts $handle [format "%-16s %6d" "cells removed" [llength $removed]]
puts $handle [format "%-16s %6d" "cells resized" [llength $resized]]
puts $handle [format "%-16s %6d" "cells moved" [llength $moved]]
foreach name $removed { puts $handle "removed $name" }
foreach name $resized { puts $handle "resized $name" }
foreach cell $new_cells { puts $handle "added [$cell getName] [[$cell getMaster] getName]" }
close $handle

set handle [open $reports/nswp_timing.rpt w]
puts -nonewline $handle $report
close $handle
puts -nonewline $report

save_stage 8_eco
