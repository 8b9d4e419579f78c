# =============================================================================
# leakage_ports.tcl : input port registers' hold raised by RVT swaps, at FF
# =============================================================================

source flow/leakage_common.tcl

set guard  $::env(LEAKAGE_PORT_GUARD)
set aim    [expr {$guard + $::env(LEAKAGE_PORT_MARGIN)}]
set handle [open $reports/0_ports.rpt w]

# The port budgets count from the registers' mean clock arrival, which moves
# by a few tenths of a ps as the swaps change clock pin loads. This pass
# therefore comes first and aims above the guard, so that later passes
# cannot take a port register under its release 1.5 hold.
proc worst_hold_path {port} {
    lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0
}

set swapped {}
set listed {}
foreach port [get_ports -filter "direction == input"] {
    set port_name [get_full_name $port]
    if {$port_name in {core_clk apb_clk core_rst_n apb_rst_n}} continue
    set end [worst_hold_path $port]
    if {$end eq ""} continue
    set start_slack [expr {[$end slack] * 1e12}]
    if {$start_slack >= $aim} continue

    # Cells of the path from the port on, in order, other than kept cells and
    # the capturing register
    while {[expr {[$end slack] * 1e12}] < $aim} {
        set next ""
        foreach pin [[$end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || ![is_candidate $inst]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG)} $master] || [flavour $master] eq "R"} continue
            set next $inst
            break
        }
        if {$next eq ""} break
        lappend swapped [list $next [flavour [[$next getMaster] getName]]]
        swap_to $next R
        set end [worst_hold_path $port]
    }
    set end_slack [expr {[$end slack] * 1e12}]
    report_line $handle [format "leakage: 0_ports  %-16s hold %6.2f to %6.2f ps at %s" $port_name $start_slack $end_slack [get_full_name [$end pin]]]
    if {$end_slack < $aim} { lappend listed $port_name }
}

set swap_list [open $reports/0_ports.swapped w]
foreach item $swapped {
    lassign $item inst from
    set master [[$inst getMaster] getName]
    puts $swap_list "[$inst getName] [twin $master $from] $master"
}
close $swap_list
report_line $handle [format "leakage: 0_ports  %d cells to RVT on input port paths, %d ports left under %.1f ps%s" \
                         [llength $swapped] [llength $listed] $aim [expr {[llength $listed] ? ": [join $listed {, }]" : ""}]]
report_line $handle [format "leakage: 0_ports end  hold %.1f ps  electrical misses %d at %s" [worst_slack -min] [electrical_misses] $corner]
close $handle

write_db $results/0_ports.odb
write_def $results/0_ports.def
