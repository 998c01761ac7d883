{
  "top": "cluster_hub",
  "files": [
    "rtl/hub_pkg.sv",
    "rtl/axi_master.sv",
    "rtl/bus_merge.sv",
    "rtl/bus_pick.sv",
    "rtl/bus_queue.sv",
    "rtl/cluster_hub.sv",
    "rtl/core_port.sv",
    "rtl/hub_clock_gate.sv",
    "rtl/hub_regfile_128x64.sv",
    "rtl/hub_regfile_32x46.sv",
    "rtl/hub_reset_stage.sv",
    "rtl/hub_reset_sync.sv",
    "rtl/hub_sram_256x34.sv",
    "rtl/hub_sync_2ff.sv",
    "rtl/lane_arbiter.sv",
    "rtl/mgmt_counter.sv",
    "rtl/mgmt_events.sv",
    "rtl/mgmt_link_in.sv",
    "rtl/mgmt_link_out.sv",
    "rtl/mgmt_popcount.sv",
    "rtl/mgmt_unit.sv",
    "rtl/operand_bus.sv",
    "rtl/stream_buffer.sv",
    "rtl/stream_burst.sv",
    "rtl/stream_delivery.sv",
    "rtl/stream_engine.sv",
    "rtl/stream_gather_group.sv",
    "rtl/stream_round_robin.sv",
    "rtl/stream_unit.sv",
    "rtl/sync_gather.sv",
    "rtl/sync_gather_group.sv",
    "rtl/sync_manager.sv",
    "rtl/sync_object_table.sv",
    "rtl/sync_pipeline.sv",
    "rtl/sync_release_walker.sv",
    "rtl/sync_wait_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "mem_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_hub_tb",
    "files": [
      "tb/hub_reference_model.sv",
      "tb/core_model.sv",
      "tb/mgmt_model.sv",
      "tb/axi_memory_model.sv",
      "tb/cluster_hub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bus_rules",
      "+test=sync",
      "+test=stream",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=management",
      "+test=stream_reset_decode",
      "+test=stream_stale_words",
      "+test=stream_stale_stop",
      "+test=stream_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hub_reference_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cluster_hub_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
