../../rtl/tfm_pkg.sv
../../rtl/reset_sync.sv
../../rtl/tfm_regfile.sv
tb_regfile.sv
