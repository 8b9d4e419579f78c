# =============================================================================
# spare_eco.tcl : spare-cell groups added to release 1.2's layout
# =============================================================================

source flow/common.tcl
source flow/rules.tcl
source flow/clock_nets.tcl
source $::env(FLOW_HOOKS)
load_stage start
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
add_macro_hold_margin
foreach corner {ss ff} { read_spef -corner $corner $::env(SPARE_START_SPEF) }

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Layers and derates of the route stage. The router follows every edit
# from here on.
set_routing_layers -signal M2-M7 -clock M6-M7
keep_net_layers [get_nets [trunk_nets]] M6-M7
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0.05
foreach {layer value} [setting routing_layer_adjustments {}] { set_global_routing_layer_adjustment $layer $value }

# Every start cell with its master and place
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set tiles {}
set hot_boxes {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
        tile {
            lassign $line - column row x0 y0 x1 y1 - - - region group
            if {$group ne "-"} { lappend tiles [list $group $column $row $x0 $y0 $x1 $y1 $region] }
        }
        hot {
            lappend hot_boxes [lmap value [lrange $line 1 4] { expr {round($value * $dbu)} }]
        }
    }
}
close $handle
puts "spare: [llength $tiles] groups planned, [llength $hot_boxes] hot gcells kept free"

# One group: cell name, master. Flops first, since they need the widest gaps.
set group_cells {
    flop0 SDFHx1_ASAP7_75t_L   flop1 SDFHx1_ASAP7_75t_L
    xor   XOR2x1_ASAP7_75t_L   aoi22 AOI22x1_ASAP7_75t_L   oai22 OAI22x1_ASAP7_75t_L
    buf   BUFx4_ASAP7_75t_L    ao21  AO21x1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L  nand1 NAND2x1_ASAP7_75t_L
    nor0  NOR2x1_ASAP7_75t_L   nor1  NOR2x1_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L    inv1  INVx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L
set padded_masters {}
foreach name [wide_pin_masters] { dict set padded_masters $name 1 }

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Each row's cells as site intervals, fill left out. A row is split where
# a macro stands, so rows are known by their lower left corner. A padded
# cell keeps a free site on each side, and a new cell beside it keeps one
# more.
remove_fillers
array set row_of {}
array set occupied {}
array set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set key [$box yMin],[$box xMin]
    set row_of($key) $row
    set occupied($key) {}
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] $key]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    if {![info exists segments([$box yMin])]} continue
    set padded [dict exists $padded_masters [[$inst getMaster] getName]]
    foreach segment $segments([$box yMin]) {
        lassign $segment x0 x1 key
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
            lappend occupied($key) [list [$box xMin] [$box xMax] $padded]
            break
        }
    }
}
foreach key [array names occupied] { set occupied($key) [lsort -integer -index 0 $occupied($key)] }

# Hot gcells, and a placement region where a group stays outside it
set kept_out {}
proc hot_spans {y0 y1} {
    global hot_boxes kept_out
    set spans {}
    foreach box [concat $hot_boxes $kept_out] {
        lassign $box x0 by0 x1 by1
        if {$by1 > $y0 && $by0 < $y1} { lappend spans [list $x0 $x1] }
    }
    return $spans
}

