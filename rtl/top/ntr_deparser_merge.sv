// The deparser merge grants the four done outputs round-robin and fills the deparser buffer.
// The registered grant is done_ready, and a packet transfers where it meets done_valid. A partition has no early
// sign of a second done packet, so the one granted last cycle requests with done_valid and wins again only when
// no other partition asks. If its head was the last one, the grant finds done_valid low and nothing is loaded.
module ntr_deparser_merge
  import ntr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         test_mode,

  input  logic [3:0]                   done_valid,
  input  logic [3:0][PACKET_WIDTH-1:0] done_data,
  output logic [3:0]                   done_ready,
  output logic [3:0]                   done_transfer,

  output logic                         deparser_valid,
  output logic [PACKET_WIDTH-1:0]      deparser_data,
  input  logic                         deparser_ready
);

  // credits return on the transfer, so the grant being decided is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]              grant_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]              grant;
  logic                    holds_two;
  logic                    holds_three;
  logic                    room;
  logic [PACKET_WIDTH-1:0] merged;
  logic [1:0][PACKET_WIDTH-1:0] west_chain;
  logic [1:0][PACKET_WIDTH-1:0] east_chain;

  assign room = ~holds_three & ~(holds_two & (|grant));

  ntr_round_robin #(
    .REQUESTERS (4)
  ) u_grant (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (done_valid),
    .enable     (room),
    .grant_next (grant_next),
    .grant      (grant)
  );

  assign done_ready = grant;
  assign done_transfer = grant & done_valid;

  // selection of the granted packet, one chain from each end of the row
  ntr_merge_link u_link_partition0 (
    .chain_in  ({PACKET_WIDTH{1'b0}}),
    .select    (grant[0]),
    .data      (done_data[0]),
    .chain_out (west_chain[0])
  );

  ntr_merge_link u_link_partition1 (
    .chain_in  (west_chain[0]),
    .select    (grant[1]),
    .data      (done_data[1]),
    .chain_out (west_chain[1])
  );

  ntr_merge_link u_link_partition3 (
    .chain_in  ({PACKET_WIDTH{1'b0}}),
    .select    (grant[3]),
    .data      (done_data[3]),
    .chain_out (east_chain[0])
  );

  ntr_merge_link u_link_partition2 (
    .chain_in  (east_chain[0]),
    .select    (grant[2]),
    .data      (done_data[2]),
    .chain_out (east_chain[1])
  );

  assign merged = west_chain[1] | east_chain[1];

  ntr_merge_buffer u_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .load        (|done_transfer),
    .load_data   (merged),
    .out_valid   (deparser_valid),
    .out_data    (deparser_data),
    .out_ready   (deparser_ready),
    .holds_two   (holds_two),
    .holds_three (holds_three)
  );

endmodule
