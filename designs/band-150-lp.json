{
  "top": "band",
  "files": [
    "rtl/common/bsa_clock_gate.sv",
    "rtl/common/bsa_clock_mux.sv",
    "rtl/common/bsa_sram_256x48.sv",
    "rtl/common/bsa_sram_256x64.sv",
    "rtl/common/bsa_sync2.sv",
    "rtl/band/band.sv",
    "rtl/band/band_capture_fifo.sv",
    "rtl/band/band_edge_sum.sv",
    "rtl/band/band_edges.sv",
    "rtl/band/band_fir.sv",
    "rtl/band/band_gain.sv",
    "rtl/band/band_saturate.sv",
    "rtl/band/band_taps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_b",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cv_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "band_tb",
    "files": [
      "model/bsa_model_pkg.sv",
      "tb/band_tb_pkg.sv",
      "tb/band_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.667",
      "+test=reset_hold +period_ns=6.667",
      "+test=reset_smp +period_ns=6.667",
      "+test=reset_cv +period_ns=6.667",
      "+test=gate +period_ns=6.667",
      "+test=swaps +period_ns=6.667",
      "+test=saturate +period_ns=6.667",
      "+test=phases +period_ns=6.667",
      "+test=symmetric_lanes +period_ns=6.667"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bsa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/band/config_150_lp.mk",
    "sdc": [
      "flow/constraints/band_func_150.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fault-Tolerant Design and Testing of USB2.0 Peripheral Devices IP Core System, Tsinghua Science and Technology 12(S1), 2007, sections 1.3, 1.4 and 2.3"
    ]
  }
}
