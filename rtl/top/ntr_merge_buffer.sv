// Three-packet output buffer popped by the receiver's ready in the same cycle.
// The port is driven by a fixed head register, and two spare entries behind it take loads that cannot go straight
// to the head. Every load is written into the spare at the write pointer whether or not the head takes it, so ready
// only reaches the head's clock-gate enable and a handful of valid and pointer flops.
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
  logic                         spare_any;
  logic                         spare_take;
  logic                         spare_store;
  logic                         spare_write_pointer;
  logic                         spare_read_pointer;
  logic [1:0]                   spare_valid;
  logic [1:0]                   spare_valid_next;
  logic [1:0][PACKET_WIDTH-1:0] spare_data;

  assign spare_any = |spare_valid;

  // head register
  assign head_free = ~out_valid | out_ready;
  assign head_enable = head_free & (spare_any | load);

  ntr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_any ? spare_data[spare_read_pointer] : load_data;
  end

  // spare entries
  assign spare_take = head_free & spare_any;
  assign spare_store = load & (~head_free | spare_any);

  for (genvar e = 0; e < 2; e++) begin : g_spare
    logic                    spare_clk;
    logic [PACKET_WIDTH-1:0] spare;

    ntr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load & (spare_write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare <= load_data;
    end

    assign spare_data[e] = spare;

    assign spare_valid_next[e] = (spare_valid[e] & ~(spare_take & (spare_read_pointer == 1'(e))))
                               | (spare_store & (spare_write_pointer == 1'(e)));
  end

  // valid bits and pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= '0;
      spare_write_pointer <= 1'b0;
      spare_read_pointer <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_any | load;
      end
      spare_valid <= spare_valid_next;
      if (spare_store) begin
        spare_write_pointer <= ~spare_write_pointer;
      end
      if (spare_take) begin
        spare_read_pointer <= ~spare_read_pointer;
      end
    end
  end

  // the head is always filled first
  assign holds_two = spare_any;
  assign holds_three = &spare_valid;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(load && holds_three));
      assert (out_valid || !spare_any);
    end
  end

endmodule
