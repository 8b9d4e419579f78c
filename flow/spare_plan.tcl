# =============================================================================
# spare_plan.tcl : spare-cell tiles and routing hot spots of release 1.2
# =============================================================================

source flow/common.tcl
source flow/clock_nets.tcl
source $::env(FLOW_HOOKS)
load_stage start
read_flow_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tile  [expr {int([setting spare_tile_um 20] * $dbu)}]
set plan  $::env(SPARE_PLAN)
file mkdir [file dirname $plan]

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $tile))}]
set rows    [expr {int(ceil(double([$core yMax] - [$core yMin]) / $tile))}]

proc tile_box {column row} {
    global core tile
    set x0 [expr {[$core xMin] + $column * $tile}]
    set y0 [expr {[$core yMin] + $row * $tile}]
    list $x0 $y0 [expr {min($x0 + $tile, [$core xMax])}] [expr {min($y0 + $tile, [$core yMax])}]
}

proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

# Row area, placed cells and fill, each clipped to its tile
array set row_area {}
array set cell_area {}
array set fill_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set column 0} {$column < $columns} {incr column} {
        for {set r 0} {$r < $rows} {incr r} {
            lassign [tile_box $column $r] x0 y0 x1 y1
            set area [expr {double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
            if {$area > 0} { set row_area($column,$r) [expr {[info exists row_area($column,$r)] ? $row_area($column,$r) + $area : $area}] }
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name]} continue
    set kind [expr {[string match FILLER* $name] ? "fill" : "cell"}]
    set box [$inst getBBox]
    set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $tile)}]
    set first_row    [expr {max(0, ([$box yMin] - [$core yMin]) / $tile)}]
    foreach column [list $first_column [expr {$first_column + 1}]] {
        foreach r [list $first_row [expr {$first_row + 1}]] {
            if {$column >= $columns || $r >= $rows} continue
            lassign [tile_box $column $r] x0 y0 x1 y1
            set area [expr {double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
            if {$area <= 0} continue
            if {$kind eq "fill"} {
                set fill_area($column,$r) [expr {[info exists fill_area($column,$r)] ? $fill_area($column,$r) + $area : $area}]
            } else {
                set cell_area($column,$r) [expr {[info exists cell_area($column,$r)] ? $cell_area($column,$r) + $area : $area}]
            }
        }
    }
}

# Tiles that meet a placement region
set region_of {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        for {set column 0} {$column < $columns} {incr column} {
            for {set r 0} {$r < $rows} {incr r} {
                lassign [tile_box $column $r] x0 y0 x1 y1
                if {[overlap [$box xMin] [$box xMax] $x0 $x1] > 0 && [overlap [$box yMin] [$box yMax] $y0 $y1] > 0} {
                    dict set region_of $column,$r [$region getName]
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Global route of release 1.2
# -----------------------------------------------------------------------------

# The final database is routed, so its wires are dropped in this session and
# the nets routed again with the route stage's layers and derates.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal M2-M7 -clock M6-M7
keep_net_layers [get_nets [trunk_nets]] M6-M7
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0.05
foreach {layer value} [setting routing_layer_adjustments {}] { set_global_routing_layer_adjustment $layer $value }
global_route -congestion_iterations 200 -critical_nets_percentage 0 -allow_congestion

# A gcell's usage is its fullest layer's share of the tracks.
set grid     [$block getGCellGrid]
set grid_x   [$grid getGridX]
set grid_y   [$grid getGridY]
set layers   [lmap name {M2 M3 M4 M5 M6 M7} { [ord::get_db_tech] findLayer $name }]
set limit    [setting spare_hot_usage 0.9]
set hot      {}
array set histogram {}
for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set usage 0.0
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set used     [$grid getUsage $layer $i $j]
            if {$capacity > 0} {
                set usage [expr {max($usage, double($used) / $capacity)}]
            } elseif {$used > 0} {
                set usage [expr {max($usage, 2.0)}]
            }
        }
        set bin [expr {min(10, int($usage * 10))}]
        incr histogram($bin)
        if {$usage >= $limit} {
            set x1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [[$block getDieArea] xMax]}]
            set y1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [[$block getDieArea] yMax]}]
            lappend hot [list [lindex $grid_x $i] [lindex $grid_y $j] $x1 $y1 [format %.2f $usage]]
        }
    }
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set threshold [setting spare_tile_cell_um2 50.0]
set handle [open $plan w]
puts $handle "# generated by flow/spare_plan.tcl from release 1.2's final database"
puts $handle "# tile column row x0 y0 x1 y1 (um) row_um2 cell_um2 fill_um2 region group"
set groups 0
set um2 [expr {double($dbu) * $dbu}]
for {set r 0} {$r < $rows} {incr r} {
    for {set column 0} {$column < $columns} {incr column} {
        lassign [tile_box $column $r] x0 y0 x1 y1
        set rows_um2 [expr {[info exists row_area($column,$r)] ? $row_area($column,$r) / $um2 : 0.0}]
        set cells_um2 [expr {[info exists cell_area($column,$r)] ? $cell_area($column,$r) / $um2 : 0.0}]
        set fill_um2 [expr {[info exists fill_area($column,$r)] ? $fill_area($column,$r) / $um2 : 0.0}]
        set region [expr {[dict exists $region_of $column,$r] ? [dict get $region_of $column,$r] : "-"}]
        set group "-"
        if {$cells_um2 >= $threshold} { set group [format g%02d [incr groups]] }
        puts $handle [format "tile %2d %2d %8.3f %8.3f %8.3f %8.3f %8.1f %8.1f %8.1f %-6s %s" $column $r \
                          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                          $rows_um2 $cells_um2 $fill_um2 $region $group]
    }
}
foreach box $hot {
    lassign $box x0 y0 x1 y1 usage
    puts $handle [format "hot %8.3f %8.3f %8.3f %8.3f %s" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $usage]
}
close $handle

puts "spare_plan: $columns x $rows tiles of [expr {$tile / $dbu}] um, $groups with $threshold um2 of cells or more"
puts "spare_plan: gcell usage, tenths: [lmap bin [lsort -integer [array names histogram]] { format {%d:%d} $bin $histogram($bin) }]"
puts "spare_plan: [llength $hot] gcells at [expr {int($limit * 100)}]% or more"
