{
  "top": "vtx_fitter",
  "files": [
    "rtl/common/vtx_clock_gate.sv",
    "rtl/common/vtx_reset_sync.sv",
    "rtl/common/vtx_secded_dec.sv",
    "rtl/common/vtx_secded_enc.sv",
    "rtl/common/vtx_sram_512x64.sv",
    "rtl/common/vtx_sync.sv",
    "rtl/lane/vtx_booth_tree.sv",
    "rtl/lane/vtx_lane.sv",
    "rtl/lane/vtx_lane_context_file.sv",
    "rtl/lane/vtx_lane_datapath.sv",
    "rtl/lane/vtx_lane_hold.sv",
    "rtl/lane/vtx_lane_input.sv",
    "rtl/lane/vtx_lane_output.sv",
    "rtl/lane/vtx_lane_sequencer.sv",
    "rtl/lane/vtx_lane_store.sv",
    "rtl/lane/vtx_multiplier.sv",
    "rtl/lane/vtx_prefix_adder.sv",
    "rtl/lane/vtx_reciprocal.sv",
    "rtl/top/vtx_cand_input.sv",
    "rtl/top/vtx_cand_queue.sv",
    "rtl/top/vtx_dispatcher.sv",
    "rtl/top/vtx_event_counter.sv",
    "rtl/top/vtx_fit_output.sv",
    "rtl/top/vtx_fitter.sv",
    "rtl/top/vtx_gated_register.sv",
    "rtl/top/vtx_pass_through.sv",
    "rtl/top/vtx_reg_file.sv",
    "rtl/top/vtx_reg_port.sv",
    "rtl/top/vtx_reorder_buffer.sv",
    "rtl/top/vtx_tmr_copy.sv",
    "rtl/top/vtx_tmr_register.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ro",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_sc",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ro_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtx_fitter_tb",
    "files": [
      "tb/vtx_tb_pkg.sv",
      "tb/vtx_tb_pass.sv",
      "tb/vtx_fitter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.cand.hex",
      "tests/cases/workload.fit.hex",
      "tests/cases/workload.cfg.hex",
      "tests/cases/workload.cnt.hex",
      "tests/cases/mixed.cand.hex",
      "tests/cases/mixed.fit.hex",
      "tests/cases/mixed.cfg.hex",
      "tests/cases/mixed.cnt.hex",
      "tests/cases/backpressure.cand.hex",
      "tests/cases/backpressure.fit.hex",
      "tests/cases/backpressure.cfg.hex",
      "tests/cases/backpressure.cnt.hex",
      "tests/cases/errors.cand.hex",
      "tests/cases/errors.fit.hex",
      "tests/cases/errors.cfg.hex",
      "tests/cases/errors.cnt.hex",
      "tests/cases/slopes.cand.hex",
      "tests/cases/slopes.fit.hex",
      "tests/cases/slopes.cfg.hex",
      "tests/cases/slopes.cnt.hex",
      "tests/cases/seeds.cand.hex",
      "tests/cases/seeds.fit.hex",
      "tests/cases/seeds.cfg.hex",
      "tests/cases/seeds.cnt.hex",
      "tests/cases/refine.cand.hex",
      "tests/cases/refine.fit.hex",
      "tests/cases/refine.cfg.hex",
      "tests/cases/refine.cnt.hex",
      "tests/cases/config.cand.hex",
      "tests/cases/config.fit.hex",
      "tests/cases/config.cfg.hex",
      "tests/cases/config.cnt.hex",
      "tests/cases/empty_window.cand.hex",
      "tests/cases/empty_window.fit.hex",
      "tests/cases/empty_window.cfg.hex",
      "tests/cases/empty_window.cnt.hex",
      "tests/cases/retry.cand.hex",
      "tests/cases/retry.fit.hex",
      "tests/cases/retry.cfg.hex",
      "tests/cases/retry.cnt.hex",
      "tests/cases/framing.cand.hex",
      "tests/cases/framing.fit.hex",
      "tests/cases/framing.cfg.hex",
      "tests/cases/framing.cnt.hex",
      "tests/cases/framing_after.cand.hex",
      "tests/cases/framing_after.fit.hex",
      "tests/cases/framing_after.cfg.hex",
      "tests/cases/framing_after.cnt.hex",
      "tests/cases/queue_banks.cand.hex",
      "tests/cases/queue_banks.fit.hex",
      "tests/cases/queue_banks.cfg.hex",
      "tests/cases/queue_banks.cnt.hex",
      "tests/cases/queue_reset.cand.hex",
      "tests/cases/queue_reset.fit.hex",
      "tests/cases/queue_reset.cfg.hex",
      "tests/cases/queue_reset.cnt.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=errors",
      "+test=slopes",
      "+test=seeds",
      "+test=config",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_sc",
      "+test=reset_min",
      "+test=secded"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "vtx_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vtx_fitter/config.mk",
    "sdc": [
      "constraints/vtx_fitter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_latency_cycles",
    "claimed": 1600
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Error Mitigation of Point-to-Point Communication for Fault-Tolerant Computing"
    ]
  }
}
