# CLOCKS
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axil_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset ports drive the flops directly, past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chains 0 to 6 shift on core_clk and chain 7 on axil_clk.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.50 * $shift_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# OTHER CORE PORTS
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max [expr {0.45 * $shift_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.45 * $shift_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXIL PORTS
set outside [at_mean_arrival axil_clk]
set_input_delay {*}$outside -max [expr {0.50 * $shift_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# RESETS
# The tester holds both resets released during shift. They reach every flop's reset pin
# through the synchronizers' bypass, so each gets an input delay on its own clock and a
# bound that keeps its wires short.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] -from [get_ports {core_rst_n axil_rst_n}]
# Reset changes are static during shift and have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]
