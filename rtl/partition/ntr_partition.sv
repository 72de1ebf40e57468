// Avellanedo-NTR partition: resolves the next table of the packets of one port group.
// A packet from the exit bus takes a free slot, leaves its context in the context store and runs through
// the pipeline p0 to p3, which decides whether it recirculates or is done. Its slot then waits in the
// matching queue until the shared read port moves the packet into the recirculation or done buffer.
module ntr_partition #(
  parameter  int SLOTS      = ntr_pkg::SLOTS,
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int COUNT_BITS = $clog2(SLOTS + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         exit_valid,
  input  logic [575:0] exit_data,

  output logic         recirc_valid,
  output logic         recirc_more,
  output logic [575:0] recirc_data,
  input  logic         recirc_ready,

  output logic         done_valid,
  output logic [575:0] done_data,
  input  logic         done_ready,

  output logic         sb_valid,
  output logic         sb_increment,
  output logic [9:0]   sb_key,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_address,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_in = scan_in;
  assign scan_out = 4'b0000;

  // free slots
  logic                  arrival_take;
  logic [SLOT_BITS-1:0]  free_slot;
  logic [COUNT_BITS-1:0] free_count;
  logic                  read_valid;
  logic                  read_fast;
  logic [SLOT_BITS-1:0]  read_slot;

  assign arrival_take = exit_valid;

  ntr_slot_free_list #(
    .SLOTS (SLOTS)
  ) u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (arrival_take),
    .free_slot   (free_slot),
    .freed_valid (read_valid),
    .freed_slot  (read_slot),
    .free_count  (free_count)
  );

  // packet pipeline
  logic                 context_write;
  logic [SLOT_BITS-1:0] context_slot;
  logic [511:0]         context_write_data;
  logic                 descriptor_read;
  logic [5:0]           descriptor_packet_table;
  logic [255:0]         descriptor_data;
  logic                 resolved_valid;
  logic                 resolved_recirculate;
  logic                 resolved_error;
  logic [SLOT_BITS-1:0] resolved_slot;
  logic [63:0]          resolved_record;
  logic [63:0]          held_record;

  ntr_packet_pipeline #(
    .SLOTS (SLOTS)
  ) u_pipeline (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .exit_valid           (exit_valid),
    .exit_data            (exit_data),
    .free_slot            (free_slot),
    .context_write        (context_write),
    .context_slot         (context_slot),
    .context_data         (context_write_data),
    .descriptor_read      (descriptor_read),
    .descriptor_table     (descriptor_packet_table),
    .descriptor_data      (descriptor_data),
    .resolved_valid       (resolved_valid),
    .resolved_recirculate (resolved_recirculate),
    .resolved_error       (resolved_error),
    .resolved_slot        (resolved_slot),
    .resolved_record      (resolved_record),
    .held_record          (held_record),
    .sb_valid             (sb_valid),
    .sb_increment         (sb_increment),
    .sb_key               (sb_key)
  );

  // configuration
  logic        descriptor_access;
  logic        descriptor_write;
  logic [5:0]  descriptor_config_table;
  logic [2:0]  descriptor_word;
  logic [31:0] descriptor_wdata;

  ntr_partition_config #(
    .SLOTS (SLOTS)
  ) u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .descriptor_access (descriptor_access),
    .descriptor_write  (descriptor_write),
    .descriptor_table  (descriptor_config_table),
    .descriptor_word   (descriptor_word),
    .descriptor_wdata  (descriptor_wdata),
    .descriptor_data   (descriptor_data),
    .error_set         (resolved_valid & resolved_error),
    .free_count        (free_count)
  );

  // descriptor store
  ntr_descriptor_store u_descriptor_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .packet_read   (descriptor_read),
    .packet_table  (descriptor_packet_table),
    .config_access (descriptor_access),
    .config_write  (descriptor_write),
    .config_table  (descriptor_config_table),
    .config_word   (descriptor_word),
    .config_wdata  (descriptor_wdata),
    .read_data     (descriptor_data)
  );

  // slot queues
  logic                 push_valid;
  logic                 recirculate_pop;
  logic                 done_pop;
  logic                 recirculate_waiting;
  logic [SLOT_BITS-1:0] recirculate_head;
  logic                 done_waiting;
  logic [SLOT_BITS-1:0] done_head;

  ntr_slot_queues #(
    .SLOTS (SLOTS)
  ) u_queues (
    .clk                 (clk),
    .rst_n               (rst_n),
    .push_valid          (push_valid),
    .push_recirculate    (resolved_recirculate),
    .push_slot           (resolved_slot),
    .recirculate_pop     (recirculate_pop),
    .done_pop            (done_pop),
    .recirculate_waiting (recirculate_waiting),
    .recirculate_head    (recirculate_head),
    .done_waiting        (done_waiting),
    .done_head           (done_head)
  );

  // read port arbiter
  logic [$clog2(ntr_pkg::RECIRCULATE_PLACES + 1)-1:0] recirculate_count;
  logic                                               recirculate_taken;
  logic [$clog2(ntr_pkg::DONE_PLACES + 1)-1:0]        done_count;
  logic                                               done_taken;
  logic                                               recirculate_load;
  logic                                               done_load;
  logic                                               load_fast;

  ntr_read_arbiter #(
    .SLOTS (SLOTS)
  ) u_arbiter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .resolved_valid       (resolved_valid),
    .resolved_recirculate (resolved_recirculate),
    .resolved_slot        (resolved_slot),
    .recirculate_waiting  (recirculate_waiting),
    .recirculate_head     (recirculate_head),
    .done_waiting         (done_waiting),
    .done_head            (done_head),
    .recirculate_count    (recirculate_count),
    .recirculate_taken    (recirculate_taken),
    .done_count           (done_count),
    .done_taken           (done_taken),
    .read_valid           (read_valid),
    .read_fast            (read_fast),
    .read_slot            (read_slot),
    .recirculate_pop      (recirculate_pop),
    .done_pop             (done_pop),
    .push_valid           (push_valid),
    .recirculate_load     (recirculate_load),
    .done_load            (done_load),
    .load_fast            (load_fast),
    .recirc_more          (recirc_more)
  );

  // context store
  logic [511:0] context_read_data;
  logic [63:0]  record_read_data;

  ntr_context_store #(
    .SLOTS (SLOTS)
  ) u_context_store (
    .clk                (clk),
    .context_write      (context_write),
    .context_write_slot (context_slot),
    .context_write_data (context_write_data),
    .record_write       (resolved_valid),
    .record_write_slot  (resolved_slot),
    .record_write_data  (resolved_record),
    .context_read       (read_valid),
    .record_read        (read_valid & ~read_fast),
    .read_slot          (read_slot),
    .context_read_data  (context_read_data),
    .record_read_data   (record_read_data)
  );

  // returning packet; the fast path takes its pass record from p4
  logic [575:0] returned_packet;

  assign returned_packet = {load_fast ? held_record : record_read_data, context_read_data};

  // output buffers
  ntr_output_buffer #(
    .PLACES (ntr_pkg::RECIRCULATE_PLACES)
  ) u_recirculate_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .load      (recirculate_load),
    .load_data (returned_packet),
    .ready     (recirc_ready),
    .valid     (recirc_valid),
    .data      (recirc_data),
    .count     (recirculate_count),
    .taken     (recirculate_taken)
  );

  ntr_output_buffer #(
    .PLACES (ntr_pkg::DONE_PLACES)
  ) u_done_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .load      (done_load),
    .load_data (returned_packet),
    .ready     (done_ready),
    .valid     (done_valid),
    .data      (done_data),
    .count     (done_count),
    .taken     (done_taken)
  );

  // Assertions judge only once this block's reset has acted. The partition's
  // reset comes through a register at the top, which can read high at the
  // first edge after power-up, before the reset has reached this block.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the top holds packets back for the descriptor store's configuration
  // cycle, and the store's one port is never asked for both
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      no_packet_with_config : assert (!(cfg_valid && exit_valid));
      port_free_for_config : assert (!(descriptor_read && descriptor_access));
    end
  end

endmodule
