// The issue merge grants the parser head or one of four recirculation outputs in one cycle and fills the issue buffer.
// The grant is registered and is recirc_ready itself, and the next cycle selects the named packet into the buffer.
// Every source's merge select is a copy of the grant registered beside the source, so the chain's selects never
// travel the strip: the parser queue keeps its own, and each partition's link has one.
module ntr_issue_merge
  import ntr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         test_mode,

  input  logic                         parser_request,
  input  logic [PACKET_WIDTH-1:0]      parser_data,
  output logic                         parser_grant_next,

  input  logic [3:0]                   recirc_valid,
  input  logic [3:0]                   recirc_more,
  input  logic [3:0][PACKET_WIDTH-1:0] recirc_data,
  output logic [3:0]                   recirc_ready,

  output logic                         issue_valid,
  output logic [PACKET_WIDTH-1:0]      issue_data,
  input  logic                         issue_ready
);

  logic [4:0]                   grant_next;
  logic [4:0]                   grant;
  logic                         holds_two;
  logic                         holds_three;
  logic [PACKET_WIDTH-1:0]      new_packet;
  logic [PACKET_WIDTH-1:0]      merged;
  logic [2:0][PACKET_WIDTH-1:0] west_chain;
  logic [1:0][PACKET_WIDTH-1:0] east_chain;

  // grant, placed in the grant region
  ntr_issue_grant u_grant (
    .clk            (clk),
    .reset_n        (reset_n),
    .parser_request (parser_request),
    .recirc_valid   (recirc_valid),
    .recirc_more    (recirc_more),
    .holds_two      (holds_two),
    .holds_three    (holds_three),
    .grant_next     (grant_next),
    .grant          (grant)
  );

  assign parser_grant_next = grant_next[0];
  assign recirc_ready = grant[4:1];

  // new packets leave untracked
  always_comb begin
    new_packet = parser_data;
    new_packet[TRACKED_BIT] = 1'b0;
  end

  // selection of the granted packet
  // Each side of the row is one chain that picks up its sources on the way to
  // the buffer at the centre, so a cut through the strip carries one merged bus
  // per side instead of one bus per source. The parser queue's head, already
  // selected and zero unless granted, starts the west chain.
  assign west_chain[0] = new_packet;

  ntr_issue_link u_link_partition0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .select_next (grant_next[1]),
    .chain_in    (west_chain[0]),
    .data        (recirc_data[0]),
    .chain_out   (west_chain[1])
  );

  ntr_issue_link u_link_partition1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .select_next (grant_next[2]),
    .chain_in    (west_chain[1]),
    .data        (recirc_data[1]),
    .chain_out   (west_chain[2])
  );

  ntr_issue_link u_link_partition3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .select_next (grant_next[4]),
    .chain_in    ({PACKET_WIDTH{1'b0}}),
    .data        (recirc_data[3]),
    .chain_out   (east_chain[0])
  );

  ntr_issue_link u_link_partition2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .select_next (grant_next[3]),
    .chain_in    (east_chain[0]),
    .data        (recirc_data[2]),
    .chain_out   (east_chain[1])
  );

  assign merged = west_chain[2] | east_chain[1];

  ntr_merge_buffer u_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .load        (|grant),
    .load_data   (merged),
    .out_valid   (issue_valid),
    .out_data    (issue_data),
    .out_ready   (issue_ready),
    .holds_two   (holds_two),
    .holds_three (holds_three)
  );

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((grant[4:1] & ~recirc_valid) == 4'b0);
    end
  end

endmodule
