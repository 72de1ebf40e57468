// Admission keeps a credit for each free partition slot and counts the packets in the unit.
// Both are charged at the edge that registers a parser grant and returned at a done transfer. The grant reads
// registered flags, so each flag is formed for both outcomes of the grant being decided and picked by it at the
// end, which keeps the charge off the long path.
module ntr_admission
  import ntr_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  input  logic [3:0]      charge,
  input  logic [3:0]      release_credit,

  output logic [3:0][7:0] credits,
  output logic [8:0]      unit_count,
  output logic [3:0]      credit_available,
  output logic            unit_room
);

  localparam logic [7:0] CREDIT_START = 8'(SLOTS);
  localparam logic [8:0] UNIT_LIMIT = 9'(UNIT_CAP);

  logic       charge_any;
  logic       release_any;
  logic [8:0] unit_next;
  logic       unit_room_charged;
  logic       unit_room_uncharged;
  logic       unit_room_next;

  assign charge_any = |charge;
  assign release_any = |release_credit;

  // credits per partition
  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic [7:0] credit_next;
    logic       nonzero;
    logic       above_one;
    logic       available_charged;
    logic       available_uncharged;

    always_comb begin
      credit_next = credits[p];
      if (charge[p] && !release_credit[p] && credits[p] != 8'd0) begin
        credit_next = credits[p] - 8'd1;
      end else if (release_credit[p] && !charge[p] && credits[p] != CREDIT_START) begin
        credit_next = credits[p] + 8'd1;
      end
    end

    assign nonzero = credits[p] != 8'd0;
    assign above_one = credits[p] > 8'd1;
    assign available_charged = release_credit[p] ? nonzero : above_one;
    assign available_uncharged = release_credit[p] | nonzero;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits[p] <= CREDIT_START;
        credit_available[p] <= 1'b1;
      end else begin
        credits[p] <= credit_next;
        credit_available[p] <= charge[p] ? available_charged : available_uncharged;
      end
    end

    // credits never run out or overflow
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(charge[p] && !release_credit[p] && credits[p] == 8'd0));
        assert (!(release_credit[p] && !charge[p] && credits[p] == CREDIT_START));
      end
    end
  end

  // packets in the unit
  always_comb begin
    unit_next = unit_count;
    if (charge_any && !release_any && unit_count != UNIT_LIMIT) begin
      unit_next = unit_count + 9'd1;
    end else if (release_any && !charge_any && unit_count != 9'd0) begin
      unit_next = unit_count - 9'd1;
    end
  end

  assign unit_room_charged = release_any ? (unit_count < UNIT_LIMIT) : (unit_count < UNIT_LIMIT - 9'd1);
  assign unit_room_uncharged = release_any | (unit_count < UNIT_LIMIT);
  assign unit_room_next = charge_any ? unit_room_charged : unit_room_uncharged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_count <= '0;
      unit_room <= 1'b1;
    end else begin
      unit_count <= unit_next;
      unit_room <= unit_room_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((charge & (charge - 4'd1)) == 4'd0);
      assert ((release_credit & (release_credit - 4'd1)) == 4'd0);
      assert (!(charge_any && !release_any && unit_count == UNIT_LIMIT));
      assert (!(release_any && !charge_any && unit_count == 9'd0));
    end
  end

endmodule
