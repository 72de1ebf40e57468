rtl/common/ntr_pkg.sv
rtl/common/ntr_clock_gate.sv
rtl/common/ntr_context_ram.sv
rtl/common/ntr_descriptor_ram.sv
rtl/partition/ntr_field_select.sv
rtl/partition/ntr_unsigned_compare.sv
rtl/partition/ntr_gateway_resolve.sv
rtl/partition/ntr_packet_pipeline.sv
rtl/partition/ntr_slot_free_list.sv
rtl/partition/ntr_slot_queues.sv
rtl/partition/ntr_read_arbiter.sv
rtl/partition/ntr_output_buffer.sv
rtl/partition/ntr_context_store.sv
rtl/partition/ntr_descriptor_store.sv
rtl/partition/ntr_partition_config.sv
rtl/partition/ntr_partition.sv
