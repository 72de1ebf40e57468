// The judge holds the control state of the four parser queue entries and decides whether the judged entry may be granted.
// Each entry keeps its own copy of the few fields that eligibility reads (key, key valid, partition), written at the
// same edges as the packet itself, and a hazard count that is formed from the lookup one edge after the write and
// then follows every update in U1. The judged entry moves on at the edge that registers a parser grant, so the entry
// behind it is judged in the next cycle with its credit and unit place already charged.
module ntr_parser_judge
  import ntr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      buffer_valid,
  input  logic [KEY_WIDTH-1:0]      buffer_key,
  input  logic                      buffer_key_valid,
  input  logic [GROUP_WIDTH-1:0]    buffer_group,
  output logic [3:0]                entry_valid,
  output logic [1:0]                tail,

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
  output logic [3:0]                select_next
);

  logic [3:0]           judge;
  logic [3:0]           taken;
  logic                 move;
  logic [3:0]           eligible;
  logic [3:0][3:0]      partition;
  logic [KEY_WIDTH-1:0] forming_key;
  logic [7:0]           read_lane;
  logic [2:0]           forming_delta;
  logic [7:0]           formed_count;

  // A packet enters the queue when the input buffer has one and an entry is free or leaving. The data side
  // forms the same condition from the same registers for its own write enables.
  assign move = buffer_valid & (~(&entry_valid) | (|taken));

  always_ff @(posedge clk) begin
    if (move) begin
      forming_key <= buffer_key;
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
    logic                 write;
    logic                 pop;
    logic [KEY_WIDTH-1:0] key;
    logic                 key_valid;
    logic                 count_valid;
    logic [7:0]           count;
    logic [7:0]           count_next;
    logic                 count_valid_next;
    logic                 count_free;
    logic [6:0]           key_match;
    logic                 held;
    logic                 clear;
    logic [2:0]           snoop_step;

    assign write = move & (tail == 2'(e));
    assign pop = taken[e];

    always_ff @(posedge clk) begin
      if (write) begin
        key <= buffer_key;
        key_valid <= buffer_key_valid;
        for (int p = 0; p < 4; p++) begin
          partition[e][p] <= buffer_group == 2'(p);
        end
      end
    end

    // hazard count, with its zero test registered to keep it out of the grant
    assign snoop_step = update_step(u1_valid, u1_increment, u1_key == key);
    assign count_next = (entry_valid[e] && !count_valid) ? formed_count : count + {{5{snoop_step[2]}}, snoop_step};
    assign count_valid_next = ~write & entry_valid[e] & ~pop;

    always_ff @(posedge clk) begin
      count <= count_next;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[e] <= 1'b0;
        count_valid <= 1'b0;
        count_free <= 1'b0;
      end else begin
        entry_valid[e] <= write | (entry_valid[e] & ~pop);
        count_valid <= count_valid_next;
        count_free <= count_valid_next & (count_next == 8'd0);
      end
    end

    // eligibility
    for (genvar k = 0; k < 7; k++) begin : g_held
      assign key_match[k] = held_valid[k] & (held_key[k] == key);
    end

    assign held = |key_match;
    assign clear = ~key_valid | (count_free & ~held);
    assign eligible[e] = entry_valid[e] & clear & (|(partition[e] & credit_available));
  end

  assign head_request = unit_room & (|(judge & eligible));

  always_comb begin
    head_partition = '0;
    for (int e = 0; e < 4; e++) begin
      head_partition = head_partition | ({4{judge[e]}} & partition[e]);
    end
  end

  // The granted entry is registered here and, from the same input, beside the queue's packets as their merge
  // select. Both copies then name the head for exactly the cycle in which it leaves.
  assign select_next = {4{grant_next}} & judge;

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      judge <= 4'b0001;
      taken <= '0;
    end else begin
      if (move) begin
        tail <= tail + 2'd1;
      end
      if (grant_next) begin
        judge <= {judge[2:0], judge[3]};
      end
      taken <= select_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((taken & ~entry_valid) == 4'b0);
      assert (judge != 4'b0 && (judge & (judge - 4'd1)) == 4'b0);
      assert (taken == 4'b0 || judge == {taken[2:0], taken[3]});
    end
  end

endmodule
