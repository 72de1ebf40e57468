// The parser queue is a two-packet input buffer feeding four entries that carry their own hazard counts.
// An entry reads the lookup copy of the scoreboard as it is written, forms its count one edge later from the read
// word and the updates still in flight, and from then on follows every update in U1. The grant judges the entry at
// the judge pointer, which moves on at the edge that registers a parser grant, so the packet behind a granted one is
// judged in the next cycle with its credit and unit place already charged.
module ntr_parser_queue
  import ntr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic                      parser_valid,
  input  logic [PACKET_WIDTH-1:0]   parser_data,
  output logic                      parser_ready,
  input  logic                      sweep_active_next,

  output logic                      lookup_enable,
  output logic [6:0]                lookup_address,
  input  logic [63:0]               lookup_data,

  input  logic                      u1_valid,
  input  logic                      u1_increment,
  input  logic [KEY_WIDTH-1:0]      u1_key,
  input  logic                      u2_valid,
  input  logic                      u2_increment,
  input  logic [KEY_WIDTH-1:0]      u2_key,
  input  logic                      written_valid,
  input  logic                      written_increment,
  input  logic [KEY_WIDTH-1:0]      written_key,

  input  logic [6:0]                held_valid,
  input  logic [6:0][KEY_WIDTH-1:0] held_key,
  input  logic [3:0]                credit_available,
  input  logic                      unit_room,

  output logic                      head_request,
  output logic [3:0]                head_partition,
  input  logic                      grant_next,
  input  logic                      granted,
  output logic [PACKET_WIDTH-1:0]   head_data
);

  logic                         buffer_valid;
  logic [PACKET_WIDTH-1:0]      buffer_data;
  logic                         move;
  logic                         space;
  logic [1:0]                   tail;
  logic [1:0]                   head;
  logic [3:0]                   judge;
  logic [3:0]                   entry_valid;
  logic [3:0][PACKET_WIDTH-1:0] entry_data;
  logic [3:0]                   count_valid;
  logic [3:0][7:0]              count;
  logic [3:0]                   eligible;
  logic [3:0][3:0]              entry_partition;
  logic [KEY_WIDTH-1:0]         forming_key;
  logic [7:0]                   read_lane;
  logic [2:0]                   forming_delta;
  logic [7:0]                   formed_count;

  // the queue reads the input buffer through its head and never discards
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         buffer_dropped;
  logic [1:0]                   buffer_entry_valid;
  logic [1:0][PACKET_WIDTH-1:0] buffer_entry_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ntr_input_buffer u_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .in_valid     (parser_valid),
    .in_data      (parser_data),
    .in_ready     (parser_ready),
    .ready_enable (~sweep_active_next),
    .discard      (1'b0),
    .dropped      (buffer_dropped),
    .pop          (move),
    .pop_assured  (1'b0),
    .head_valid   (buffer_valid),
    .head_data    (buffer_data),
    .entry_valid  (buffer_entry_valid),
    .entry_data   (buffer_entry_data)
  );

  // move into the queue, lookup at the same edge
  assign space = ~(&entry_valid) | granted;
  assign move = buffer_valid & space;
  assign lookup_enable = move;
  assign lookup_address = buffer_data[KEY_MSB -: 7];

  always_ff @(posedge clk) begin
    if (move) begin
      forming_key <= buffer_data[KEY_LSB +: KEY_WIDTH];
    end
  end

  // count of an entry written at the last edge
  function automatic logic [2:0] update_step(input logic valid, input logic increment, input logic match);
    update_step = (valid && match) ? (increment ? 3'd1 : 3'd7) : 3'd0;
  endfunction

  assign read_lane = lookup_data[8*forming_key[2:0] +: 8];
  assign forming_delta = update_step(written_valid, written_increment, written_key == forming_key)
                       + update_step(u2_valid, u2_increment, u2_key == forming_key)
                       + update_step(u1_valid, u1_increment, u1_key == forming_key);
  assign formed_count = read_lane + {{5{forming_delta[2]}}, forming_delta};

  // entries
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic                    write;
    logic                    pop;
    logic                    entry_clk;
    logic [PACKET_WIDTH-1:0] entry;
    logic [KEY_WIDTH-1:0]    key;
    logic                    key_valid;
    logic [6:0]              key_match;
    logic                    held;
    logic                    clear;
    logic [1:0]              group;
    logic [2:0]              snoop_step;
    logic [7:0]              snoop_count;

    assign write = move & (tail == 2'(e));
    assign pop = granted & (head == 2'(e));

    ntr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= buffer_data;
    end

    assign entry_data[e] = entry;

    assign key = entry_data[e][KEY_LSB +: KEY_WIDTH];
    assign key_valid = entry_data[e][KEY_VALID_BIT];
    assign group = entry_data[e][GROUP_LSB +: GROUP_WIDTH];
    assign snoop_step = update_step(u1_valid, u1_increment, u1_key == key);
    assign snoop_count = count[e] + {{5{snoop_step[2]}}, snoop_step};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[e] <= 1'b0;
        count_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= write | (entry_valid[e] & ~pop);
        count_valid[e] <= ~write & entry_valid[e] & ~pop;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_valid[e] && !count_valid[e]) begin
        count[e] <= formed_count;
      end else begin
        count[e] <= snoop_count;
      end
    end

    // eligibility
    for (genvar k = 0; k < 7; k++) begin : g_held
      assign key_match[k] = held_valid[k] & (held_key[k] == key);
    end

    assign held = |key_match;
    assign clear = ~key_valid | (count_valid[e] & (count[e] == 8'd0) & ~held);

    for (genvar p = 0; p < 4; p++) begin : g_partition
      assign entry_partition[e][p] = group == 2'(p);
    end

    assign eligible[e] = entry_valid[e] & clear & (|(entry_partition[e] & credit_available));
  end

  assign head_request = unit_room & (|(judge & eligible));

  always_comb begin
    head_partition = '0;
    for (int e = 0; e < 4; e++) begin
      head_partition = head_partition | ({4{judge[e]}} & entry_partition[e]);
    end
  end

  assign head_data = entry_data[head];

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      head <= '0;
      judge <= 4'b0001;
    end else begin
      if (move) begin
        tail <= tail + 2'd1;
      end
      if (granted) begin
        head <= head + 2'd1;
      end
      if (grant_next) begin
        judge <= {judge[2:0], judge[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(granted && !entry_valid[head]));
      assert (judge[head] || (granted && judge[head + 2'd1]));
    end
  end

endmodule
