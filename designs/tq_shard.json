{
  "top": "tq_shard",
  "files": [
    "rtl/tq_pkg.sv",
    "rtl/tq_clock_mux.sv",
    "rtl/tq_sorter_cell.sv",
    "rtl/tq_sorter.sv",
    "rtl/tq_shard_skid.sv",
    "rtl/tq_tracker_tree.sv",
    "rtl/tq_tracker.sv",
    "rtl/tq_spill_buffer.sv",
    "rtl/tq_refill.sv",
    "rtl/tq_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "elbaite_tq_tb",
    "files": [
      "rtl/tq_pkg.sv",
      "rtl/tq_sync.sv",
      "rtl/tq_reset_sync.sv",
      "rtl/tq_steer_queue.sv",
      "rtl/tq_steer.sv",
      "rtl/tq_release_port.sv",
      "rtl/tq_spill_ram.sv",
      "rtl/tq_time_base.sv",
      "rtl/tq_ahb_counters.sv",
      "rtl/tq_ahb_core.sv",
      "rtl/tq_ahb.sv",
      "rtl/elbaite_tq.sv",
      "tb/elbaite_tq_tb.sv"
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
      "+test=late +seed=12"
    ],
    "instance": "dut.g_shard[0].u_shard"
  },
  "spec": "doc/specification.rst",
  "model": "model/tq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tq_shard.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
