rtl/tfm_window_count.sv
rtl/tfm_cordic.sv
rtl/tfm_element_weight.sv
rtl/tfm_geometry.sv
rtl/tfm_term_issue.sv
rtl/tfm_accumulate.sv
rtl/tfm_envelope.sv
rtl/tfm_readout.sv
rtl/tfm_compute.sv
