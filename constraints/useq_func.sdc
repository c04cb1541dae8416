# useq, functional mode (ps, fF)

if {![info exists ::core_period]} {
    set ::core_period 1111.1
}
set core_period $::core_period
set axi_period [expr {2 * $core_period}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
# The AXI clock is half the core clock and edge-aligned with it, so both waveforms start at 0.
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan controls
# Functional mode holds scan shift and the synchronizer bypass off. The layout flow sets
# scan_controls_free so that its repairs also see the shift and bypass paths.
if {![info exists ::scan_controls_free]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram7 has a typical view only, so its arcs get 10% both ways at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

proc port_budget {reference delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -min 0 $inputs
        set_input_delay {*}$reference -max $delay $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -min 0 $outputs
        set_output_delay {*}$reference -max $delay $outputs
    }
}

# Decode, west edge
port_budget $core_ref [expr {0.40 * $core_period}] \
    [get_ports {dec_valid dec_packet[*]}] [get_ports dec_ready]

# Allocation, east edge
port_budget $core_ref [expr {0.45 * $core_period}] \
    [get_ports {alloc_credit[*]}] [get_ports {alloc_valid[*] alloc_uop[*]}]

# Back end, south edge
port_budget $core_ref [expr {0.55 * $core_period}] \
    [get_ports {be_flush be_cond[*]}] {}

# AXI4-Lite, south edge
port_budget $axi_ref [expr {0.50 * $axi_period}] \
    [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}] \
    [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Scan, north edge
# Chain 7 holds the axi_clk flops, so its ports are timed against that clock, as in shift mode.
# The layout flow repairs shift-path hold from these lines.
port_budget $core_ref [expr {0.50 * $core_period}] \
    [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
port_budget $axi_ref [expr {0.50 * $axi_period}] [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]

# Resets
# Both resets assert asynchronously and are released through their synchronizers. No input delay
# is set on the two pins. Every path from them is bounded by one core period instead, so that the
# bound follows the period into the ECO. The bound covers the cycle in which a reset asserts:
# - core_rst_n to dec_ready through the AND gate after dec_ready's register: the output falls
#   within the cycle, so that the decoders see it low at the next core_clk edge and no macro-op
#   is handed over as the reset asserts. The AXI ready and valid outputs are plain registers and
#   have no such path.
# - core_rst_n through the asynchronous clears of u_core_reset to the first register of the core
#   reset order (u_core_order). The core logic takes its reset later from that order's second
#   register, on core_clk paths.
# - axi_rst_n through the asynchronous clears of u_axi_reset to the synchronous reset inputs of
#   the AXI-domain registers and to the first stage of u_axi_reset_in_core: every AXI-domain
#   register takes the reset at the same edge.
# - both pins through the synchronizers' scan-mode bypass, which functional mode holds off; the
#   layout flow leaves scan_mode free and so keeps these paths inside the bound too.
# The timer follows a clear pin to its flop's output only with preset and clear arcs enabled.
set ::sta_preset_clear_arcs_enabled 1
# The layout flow sets reset_bound to the base period (flow/Makefile.inc).
if {![info exists ::reset_bound]} {
    set ::reset_bound $core_period
}
set_max_delay $::reset_bound -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# Release is synchronized inside, so the reset pins carry no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
