// Issue grant over the parser head and the four recirculation outputs, registered as recirc_ready
// A partition granted in the previous cycle requests with recirc_more, because its recirc_valid still shows the
// head that is leaving. Grants stop while the buffer plus the load already granted would exceed three packets.
module ntr_issue_grant (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       parser_request,
  input  logic [3:0] recirc_valid,
  input  logic [3:0] recirc_more,
  input  logic       holds_two,
  input  logic       holds_three,

  output logic [4:0] grant_next,
  output logic [4:0] grant
);

  logic [4:0] request;
  logic       room;

  // requests, parser first in the search order
  assign request[0] = parser_request;

  for (genvar p = 0; p < 4; p++) begin : g_request
    assign request[p + 1] = grant[p + 1] ? recirc_more[p] : recirc_valid[p];
  end

  assign room = ~holds_three & ~(holds_two & (|grant));

  ntr_round_robin #(
    .REQUESTERS (5)
  ) u_round_robin (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (request),
    .enable     (room),
    .grant_next (grant_next),
    .grant      (grant)
  );

endmodule
