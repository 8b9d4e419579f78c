# =============================================================================
# cfu_g1066_func.sdc : functional mode of the 1066 MHz grade, core_clk at 0.937 ns
# =============================================================================

# The grade keeps release 1.0's clocks, boundary, derates and port budgets in
# picoseconds, since the chip's wires to the neighbours keep their length.
# Only the core clock's period changes.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# core_clk: 1:2 from the LPDDR4X-4266 controller clock of 0.469 ns (0.9377 ns, rounded down).
# apb_clk: 100 MHz, as in release 1.0.
set core_period 937
set apb_period  10000
source [file join [file dirname [info script]] cfu_common.sdc]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# Scan is held off here as in sign-off's functional mode, also when the flow
# reads this file, so that paths which exist only in scan (the raw core
# reset through the reset bypass, scan_mode to the scan_out gates) are
# neither repaired nor counted. Shift paths are timed by cfu_g1066_shift.sdc.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# -----------------------------------------------------------------------------
# core_clk interfaces
# -----------------------------------------------------------------------------

# Doorbell
port_budget db_*  core_clk 500

# AXI4 read
port_budget axi_* core_clk 625

# Sub-request, tag return and context
port_budget sr_*  core_clk 450
port_budget tr_*  core_clk 450
port_budget ctx_* core_clk 450

# Scan chains 0 to 6, scan enable and scan mode: static in this mode, 40% of
# the period.
port_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} core_clk 374.8
port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} core_clk 374.8
port_budget {scan_en scan_mode} core_clk 374.8

# Core reset, 40% of the period as for the static ports; its wire is bounded
# below.
port_budget core_rst_n core_clk 374.8

# -----------------------------------------------------------------------------
# apb_clk interfaces
# -----------------------------------------------------------------------------

# APB, the interrupt and reset, and scan chain 7
port_budget {apb_p* apb_irq apb_rst_n} apb_clk 4000
port_budget {scan_in[7] scan_out[7]} apb_clk 4000

# -----------------------------------------------------------------------------
# Asynchronous paths
# -----------------------------------------------------------------------------

# Each reset port passes a two-flop synchronizer, so only its first stage
# sees the raw edge. Bound the wire to it by one period and drop hold.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
set_false_path -hold -from [get_ports apb_rst_n]

# APB request to the core: the request passes a synchronizer, and the address
# and data stay still while it is up. One core period bounds their skew.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core acknowledge and read data to APB: the acknowledge passes a
# synchronizer and the data words are held behind it. One core period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
