// Two-packet exit buffer whose head register drives the broadcast to the partitions.
// A packet goes straight into the head when the head is free at that edge and nothing waits, and otherwise into
// the overflow entry, which refills the head as it leaves. The broadcast wire therefore starts at flops with no
// pointer mux in front of it. Each packet carries a flag that the exit stage decodes from the port (whether the
// record may recirculate), so that the key history's valid bits need no decode of the stored packet. Ready is
// registered, and a caller that knows the head leaves at the next edge (pop_assured) keeps it high through
// back-to-back traffic.
module ntr_exit_buffer
  import ntr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         test_mode,

  input  logic                         in_valid,
  input  logic [PACKET_WIDTH-1:0]      in_data,
  input  logic                         in_flag,
  output logic                         in_ready,

  input  logic                         discard,
  output logic                         dropped,

  input  logic                         pop,
  input  logic                         pop_assured,
  output logic                         head_valid,
  output logic [PACKET_WIDTH-1:0]      head_data,
  output logic                         head_flag,
  output logic                         overflow_valid,
  output logic [PACKET_WIDTH-1:0]      overflow_data,
  output logic                         overflow_flag
);

  logic       accept;
  logic       store;
  logic       head_free;
  logic       head_load;
  logic       head_clk;
  logic       overflow_clk;
  logic [1:0] occupancy;
  logic [1:0] occupancy_worst;
  logic       ready_next;

  assign accept = in_valid & in_ready;
  assign store = accept & ~discard;
  assign dropped = accept & discard;

  // broadcast register
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (overflow_valid | store);

  ntr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= overflow_valid ? overflow_data : in_data;
    head_flag <= overflow_valid ? overflow_flag : in_flag;
  end

  // overflow entry, written by every stored packet so that its enable stays off the pointer logic
  ntr_clock_gate u_overflow_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    overflow_data <= in_data;
    overflow_flag <= in_flag;
  end

  // ready for the next cycle
  assign occupancy = 2'(head_valid) + 2'(overflow_valid);
  assign occupancy_worst = occupancy - 2'(pop) + 2'(in_ready);
  assign ready_next = ~((occupancy_worst == 2'd2) & ~pop_assured);

  // valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      overflow_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= overflow_valid | store;
        overflow_valid <= overflow_valid & store;
      end else begin
        overflow_valid <= overflow_valid | store;
      end
      in_ready <= ready_next;
    end
  end

  // buffer invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(store && overflow_valid && !head_free));
      assert (!(pop && !head_valid));
      assert (head_valid || !overflow_valid);
      assert (occupancy_worst != 2'd3);
    end
  end

endmodule
