{
  "top": "aligner",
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
    "rtl/band/band_taps.sv",
    "rtl/top/aligner.sv",
    "rtl/top/aligner_adapt.sv",
    "rtl/top/aligner_clocking.sv",
    "rtl/top/aligner_config.sv",
    "rtl/top/aligner_correlator.sv",
    "rtl/top/aligner_crc16.sv",
    "rtl/top/aligner_history.sv",
    "rtl/top/aligner_lms.sv",
    "rtl/top/aligner_pkt_rx.sv",
    "rtl/top/aligner_rc_out.sv",
    "rtl/top/aligner_rc_port.sv",
    "rtl/top/aligner_read_index.sv",
    "rtl/top/aligner_regs.sv",
    "rtl/top/aligner_resp_tx.sv",
    "rtl/top/aligner_tap_fetch.sv",
    "rtl/top/aligner_tap_table.sv",
    "rtl/top/aligner_window.sv"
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
      "model/bsa_model_pkg.sv",
      "tb/aligner_tb_pkg.sv",
      "tb/aligner_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/bsa_model_pkg.sv",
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
