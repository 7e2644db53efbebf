include = "signoff/tfm_part_2k.limits.toml"
design = "designs/tfm_part_2k.json"

# Release 1.5: the partition of BOMET-TFM-2K, release 1.4's with the
# derivative's window count, synthesized and laid out anew three rows taller.
# A run on a copy of the layout names its folder: -D layout=FOLDER.
[vars]
layout = "build/tfm_part_2k"

[files]
synth = "$layout/synth/tfm_part.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's own macros, for the top's bench that tests the partition where it stands.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "rxadc16"
lef = "views/rxadc16.lef"
lib = { slow_1p08V_125C = "views/rxadc16_slow_1p08V_125C.lib", typ_1p20V_25C = "views/rxadc16_typ_1p20V_25C.lib", fast_1p32V_m40C = "views/rxadc16_fast_1p32V_m40C.lib" }
model = ["tb/rxadc16.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tfm_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfm_part_shift.sdc"]

# PORT BUDGETS
# The outside share of each port group, from the budget sheet. Functional ports keep theirs in shift mode.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["smp_*", "pix_*"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["psum_*"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flops for scan flops and stitches the chains; the RTL only declares the ports and ties scan_out low."
