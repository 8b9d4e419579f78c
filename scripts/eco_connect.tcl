# =============================================================================
# eco_connect.tcl : pin connections of a metal-only ECO on a DEF
# =============================================================================

# ECO_CHANGES holds lines "connect INSTANCE PIN NET". A net that is not in
# the DEF is created as a signal net. Every net that gains or loses a pin is
# written to ECO_NETS, for the held routing of the changed nets.
source flow/libraries.tcl
set tech_lef  $kit/lef/asap7_tech_1x_201209.lef
set macro_lef $kit/lef/fakeram_256x128.lef

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set changed {}
set handle [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
        error "eco_connect: line $number of $::env(ECO_CHANGES) is not \"connect INSTANCE PIN NET\": $line"
    }
    lassign $line - inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_connect: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco_connect: $inst_name has no pin $pin_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} { error "eco_connect: $inst_name/$pin_name is already on $net_name" }
        if {[$old isSpecial]} { error "eco_connect: $inst_name/$pin_name is on the special net [$old getName]" }
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        puts "eco_connect: new net $net_name"
    }
    $iterm connect $net
    dict set changed $net_name 1
    puts "eco_connect: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
close $handle

# -----------------------------------------------------------------------------
# Patched layout
# -----------------------------------------------------------------------------

write_def $::env(ECO_DEF_OUT)
set handle [open $::env(ECO_NETS) w]
puts $handle [join [dict keys $changed] \n]
close $handle
puts "eco_connect: [dict size $changed] nets changed, written to $::env(ECO_NETS)"
