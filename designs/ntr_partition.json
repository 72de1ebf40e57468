{
  "top": "ntr_partition",
  "files": [
    "rtl/common/ntr_pkg.sv",
    "rtl/common/ntr_clock_gate.sv",
    "rtl/common/ntr_context_ram.sv",
    "rtl/common/ntr_descriptor_ram.sv",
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
    "rtl/partition/ntr_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ntr_partition_tb",
    "files": [
      "model/ntr_ref_pkg.sv",
      "tb/ntr_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=onegroup_rate",
      "+test=recirc_more",
      "+test=done_backpressure",
      "+test=descriptor_update",
      "+test=errors",
      "+test=reset",
      "+test=done_rate",
      "+test=mask_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntr_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ntr_partition/config.mk",
    "sdc": [
      "constraints/ntr_partition.func.sdc"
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
