// Admission keeps a credit for each free partition slot and counts the packets in the unit.
// Both are charged at the edge that registers a parser grant and returned at a done transfer. The grant being
// decided arrives last in the cycle, so every register here is formed for both of its outcomes from the registered
// state and the release, and the grant picks one at the end.
module ntr_admission
  import ntr_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  input  logic            charge,
  input  logic [3:0]      charge_partition,
  input  logic [3:0]      release_credit,

  output logic [3:0][7:0] credits,
  output logic [8:0]      unit_count,
  output logic [3:0]      credit_available,
  output logic            unit_room
);

  localparam logic [7:0] CREDIT_START = 8'(SLOTS);
  localparam logic [8:0] UNIT_LIMIT = 9'(UNIT_CAP);

  logic       release_any;
  logic [8:0] unit_charged;
  logic [8:0] unit_uncharged;
  logic       unit_room_charged;
  logic       unit_room_uncharged;

  assign release_any = |release_credit;

  // credits per partition
  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic [7:0] credit_charged;
    logic [7:0] credit_uncharged;
    logic       charged;
    logic       nonzero;
    logic       above_one;
    logic       available_charged;
    logic       available_uncharged;

    assign nonzero = credits[p] != 8'd0;
    assign above_one = credits[p] > 8'd1;
    assign credit_charged = (!release_credit[p] && nonzero) ? credits[p] - 8'd1 : credits[p];
    assign credit_uncharged = (release_credit[p] && credits[p] != CREDIT_START) ? credits[p] + 8'd1 : credits[p];
    assign available_charged = release_credit[p] ? nonzero : above_one;
    assign available_uncharged = release_credit[p] | nonzero;
    assign charged = charge & charge_partition[p];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits[p] <= CREDIT_START;
        credit_available[p] <= 1'b1;
      end else begin
        credits[p] <= charged ? credit_charged : credit_uncharged;
        credit_available[p] <= charged ? available_charged : available_uncharged;
      end
    end

    // credits never run out or overflow
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(charged && !release_credit[p] && credits[p] == 8'd0));
        assert (!(release_credit[p] && !charged && credits[p] == CREDIT_START));
      end
    end
  end

  // packets in the unit
  assign unit_charged = (!release_any && unit_count != UNIT_LIMIT) ? unit_count + 9'd1 : unit_count;
  assign unit_uncharged = (release_any && unit_count != 9'd0) ? unit_count - 9'd1 : unit_count;
  assign unit_room_charged = release_any ? (unit_count < UNIT_LIMIT) : (unit_count < UNIT_LIMIT - 9'd1);
  assign unit_room_uncharged = release_any | (unit_count < UNIT_LIMIT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_count <= '0;
      unit_room <= 1'b1;
    end else begin
      unit_count <= charge ? unit_charged : unit_uncharged;
      unit_room <= charge ? unit_room_charged : unit_room_uncharged;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!charge || (charge_partition != 4'd0 && (charge_partition & (charge_partition - 4'd1)) == 4'd0));
      assert ((release_credit & (release_credit - 4'd1)) == 4'd0);
      assert (!(charge && !release_any && unit_count == UNIT_LIMIT));
      assert (!(release_any && !charge && unit_count == 9'd0));
    end
  end

endmodule
