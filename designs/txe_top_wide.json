{
  "top": "txe_top",
  "files": [
    "rtl/txe_clock_gate.v",
    "rtl/txe_sync.v",
    "rtl/txe_reset_sync.v",
    "rtl/txe_lockup.v",
    "rtl/txe_acc.v",
    "rtl/txe_lane.v",
    "rtl/txe_tile.v",
    "rtl/wide/txe_sram.v",
    "rtl/wide/txe_bank.v",
    "rtl/txe_agen.v",
    "rtl/txe_desc.v",
    "rtl/txe_ins.v",
    "rtl/txe_seq.v",
    "rtl/txe_dist.v",
    "rtl/txe_row.v",
    "rtl/txe_rxq.v",
    "build/eco1_credit_clamp/rtl/txe_txq.v",
    "rtl/txe_ring.v",
    "rtl/txe_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txe_tb",
    "files": [
      "rtl/macros/fakeram7_256x256.v",
      "build/wide_memory/model/txe_model.sv",
      "build/wide_memory/tb/txe_tb_pkg.sv",
      "build/wide_memory/tb/txe_tb_stream.sv",
      "build/wide_memory/tb/txe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ops,ring_data,memory",
      "+test=arith",
      "+test=banks,saturation",
      "+test=queues,shared_channel,full_pop,both_queues,excess_credit",
      "+test=backtoback",
      "+test=reset_core,reset_rows",
      "+test=reset_ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=interlock,order,reset_map,reset_async,reset_load"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/wide_memory/model/txe_model.sv",
  "macros": [
    "fakeram7_256x256",
    "txe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txe_top_wide_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
