{
  "top": "kdbf_part",
  "files": [
    "rtl/kdbf_clock_gate.sv",
    "rtl/kdbf_sram_512x64.sv",
    "rtl/kdbf_sram_64x64.sv",
    "rtl/kdbf_ct_buffer.sv",
    "rtl/kdbf_coef_store.sv",
    "rtl/kdbf_pc_mult.sv",
    "rtl/kdbf_pc_lane.sv",
    "rtl/kdbf_pc_seq.sv",
    "rtl/kdbf_cq_fifo.sv",
    "rtl/kdbf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kdbf_tb",
    "files": [
      "rtl/kdbf_sync.sv",
      "rtl/kdbf_reset_sync.sv",
      "rtl/kdbf_clock_mux.sv",
      "rtl/slink_phy.sv",
      "rtl/kdbf_lane_rx.sv",
      "rtl/kdbf_deskew.sv",
      "rtl/kdbf_fft_butterfly.sv",
      "rtl/kdbf_fft16.sv",
      "rtl/kdbf_interp_cmac.sv",
      "rtl/kdbf_interp.sv",
      "rtl/kdbf_beam_dist.sv",
      "rtl/kdbf_desc_dec.sv",
      "rtl/kdbf_status_queue.sv",
      "rtl/kdbf_out_merge.sv",
      "rtl/kdbf_phy_ctrl.sv",
      "rtl/kdbf.sv",
      "tb/slink_pkg.sv",
      "tb/kdbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.case"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=pulse_mix",
      "+test=pause",
      "+test=coef_dwell",
      "+test=weights_dwell",
      "+test=overrun",
      "+test=reset_core",
      "+test=link_reset",
      "+test=lock_loss",
      "+test=malformed",
      "+test=unarmed",
      "+test=skew"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kdbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kdbf_part/config.mk",
    "sdc": [
      "constraints/kdbf_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compress_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Area-Power Analysis of FFT Based Digital Beamforming for GEO, MEO, and LEO Scenarios"
    ]
  }
}
