# =============================================================================
# held_route.tcl : changed nets routed with every other wire held
# =============================================================================

# The incremental router moves neighbours and clock trunks, and FIXED wires
# and dont_touch do not stop it. So a scratch DEF is routed instead, in which
# every net that is not listed is a special net whose wiring is the same
# shapes as special wires, which both routers take as fixed. Only the listed
# nets' entries of the routed scratch DEF are spliced into a copy of the
# input DEF.
source flow/libraries.tcl
set def_in   $::env(HELD_DEF_IN)
set net_file $::env(HELD_NETS)
set def_out  $::env(HELD_DEF_OUT)
set reports  $::env(HELD_REPORTS)
set layers   [flow_setting HELD_LAYERS M2-M5]
file mkdir $reports [file dirname $def_out]
set_thread_count [flow_setting HELD_THREADS 4]
set started [clock milliseconds]

if {![regexp {^M\d+-(M\d+)$} $layers - top]} { error "held_route: HELD_LAYERS is $layers, not a range such as M2-M5" }
set tech_lef  $kit/lef/asap7_tech_1x_201209.lef
set macro_lef $kit/lef/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Scratch layout
# -----------------------------------------------------------------------------

# The held nets are turned into special nets in the DEF text, because the
# open router's Tcl and Python interfaces do not wrap the database's wire
# shape iterator, and its wire decoder gives no patches in Tcl. The step
# also refuses a listed net wired above the top layer and an unlisted net of
# two or more pins without wiring.
set scratch_in $reports/held_scratch_in.def
exec python3 scripts/held_def.py hold $def_in $net_file $scratch_in --layers $layers --tech-lef $tech_lef \
    >@ stdout 2>@ stderr

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $scratch_in
set block [ord::get_db_block]

set listed {}
set handle [open $net_file]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne "" && [string index $name 0] ne "#"} { lappend listed $name }
}
close $handle
set listed [lsort -unique $listed]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { incr routed }
}
if {$routed != [llength $listed]} { error "held_route: $routed nets are left to route, not the [llength $listed] listed" }

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The route stage's derates, on the change's layers alone
set_routing_layers -signal $layers
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-$top 0.05

set congestion $reports/held_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
set markers 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
}
if {$markers} { error "held_route: global routing overflows at $markers gcell edges, see $congestion" }

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The layers come from set_routing_layers alone, since the open router now
# refuses -bottom_routing_layer and -top_routing_layer (DRT-0509).
set drc_report $reports/held_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

set scratch_out $reports/held_scratch.def
write_def $scratch_out
if {$violations} { error "held_route: $violations violations remain, see $drc_report and $scratch_out" }

# -----------------------------------------------------------------------------
# Splice and check
# -----------------------------------------------------------------------------

# Wire, vias and the area of the change: the listed nets' cells and wire
# points with 3 um about them, where the spliced layout's rules are checked
set length 0
set vias 0
set area {}
set decoder [odb::new_dbWireDecoder]
foreach name $listed {
    set net [$block findNet $name]
    set boxes [lmap iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]
    }]
    set wire [$net getWire]
    set opcode $odb::dbWireDecoder_END_DECODE
    if {$wire ne "NULL"} {
        $decoder begin $wire
        set opcode [$decoder next]
    }
    set last {}
    for {} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} { set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
            set last [list $x $y]
            lappend boxes [list $x $y $x $y]
        }
    }
    foreach box $boxes {
        if {$area eq ""} { set area $box }
        set area [list [expr {min([lindex $area 0], [lindex $box 0])}] [expr {min([lindex $area 1], [lindex $box 1])}] \
                      [expr {max([lindex $area 2], [lindex $box 2])}] [expr {max([lindex $area 3], [lindex $box 3])}]]
    }
}
odb::delete_dbWireDecoder $decoder
set dbu [$block getDbUnitsPerMicron]
set margin [expr {3 * $dbu}]
set handle [open $reports/held_area.txt w]
puts $handle [format "%.3f %.3f %.3f %.3f" {*}[lmap value $area sign {-1 -1 1 1} { expr {double($value + $sign * $margin) / $dbu} }]]
close $handle

exec python3 scripts/held_def.py splice $def_in $scratch_out $net_file $def_out >@ stdout 2>@ stderr
exec python3 scripts/held_def.py check $def_in $def_out $net_file --layers $layers --tech-lef $tech_lef >@ stdout 2>@ stderr

puts [format "held_route: %d nets routed, %.1f um of wire, %d vias, %d violations, %.0f s" \
          [llength $listed] [expr {double($length) / $dbu}] $vias $violations \
          [expr {([clock milliseconds] - $started) / 1000.0}]]
