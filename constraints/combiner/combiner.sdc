# Top-level constraints, shared by both modes

source /opt/signoff/sdc.tcl

# Clocks: cfg_clk is clk divided by two outside, rising edges aligned, so the
# two are timed together
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test controls in each mode: both low in func, both high in shift
set_case_analysis $scan_state [get_ports scan_en]
set_case_analysis $scan_state [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports scan_out]
set_load 0.050 [get_ports {phase_valid phase_data}]
set_load 0.020 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]

set core [at_mean_arrival core_clk]
set config [at_mean_arrival cfg_clk]

# ADC streams
set adc_ports [get_ports {adc0_data adc0_start adc1_data adc1_start adc2_data adc2_start adc3_data adc3_start}]
set_input_delay {*}$core -max 3.5 $adc_ports
set_input_delay {*}$core -min 0.0 $adc_ports

# Phase stream
set_output_delay {*}$core -max 5.0 [get_ports {phase_valid phase_data}]
set_output_delay {*}$core -min 0.0 [get_ports {phase_valid phase_data}]

# AXI4-Lite: 45% of the configuration period each way, 9.0 ns of 20 ns. A
# speed grade sets its own budget before it sources this file.
if {![info exists axi_budget_ns]} {
    set axi_budget_ns 9.0
}
set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$config -max $axi_budget_ns $axi_inputs
set_input_delay {*}$config -min 0.0 $axi_inputs
set_output_delay {*}$config -max $axi_budget_ns $axi_outputs
set_output_delay {*}$config -min 0.0 $axi_outputs

# Resets
# Both resets assert asynchronously and are synchronized inside. Bound each
# path from them to one core cycle of the mode instead of timing it to a
# clock. In scan shift the synchronizers are bypassed, so the bound also
# covers the path through the bypass to the AXI4-Lite ready outputs, which
# then keeps the output budget inside the 40 ns cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n cfg_rst_n}]
# The same two inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Scan chains
# 4.0 ns in and out: the tester's pins reach the top through the pad ring
set_input_delay {*}$core -max 4.0 [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 4.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
