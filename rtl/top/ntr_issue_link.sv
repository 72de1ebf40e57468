// One link of the issue merge chain with its own select register, loaded from the grant being decided
module ntr_issue_link
  import ntr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    select_next,
  input  logic [PACKET_WIDTH-1:0] chain_in,
  input  logic [PACKET_WIDTH-1:0] data,
  output logic [PACKET_WIDTH-1:0] chain_out
);

  logic merge_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_select <= 1'b0;
    end else begin
      merge_select <= select_next;
    end
  end

  assign chain_out = chain_in | ({PACKET_WIDTH{merge_select}} & data);

endmodule
