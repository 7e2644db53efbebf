# CLOCK
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# PORTS
set_input_delay -clock clk 0.0 [get_ports {din rst_n}]
set_output_delay -clock clk 0.0 [get_ports dout*]
