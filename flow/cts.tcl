# =============================================================================
# cts.tcl : clock trees, trunk layers and repair after the tree
# =============================================================================

source flow/common.tcl
source flow/rules.tcl
source flow/clock_nets.tcl
source flow/scan_stitch.tcl
source $::env(FLOW_HOOKS)
load_stage 5_place
read_flow_constraints

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The trunk reaches no register pin, so the clock range keeps it on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# The platform prices clock wire at 51 ohm/um, which M5 beats by 2.7 times.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_buffer   BUFx6f_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port gets a buffer or inverter of its own between it and
# the logic, which later repair must not take out. Clock ports are left to
# the tree.
set port_buffer BUFx4_ASAP7_75t_L
set buffered 0
set kept {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND} || [$term getName] in {core_clk apb_clk}} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    set plain [expr {[llength $cells] > 0}]
    foreach cell $cells { if {![regexp {^(BUF|INV)} $cell]} { set plain 0 } }
    if {$plain && ([$term getIoType] ne "INPUT" || [llength $cells] == 1)} {
        foreach iterm [$net getITerms] { lappend kept [[$iterm getInst] getName] }
        continue
    }
    set box [$term getBBox]
    set x [expr {min(max([$box xMin], 2000), [[$block getCoreArea] xMax] - 2000) / double([$block getDbUnitsPerMicron])}]
    set y [expr {min(max([$box yMin], 2000), [[$block getCoreArea] yMax] - 2000) / double([$block getDbUnitsPerMicron])}]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
                    -buffer_name port_buffer -net_name port_net]
    lappend kept [get_full_name $buffer]
    incr buffered
}
set_dont_touch [get_cells $kept]
puts "cts: $buffered ports given a buffer"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# A build's settings may give chosen clock gates one copy for each group of
# registers, and bar cells from the tree builder's sizing of the gates.
set split_gates [setting clock_gate_split {}]
if {[llength $split_gates]} {
    source flow/gate_split.tcl
    foreach {name limit} $split_gates { split_clock_gate $name $limit }
    apply_padding
    detailed_placement
}

set barred_gates [setting clock_gate_dont_use {}]
if {[llength $barred_gates]} { set_dont_use $barred_gates }

apply_padding
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[layout_options clock_tree]

# -----------------------------------------------------------------------------
# Leaf nets
# -----------------------------------------------------------------------------

# A register or macro clock pin on a trunk net moves to a leaf net of its own
# behind one buffer, so that no trunk net drives a register.
set split 0
foreach name [trunk_nets] {
    set net  [$block findNet $name]
    set pins {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {![is_clock_gate $inst] && ![is_clock_buffer $inst]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $pins]} continue
    incr split
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins \
        -buffer_name leaf_split_$split -net_name leaf_split_net_$split
}
puts "cts: $split trunk nets gave their registers to a leaf buffer"

# -----------------------------------------------------------------------------
# Late gates
# -----------------------------------------------------------------------------

# A build may clock chosen gates later than the tree does, each behind a
# buffer of its own, and give them the SLVT version of their size, where an
# enable that arrives late from a port meets a gate clocked early.
set delayed 0
foreach {pattern cell} [setting clock_gate_delay {}] {
    set matched 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst] || ![string match $pattern [$inst getName]]} continue
        incr matched
        incr delayed
        set master [[$inst getMaster] getName]
        regsub {_L$} $master {_SL} fast
        if {$fast ne $master} { replace_cell [get_cells [$inst getName]] $fast }
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/CLK] \
            -buffer_name gate_delay_$delayed -net_name gate_delay_net_$delayed
    }
    if {!$matched} { error "cts: clock_gate_delay: $pattern matches no clock gate" }
    puts "cts: $matched gates of $pattern behind a $cell"
}

