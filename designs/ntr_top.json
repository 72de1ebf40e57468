{
  "top": "ntr_top",
  "files": [
    "rtl/common/ntr_pkg.sv",
    "rtl/common/ntr_clock_gate.sv",
    "rtl/common/ntr_sync2.sv",
    "rtl/common/ntr_reset_sync.sv",
    "rtl/common/ntr_context_ram.sv",
    "rtl/common/ntr_descriptor_ram.sv",
    "rtl/common/ntr_scoreboard_ram.sv",
    "rtl/partition/ntr_field_select.sv",
    "rtl/partition/ntr_unsigned_compare.sv",
    "rtl/partition/ntr_gateway_resolve.sv",
    "rtl/partition/ntr_packet_pipeline.sv",
    "rtl/partition/ntr_slot_free_list.sv",
    "rtl/partition/ntr_slot_queues.sv",
    "rtl/partition/ntr_read_arbiter.sv",
    "rtl/partition/ntr_output_buffer.sv",
    "rtl/partition/ntr_context_store.sv",
    "rtl/partition/ntr_descriptor_store.sv",
    "rtl/partition/ntr_partition_config.sv",
    "rtl/partition/ntr_partition.sv",
    "rtl/top/ntr_input_buffer.sv",
    "rtl/top/ntr_exit_buffer.sv",
    "rtl/top/ntr_exit_stage.sv",
    "rtl/top/ntr_scoreboard.sv",
    "rtl/top/ntr_parser_judge.sv",
    "rtl/top/ntr_parser_queue.sv",
    "rtl/top/ntr_admission.sv",
    "rtl/top/ntr_round_robin.sv",
    "rtl/top/ntr_merge_link.sv",
    "rtl/top/ntr_issue_link.sv",
    "rtl/top/ntr_merge_buffer.sv",
    "rtl/top/ntr_issue_grant.sv",
    "rtl/top/ntr_issue_merge.sv",
    "rtl/top/ntr_deparser_merge.sv",
    "rtl/top/ntr_config_sequencer.sv",
    "rtl/top/ntr_ring_node.sv",
    "rtl/top/ntr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "ntr_top_tb",
    "files": [
      "model/ntr_ref_pkg.sv",
      "tb/ntr_top_scoreboard_pkg.sv",
      "tb/ntr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=samekey",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=onegroup",
      "+test=backtoback",
      "+test=laststall",
      "+test=arbitration"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntr_ref_pkg.sv",
  "macros": [
    "ntr_partition",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ntr_top/config.mk",
    "sdc": [
      "constraints/ntr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
