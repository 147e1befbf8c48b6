{
  "top": "pawpaw_fdm",
  "files": [
    "rtl/fdm_pkg.sv",
    "rtl/fdm_sync.sv",
    "rtl/fdm_reset_sync.sv",
    "rtl/fdm_clock_gate.sv",
    "rtl/fdm_sram_128x64.sv",
    "rtl/fdm_sram_64x64.sv",
    "rtl/fdm_credit.sv",
    "rtl/fdm_hdr_fifo.sv",
    "rtl/fdm_out_buffer.sv",
    "rtl/fdm_ingress.sv",
    "rtl/fdm_decode.sv",
    "rtl/fdm_reasm.sv",
    "rtl/fdm_egress.sv",
    "rtl/fdm_flush_handshake.sv",
    "rtl/fdm_queue_write.sv",
    "rtl/fdm_queue_read.sv",
    "rtl/fdm_queue.sv",
    "rtl/fdm_regs.sv",
    "rtl/fdm_reg_bank.sv",
    "rtl/pawpaw_fdm.sv"
  ],
  "inc": [],
  "defines": [],
  "clocks": [
    {"port": "lclk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "mclk0", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mclk1", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "lclk_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mclk0_rst_n", "active": "low", "sync": false},
    {"port": "mclk1_rst_n", "active": "low", "sync": false},
    {"port": "fclk_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pawpaw_fdm_tb",
    "files": ["tb/fdm_ref_model.sv", "tb/pawpaw_fdm_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_lclk",
      "+test=reset_mclk",
      "+test=reset_fclk",
      "+test=straddle",
      "+test=collide",
      "+test=backpressure",
      "+test=registers",
      "+test=malformed",
      "+test=latency",
      "+test=powerup_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fdm_ref_model.sv",
  "macros": [
    {"name": "fakeregfile_128x64", "model": "rtl/macros/fakeregfile_128x64.v"},
    {"name": "fakeregfile_64x64", "model": "rtl/macros/fakeregfile_64x64.v"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/pawpaw_fdm.func.sdc"]
  },
  "goal": {"figure": "bench_lclk_per_flit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
