# =============================================================================
# leakage.tcl : leakage power of a final layout at TT and SS
# =============================================================================

# Run as: openroad -exit scripts/leakage.tcl, with LEAKAGE_DEF (the final
# DEF). Leakage depends on the cells alone, so no activity is read. The
# macros' view gives their leakage at its one typical corner.
source flow/libraries.tcl
set layout $::env(LEAKAGE_DEF)
if {![file readable $layout]} { puts "FAIL  leakage: cannot read $layout"; exit 1 }

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x128.lef

define_corners tt ss
foreach corner {tt ss} {
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_[string toupper $corner]_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_[string toupper $corner]_nldm_220123.lib
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
}
read_def $layout

# -----------------------------------------------------------------------------
# Leakage by corner
# -----------------------------------------------------------------------------

set failed 0
foreach corner {tt ss} {
    set file [file join [file dirname $layout] leakage_$corner.rpt]
    report_power -corner $corner > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> total]} {
        puts "FAIL  leakage: no total in the power report at $corner"
        set failed 1
        continue
    }
    set cells 0.0
    foreach {whole group value} [regexp -all -inline -line {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $text] {
        set cells [expr {$cells + $value}]
    }
    puts [format "note  leakage_%s  %.4f mW in standard cells, %.4f mW with the macros' typical view" $corner \
              [expr {$cells * 1e3}] [expr {$total * 1e3}]]
}
exit $failed
