# CLOCK
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift holds scan_en high, which selects the chains and opens the lane clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The outside share of each port group, from the budget sheet, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional ports keep their func budgets in this mode.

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

# scan chains
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
