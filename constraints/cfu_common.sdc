# =============================================================================
# cfu_common.sdc : clocks, boundary, derates and port budget helper
# =============================================================================

# Times in ps and loads in fF, as the ASAP7 libraries give them. The mode
# file sets core_period and apb_period before it sources this one.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so its arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, so call
# port_budget only after the case analysis of the mode.
source /opt/signoff/sdc.tcl

# A flow step that judges a change against its own start may name the
# register that the start's budgets counted from (cfu_reference_pin), so that
# another choice near the mean does not read as a change. Sign-off names none.
proc port_budget {pattern clock budget {extra {}}} {
    if {[info exists ::cfu_reference_pin($clock)]} {
        set outside [list -clock $clock -reference_pin [get_pins $::cfu_reference_pin($clock)]]
    } else {
        set outside [at_mean_arrival $clock]
    }
    set inputs  [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {![llength $inputs] && ![llength $outputs]} { error "port_budget: $pattern matches no port" }
    if {[llength $inputs]} {
        set_input_delay {*}$outside {*}$extra -max $budget $inputs
        set_input_delay {*}$outside {*}$extra -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside {*}$extra -max $budget $outputs
        set_output_delay {*}$outside {*}$extra -min 0 $outputs
    }
}