# The left edge nearest to x for a cell of the given width inside the box, or
# "" where the row has no room.
proc best_left {key width padded box target_x} {
    global occupied row_of site_width
    lassign $box bx0 by0 bx1 by1
    set row $row_of($key)
    set y [lindex [split $key ,] 0]
    set row_box [$row getBBox]
    set origin [$row_box xMin]
    set margin $site_width
    set edges [list [list [$row_box xMin] [$row_box xMin] 0]]
    set edges [concat $edges $occupied($key) [list [list [$row_box xMax] [$row_box xMax] 0]]]
    set hot [hot_spans $y [expr {$y + [$row_box dy]}]]
    set best ""
    for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
        lassign [lindex $edges $i] - left_end left_padded
        lassign [lindex $edges [expr {$i + 1}]] right_start - right_padded
        set low  [expr {$left_end + $margin + ($left_padded ? $site_width : 0)}]
        set high [expr {$right_start - $margin - ($right_padded ? $site_width : 0) - $width}]
        set low  [expr {max($low, $bx0)}]
        set high [expr {min($high, $bx1 - $width)}]
        set low  [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
        set high [expr {$origin + int(floor(double($high - $origin) / $site_width)) * $site_width}]
        if {$low > $high} continue
        set x [expr {min(max($target_x - $width / 2, $low), $high)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $low} { set x $low }
        # Hot gcells: slide right past any that the cell would meet
        set clear 0
        while {!$clear && $x <= $high} {
            set clear 1
            foreach span $hot {
                lassign $span hx0 hx1
                if {$x < $hx1 && $x + $width > $hx0} {
                    set x [expr {$origin + int(ceil(double($hx1 - $origin) / $site_width)) * $site_width}]
                    set clear 0
                    break
                }
            }
        }
        if {!$clear || $x > $high} continue
        set distance [expr {abs($x + $width / 2 - $target_x)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $x $distance] }
    }
    return $best
}

# Places one cell at the free site nearest to the box's centre, or returns 0.
proc place_cell {inst box} {
    global occupied row_of padded_masters
    set master [$inst getMaster]
    set width  [$master getWidth]
    set padded [dict exists $padded_masters [$master getName]]
    lassign $box bx0 by0 bx1 by1
    set target_x [expr {($bx0 + $bx1) / 2}]
    set target_y [expr {($by0 + $by1) / 2}]
    set best ""
    foreach key [lsort [array names occupied]] {
        set row_box [$row_of($key) getBBox]
        set y [$row_box yMin]
        if {$y < $by0 || $y + [$row_box dy] > $by1} continue
        if {[$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1} continue
        set found [best_left $key $width $padded $box $target_x]
        if {$found eq ""} continue
        set distance [expr {[lindex $found 1] + abs($y + [$row_box dy] / 2 - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list [lindex $found 0] $key $distance] }
    }
    if {$best eq ""} { return 0 }
    lassign $best x key
    set y [lindex [split $key ,] 0]
    $inst setOrient [$row_of($key) getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend occupied($key) [list $x [expr {$x + $width}] $padded $inst]
    set occupied($key) [lsort -integer -index 0 $occupied($key)]
    return 1
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

proc tile_box {tile} {
    global dbu
    lassign $tile - - - x0 y0 x1 y1
    lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }
}

# A tile that meets a placement region places its group outside the region
# where its other rows have room. In the slot between SG1 and NS the rows lie
# inside the region alone, so the group goes there and joins the region.
proc region_box {tile} {
    global block
    set region_name [lindex $tile 7]
    if {$region_name eq "-"} { return "" }
    set bound [lindex [[$block findRegion $region_name] getBoundaries] 0]
    list [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]
}

proc inside_region {tile} {
    lassign [tile_box $tile] x0 y0 x1 y1
    lassign [region_box $tile] rx0 ry0 rx1 ry1
    list [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]
}

proc create_group {group tile} {
    global block db group_cells tie_master
    set cells {}
    foreach {cell master} $group_cells {
        lappend cells [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$cell]
    }
    lappend cells [odb::dbInst_create $block [$db findMaster $tie_master] tie_spare_$group]
    return $cells
}

# Places a group in its tile and returns where: "tile", "region" (inside
# the tile's placement region, as its member) or "" where it has no room.
proc place_group {cells tile} {
    global kept_out
    set region [region_box $tile]
    set kept_out [expr {$region eq "" ? {} : [list $region]}]
    set placed 1
    foreach inst $cells {
        if {![place_cell $inst [tile_box $tile]]} {
            set placed 0
            break
        }
    }
    set kept_out {}
    if {$placed} { return tile }
    if {$region eq ""} { return "" }
    unplace_group $cells
    foreach inst $cells {
        if {![place_cell $inst [inside_region $tile]]} { return "" }
    }
    return region
}

proc unplace_group {cells} {
    global occupied
    foreach key [array names occupied] {
        set kept {}
        foreach interval $occupied($key) {
            if {[lindex $interval 3] ni $cells} { lappend kept $interval }
        }
        set occupied($key) $kept
    }
    foreach inst $cells { $inst setPlacementStatus NONE }
}

proc tile_distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

set all_tiles {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "tile" && [lindex $line 8] > 0} {
        lassign $line - column row x0 y0 x1 y1 - - - region
        lappend all_tiles [list - $column $row $x0 $y0 $x1 $y1 $region]
    }
}
close $handle

set placed_groups {}
set moved_groups {}
foreach tile $tiles {
    set group [lindex $tile 0]
    set cells [create_group $group $tile]
    set home $tile
    set where [place_group $cells $tile]
    if {$where eq ""} {
        unplace_group $cells
        set candidates [lsort -integer -index 0 [lmap other $all_tiles { list [tile_distance $tile $other] $other }]]
        set home ""
        foreach candidate $candidates {
            set other [lindex $candidate 1]
            if {[lrange $other 1 2] eq [lrange $tile 1 2]} continue
            set where [place_group $cells $other]
            if {$where ne ""} {
                set home $other
                break
            }
            unplace_group $cells
        }
        if {$home eq ""} { error "spare: group $group finds no room in any tile" }
        lappend moved_groups [list $group [lrange $tile 1 2] [lrange $home 1 2]]
        puts "spare: group $group moved from tile [lrange $tile 1 2] to [lrange $home 1 2], its tile has no room outside hot gcells"
    }
    if {$where eq "region"} {
        set fence [$block findGroup [lindex $home 7]]
        foreach inst $cells { $fence addInst $inst }
        puts "spare: group $group joins region [lindex $home 7] in tile [lrange $home 1 2]"
    }
    lappend placed_groups [list $group $cells $home]
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Ungated leaf nets of core_clk: reached from the port through buffers alone,
# and driving only register clock pins.
proc ungated_leaves {} {
    global block
    set leaves {}
    set queue [list [[$block findBTerm core_clk] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set registers 0
        set others 0
        foreach load [net_loads $net] {
            set inst [$load getInst]
            if {[is_clock_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend queue $next }
                incr others
            } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                incr registers
            } else {
                incr others
            }
        }
        if {$registers && !$others} { lappend leaves $net }
    }
    return $leaves
}

# Worst hold slack over the data pins of a leaf's registers
proc leaf_hold_slack {net} {
    set worst 1e9
    foreach load [net_loads $net] {
        set inst [$load getInst]
        foreach pin {D SI SE} {
            set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set leaves {}
foreach net [ungated_leaves] {
    set sinks {}
    foreach term [net_loads $net] {
        lassign [$term getAvgXY] ok x y
        if {$ok} { lappend sinks [list $x $y] }
    }
    lappend leaves [list $net $sinks]
}
puts "spare: [llength $leaves] ungated core_clk leaves"

# Each group's flops join the nearest leaf whose registers keep the flow's
# 12 ps hold margin at FF once the flops load it. A leaf that misses is let
# go again. A leaf takes one group at most: three groups on one leaf doubled
# its wire and made its port register launch 9 ps later.
set hold_margin 12.0
set leaf_choice {}
set taken {}
foreach record $placed_groups {
    lassign $record group cells
    lassign [[$block findInst spare_${group}_flop0] getLocation] fx fy
    set clock_pins [lmap cell {flop0 flop1} { [$block findInst spare_${group}_$cell] findITerm CLK }]
    set ranked [lsort -real -index 0 [lmap leaf $leaves {
        lassign $leaf net sinks
        list [tcl::mathfunc::min {*}[lmap sink $sinks { expr {abs([lindex $sink 0] - $fx) + abs([lindex $sink 1] - $fy)} }]] $net
    }]]
    set chosen ""
    foreach candidate [lrange $ranked 0 19] {
        lassign $candidate distance net
        if {[dict exists $taken [$net getName]]} continue
        set before [leaf_hold_slack $net]
        if {$before < $hold_margin} continue
        foreach pin $clock_pins { $pin connect $net }
        set after [leaf_hold_slack $net]
        if {$after >= $hold_margin} {
            set chosen [list $net $distance $before $after]
            break
        }
        foreach pin $clock_pins { $pin disconnect }
    }
    if {$chosen eq ""} { error "spare: no ungated leaf near group $group keeps $hold_margin ps of hold" }
    lassign $chosen net distance before after
    dict set taken [$net getName] $group
    dict set leaf_choice $group [list [$net getName] [expr {$distance / double($dbu)}] $before $after]
}

set handle [open $reports/spare_leaves.rpt w]
puts $handle [format "%-6s %-30s %10s %14s %14s" group leaf distance_um hold_before_ps hold_loaded_ps]
dict for {group choice} $leaf_choice {
    lassign $choice name distance before after
    puts $handle [format "%-6s %-30s %10.1f %14.1f %14.1f" $group $name $distance $before $after]
}
close $handle

# The flops leave their leaves until the tie nets are routed globally, so
# that the global router takes off none of a leaf's wire.
dict for {group choice} $leaf_choice {
    foreach cell {flop0 flop1} { [[$block findInst spare_${group}_$cell] findITerm CLK] disconnect }
}

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------

# The global router follows every edit from here on, and so routes the tie
# nets alone.
global_route -start_incremental

# Every input of a group, data, scan enable and scan input alike, is held low
# by the group's tie cell. Outputs stay open.
set new_nets {}
foreach record $placed_groups {
    lassign $record group cells
    set tie [$block findInst tie_spare_$group]
    set net [odb::dbNet_create $block tie_spare_${group}_low]
    [$tie findITerm L] connect $net
    lappend new_nets $net
    foreach inst $cells {
        if {$inst eq $tie} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL"} { $term connect $net }
        }
    }
}

# -----------------------------------------------------------------------------
# Legality and fill
# -----------------------------------------------------------------------------

foreach record $placed_groups {
    foreach inst [lindex $record 1] { $inst setPlacementStatus PLACED }
}
apply_padding
check_placement -verbose
global_connect
write_def $results/spare_placed.def

# Start cells whose master or place differ. Fill is placed again by position
# and is not counted.
proc start_changes {} {
    global block start
    set resized {}
    set moved {}
    set removed {}
    dict for {name record} $start {
        lassign $record master place orient
        if {[string match FILLER* $master]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend removed $name
            continue
        }
        if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
        if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} { lappend moved $name }
    }
    return [list $resized $moved $removed]
}
lassign [start_changes] resized moved removed
puts "spare: after placement [llength $resized] start cells resized, [llength $moved] moved, [llength $removed] removed"
if {[llength $resized] || [llength $moved] || [llength $removed]} { error "spare: start cells changed" }

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The clock leaves keep their wires, so that only the new branches are
# routed. The tie nets are new.
set leaf_before {}
dict for {group choice} $leaf_choice {
    set net [$block findNet [lindex $choice 0]]
    dict set leaf_before [$net getName] [[$net getWire] getLength]
}
# The router writes its report only when edges overflow, so one left by an
# earlier run is deleted first.
file delete -force $reports/spare_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt
set overflow 0
if {[file exists $reports/spare_congestion.rpt]} {
    set handle [open $reports/spare_congestion.rpt]
    set overflow [regexp -all {violation type} [read $handle]]
    close $handle
}
puts "spare: global route leaves $overflow overflowing gcell edges"
if {$overflow} { error "spare: global routing overflows, see $reports/spare_congestion.rpt" }

dict for {group choice} $leaf_choice {
    set net [$block findNet [lindex $choice 0]]
    foreach cell {flop0 flop1} { [[$block findInst spare_${group}_$cell] findITerm CLK] connect $net }
}

detailed_route -output_drc $reports/spare_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "spare: $violations violations after detailed routing"
if {$violations} { error "spare: $violations routing violations, see $reports/spare_drc.rpt" }
filler_placement [filler_cells]
global_connect

set kept 0
dict for {name length} $leaf_before {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && [$wire getLength] >= $length} { incr kept }
}
puts "spare: $kept of [dict size $leaf_before] clock leaves keep at least their wire length"

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/spare.spef
foreach corner {ss ff} { read_spef -corner $corner $results/spare.spef }
if {[setting constraints_after_extraction 0]} {
    read_flow_constraints
    set_propagated_clock [all_clocks]
    unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
    add_macro_hold_margin
}

set report ""
foreach corner {ss ff} {
    append report [format "spare    %-3s setup_wns %8.1f  setup_tns %10.1f  hold_wns %8.1f\n" $corner \
                       [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                       [worst_slack -min -corner $corner]]
}
puts -nonewline $report

# No start cell may change, so a miss here stops the stage. Hold buffers,
# were they needed, would be named spare_hold_* and counted in the goals.
foreach corner {ss ff} {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        error "spare: timing is missed at $corner after the spare groups are routed"
    }
}

# Hold at the chosen leaves' registers after the load
set handle [open $reports/spare_leaves.rpt a]
puts $handle ""
puts $handle [format "%-6s %-30s %14s %14s" group leaf hold_before_ps hold_routed_ps]
dict for {group choice} $leaf_choice {
    lassign $choice name distance before
    puts $handle [format "%-6s %-30s %14.1f %14.1f" $group $name $before [leaf_hold_slack [$block findNet $name]]]
}
close $handle

# -----------------------------------------------------------------------------
# Size of the change
# -----------------------------------------------------------------------------

# Groups and cells are counted from the database, by name.
set spares 0
set ties 0
set other_new {}
set groups_found {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [string match FILLER* [[$inst getMaster] getName]]} continue
    if {[regexp {^spare_(g[0-9]+)_} $name - group]} {
        incr spares
        dict set groups_found $group 1
    } elseif {[string match tie_spare_* $name]} {
        incr ties
    } else {
        lappend other_new $name
    }
}
lassign [start_changes] resized moved removed
set handle [open $reports/spare_size.rpt w]
puts $handle [format "%-22s %6d" "groups placed" [dict size $groups_found]]
puts $handle [format "%-22s %6d" "groups moved" [llength $moved_groups]]
puts $handle [format "%-22s %6d" "spare cells added" $spares]
puts $handle [format "%-22s %6d" "tie cells added" $ties]
puts $handle [format "%-22s %6d" "other cells added" [llength $other_new]]
puts $handle [format "%-22s %6d" "start cells removed" [llength $removed]]
puts $handle [format "%-22s %6d" "start cells resized" [llength $resized]]
puts $handle [format "%-22s %6d" "start cells moved" [llength $moved]]
puts $handle [format "%-22s %6d" "new nets" [llength $new_nets]]
puts $handle [format "%-22s %6d" "clock leaves joined" [dict size $leaf_before]]
puts $handle [format "%-22s %6d" "clock leaves kept" $kept]
foreach record $moved_groups {
    lassign $record group from to
    puts $handle "moved $group from tile $from to tile $to: no room outside hot gcells"
}
foreach name $other_new { puts $handle "added $name" }
close $handle

set handle [open $reports/spare_timing.rpt w]
puts -nonewline $handle $report
close $handle

save_stage 8_eco
