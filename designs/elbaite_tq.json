{
  "top": "elbaite_tq",
  "files": [
    "build/eco/src/rtl/tq_pkg.sv",
    "build/eco/src/rtl/tq_clock_mux.sv",
    "build/eco/src/rtl/tq_sync.sv",
    "build/eco/src/rtl/tq_reset_sync.sv",
    "build/eco/src/rtl/tq_sorter_cell.sv",
    "build/eco/src/rtl/tq_sorter.sv",
    "build/eco/src/rtl/tq_shard_skid.sv",
    "build/eco/src/rtl/tq_tracker_tree.sv",
    "build/eco/src/rtl/tq_tracker.sv",
    "build/eco/src/rtl/tq_spill_buffer.sv",
    "build/eco/src/rtl/tq_refill.sv",
    "build/eco/src/rtl/tq_shard.sv",
    "build/eco/src/rtl/tq_steer_queue.sv",
    "build/eco/src/rtl/tq_steer.sv",
    "build/eco/src/rtl/tq_release_port.sv",
    "build/eco/src/rtl/tq_spill_ram.sv",
    "build/eco/src/rtl/tq_time_base.sv",
    "build/eco/src/rtl/tq_ahb_counters.sv",
    "build/eco/src/rtl/tq_ahb_core.sv",
    "build/eco/src/rtl/tq_ahb.sv",
    "build/eco/src/rtl/elbaite_tq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elbaite_tq_tb",
    "files": [
      "build/eco/src/tb/elbaite_tq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full +seed=2",
      "+test=equal +seed=3",
      "+test=window +seed=4",
      "+test=marks +seed=5",
      "+test=resets +seed=6",
      "+test=minreset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ahb +seed=8",
      "+test=review +seed=9",
      "+test=mixed +seed=10",
      "+test=mixed +seed=11 +capture",
      "+test=late,margin +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tq_model.py",
  "macros": [
    "fakeram7_64x256",
    "tq_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/elbaite_tq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_inserts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
