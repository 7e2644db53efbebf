{
  "top": "tfm_part",
  "files": [
    "build/2k/tree/rtl/tfm_pkg.sv",
    "build/2k/tree/rtl/clock_gate.sv",
    "build/2k/tree/rtl/sram_256x64.sv",
    "build/2k/tree/rtl/tfm_filter_band.sv",
    "build/2k/tree/rtl/tfm_filter_bank.sv",
    "build/2k/tree/rtl/tfm_term_pipe.sv",
    "build/2k/tree/rtl/tfm_lane.sv",
    "build/2k/tree/rtl/tfm_band_sum.sv",
    "build/2k/tree/rtl/tfm_part.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bomet_tfm_tb",
    "files": [
      "build/2k/tree/rtl/reset_sync.sv",
      "build/2k/tree/rtl/sram_1024x64.sv",
      "build/2k/tree/rtl/tfm_regfile.sv",
      "build/2k/tree/rtl/tfm_acq_ctrl.sv",
      "build/2k/tree/rtl/tfm_adc_capture.sv",
      "build/2k/tree/rtl/tfm_sample_dist.sv",
      "build/2k/tree/rtl/tfm_cordic.sv",
      "build/2k/tree/rtl/tfm_element_weight.sv",
      "build/2k/tree/rtl/tfm_geometry.sv",
      "build/2k/tree/rtl/tfm_term_issue.sv",
      "build/2k/tree/rtl/tfm_window_count.sv",
      "build/2k/tree/rtl/tfm_accumulate.sv",
      "build/2k/tree/rtl/tfm_envelope.sv",
      "build/2k/tree/rtl/tfm_readout.sv",
      "build/2k/tree/rtl/tfm_compute.sv",
      "build/2k/tree/rtl/bomet_tfm.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "build/2k/tree/tb/rxadc16.sv",
      "build/2k/tree/tb/bomet_tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/2k/tree/tests/cases/2k"
    ],
    "seconds": 20,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +cases=build/2k/tree/tests/cases/2k",
      "+test=backpressure +seed=11 +cases=build/2k/tree/tests/cases/2k",
      "+test=reset_acquire +cases=build/2k/tree/tests/cases/2k",
      "+test=reset_compute +cases=build/2k/tree/tests/cases/2k",
      "+test=reset_readout +cases=build/2k/tree/tests/cases/2k",
      "+test=registers +cases=build/2k/tree/tests/cases/2k",
      "+test=early +cases=build/2k/tree/tests/cases/2k",
      "+test=gate +cases=build/2k/tree/tests/cases/2k",
      "+test=saturate +cases=build/2k/tree/tests/cases/2k",
      "+test=geometry +cases=build/2k/tree/tests/cases/2k",
      "+test=refuse +cases=build/2k/tree/tests/cases/2k",
      "+test=hold +cases=build/2k/tree/tests/cases/2k"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/2k/tree/model/tfm.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tfm_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
