{
  "top": "tfm_part",
  "files": [
    "build/power/tree/rtl/tfm_pkg.sv",
    "build/power/tree/rtl/clock_gate.sv",
    "build/power/tree/rtl/sram_256x64.sv",
    "build/power/tree/rtl/tfm_filter_band.sv",
    "build/power/tree/rtl/tfm_filter_bank.sv",
    "build/power/tree/rtl/tfm_term_pipe.sv",
    "build/power/tree/rtl/tfm_lane.sv",
    "build/power/tree/rtl/tfm_band_sum.sv",
    "build/power/tree/rtl/tfm_part.sv"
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
      "build/power/tree/rtl/reset_sync.sv",
      "build/power/tree/rtl/sram_512x64.sv",
      "build/power/tree/rtl/tfm_regfile.sv",
      "build/power/tree/rtl/tfm_acq_ctrl.sv",
      "build/power/tree/rtl/tfm_adc_capture.sv",
      "build/power/tree/rtl/tfm_sample_dist.sv",
      "build/power/tree/rtl/tfm_cordic.sv",
      "build/power/tree/rtl/tfm_element_weight.sv",
      "build/power/tree/rtl/tfm_geometry.sv",
      "build/power/tree/rtl/tfm_term_issue.sv",
      "build/power/tree/rtl/tfm_window_count.sv",
      "build/power/tree/rtl/tfm_accumulate.sv",
      "build/power/tree/rtl/tfm_envelope.sv",
      "build/power/tree/rtl/tfm_readout.sv",
      "build/power/tree/rtl/tfm_compute.sv",
      "build/power/tree/rtl/bomet_tfm.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "build/power/tree/tb/rxadc16.sv",
      "build/power/tree/tb/bomet_tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/power/tree/tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +cases=build/power/tree/tests/cases",
      "+test=backpressure +seed=11 +cases=build/power/tree/tests/cases",
      "+test=reset_acquire +cases=build/power/tree/tests/cases",
      "+test=reset_compute +cases=build/power/tree/tests/cases",
      "+test=reset_readout +cases=build/power/tree/tests/cases",
      "+test=registers +cases=build/power/tree/tests/cases",
      "+test=early +cases=build/power/tree/tests/cases",
      "+test=gate +cases=build/power/tree/tests/cases",
      "+test=saturate +cases=build/power/tree/tests/cases",
      "+test=geometry +cases=build/power/tree/tests/cases",
      "+test=refuse +cases=build/power/tree/tests/cases",
      "+test=hold +cases=build/power/tree/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/power/tree/model/tfm.py",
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
