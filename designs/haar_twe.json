{
  "top": "haar_twe",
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
    "rtl/shard/twe_wheel_heads.sv",
    "rtl/top/haar_twe.sv",
    "rtl/top/twe_config.sv",
    "rtl/top/twe_delete_merge.sv",
    "rtl/top/twe_dispatch.sv",
    "rtl/top/twe_ingress.sv",
    "rtl/top/twe_reset_ctrl.sv",
    "rtl/top/twe_tick_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tb_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "haar_twe_tb",
    "files": [
      "tb/twe_tb_pkg.sv",
      "tb/haar_twe_tb.sv"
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
      "+test=credits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/twe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_64x21",
    "twe_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/haar_twe/config.mk",
    "sdc": [
      "constraints/haar_twe.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
