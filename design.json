{
  "top": "cupola_ssu",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/keep_buffer.sv",
    "rtl/staging_bank.sv",
    "rtl/index_ram.sv",
    "rtl/tile_write.sv",
    "rtl/index_intake.sv",
    "rtl/descriptor_queue.sv",
    "rtl/address_gen.sv",
    "rtl/write_tracker.sv",
    "rtl/drain.sv",
    "rtl/ack_counter.sv",
    "rtl/apb_regs.sv",
    "rtl/cupola_ssu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cupola_ssu_tb",
    "files": [
      "tb/cupola_ssu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=past_bound +seed=1",
      "+test=latency +seed=1",
      "+test=merge_order +seed=1",
      "+test=line_hazard +seed=1",
      "+test=tile_errors +seed=1",
      "+test=credits_acks +seed=1",
      "+test=slots_full +seed=1",
      "+test=apb_status +seed=1",
      "+test=core_reset +seed=1 +verilator+rand+reset+2",
      "+test=apb_reset +seed=1 +verilator+rand+reset+2",
      "+test=reset_both +seed=1 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssu_model.py",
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
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
