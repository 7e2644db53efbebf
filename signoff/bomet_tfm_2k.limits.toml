kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["fire"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["img_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Frame limit of the 2,048-pixel image: 16 x (2,150 + 32,768 / lanes) cycles,
# readout included.
[[goal]]
figure = "frame_cycles_margin"
value = "16 * (2150 + 32768 / bench_lanes) - bench_frame_cycles"
min = 0

# Outline within 8.0 mm2, macros included.
[[goal]]
figure = "die_area_um2"
max = 8000000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35

# Power over the workload run, in the functional mode at the typical corner,
# partitions and ADC included.
[power]
mode = "func"
corner = "typ_1p20V_25C"

# The block's power budget in the host chip, as for release 1.4.
[[goal]]
figure = "power_mw"
max = 149.0
