# CLOCK
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional operation holds scan_en low, which closes the scan muxes and the lane clock gate's test enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The outside share of each port group, from the budget sheet, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples and pixel terms from the top
set term_inputs [get_ports {smp_* pix_*}]
set_input_delay {*}$outside -max 3.2 $term_inputs
set_input_delay {*}$outside -min 0.0 $term_inputs

# band sums to the top
set_output_delay {*}$outside -max 3.2 [get_ports psum_*]
set_output_delay {*}$outside -min 0.0 [get_ports psum_*]

# synchronized reset from the top
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports, idle in this mode
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
