# =============================================================================
# floorplan.tcl : outline, macro staircase, pins and reserved tracks
# =============================================================================

source flow/common.tcl
load_stage 1_setup

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline is frozen at RTL freeze and handed to chip integration, so
# later netlist changes move neither the die nor the pins nor the grid. Its
# derivation (3:2 at 52% starting utilization) is in the specification.
set core_width  231.66
set core_height 154.44
set core_left   0.81
set core_bottom 0.54
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   233.28
set die_height  155.52

# Cell area counts every flop as its scan twin, which replaces it after this
# stage. Padding is left out of the figure.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.2f%% of the core %.2f x %.2f um, die %.2f x %.2f um" \
          $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
          $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
set_flow_layers

# -----------------------------------------------------------------------------
# Macro staircase
# -----------------------------------------------------------------------------

# Macros are found by name. Each pattern must match exactly one macro.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

set macro [find_macro {*u_qstate*bank*0*}]
set macro_width  [expr {double([[$macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]

# Nine macros, four channels and the slot between SG1 and NS share the width.
# Channels take up to 18 um, and the slot takes what is left over.
set least_slot 14.0
set channel [expr {min(18.0, ($core_width - 9 * $macro_width - $least_slot) / 4)}]
set channel [expr {floor($channel / 0.054) * 0.054}]
if {$channel < 16.0} {
    error "floorplan: core of $core_width um leaves channels of $channel um"
}

# M4 pins sit on the M4 tracks (0.012 + 0.048 k) only at these heights.
# Each band is moved off its edge to the first such height inside the core.
set south_y [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
set north_y [expr {floor(($core_top - $macro_height - 0.024) / 0.048 + 1e-6) * 0.048 + 0.024}]

# North band from the west edge, south band from the east edge.
# S and FS turn the clock pins of the north band to the logic below.
set step [expr {$macro_width + $channel}]
set staircase [list \
    QB0 {*u_qstate*bank*0*} $core_left                                         $north_y R180 \
    QB1 {*u_qstate*bank*1*} [expr {$core_left + $step}]                        $north_y MX \
    QB2 {*u_qstate*bank*2*} [expr {$core_left + $step + $macro_width}]         $north_y R180 \
    QB3 {*u_qstate*bank*3*} [expr {$core_left + 2 * $step + $macro_width}]     $north_y MX \
    SG0 {*u_stage*sg0*}     [expr {$core_left + 2 * $step + 2 * $macro_width}] $north_y R180 \
    SG1 {*u_stage*sg1*}     [expr {$core_left + 3 * $step + 2 * $macro_width}] $north_y MX \
    NS  {*u_parse*}         [expr {$core_right - 3 * $macro_width - $channel}] $south_y R0 \
    CX0 {*u_ctx*cx0*}       [expr {$core_right - 2 * $macro_width - $channel}] $south_y MY \
    CX1 {*u_ctx*cx1*}       [expr {$core_right - $macro_width}]                $south_y R0]

set halo 2.0
foreach {role pattern x y orientation} $staircase {
    set inst [find_macro $pattern]
    set x [expr {round($x * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    # The halo box holds the margin on each side, not coordinates.
    set margin [expr {int($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    dict set macro_box $role [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    puts [format "floorplan: %-3s %-40s %8.3f %8.3f %s" $role [$inst getName] $x $y $orientation]
}

set slot [expr {[lindex [dict get $macro_box NS] 0] - [lindex [dict get $macro_box SG1] 2]}]
if {$slot < $least_slot} {
    error "floorplan: slot between SG1 and NS is $slot um"
}
puts [format "floorplan: channels %.3f um, slot %.3f um" $channel $slot]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Doorbell over channels A and B, AXI over channel C and the northeast,
# the FTL and DTE ports on the east edge above CX1, and the rest on the south
# edge west of NS. The clock enters at the southwest corner. Pins stand on the
# die edge, and regions are given along it.
set channel_a [lindex [dict get $macro_box QB0] 2]
set channel_b [lindex [dict get $macro_box QB3] 0]
set channel_c [lindex [dict get $macro_box SG0] 2]
set east_low  [expr {[lindex [dict get $macro_box CX1] 3] + $halo}]
set south_end [expr {[lindex [dict get $macro_box NS] 0] - $halo}]

proc ports_matching {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName]; break }
        }
    }
    return $names
}

set_io_pin_constraint -pin_names [ports_matching {db_*}] -region top:$channel_a-$channel_b
# AXI pins stand east of SG1 rather than over it, because the wires of pins
# above SG1 run along the die margin to reach logic and overflow there.
set axi_start [expr {[lindex [dict get $macro_box SG1] 2] + $halo}]
set_io_pin_constraint -pin_names [ports_matching {axi_*}] -region top:$axi_start-$die_width
set_io_pin_constraint -pin_names [ports_matching {sr_* tr_* ctx_*}] -region right:$east_low-$die_height
set_io_pin_constraint -pin_names [ports_matching {apb_* core_rst_n scan_*}] -region bottom:6-$south_end
set_io_pin_constraint -pin_names core_clk -region bottom:0.5-3
# Two M6 pitches between pins, because the router cannot fit a via to an edge
# pin 0.096 um from its neighbour.
set pin_source [flow_setting FLOW_PIN_SOURCE ""]
if {$pin_source eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.4 -min_distance 0.128
} else {
    # A drop-in build takes every signal pin, with its layer, shape and
    # place, from the released floorplan, since the pin placer follows the
    # netlist and would move them.
    set block [ord::get_db_block]
    set handle [open $pin_source]
    set text [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
        error "floorplan: $pin_source is not in the block's units"
    }
    set pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
    set copied 0
    foreach {whole name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $text] {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} { error "floorplan: $pin_source has pin $name, which the block lacks" }
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    set signals 0
    foreach term [$block getBTerms] { if {[$term getSigType] ni {POWER GROUND}} { incr signals } }
    if {$copied != $signals} { error "floorplan: $copied pins copied from $pin_source for $signals signal ports" }
    puts "floorplan: $copied pins copied from $pin_source"
}

save_stage 2_floorplan
