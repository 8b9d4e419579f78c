# =============================================================================
# synth.tcl : gatesyn synthesis of cfu at the slow corner
# =============================================================================

lassign $argv design_file out_dir tracker_depth threads
source flow/libraries.tcl
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Design list
# -----------------------------------------------------------------------------

# design.json is read with regexp, since this interpreter has no json package.
set handle [open $design_file]
set design [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources [lmap {whole name} [regexp -all -inline {"([^"]+)"} $file_list] { set name }]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> inc_list]} {
    set includes [lmap {whole name} [regexp -all -inline {"([^"]+)"} $inc_list] { set name }]
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The build's library set at SS only (flow/libraries.tcl; release 1.0's is
# LVT). The macro's Liberty comes last, because the first library sets the
# units (ps, fF).
set_thread_count $threads
foreach library [corner_libraries SS] { read_liberty $library }
puts "synthesis: libraries [join [lmap library [corner_libraries SS] { file tail $library }] {, }]"
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $kit/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, scan flops come only from the scan swap, and the
# thin xp cells crowd the pins. Clock gates are kept as the RTL places them.
set_dont_use {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Logic is mapped to the base flavour alone; the others are left to the
# layout's setup repair.
if {[llength [swap_only_cells]]} { set_dont_use [swap_only_cells] }

# -----------------------------------------------------------------------------
# Sources and rules
# -----------------------------------------------------------------------------

set rtl_options [list -top $top -parameter TRACKER_DEPTH=$tracker_depth]
foreach folder $includes { lappend rtl_options -include $folder }
read_rtl {*}$rtl_options {*}$sources

# Registers keep their names and values, so that the flops can be swapped to
# scan flops by name and the equivalence check pairs them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units keep their borders, each built in place with the timing of the
# whole, so that cells can be counted by unit.
set unit_modules {cfu_db_intake cfu_qstate cfu_arb cfu_fetch cfu_stage cfu_parse
                  cfu_split cfu_ctx cfu_regs cfu_apb}
set_keep_hierarchy -in_place $unit_modules

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

set ::cfu_scan_free 1
read_sdc -read_dir /opt/signoff [mode_constraints func]
puts "synthesis: constraints [mode_constraints func], core_clk period [get_property [get_clocks core_clk] period] ps"

# A build's settings may ask for more effort, where the clock is tight.
set effort [setting synthesis_effort {}]
synthesize -stages $out_dir/stages {*}[expr {$effort ne "" ? [list -effort $effort] : {}}]
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist -flat $out_dir/cfu.v

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------

# The netlist is flat, so a cell belongs to the unit whose instance of the
# top starts its name. Instances of the top are taken from the top's source.
set units {}
foreach source $sources {
    if {[file rootname [file tail $source]] ne $top} continue
    set handle [open $source]
    set text [read $handle]
    close $handle
    set pattern {\m(cfu_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(}
    foreach {whole module instance} [regexp -all -inline $pattern $text] {
        if {$module in $unit_modules} { dict set units $instance $module }
    }
}
set counts [dict create $top 0]
foreach cell [get_cells *] {
    set first [lindex [split [get_full_name $cell] ./] 0]
    set module [expr {[dict exists $units $first] ? [dict get $units $first] : $top}]
    dict incr counts $module
}
set handle [open $out_dir/cells_by_unit.txt w]
set total 0
foreach module [lsort [dict keys $counts]] {
    puts $handle [format "%-16s %7d" $module [dict get $counts $module]]
    incr total [dict get $counts $module]
}
puts $handle [format "%-16s %7d" total $total]
close $handle
