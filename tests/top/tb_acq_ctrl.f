../../rtl/tfm_pkg.sv
../../rtl/reset_sync.sv
../../rtl/tfm_acq_ctrl.sv
tb_acq_ctrl.sv