# Likewise chosen registers, behind one buffer for those of each clock net.
foreach {pattern cell} [setting register_clock_delay {}] {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst] || ![string match $pattern [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict lappend groups [[$clock_pin getNet] getName] [get_pins [$inst getName]/CLK]
    }
    if {![dict size $groups]} { error "cts: register_clock_delay: $pattern matches no register" }
    set registers 0
    dict for {net pins} $groups {
        incr delayed
        incr registers [llength $pins]
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -buffer_name gate_delay_$delayed -net_name gate_delay_net_$delayed
    }
    puts "cts: $registers registers of $pattern behind [dict size $groups] of $cell"
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro's clock pin is set at or up to 20 ps before the mean arrival of
# the registers that feed it, so that the macro's 50 ps of hold is met mostly
# by the clock and not by chains of hold buffers. The search
# sizes the macro's clock gate and the buffers behind it, with the gate on its
# own trunk net or on the net one level up, and keeps the setting whose lead
# lies nearest the middle of the window at both corners together, because
# routing took up to 5 ps off the fast corner's lead when only the slow one
# was centred.
set ::lead_estimate 1

proc move_gate {gate net} {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $net
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set feeding [macro_feeding $inst]
    lassign [macro_clock_path $inst] gate buffers
    set own_net [[$gate findITerm CLK] getNet]
    set nets [list $own_net]
    set source [$own_net getFirstOutput]
    if {$source ne "NULL" && [is_clock_buffer [$source getInst]]} {
        lappend nets [[[$source getInst] findITerm A] getNet]
    }

    set leads [macro_leads $name $feeding]
    set before $leads
    set best [list [lead_score $leads] $own_net [[$gate getMaster] getName]]
    foreach net $nets {
        move_gate $gate $net
        foreach size $gate_sizes {
            resize $gate $size
            set score [lead_score [macro_leads $name $feeding]]
            if {$score < [lindex $best 0]} { set best [list $score $net $size] }
        }
    }
    move_gate $gate [lindex $best 1]
    resize $gate [lindex $best 2]

    # Where no setting centres the lead, a buffer in front of the macro lets
    # the gate move up a level and gives back part of what that gains.
    if {[lindex $best 0] > 6.0} {
        set delay [insert_buffer -buffer_cell [lindex $delay_sizes 0] -load_pins [list [get_pins $name/clk]] \
                       -buffer_name macro_delay -net_name macro_delay_net]
        set delay [$block findInst [get_full_name $delay]]
        set with [list 1e9]
        foreach net $nets {
            move_gate $gate $net
            foreach size $gate_sizes {
                resize $gate $size
                foreach delay_size $delay_sizes {
                    resize $delay $delay_size
                    set score [lead_score [macro_leads $name $feeding]]
                    if {$score < [lindex $with 0]} { set with [list $score $net $size $delay_size] }
                }
            }
        }
        if {[lindex $with 0] < [lindex $best 0]} {
            lassign $with score net size delay_size
            set best [list $score $net $size]
            resize $delay $delay_size
        } else {
            remove_buffers [list [$delay getName]]
        }
        move_gate $gate [lindex $best 1]
        resize $gate [lindex $best 2]
    }

    foreach buffer $buffers {
        set kept [list [lindex $best 0] [[$buffer getMaster] getName]]
        foreach size $buffer_sizes {
            resize $buffer $size
            set score [lead_score [macro_leads $name $feeding]]
            if {$score < [lindex $kept 0]} { set kept [list $score $size] }
        }
        resize $buffer [lindex $kept 1]
        lset best 0 [lindex $kept 0]
    }
    set leads [macro_leads $name $feeding]
    puts [format "cts: %-26s %4d feeding registers, lead %5.1f/%5.1f ps at ss/ff, was %5.1f/%5.1f" \
              $name [llength $feeding] {*}$leads {*}$before]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains are cut again from the built tree, so that neighbours share their
# leaf buffer wherever they can, and hold repair is needed only where a
# chain passes from one leaf to the next.
restitch_scan_chains
global_connect

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

repair_design

# Logic is sized and buffered, never rebuilt: rebuilt cones left the sign-off
# equivalence check undecided on two macro write-data inputs.
with_vt_swap { repair_timing -setup -setup_margin 0 -skip_pin_swap }
repair_timing -hold -hold_margin 12 {*}[layout_options hold_repair]
apply_padding
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
set handle [open $reports/cts_timing.rpt w]
foreach corner {ss ff} {
    puts $handle [format "cts %-3s setup_wns %8.1f  setup_tns %10.1f  hold_wns %8.1f" $corner \
                      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                      [worst_slack -min -corner $corner]]
}
close $handle
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -corner ss -group_path_count 10 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $reports/cts_hold_paths.rpt

save_stage 6_cts
