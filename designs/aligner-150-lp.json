{
  "top": "aligner",
  "files": [
    "build/src-150-lp/rtl/common/bsa_clock_gate.sv",
    "build/src-150-lp/rtl/common/bsa_clock_mux.sv",
    "build/src-150-lp/rtl/common/bsa_sram_256x48.sv",
    "build/src-150-lp/rtl/common/bsa_sram_256x64.sv",
    "build/src-150-lp/rtl/common/bsa_sync2.sv",
    "build/src-150-lp/rtl/band/band.sv",
    "build/src-150-lp/rtl/band/band_capture_fifo.sv",
    "build/src-150-lp/rtl/band/band_edge_sum.sv",
    "build/src-150-lp/rtl/band/band_edges.sv",
    "build/src-150-lp/rtl/band/band_fir.sv",
    "build/src-150-lp/rtl/band/band_gain.sv",
    "build/src-150-lp/rtl/band/band_saturate.sv",
    "build/src-150-lp/rtl/band/band_taps.sv",
    "build/src-150-lp/rtl/top/aligner.sv",
    "build/src-150-lp/rtl/top/aligner_adapt.sv",
    "build/src-150-lp/rtl/top/aligner_clocking.sv",
    "build/src-150-lp/rtl/top/aligner_config.sv",
    "build/src-150-lp/rtl/top/aligner_correlator.sv",
    "build/src-150-lp/rtl/top/aligner_crc16.sv",
    "build/src-150-lp/rtl/top/aligner_history.sv",
    "build/src-150-lp/rtl/top/aligner_lms.sv",
    "build/src-150-lp/rtl/top/aligner_pkt_rx.sv",
    "build/src-150-lp/rtl/top/aligner_rc_out.sv",
    "build/src-150-lp/rtl/top/aligner_rc_port.sv",
    "build/src-150-lp/rtl/top/aligner_read_index.sv",
    "build/src-150-lp/rtl/top/aligner_regs.sv",
    "build/src-150-lp/rtl/top/aligner_resp_tx.sv",
    "build/src-150-lp/rtl/top/aligner_tap_fetch.sv",
    "build/src-150-lp/rtl/top/aligner_tap_table.sv",
    "build/src-150-lp/rtl/top/aligner_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_b0",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_b1",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_b2",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_b3",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cv0_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cv1_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cv2_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cv3_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aligner_tb",
    "files": [
      "build/src-150-lp/model/bsa_model_pkg.sv",
      "build/src-150-lp/tb/aligner_tb_pkg.sv",
      "build/src-150-lp/tb/aligner_tb.sv"
    ],
    "inc": [
      "build/src-150-lp/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.667",
      "+test=phases +period_ns=6.667",
      "+test=gate +period_ns=6.667",
      "+test=gate_adapt +period_ns=6.667",
      "+test=reset_smp +period_ns=6.667",
      "+test=reset_cv +period_ns=6.667",
      "+test=packets +period_ns=6.667",
      "+test=hold +first=reads +period_ns=6.667",
      "+test=taptable +period_ns=6.667",
      "+test=saturate +period_ns=6.667",
      "+test=seam_lost +first=lms_limits +period_ns=6.667",
      "+test=symmetric_lanes +first=edges +period_ns=6.667"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/src-150-lp/model/bsa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aligner/config_150_lp.mk",
    "sdc": [
      "flow/constraints/aligner_func_150.sdc"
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
