// The exit stage buffers exit records, broadcasts them to the partitions and remembers the keys that may recirculate.
// The buffer's head register drives every partition's exit_data, and the port group picks the one exit_valid.
// A hold from the configuration sequencer keeps the head for one cycle. Each broadcast key that may recirculate
// then walks a five-stage history, so it is held exactly until its scoreboard update reaches the parser counts.
module ntr_exit_stage
  import ntr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       test_mode,

  input  logic                       exit_valid,
  input  logic [PACKET_WIDTH-1:0]    exit_data,
  output logic                       exit_ready,

  input  logic                       hold_broadcast,
  input  logic                       sweep_active,

  output logic [3:0]                 broadcast_valid,
  output logic [PACKET_WIDTH-1:0]    broadcast_data,

  output logic [6:0]                 held_valid,
  output logic [6:0][KEY_WIDTH-1:0]  held_key,

  output logic [31:0]                drop_count
);

  localparam int HISTORY = 5;

  logic                         held;
  logic                         head_valid;
  logic                         pop;
  logic                         dropped;
  logic                         exit_may_recirculate;
  logic                         overflow_valid;
  logic                         overflow_may_recirculate;
  // only the overflow entry's key is read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PACKET_WIDTH-1:0]      overflow_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         drop_seen;
  logic                         head_may_recirculate;
  logic [GROUP_WIDTH-1:0]       head_group;
  logic [HISTORY-1:0]           history_valid;
  logic [HISTORY-1:0][KEY_WIDTH-1:0] history_key;

  // a hold in cycle t keeps the head out of every partition in cycle t+1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= 1'b0;
    end else begin
      held <= hold_broadcast;
    end
  end

  assign pop = head_valid & ~held;

  ntr_exit_buffer u_buffer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .in_valid       (exit_valid),
    .in_data        (exit_data),
    .in_flag        (exit_may_recirculate),
    .in_ready       (exit_ready),
    .discard        (sweep_active),
    .dropped        (dropped),
    .pop            (pop),
    .pop_assured    (~hold_broadcast),
    .head_valid     (head_valid),
    .head_data      (broadcast_data),
    .head_flag      (head_may_recirculate),
    .overflow_valid (overflow_valid),
    .overflow_data  (overflow_data),
    .overflow_flag  (overflow_may_recirculate)
  );

  // broadcast
  assign head_group = broadcast_data[GROUP_LSB +: GROUP_WIDTH];

  for (genvar p = 0; p < 4; p++) begin : g_partition
    assign broadcast_valid[p] = pop & (head_group == 2'(p));
  end

  // Records that may recirculate (key valid, untracked, next table below 48) are flagged at the port and the
  // flag is stored with the packet, which keeps the decode out of the parser's judgement.
  assign exit_may_recirculate = exit_data[KEY_VALID_BIT]
                              & ~exit_data[TRACKED_BIT]
                              & ~(&exit_data[NEXT_LSB + 4 +: 2]);

  assign held_valid[0] = head_valid & head_may_recirculate;
  assign held_key[0] = broadcast_data[KEY_LSB +: KEY_WIDTH];
  assign held_valid[1] = overflow_valid & overflow_may_recirculate;
  assign held_key[1] = overflow_data[KEY_LSB +: KEY_WIDTH];

  // key history, one stage per cycle after the broadcast
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], pop & head_may_recirculate};
    end
  end

  always_ff @(posedge clk) begin
    history_key <= {history_key[HISTORY-2:0], broadcast_data[KEY_LSB +: KEY_WIDTH]};
  end

  for (genvar s = 0; s < HISTORY; s++) begin : g_history
    assign held_valid[2 + s] = history_valid[s];
    assign held_key[2 + s] = history_key[s];
  end

  // exits dropped during the clear, counted a cycle later to keep the counter off the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_seen <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_seen <= dropped;
      if (drop_seen && drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

endmodule
