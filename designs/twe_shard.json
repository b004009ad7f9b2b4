{
  "top": "twe_shard",
  "files": [
    "rtl/common/twe_pkg.sv",
    "rtl/common/twe_clock_gate.sv",
    "rtl/common/twe_reset_sync.sv",
    "rtl/common/twe_sync_bits.sv",
    "rtl/shard/twe_shard_pkg.sv",
    "rtl/shard/twe_bucket_store.sv",
    "rtl/shard/twe_cmd_queue.sv",
    "rtl/shard/twe_coarse_heads.sv",
    "rtl/shard/twe_expiry_popper.sv",
    "rtl/shard/twe_fine_heads.sv",
    "rtl/shard/twe_hazard_tracker.sv",
    "rtl/shard/twe_link_pipe.sv",
    "rtl/shard/twe_node_store.sv",
    "rtl/shard/twe_shard.sv",
    "rtl/shard/twe_wheel_heads.sv"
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
    "top": "twe_shard_tb",
    "files": [
      "tb/twe_shard_tb_pkg.sv",
      "tb/twe_shard_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shard",
      "+test=burst",
      "+test=backpressure",
      "+test=resets",
      "+test=hazards",
      "+test=wheel",
      "+test=config",
      "+test=bank",
      "+test=tracker",
      "+test=twins",
      "+test=occupancy"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/twe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/twe_shard/config.mk",
    "sdc": [
      "constraints/twe_shard.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
