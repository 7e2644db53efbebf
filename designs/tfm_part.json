{
  "top": "tfm_part",
  "files": [
    "rtl/tfm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/tfm_filter_band.sv",
    "rtl/tfm_filter_bank.sv",
    "rtl/tfm_term_pipe.sv",
    "rtl/tfm_lane.sv",
    "rtl/tfm_band_sum.sv",
    "rtl/tfm_part.sv"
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
      "rtl/reset_sync.sv",
      "rtl/sram_512x64.sv",
      "rtl/tfm_regfile.sv",
      "rtl/tfm_acq_ctrl.sv",
      "rtl/tfm_adc_capture.sv",
      "rtl/tfm_sample_dist.sv",
      "rtl/tfm_cordic.sv",
      "rtl/tfm_element_weight.sv",
      "rtl/tfm_geometry.sv",
      "rtl/tfm_term_issue.sv",
      "rtl/tfm_window_count.sv",
      "rtl/tfm_accumulate.sv",
      "rtl/tfm_envelope.sv",
      "rtl/tfm_readout.sv",
      "rtl/tfm_compute.sv",
      "rtl/bomet_tfm.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "tb/rxadc16.sv",
      "tb/bomet_tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=11",
      "+test=reset_acquire",
      "+test=reset_compute",
      "+test=reset_readout",
      "+test=registers",
      "+test=early",
      "+test=gate",
      "+test=saturate",
      "+test=geometry",
      "+test=stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tfm.py",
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
