# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

# Reads the floorplan-stage DEF for the starting utilization and the placed
# DEF for the rest. CHECK_CASE names a script that spoils the placed design
# before the checks, to show that they fail.
set kit     $::env(FLOW_HOME)/platforms/asap7
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results"}]
set failed  0

proc judge {name ok detail} {
    global failed
    puts [format "%-5s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failed }
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------

read_def $results/3_scan.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage start
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
odb::dbChip_destroy [[ord::get_db] getChip]

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------

read_def $results/5_place.def
set block [ord::get_db_block]
set stage placed
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }
set core [$block getCoreArea]
set die  [$block getDieArea]

judge utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%.2f %% of the core, cells after scan swap and macros" $utilization]

# Outline and core are both 3:2.
set shapes {}
set ok 1
foreach {name area} [list die $die core $core] {
    set width  [expr {[$area dx] / double($dbu)}]
    set height [expr {[$area dy] / double($dbu)}]
    set ratio  [expr {$width / $height}]
    if {abs($ratio - 1.5) > 0.005} { set ok 0 }
    lappend shapes [format "%s %.2f x %.2f um (%.4f)" $name $width $height $ratio]
}
judge aspect $ok [join $shapes {, }]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Role, name pattern, band, orientation, and the edge that holds the pins.
set roles {
    QB0 {*u_qstate*bank*0*} north R180 east
    QB1 {*u_qstate*bank*1*} north MX   west
    QB2 {*u_qstate*bank*2*} north R180 east
    QB3 {*u_qstate*bank*3*} north MX   west
    SG0 {*u_stage*sg0*}     north R180 east
    SG1 {*u_stage*sg1*}     north MX   west
    NS  {*u_parse*}         south R0   west
    CX0 {*u_ctx*cx0*}       south MY   east
    CX1 {*u_ctx*cx1*}       south R0   west
}
set tolerance [expr {int(0.3 * $dbu)}]
set boxes {}
foreach {role pattern band orientation pins} $roles {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        judge macro_$role 0 "$pattern matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]
    dict set boxes $role [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    judge orient_$role [expr {[$inst getOrient] eq $orientation}] "[$inst getName] [$inst getOrient], pins on the $pins edge"
    set halo [$inst getHalo]
    set margin [expr {int(2.0 * $dbu)}]
    judge halo_$role [expr {$halo ne "NULL" && [$halo xMin] == $margin && [$halo yMin] == $margin &&
                            [$halo xMax] == $margin && [$halo yMax] == $margin}] "2 um on each side"
    if {$band eq "north"} {
        judge band_$role [expr {[$core yMax] - [$box yMax] <= $tolerance}] "flush with the north edge"
    } else {
        judge band_$role [expr {[$box yMin] - [$core yMin] <= $tolerance}] "flush with the south edge"
    }
}

proc gap {boxes west east} {
    expr {([lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
if {[dict size $boxes] == 9} {
    judge west_edge [expr {[lindex [dict get $boxes QB0] 0] - [$core xMin] <= $tolerance}] "QB0 flush with the west edge"
    judge east_edge [expr {[$core xMax] - [lindex [dict get $boxes CX1] 2] <= $tolerance}] "CX1 flush with the east edge"
    foreach {channel west east} {A QB0 QB1 B QB2 QB3 C SG0 SG1 D CX0 CX1} {
        set size [gap $boxes $west $east]
        judge channel_$channel [expr {$size >= 16.0 && $size <= 18.0}] [format "%s to %s %.3f um" $west $east $size]
    }
    foreach {west east} {QB1 QB2 QB3 SG0 NS CX0} {
        set size [gap $boxes $west $east]
        judge pair_$west$east [expr {$size >= 0 && $size <= 0.3}] [format "back to back, %.3f um apart" $size]
    }
    set slot [gap $boxes SG1 NS]
    judge slot [expr {$slot >= 14.0}] [format "SG1 to NS %.3f um" $slot]
}

# Keep-outs: no standard cell inside a macro's halo.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {role area} $boxes {
        lassign $area x0 y0 x1 y1
        set margin [expr {int(2.0 * $dbu)}]
        if {[$box xMin] < $x1 + $margin && [$box xMax] > $x0 - $margin &&
            [$box yMin] < $y1 + $margin && [$box yMax] > $y0 - $margin} { incr intruders; break }
    }
}
judge keep_out [expr {$intruders == 0}] "$intruders cells inside macro halos"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set sides {
    db_*  top   axi_* top   sr_* right   tr_* right   ctx_* right
    apb_* bottom   core_rst_n bottom   scan_* bottom   core_clk bottom
}
set wrong {}
set highest 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set level [[$box getTechLayer] getRoutingLevel]
    set highest [expr {max($highest, $level)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$y >= [$die yMax] - $tolerance ? "top" : $y <= [$die yMin] + $tolerance ? "bottom" :
                    $x >= [$die xMax] - $tolerance ? "right" : $x <= [$die xMin] + $tolerance ? "left" : "inside"}]
    foreach {pattern expected} $sides {
        if {[string match $pattern $name]} {
            if {$side ne $expected} { lappend wrong "$name on $side" }
            break
        }
    }
    if {$name eq "core_clk" && $x > [$die xMin] + int(5.0 * $dbu)} { lappend wrong "core_clk not at the southwest corner" }
}
judge pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {, }] : "every interface on its edge"}]

