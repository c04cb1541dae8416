# useq, scan shift mode (ps, fF)

set shift_period 10000.0

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan controls
# Shift mode: scan flops take their scan input and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# The tester holds both resets inactive while the chains shift, and case analysis says so. It also
# keeps the two pins out of shift timing, where they have neither a budget nor a bound. Without it
# they would be untimed inputs reaching dec_ready through its AND gate and, past the bypassed
# synchronizers, the registers' synchronous resets.
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]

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

# Port budgets against the mean clock arrival, 40% of the shift period at every port
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]
set budget [expr {0.40 * $shift_period}]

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

# Scan chains 0 to 6 hold core_clk flops, chain 7 the axi_clk flops.
port_budget $core_ref $budget \
    [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
port_budget $axi_ref $budget [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]

# Decode, allocation and back end
port_budget $core_ref $budget \
    [get_ports {dec_valid dec_packet[*] alloc_credit[*] be_flush be_cond[*]}] \
    [get_ports {dec_ready alloc_valid[*] alloc_uop[*]}]

# AXI4-Lite
port_budget $axi_ref $budget \
    [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}] \
    [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
