// Test-only ntr_output_buffer whose valid bits have lost their reset, for the reset simulation
module ntr_output_buffer #(
  parameter  int PLACES     = 3,
  localparam int COUNT_BITS = $clog2(PLACES + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         load,
  input  logic [575:0] load_data,
  input  logic         ready,
  output logic         valid,
  output logic [575:0] data,
  output logic [COUNT_BITS-1:0] count,
  output logic         taken
);

  logic [PLACES-1:0]     filled;
  logic [COUNT_BITS-1:0] remaining;
  logic [COUNT_BITS:0]   count_next;
  logic [PLACES-1:0]     shift;
  logic [PLACES-1:0]     fill;
  logic [PLACES-1:0]     entry_enable;

  always_comb begin
    count = '0;
    for (int place = 0; place < PLACES; place++) begin
      count = count + COUNT_BITS'(filled[place]);
    end
  end

  assign taken = ready & filled[0];
  assign remaining = count - COUNT_BITS'(taken);
  assign count_next = {1'b0, remaining} + (COUNT_BITS + 1)'(load);

  // shift towards the head, then load behind the last packet
  for (genvar place = 0; place < PLACES; place++) begin : g_entry
    logic         entry_clk;
    logic [575:0] entry;

    if (place < PLACES - 1) begin : g_shift
      assign shift[place] = taken & filled[place + 1];
    end else begin : g_last
      assign shift[place] = 1'b0;
    end

    assign fill[place] = load & (remaining == COUNT_BITS'(place));
    assign entry_enable[place] = shift[place] | fill[place];

    ntr_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[place]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    if (place < PLACES - 1) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        entry <= shift[place] ? g_entry[place + 1].entry : load_data;
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        entry <= load_data;
      end
    end

    always_ff @(posedge clk) begin
      filled[place] <= count_next > (COUNT_BITS + 1)'(place);
    end
  end

  assign valid = filled[0];
  assign data = g_entry[0].entry;

  // no overflow, and the head holds until it leaves
  always_ff @(posedge clk) begin
    if (rst_n) begin
      occupancy_limit : assert (count_next <= (COUNT_BITS + 1)'(PLACES));
      head_held : assert (!(entry_enable[0] && filled[0] && !taken));
    end
  end

endmodule
