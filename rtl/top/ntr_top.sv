// Avellanedo-NTR top level with four partitions, the exit broadcast, the issue and deparser merges, the scoreboard,
// admission and the configuration ring
module ntr_top
  import ntr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  input  logic                    exit_valid,
  input  logic [PACKET_WIDTH-1:0] exit_data,
  output logic                    exit_ready,

  output logic                    issue_valid,
  output logic [PACKET_WIDTH-1:0] issue_data,
  input  logic                    issue_ready,

  input  logic                    parser_valid,
  input  logic [PACKET_WIDTH-1:0] parser_data,
  output logic                    parser_ready,

  output logic                    deparser_valid,
  output logic [PACKET_WIDTH-1:0] deparser_data,
  input  logic                    deparser_ready,

  input  logic                    ring_in_valid,
  input  logic [63:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [63:0]             ring_out_data,

  input  logic                    scan_en,
  input  logic                    test_mode,
  // chains 16 to 20 exist only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]             scan_out
);

  // resets
  logic       core_reset_n;
  logic       ring_reset_n;
  logic [3:0] partition_reset_n;

  // exit broadcast
  logic [3:0]                 broadcast_valid;
  logic [PACKET_WIDTH-1:0]    broadcast_data;
  logic [6:0]                 held_valid;
  logic [6:0][KEY_WIDTH-1:0]  held_key;
  logic [31:0]                exit_drop_count;

  // partition outputs
  logic [3:0]                   recirc_valid;
  logic [3:0]                   recirc_more;
  logic [3:0][PACKET_WIDTH-1:0] recirc_data;
  logic [3:0]                   recirc_ready;
  logic [3:0]                   done_valid;
  logic [3:0][PACKET_WIDTH-1:0] done_data;
  logic [3:0]                   done_ready;
  logic [3:0]                   done_transfer;
  logic [3:0]                   sb_valid;
  logic [3:0]                   sb_increment;
  logic [3:0][KEY_WIDTH-1:0]    sb_key;

  // configuration
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [11:0]      cfg_address;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;
  logic             hold_broadcast;
  logic             request;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic             answer_error;
  logic [31:0]      answer_rdata;
  logic             core_ready;

  // scoreboard
  logic                 lookup_enable;
  logic [6:0]           lookup_address;
  logic [63:0]          lookup_data;
  logic                 u1_valid;
  logic                 u1_increment;
  logic [KEY_WIDTH-1:0] u1_key;
  logic                 u2_valid;
  logic                 u2_increment;
  logic [KEY_WIDTH-1:0] u2_key;
  logic                 written_valid;
  logic                 written_increment;
  logic [KEY_WIDTH-1:0] written_key;
  logic                 sweep_active;
  logic                 sweep_active_next;

  // admission and merge
  logic                    head_request;
  logic [3:0]              head_partition;
  logic [PACKET_WIDTH-1:0] head_data;
  logic                    parser_grant_next;
  logic [3:0][7:0]         credits;
  logic [8:0]              unit_count;
  logic [3:0]              credit_available;
  logic                    unit_room;

  // reset synchronizers
  ntr_reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  ntr_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // partition reset stage
  always_ff @(posedge clk) begin
    partition_reset_n <= {4{core_reset_n}};
  end

  // exit stage
  ntr_exit_stage u_exit (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .exit_valid      (exit_valid),
    .exit_data       (exit_data),
    .exit_ready      (exit_ready),
    .hold_broadcast  (hold_broadcast),
    .sweep_active    (sweep_active),
    .broadcast_valid (broadcast_valid),
    .broadcast_data  (broadcast_data),
    .held_valid      (held_valid),
    .held_key        (held_key),
    .drop_count      (exit_drop_count)
  );

  // partitions
  ntr_partition u_partition0 (
    .clk          (clk),
    .rst_n        (partition_reset_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .exit_valid   (broadcast_valid[0]),
    .exit_data    (broadcast_data),
    .recirc_valid (recirc_valid[0]),
    .recirc_more  (recirc_more[0]),
    .recirc_data  (recirc_data[0]),
    .recirc_ready (recirc_ready[0]),
    .done_valid   (done_valid[0]),
    .done_data    (done_data[0]),
    .done_ready   (done_ready[0]),
    .sb_valid     (sb_valid[0]),
    .sb_increment (sb_increment[0]),
    .sb_key       (sb_key[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[0])
  );

  ntr_partition u_partition1 (
    .clk          (clk),
    .rst_n        (partition_reset_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .exit_valid   (broadcast_valid[1]),
    .exit_data    (broadcast_data),
    .recirc_valid (recirc_valid[1]),
    .recirc_more  (recirc_more[1]),
    .recirc_data  (recirc_data[1]),
    .recirc_ready (recirc_ready[1]),
    .done_valid   (done_valid[1]),
    .done_data    (done_data[1]),
    .done_ready   (done_ready[1]),
    .sb_valid     (sb_valid[1]),
    .sb_increment (sb_increment[1]),
    .sb_key       (sb_key[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[1])
  );

  ntr_partition u_partition2 (
    .clk          (clk),
    .rst_n        (partition_reset_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .exit_valid   (broadcast_valid[2]),
    .exit_data    (broadcast_data),
    .recirc_valid (recirc_valid[2]),
    .recirc_more  (recirc_more[2]),
    .recirc_data  (recirc_data[2]),
    .recirc_ready (recirc_ready[2]),
    .done_valid   (done_valid[2]),
    .done_data    (done_data[2]),
    .done_ready   (done_ready[2]),
    .sb_valid     (sb_valid[2]),
    .sb_increment (sb_increment[2]),
    .sb_key       (sb_key[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[2])
  );

  ntr_partition u_partition3 (
    .clk          (clk),
    .rst_n        (partition_reset_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .exit_valid   (broadcast_valid[3]),
    .exit_data    (broadcast_data),
    .recirc_valid (recirc_valid[3]),
    .recirc_more  (recirc_more[3]),
    .recirc_data  (recirc_data[3]),
    .recirc_ready (recirc_ready[3]),
    .done_valid   (done_valid[3]),
    .done_data    (done_data[3]),
    .done_ready   (done_ready[3]),
    .sb_valid     (sb_valid[3]),
    .sb_increment (sb_increment[3]),
    .sb_key       (sb_key[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[3])
  );

  // scan chains of the top and the ring are stitched after synthesis
  assign scan_out[20:16] = '0;

  // scoreboard
  ntr_scoreboard u_scoreboard (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .sb_valid          (sb_valid),
    .sb_increment      (sb_increment),
    .sb_key            (sb_key),
    .lookup_enable     (lookup_enable),
    .lookup_address    (lookup_address),
    .lookup_data       (lookup_data),
    .u1_valid          (u1_valid),
    .u1_increment      (u1_increment),
    .u1_key            (u1_key),
    .u2_valid          (u2_valid),
    .u2_increment      (u2_increment),
    .u2_key            (u2_key),
    .written_valid     (written_valid),
    .written_increment (written_increment),
    .written_key       (written_key),
    .sweep_active      (sweep_active),
    .sweep_active_next (sweep_active_next)
  );

  // parser queue
  ntr_parser_queue u_parser (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .parser_valid      (parser_valid),
    .parser_data       (parser_data),
    .parser_ready      (parser_ready),
    .sweep_active_next (sweep_active_next),
    .lookup_enable     (lookup_enable),
    .lookup_address    (lookup_address),
    .lookup_data       (lookup_data),
    .u1_valid          (u1_valid),
    .u1_increment      (u1_increment),
    .u1_key            (u1_key),
    .u2_valid          (u2_valid),
    .u2_increment      (u2_increment),
    .u2_key            (u2_key),
    .written_valid     (written_valid),
    .written_increment (written_increment),
    .written_key       (written_key),
    .held_valid        (held_valid),
    .held_key          (held_key),
    .credit_available  (credit_available),
    .unit_room         (unit_room),
    .head_request      (head_request),
    .head_partition    (head_partition),
    .grant_next        (parser_grant_next),
    .head_data         (head_data)
  );

  // admission
  ntr_admission u_admission (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .charge           (parser_grant_next),
    .charge_partition (head_partition),
    .release_credit   (done_transfer),
    .credits          (credits),
    .unit_count       (unit_count),
    .credit_available (credit_available),
    .unit_room        (unit_room)
  );

  // issue merge
  ntr_issue_merge u_issue (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .parser_request    (head_request),
    .parser_data       (head_data),
    .parser_grant_next (parser_grant_next),
    .recirc_valid      (recirc_valid),
    .recirc_more       (recirc_more),
    .recirc_data       (recirc_data),
    .recirc_ready      (recirc_ready),
    .issue_valid       (issue_valid),
    .issue_data        (issue_data),
    .issue_ready       (issue_ready)
  );

  // deparser merge
  ntr_deparser_merge u_deparser (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .done_valid     (done_valid),
    .done_data      (done_data),
    .done_ready     (done_ready),
    .done_transfer  (done_transfer),
    .deparser_valid (deparser_valid),
    .deparser_data  (deparser_data),
    .deparser_ready (deparser_ready)
  );

  // configuration
  ntr_config_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .core_ready      (core_ready),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .hold_broadcast  (hold_broadcast),
    .sweep_active    (sweep_active),
    .exit_drop_count (exit_drop_count),
    .unit_count      (unit_count),
    .credits         (credits)
  );

  ntr_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .core_ready      (core_ready)
  );

endmodule
