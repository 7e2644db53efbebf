include = "signoff/bomet_tfm_2k.limits.toml"
design = "designs/bomet_tfm_2k.json"

# Release 1.5: the top of BOMET-TFM-2K, with four 1024x64 image SRAMs on an
# outline of its own. It reads the derivative's partition views.
# A run on a copy of the layouts names their folders: -D layout=FOLDER -D partition=FOLDER.
[vars]
layout = "build/bomet_tfm_2k"
partition = "build/tfm_part_2k"

[files]
synth = "$layout/synth/bomet_tfm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rxadc16"
lef = "views/rxadc16.lef"
lib = { slow_1p08V_125C = "views/rxadc16_slow_1p08V_125C.lib", typ_1p20V_25C = "views/rxadc16_typ_1p20V_25C.lib", fast_1p32V_m40C = "views/rxadc16_fast_1p32V_m40C.lib" }
model = ["tb/rxadc16.sv"]

[[macro]]
name = "tfm_part"
lef = "$partition/abstract/tfm_part_2k.lef"
gds = "$partition/6_final.gds"
lib = { slow_1p08V_125C = "$partition/abstract/tfm_part_2k_slow.lib", typ_1p20V_25C = "$partition/abstract/tfm_part_2k_typ.lib", fast_1p32V_m40C = "$partition/abstract/tfm_part_2k_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bomet_tfm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bomet_tfm_shift.sdc"]

# PORT BUDGETS
# Functional ports keep their func budgets in shift mode, and the scan ports get theirs from the budget sheet.
[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["fire"]
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["img_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.macro_pin]]
name = ["u_img*.u_macro/A_DOUT*"]
reason = "The kit's 1024x64 SRAM views give each read data pin a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, a limit that even the read register's own pin breaks. The read registers sit at these pins, and the pins are held to the constraints' limits."

[[timing.analog_port]]
name = ["ain*"]
reason = "The ADC's analog inputs go straight from the ports to the macro's AIN pins, which have no timing arcs."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and releases through the two-flop reset_sync."

# In shift mode reset_sync holds the synchronized reset inactive, so rst_n reaches only the two synchronizer flops.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "With scan_en high the synchronized reset is held inactive, and the two reset_sync flops are off the chains."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flops for scan flops and stitches the chains; the RTL only declares the ports and ties scan_out low."
