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
# Scan shift holds scan_en high, which selects the chains, opens the clock gates and holds the synchronized reset inactive.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Counted from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
# The flat timing check's netlist holds the partitions' registers too, so that
# check names the register that the top's own registers give.
if {[info exists ::port_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

# Functional ports keep their func budgets in this mode.

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 3.6 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 3.6 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# firing strobe
set_input_delay {*}$outside -max 3.2 [get_ports fire]
set_input_delay {*}$outside -min 0.0 [get_ports fire]

# image stream
set image_outputs [get_ports {img_valid img_last img_data*}]
set_output_delay {*}$outside -max 4.0 $image_outputs
set_output_delay {*}$outside -min 0.0 $image_outputs
set_input_delay {*}$outside -max 4.0 [get_ports img_ready]
set_input_delay {*}$outside -min 0.0 [get_ports img_ready]

# scan chains, at the tester's budget
set_input_delay {*}$outside -max 8.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous and reaches only the two reset_sync flops, whose second stage releases the logic.
# Its assertion is bounded to 4 ns from the port, and hold is not checked because the release is synchronized.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
