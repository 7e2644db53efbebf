current_design bomet_tfm
create_clock -name clk -period 8.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 3.6000 -clock [get_clocks {clk}] -max [get_ports {reg_reqq}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
