# Channel partition constraints, shared by both modes

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period $core_period [get_ports clk]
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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports scan_out]
# The links and status flags run up to 3.4 mm to the top level's logic,
# mostly on TopMetal2, with no repeater, and read up to 800 fF extracted
set_load 0.800 [get_ports {link_valid link_first link_gauge link_re link_im status_*}]

set outside [at_mean_arrival core_clk]

# Output budget of the link and the status flags: the core period less
# 3.0 ns kept here for the register and the line driver. A speed grade sets
# its own before it sources this file; scan shift keeps the functional
# mode's figure.
if {![info exists link_output_ns]} {
    set link_output_ns 7.0
}

# Budgets of the ADC stream and the scan chains, which a speed grade may set
# as well
if {![info exists adc_input_ns]} {
    set adc_input_ns 4.5
}
if {![info exists scan_input_ns]} {
    set scan_input_ns 4.0
}
if {![info exists scan_output_ns]} {
    set scan_output_ns 7.0
}

# ADC stream
# 4.5 ns = 3.5 ns at the top-level port + 1.0 ns for 0.6 mm of buffered route in the 40 um channel
set_input_delay {*}$outside -max $adc_input_ns [get_ports {adc_data adc_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data adc_start}]

# Link to the top level
# 4.0 ns = 3.0 ns from the top-level register to its pin + 1.0 ns of TopMetal2 across the partitions
set_input_delay {*}$outside -max 4.0 [get_ports link_ready]
set_input_delay {*}$outside -min 0.0 [get_ports link_ready]
# 7.0 ns = 10 ns less 3.0 ns kept here for the register and the line driver
set_output_delay {*}$outside -max $link_output_ns [get_ports {link_valid link_first link_gauge link_re link_im}]
set_output_delay {*}$outside -min 0.0 [get_ports {link_valid link_first link_gauge link_re link_im}]

# Configuration and status
# 4.0 ns, as the link: cfg_clk edges coincide with core_clk edges, so the register at the top launches on one
set_input_delay {*}$outside -max 4.0 [get_ports {cfg_enable cfg_avg_shift}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_enable cfg_avg_shift}]
# 7.0 ns, as the link
set_output_delay {*}$outside -max $link_output_ns [get_ports status_*]
set_output_delay {*}$outside -min 0.0 [get_ports status_*]

# Reset, synchronized at the top level
# 4.0 ns, as the link: the last synchronizer stage at the top drives it
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chains
# 4.0 ns in and 7.0 ns out, as the link: chains join neighbouring partitions over the same routes
set_input_delay {*}$outside -max $scan_input_ns [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_output_ns [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
