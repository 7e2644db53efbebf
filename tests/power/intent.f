tests/power/sram_stand_in.sv
tests/power/gating_intent.sv
