// Two-packet input buffer behind a registered ready.
// The port data goes straight into the entry that the write pointer names, and the head is read through a 2:1
// mux. Ready for the next cycle assumes a packet arrives whenever ready is high, so it falls whenever both entries
// could be full.
module ntr_input_buffer
  import ntr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         test_mode,

  input  logic                         in_valid,
  input  logic [PACKET_WIDTH-1:0]      in_data,
  output logic                         in_ready,

  input  logic                         ready_enable,

  input  logic                         pop,
  output logic                         head_valid,
  output logic [PACKET_WIDTH-1:0]      head_data,
  output logic [1:0]                   entry_valid,
  output logic [1:0][PACKET_WIDTH-1:0] entry_data
);

  logic       store;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] valid;
  logic [1:0] valid_next;
  logic [1:0] occupancy;
  logic [1:0] occupancy_worst;
  logic       ready_next;

  assign store = in_valid & in_ready;

  // entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                    entry_clk;
    logic [PACKET_WIDTH-1:0] entry;

    ntr_clock_gate u_gate (
      .clk       (clk),
      .enable    (store & (write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign entry_data[e] = entry;

    assign valid_next[e] = (valid[e] & ~(pop & (read_pointer == 1'(e)))) | (store & (write_pointer == 1'(e)));
  end

  // ready for the next cycle
  assign occupancy = 2'(valid[0]) + 2'(valid[1]);
  assign occupancy_worst = occupancy - 2'(pop) + 2'(in_ready);
  assign ready_next = ready_enable & (occupancy_worst != 2'd2);

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      valid <= valid_next;
      if (store) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      in_ready <= ready_next;
    end
  end

  assign head_valid = valid[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign entry_valid = valid;

  // buffer invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(store && valid[write_pointer] && !(pop && read_pointer == write_pointer)));
      assert (!(pop && !head_valid));
      assert (occupancy_worst != 2'd3);
    end
  end

endmodule
