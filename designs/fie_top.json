{
  "top": "fie_top",
  "files": [
    "rtl/fie_pkg.sv",
    "rtl/fie_acc_ctl.sv",
    "rtl/fie_clkgate.sv",
    "rtl/fie_fft_dot.sv",
    "rtl/fie_cmul.sv",
    "rtl/fie_fft_bf.sv",
    "rtl/fie_fft_sdf.sv",
    "rtl/fie_fft_twiddle_rom.sv",
    "rtl/fie_fft_w16_mul.sv",
    "rtl/fie_fft.sv",
    "rtl/fie_fft_sdf_serial.sv",
    "rtl/fie_fft_serial.sv",
    "rtl/fie_part_seq.sv",
    "rtl/fie_pix_packer.sv",
    "rtl/fie_raw_stream.sv",
    "rtl/fie_reorder.sv",
    "rtl/fie_reset_sync.sv",
    "rtl/fie_sram_1p_512x64.sv",
    "rtl/fie_sram_2p_512x32.sv",
    "rtl/fie_booth_mul.sv",
    "rtl/fie_window.sv",
    "rtl/fie_work_agen.sv",
    "rtl/fie_part.sv",
    "rtl/fie_acq_in.sv",
    "rtl/fie_sync2.sv",
    "rtl/fie_async_fifo.sv",
    "rtl/fie_config.sv",
    "rtl/fie_decoder.sv",
    "rtl/fie_crossbar.sv",
    "rtl/fie_fit.sv",
    "rtl/fie_frame_seq.sv",
    "rtl/fie_peak.sv",
    "rtl/fie_shift_lane.sv",
    "rtl/fie_cordic_stage.sv",
    "rtl/fie_whiten.sv",
    "rtl/fie_win_stream.sv",
    "rtl/fie_engine.sv",
    "rtl/fie_out_fifo.sv",
    "rtl/fie_result.sv",
    "rtl/fie_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.81,
      "target_ns": 7.81
    },
    {
      "port": "acq_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "acq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fie_part",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "bench": {
    "top": "fie_top_tb",
    "files": [
      "tb/fie_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=2",
      "+test=config +seed=3",
      "+test=backpressure +seed=4",
      "+test=acq_reset +seed=5",
      "+test=core_reset +seed=6",
      "+test=ref_reset +seed=7",
      "+test=saturation +seed=8",
      "+test=malformed +seed=9",
      "+test=window_max +seed=10",
      "+test=full_fifo +seed=11",
      "+test=band_limited +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fie_model.py",
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fie_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
