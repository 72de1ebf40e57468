rtl/common/ntr_pkg.sv
rtl/common/ntr_clock_gate.sv
rtl/common/ntr_sync2.sv
rtl/common/ntr_reset_sync.sv
rtl/common/ntr_context_ram.sv
rtl/common/ntr_descriptor_ram.sv
rtl/common/ntr_scoreboard_ram.sv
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
rtl/top/ntr_input_buffer.sv
rtl/top/ntr_exit_stage.sv
rtl/top/ntr_scoreboard.sv
rtl/top/ntr_parser_queue.sv
rtl/top/ntr_admission.sv
rtl/top/ntr_round_robin.sv
rtl/top/ntr_merge_link.sv
rtl/top/ntr_merge_buffer.sv
rtl/top/ntr_issue_merge.sv
rtl/top/ntr_deparser_merge.sv
rtl/top/ntr_config_sequencer.sv
rtl/top/ntr_ring_node.sv
rtl/top/ntr_top.sv
