// Registered round-robin grant that searches from the requester after the last one granted
module ntr_round_robin #(
  parameter int REQUESTERS = 5
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  enable,
  output logic [REQUESTERS-1:0] grant_next,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] after_next;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pick_masked;
  logic [REQUESTERS-1:0] pick_any;
  logic [REQUESTERS-1:0] lower_masked;
  logic [REQUESTERS-1:0] lower_any;

  assign masked = request & after_last;

  // lowest set bit, first among the masked requests
  assign lower_masked[0] = 1'b0;
  assign lower_any[0] = 1'b0;
  assign after_next[0] = 1'b0;

  for (genvar i = 1; i < REQUESTERS; i++) begin : g_lower
    assign lower_masked[i] = |masked[i-1:0];
    assign lower_any[i] = |request[i-1:0];
    assign after_next[i] = |grant_next[i-1:0];
  end

  assign pick_masked = masked & ~lower_masked;
  assign pick_any = request & ~lower_any;
  assign grant_next = enable ? ((|masked) ? pick_masked : pick_any) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= '0;
      after_last <= '0;
    end else begin
      grant <= grant_next;
      if (|grant_next) begin
        after_last <= after_next;
      end
    end
  end

endmodule
