# =============================================================================
# eco.tcl : last setup and hold repair on the routed database
# =============================================================================

source flow/common.tcl
source flow/rules.tcl
source flow/clock_nets.tcl
source $::env(FLOW_HOOKS)
load_stage 7_route
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# In shift mode the tester drives the resets in step with the clocks, so the
# reset ports keep their hold check there. The flow's constraints drop it for
# functional mode, and it is put back here for the last hold repair.
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
add_macro_hold_margin

set block [ord::get_db_block]

# The timer takes extracted parasitics only through a SPEF file.
proc extract {} {
    global kit results
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $results/eco.spef
    foreach corner {ss ff} { read_spef -corner $corner $results/eco.spef }

    # Port budgets count from the mean clock arrival on the wires known when
    # the constraints are read, so a build may read them again on the
    # extracted wires, as sign-off does.
    if {[setting constraints_after_extraction 0]} {
        read_flow_constraints
        set_propagated_clock [all_clocks]
        unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
        add_macro_hold_margin
    }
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

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract
set report [slack_line routed]

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# Macro clock leads on extracted wires. Extraction moved the leads of CX0
# and CX1 by up to 13 ps from the tree's estimate, so a lead outside the
# window is mended here by sizing the macro's gate and the buffers behind
# it, which leaves the wires as they are.
set retuned 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name    [$inst getName]
    set feeding [macro_feeding $inst]
    set score   [lead_score [macro_leads $name $feeding]]
    if {$score < 100} continue
    lassign [macro_clock_path $inst] gate buffers
    foreach cell [concat [list $gate] $buffers] {
        set sizes [expr {[is_clock_gate $cell] ? $gate_sizes : $buffer_sizes}]
        set kept [list $score [[$cell getMaster] getName]]
        foreach size $sizes {
            resize $cell $size
            set trial [lead_score [macro_leads $name $feeding]]
            if {$trial < [lindex $kept 0]} { set kept [list $trial $size] }
        }
        resize $cell [lindex $kept 1]
        set score [lindex $kept 0]
    }
    incr retuned
    puts [format "eco: %-26s lead %5.1f/%5.1f ps at ss/ff after sizing" $name {*}[macro_leads $name $feeding]]
}

# Each round repairs on extracted wires, moves only new and resized cells,
# and reroutes the nets whose pins changed. A build may keep hold buffers
# off paths with less setup slack than a margin of its own.
set hold_setup_options {}
if {[setting hold_setup_margin {}] ne ""} { set hold_setup_options [list -setup_margin [setting hold_setup_margin {}]] }

set rounds 0
while {([missed] || $retuned) && $rounds < 2} {
    incr rounds
    set retuned 0
    if {$rounds > 1} {
        set before {}
        foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    }

    remove_fillers
    global_route -start_incremental
    with_vt_swap { repair_timing -setup -setup_margin 5 -skip_pin_swap }
    repair_timing -hold -hold_margin 12 {*}[layout_options hold_repair] {*}$hold_setup_options

    # New and resized cells are legalized with padding honoured on every
    # side. Locking the other cells left new hold buffers inside the padding
    # of their neighbours, so cells that legalization moves are rerouted too.
    set changed {}
    set places {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            dict set places $name [$inst getLocation]
        } else {
            lappend changed $inst
        }
    }
    apply_padding
    detailed_placement
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $place} { lappend changed $inst }
    }

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched { odb::dbWire_destroy [$net getWire] }
    puts "eco: round $rounds changed [llength $changed] cells and reroutes [dict size $touched] nets"

    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc_$rounds.rpt -bottom_routing_layer M2 -top_routing_layer M7
    filler_placement [filler_cells]
    global_connect

    extract
    append report [slack_line "round $rounds"]
}

set handle [open $reports/eco_timing.rpt w]
puts -nonewline $handle $report
close $handle
puts -nonewline $report

save_stage 8_eco
