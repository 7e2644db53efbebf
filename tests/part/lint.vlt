`verilator_config

// PDK MODELS
lint_off -file "*/libs.ref/*"

// PACKAGE
// The package also serves the top level, so the partition leaves some of it unused.
lint_off -rule UNUSEDPARAM -file "*/tfm_pkg.sv"

// SCAN INPUTS
// The chains are stitched after synthesis, so scan_in has no load in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfm_part.sv" -match "*scan_in*"

// SHIFTED PRODUCTS
// The formulas drop the low bits of these sums and products.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfm_filter_band.sv" -match "*turn_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfm_lane.sv" -match "*full_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfm_term_pipe.sv" -match "*weight_product*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfm_term_pipe.sv" -match "*delay_sum*"

// LANE COUNTS
// Where LANES divides 16 no window spans two pixels or ends short, and elsewhere only the last
// terms of a pixel are kept, so parts of the read words and the last-window flags have no load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfm_term_pipe.sv" -match "*read_word*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfm_lane.sv" -match "*window_last*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfm_band_sum.sv" -match "*sum_last*"

// ASSERTIONS
// Their disable clause reads rst_n as a plain signal.
lint_off -rule SYNCASYNCNET -file "*rtl/tfm_part.sv" -match "*rst_n*"
