# =============================================================================
# libraries.tcl : library set, cell views and constraint files of a build
# =============================================================================

# make passes the build's settings in the environment: FLOW_VT (the library
# set, base flavour first), FLOW_CELL_LEFS (the cell LEF files) and
# FLOW_FUNC_SDC and FLOW_SHIFT_SDC (the constraint files of each mode).
# Unset, they give release 1.0's LVT libraries, LVT LEF and constraints.
set kit $::env(FLOW_HOME)/platforms/asap7

proc flow_setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
    return $default
}

set vt_set    [flow_setting FLOW_VT LVT]
set base_vt   [lindex $vt_set 0]
set cell_lefs [lmap name [flow_setting FLOW_CELL_LEFS asap7sc7p5t_28_L_1x_220121a.lef] { file join $kit lef $name }]

# The kit's cell names end in the flavour's suffix.
array set vt_suffix {LVT _ASAP7_75t_L RVT _ASAP7_75t_R SLVT _ASAP7_75t_SL}
foreach flavour $vt_set {
    if {![info exists vt_suffix($flavour)]} { error "libraries: FLOW_VT names $flavour, which is not LVT, RVT or SLVT" }
}

# Standard cells of one corner (SS, FF or TT) in every flavour of the set.
proc corner_libraries {corner} {
    global kit vt_set
    set libraries {}
    foreach flavour $vt_set {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
        }
        lappend libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $libraries
}

# Cells of the flavours after the first, which only setup repair may use.
proc swap_only_cells {} {
    global vt_set vt_suffix
    set patterns {}
    foreach flavour [lrange $vt_set 1 end] { lappend patterns *$vt_suffix($flavour) }
    return $patterns
}

# Filler cells of every flavour in the set, since the legalizer fills a gap
# beside a cell with a filler of its implant.
proc filler_cells {} {
    global vt_set vt_suffix
    set cells {}
    foreach flavour $vt_set { lappend cells FILLER$vt_suffix($flavour) FILLERxp5$vt_suffix($flavour) }
    return $cells
}

# A build's own settings file (FLOW_SETTINGS) may set values that the stages
# ask for by name. Without it every stage keeps its own default.
array set flow_settings {}
if {[flow_setting FLOW_SETTINGS ""] ne ""} { source [flow_setting FLOW_SETTINGS ""] }

proc setting {name default} {
    global flow_settings
    if {[info exists flow_settings($name)]} { return $flow_settings($name) }
    return $default
}

# The constraint file of a mode.
proc mode_constraints {mode} {
    switch -- $mode {
        func    { return [flow_setting FLOW_FUNC_SDC constraints/cfu_func.sdc] }
        shift   { return [flow_setting FLOW_SHIFT_SDC constraints/cfu_shift.sdc] }
        default { error "libraries: no constraints for mode $mode" }
    }
}
