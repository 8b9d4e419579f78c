# =============================================================================
# leakage_common.tcl : one corner and mode of a routed layout, for Vt swaps
# =============================================================================

# make passes LEAKAGE_DB (the database to start from), LEAKAGE_CORNER (SS,
# FF or TT), LEAKAGE_MODE (func or shift), LEAKAGE_SPEF (sign-off's
# parasitics of release 1.5 at that corner) and LEAKAGE_KEPT (the cells whose
# masters stay). Swaps change no wire, so release 1.5's parasitics hold for
# every pass.
set kit     $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set corner  $::env(LEAKAGE_CORNER)
set mode    $::env(LEAKAGE_MODE)
file mkdir $results $reports
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Layout and views
# -----------------------------------------------------------------------------

read_db $::env(LEAKAGE_DB)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib

set spef $::env(LEAKAGE_SPEF)
if {![file readable $spef]} { error "leakage: no parasitics in $spef" }
read_spef $spef

# Port budgets count from the register nearest the mean clock arrival. A
# swap elsewhere can move the mean by a hundredth of a picosecond and that
# choice to a register whose clock path, and so whose reconvergence credit,
# differs by several picoseconds. The start's session writes its choice for
# the mode and corner, and every later session of the stage counts from the
# same register.
set reference ""
if {[info exists ::env(LEAKAGE_REFERENCE)]} { set reference $::env(LEAKAGE_REFERENCE)_${mode}_$corner.txt }
set write_reference [expr {$reference ne "" && [info exists ::env(LEAKAGE_REFERENCE_WRITE)]}]
array unset ::cfu_reference_pin
if {$reference ne "" && !$write_reference && [file exists $reference]} {
    set in [open $reference]
    foreach line [split [read $in] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (\S+)$} $line -> clock pin]} { error "leakage: unreadable line in $reference: $line" }
        set ::cfu_reference_pin($clock) $pin
    }
    close $in
}

set ::clock_tree_built 1
switch -- $mode {
    func    { read_sdc constraints/cfu_g1066_func.sdc }
    shift   { read_sdc constraints/cfu_g1066_shift.sdc }
    default { error "leakage: no constraints for mode $mode" }
}
set_propagated_clock [all_clocks]

if {$write_reference} {
    set out [open $reference w]
    foreach clock {core_clk apb_clk} {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        if {$at < 0} { error "leakage: no reference register for $clock" }
        puts $out "$clock [get_full_name [lindex $words [expr {$at + 1}]]]"
    }
    close $out
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Flavours
# -----------------------------------------------------------------------------

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} { return $suffix }
    return ""
}

proc twin {master suffix} {
    regsub {_(R|L|SL)$} $master _$suffix
}

# A cell whose master changes keeps its dont_touch mark.
proc swap_to {inst suffix} {
    set master [[$inst getMaster] getName]
    set target [[ord::get_db] findMaster [twin $master $suffix]]
    if {$target eq "NULL"} { error "leakage: no master [twin $master $suffix]" }
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    $inst swapMaster $target
    if {$held} { $inst setDoNotTouch 1 }
}

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    return top
}

# -----------------------------------------------------------------------------
# Kept cells
# -----------------------------------------------------------------------------

set kept [dict create]
set handle [open $::env(LEAKAGE_KEPT)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name class]} { error "leakage: unreadable line in the kept list: $line" }
    dict set kept $name $class
}
close $handle
if {![dict size $kept]} { error "leakage: the kept list $::env(LEAKAGE_KEPT) is empty" }

# A build may also keep the drivers of nets with many loads. The stage's
# timer reads the slew of such long nets far under sign-off's, which judges
# them against the pins' limits.
set keep_fanout [expr {[info exists ::env(LEAKAGE_KEEP_FANOUT)] ? $::env(LEAKAGE_KEEP_FANOUT) : 0}]

proc output_loads {inst} {
    set most 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        if {$loads > $most} { set most $loads }
    }
    return $most
}

proc is_candidate {inst} {
    global kept keep_fanout
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} { return 0 }
    if {[flavour [$master getName]] eq ""} { return 0 }
    if {$keep_fanout > 0 && [output_loads $inst] >= $keep_fanout} { return 0 }
    expr {![dict exists $kept [$inst getName]]}
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Worst setup slack through an instance in ps: the worst of its outputs.
proc through_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "NULL"} continue
        set slack [expr {[$pin slack max] * 1e12}]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

proc leakage_mw {} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set sta_inst [sta::find_instance [$inst getName]]
        set total [expr {$total + [lindex [sta::instance_power $sta_inst [sta::cmd_corner]] 2]}]
    }
    expr {$total * 1e3}
}

proc report_line {handle text} {
    puts $text
    puts $handle $text
}

# Pins over their slew, capacitance or fanout limit.
proc electrical_pins {} {
    global reports
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.tmp
    set handle [open $reports/electrical.tmp]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $handle
    file delete $reports/electrical.tmp
    return [lsort -unique $pins]
}

# The driver of the net on an instance's pin, given as inst/pin.
proc net_driver {pin_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { return NULL }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return NULL
}
