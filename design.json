{
  "top": "qe_engine",
  "files": [
    "rtl/qe_pkg.sv",
    "rtl/qe_reset_sync.sv",
    "rtl/qe_sync.sv",
    "rtl/qe_clock_gate.sv",
    "rtl/qe_sram.sv",
    "rtl/qe_regs.sv",
    "rtl/qe_control.sv",
    "rtl/qe_fetch_queue.sv",
    "rtl/qe_fetch.sv",
    "rtl/qe_fifo.sv",
    "rtl/qe_unpack_schedule.sv",
    "rtl/qe_unpack.sv",
    "rtl/qe_lane.sv",
    "rtl/qe_scatter.sv",
    "rtl/qe_bank.sv",
    "rtl/qe_accum.sv",
    "rtl/qe_topk.sv",
    "rtl/qe_bus_pipe.sv",
    "rtl/qe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qe_engine_tb",
    "files": [
      "tb/qe_model_pkg.sv",
      "tb/qe_index_pkg.sv",
      "tb/qe_bench_if.sv",
      "tb/qe_axi_memory_pkg.sv",
      "tb/qe_bench_pkg.sv",
      "tb/qe_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=peak",
      "+test=load",
      "+test=idle",
      "+test=quarter",
      "+test=resets",
      "+test=abort",
      "+test=stream",
      "+test=skip",
      "+test=skiprate",
      "+test=limits",
      "+test=random +seed=1",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/qe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
