// The parser queue is a two-packet input buffer feeding four entries that carry their own hazard counts.
// The packets stay here, beside the parser pins and the scoreboard, while their judgement (u_judge) stands in the
// grant region beside the issue buffer. Each side forms the queue's write condition from the same registers, so no
// signal crosses between them twice in one cycle. The head leaves through a one-hot merge select registered here
// from the grant being decided, which drives the entries' AND-OR and starts the issue merge's west chain.
module ntr_parser_queue
  import ntr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic                      parser_valid,
  input  logic [PACKET_WIDTH-1:0]   parser_data,
  output logic                      parser_ready,
  input  logic                      sweep_active_next,

  output logic                      lookup_enable,
  output logic [6:0]                lookup_address,
  input  logic [63:0]               lookup_data,

  input  logic                      u1_valid,
  input  logic                      u1_increment,
  input  logic [KEY_WIDTH-1:0]      u1_key,
  input  logic                      u2_valid,
  input  logic                      u2_increment,
  input  logic [KEY_WIDTH-1:0]      u2_key,
  input  logic                      written_valid,
  input  logic                      written_increment,
  input  logic [KEY_WIDTH-1:0]      written_key,

  input  logic [6:0]                held_valid,
  input  logic [6:0][KEY_WIDTH-1:0] held_key,
  input  logic [3:0]                credit_available,
  input  logic                      unit_room,

  output logic                      head_request,
  output logic [3:0]                head_partition,
  input  logic                      grant_next,
  output logic [PACKET_WIDTH-1:0]   head_data
);

  logic                         buffer_valid;
  logic [PACKET_WIDTH-1:0]      buffer_data;
  logic                         move;
  logic [1:0]                   tail;
  logic [3:0]                   entry_valid;
  logic [3:0][PACKET_WIDTH-1:0] entry_data;
  logic [3:0]                   select_next;
  logic [3:0]                   merge_select;

  // the queue reads the input buffer through its head
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                   buffer_entry_valid;
  logic [1:0][PACKET_WIDTH-1:0] buffer_entry_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ntr_input_buffer u_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .in_valid     (parser_valid),
    .in_data      (parser_data),
    .in_ready     (parser_ready),
    .ready_enable (~sweep_active_next),
    .pop          (move),
    .head_valid   (buffer_valid),
    .head_data    (buffer_data),
    .entry_valid  (buffer_entry_valid),
    .entry_data   (buffer_entry_data)
  );

  // judgement, placed in the grant region
  ntr_parser_judge u_judge (
    .clk               (clk),
    .reset_n           (reset_n),
    .buffer_valid      (buffer_valid),
    .buffer_key        (buffer_data[KEY_LSB +: KEY_WIDTH]),
    .buffer_key_valid  (buffer_data[KEY_VALID_BIT]),
    .buffer_group      (buffer_data[GROUP_LSB +: GROUP_WIDTH]),
    .entry_valid       (entry_valid),
    .tail              (tail),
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
    .grant_next        (grant_next),
    .select_next       (select_next)
  );

  // move into the queue, lookup at the same edge
  assign move = buffer_valid & (~(&entry_valid) | (|merge_select));
  assign lookup_enable = move;
  assign lookup_address = buffer_data[KEY_MSB -: 7];

  // packets
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic                    entry_clk;
    logic [PACKET_WIDTH-1:0] entry;

    ntr_clock_gate u_gate (
      .clk       (clk),
      .enable    (move & (tail == 2'(e))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= buffer_data;
    end

    assign entry_data[e] = entry;
  end

  // merge select of the head, zero while no parser grant is registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_select <= '0;
    end else begin
      merge_select <= select_next;
    end
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < 4; e++) begin
      head_data = head_data | ({PACKET_WIDTH{merge_select[e]}} & entry_data[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((merge_select & ~entry_valid) == 4'b0);
      assert ((merge_select & (merge_select - 4'd1)) == 4'b0);
    end
  end

endmodule
