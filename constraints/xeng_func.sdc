# CLOCKS
# The ECO reuses this file with CORE_PERIOD=7.27.
if {![info exists core_period]} {
    set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.58}]
}
set axil_period [expr {2 * $core_period}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $axil_period}] [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axil_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: no shift, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the flops, not the reset ports.
set_case_analysis 0 [get_ports scan_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# INGEST (s_axis, core_clk)
set outside [at_mean_arrival core_clk]
set ingest_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# VISIBILITY OUTPUT (m_axis, core_clk)
set visibility_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $visibility_outputs
set_output_delay {*}$outside -min 0 $visibility_outputs
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# SCAN PORTS OF CHAINS 0 TO 6 (core_clk)
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# AXI4-LITE (s_axil, axil_clk)
set outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$outside -max [expr {0.40 * $axil_period}] $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max [expr {0.40 * $axil_period}] $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# SCAN PORTS OF CHAIN 7 (axil_clk)
set_input_delay {*}$outside -max [expr {0.50 * $axil_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [expr {0.50 * $axil_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# The resets are asserted asynchronously and reach only the reset synchronizers, whose
# first stage may go metastable. Each gets an input delay on its own clock, so that
# check_setup sees its paths, and a bound that keeps its wires short.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports {core_rst_n axil_rst_n}]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]
