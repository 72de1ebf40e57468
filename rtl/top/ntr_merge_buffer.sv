// Three-packet output buffer popped by the receiver's ready in the same cycle.
// The port is driven by a fixed head register, and two overflow entries behind it take loads that cannot go straight
// to the head. Every load is written into the overflow entry at the write pointer whether or not the head takes it,
// so ready only reaches the head's clock-gate enable and a handful of valid and pointer flops.
module ntr_merge_buffer
  import ntr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    test_mode,

  input  logic                    load,
  input  logic [PACKET_WIDTH-1:0] load_data,

  output logic                    out_valid,
  output logic [PACKET_WIDTH-1:0] out_data,
  input  logic                    out_ready,

  output logic                    holds_two,
  output logic                    holds_three
);

  logic                         head_free;
  logic                         head_enable;
  logic                         head_clk;
  logic                         overflow_any;
  logic                         overflow_take;
  logic                         overflow_store;
  logic                         overflow_write_pointer;
  logic                         overflow_read_pointer;
  logic [1:0]                   overflow_valid;
  logic [1:0]                   overflow_valid_next;
  logic [1:0][PACKET_WIDTH-1:0] overflow_data;

  assign overflow_any = |overflow_valid;

  // head register
  assign head_free = ~out_valid | out_ready;
  assign head_enable = head_free & (overflow_any | load);

  ntr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= overflow_any ? overflow_data[overflow_read_pointer] : load_data;
  end

  // overflow entries
  assign overflow_take = head_free & overflow_any;
  assign overflow_store = load & (~head_free | overflow_any);

  for (genvar e = 0; e < 2; e++) begin : g_overflow
    logic                    overflow_clk;
    logic [PACKET_WIDTH-1:0] overflow;

    ntr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load & (overflow_write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (overflow_clk)
    );

    always_ff @(posedge overflow_clk) begin
      overflow <= load_data;
    end

    assign overflow_data[e] = overflow;

    assign overflow_valid_next[e] = (overflow_valid[e] & ~(overflow_take & (overflow_read_pointer == 1'(e))))
                               | (overflow_store & (overflow_write_pointer == 1'(e)));
  end

  // valid bits and pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      overflow_valid <= '0;
      overflow_write_pointer <= 1'b0;
      overflow_read_pointer <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= overflow_any | load;
      end
      overflow_valid <= overflow_valid_next;
      if (overflow_store) begin
        overflow_write_pointer <= ~overflow_write_pointer;
      end
      if (overflow_take) begin
        overflow_read_pointer <= ~overflow_read_pointer;
      end
    end
  end

  // the head is always filled first
  assign holds_two = overflow_any;
  assign holds_three = &overflow_valid;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(load && holds_three));
      assert (out_valid || !overflow_any);
    end
  end

endmodule