# Supply shapes stay inside the die and at least 0.1 um from an edge pin on
# the pin's layer. The router cannot mend a strap end that meets a pin.
set clearance [expr {int(0.1 * $dbu)}]
set reach     [expr {int(1.0 * $dbu)}]
set edge_pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend edge_pins [list [$term getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set outside 0
set near {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMin] < [$die xMin] || [$wire yMin] < [$die yMin] ||
                [$wire xMax] > [$die xMax] || [$wire yMax] > [$die yMax]} { incr outside }
            if {[$wire xMin] > [$die xMin] + $reach && [$wire yMin] > [$die yMin] + $reach &&
                [$wire xMax] < [$die xMax] - $reach && [$wire yMax] < [$die yMax] - $reach} continue
            # A via counts by its whole outline on its top and bottom layers.
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$wire getTechLayer]]
            }
            foreach edge_pin $edge_pins {
                lassign $edge_pin name layer x0 y0 x1 y1
                if {$layer ni $layers} continue
                set dx [expr {max(0, $x0 - [$wire xMax], [$wire xMin] - $x1)}]
                set dy [expr {max(0, $y0 - [$wire yMax], [$wire yMin] - $y1)}]
                if {hypot($dx, $dy) < $clearance} { lappend near "$name/$net_name" }
            }
        }
    }
}
set near [lsort -unique $near]
judge edge_clear [expr {!$outside && ![llength $near]}] \
    "$outside supply shapes outside the die, [llength $near] edge pins within 0.1 um of one[expr {[llength $near] ? ": [join [lrange $near 0 4] {, }]" : ""}]"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set settings [read [open flow/common.tcl]]
set ok [regexp {set_routing_layers -signal M2-M7} $settings]
judge layers [expr {$ok && $highest <= 7}] "signals on M2 to M7 by the flow's settings, pins up to M$highest"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Every flop is a scan flop, and the chains from scan_in to scan_out pass
# every flop once, through buffers and inverters that repair may add.
set plain 0
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { incr plain }
    if {[string match SDFH* $master]} { lappend flops $inst }
}
judge scan_flops [expr {$plain == 0 && [llength $flops]}] "[llength $flops] scan flops, $plain plain flops"

proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_flops [$out getNet]] }
            }
        }
    }
    return $found
}

# The chain's end passes the flow's AND2 with scan_mode on its way out.
proc passes_to_port {inst} {
    expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]}
}

proc reaches_port {net name} {
    foreach term [$net getBTerms] { if {[$term getName] eq $name} { return 1 } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![passes_to_port [$iterm getInst]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} { return 1 }
        }
    }
    return 0
}

set stitched 0
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {$net ne "NULL"} {
        set next [next_flops $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$length > [llength $flops]} break
    }
    incr stitched $length
    set reaches [expr {$net ne "NULL" && [reaches_port $net scan_out\[$chain\]]}]
    if {!$length || !$reaches} { lappend broken $chain }
}
judge scan_chains [expr {![llength $broken] && $stitched == [llength $flops]}] \
    "8 chains hold $stitched of [llength $flops] flops[expr {[llength $broken] ? ", broken: $broken" : ""}]"

puts "check_floorplan: $failed checks failed"
exit [expr {$failed ? 1 : 0}]
