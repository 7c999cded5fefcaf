{
  "top": "txe_tile",
  "files": [
    "rtl/txe_clock_gate.v",
    "rtl/txe_acc.v",
    "rtl/txe_lane.v",
    "rtl/txe_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txe_tb",
    "files": [
      "rtl/txe_sync.v",
      "rtl/txe_reset_sync.v",
      "rtl/txe_lockup.v",
      "rtl/txe_sram.v",
      "rtl/txe_bank.v",
      "rtl/txe_agen.v",
      "rtl/txe_desc.v",
      "rtl/txe_ins.v",
      "rtl/txe_seq.v",
      "rtl/txe_dist.v",
      "rtl/txe_row.v",
      "rtl/txe_rxq.v",
      "rtl/txe_txq.v",
      "rtl/txe_ring.v",
      "rtl/txe_top.v",
      "rtl/macros/fakeram_256x128.v",
      "model/txe_model.sv",
      "tb/txe_tb_pkg.sv",
      "tb/txe_tb_stream.sv",
      "tb/txe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=arith",
      "+test=banks",
      "+test=queues",
      "+test=backtoback",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txe_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txe_tile_func.sdc"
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
