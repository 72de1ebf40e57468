// The counting scoreboard keeps 1024 eight-bit counters, eight to a word, in two identical memories.
// Updates from the partitions pass U1 (update copy read) and U2 (lane changed, word written to both copies). A read
// misses a write at its own edge, so U2 takes the word written one edge earlier from a register when the word
// addresses match. The lookup copy is read for the parser queue, which corrects the read with the updates in flight
// that this module exports. After a core reset both copies are cleared one word per cycle.
module ntr_scoreboard
  import ntr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic [3:0]                sb_valid,
  input  logic [3:0]                sb_increment,
  input  logic [3:0][KEY_WIDTH-1:0] sb_key,

  input  logic                      lookup_enable,
  input  logic [6:0]                lookup_address,
  output logic [63:0]               lookup_data,

  output logic                      u1_valid,
  output logic                      u1_increment,
  output logic [KEY_WIDTH-1:0]      u1_key,
  output logic                      u2_valid,
  output logic                      u2_increment,
  output logic [KEY_WIDTH-1:0]      u2_key,
  output logic                      written_valid,
  output logic                      written_increment,
  output logic [KEY_WIDTH-1:0]      written_key,

  output logic                      sweep_active,
  output logic                      sweep_active_next
);

  logic                 u1_next_increment;
  logic [KEY_WIDTH-1:0] u1_next_key;
  logic [63:0]          update_data;
  logic [63:0]          base_word;
  logic [63:0]          changed_word;
  logic                 write_enable;
  logic [6:0]           write_address;
  logic [63:0]          write_data;
  logic                 last_write_valid;
  logic [6:0]           last_write_address;
  logic [63:0]          last_write_word;
  logic                 last_write_clk;
  logic [6:0]           sweep_address;

  // U1 from the one partition with an update
  always_comb begin
    u1_next_increment = 1'b0;
    u1_next_key = '0;
    for (int p = 0; p < 4; p++) begin
      u1_next_increment = u1_next_increment | (sb_valid[p] & sb_increment[p]);
      u1_next_key = u1_next_key | ({KEY_WIDTH{sb_valid[p]}} & sb_key[p]);
    end
  end

  // update pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      u1_valid <= |sb_valid;
      u2_valid <= u1_valid;
      written_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    u1_increment <= u1_next_increment;
    u1_key <= u1_next_key;
    u2_increment <= u1_increment;
    u2_key <= u1_key;
    written_increment <= u2_increment;
    written_key <= u2_key;
  end

  // read-modify-write of U2's word
  assign base_word = (last_write_valid && last_write_address == u2_key[KEY_WIDTH-1:3])
                   ? last_write_word
                   : update_data;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [7:0] lane_value;

    assign lane_value = base_word[8*l +: 8];
    assign changed_word[8*l +: 8] = (u2_key[2:0] == 3'(l))
                                  ? lane_value + (u2_increment ? 8'd1 : 8'hFF)
                                  : lane_value;
  end

  assign write_enable = u2_valid | sweep_active;
  assign write_address = sweep_active ? sweep_address : u2_key[KEY_WIDTH-1:3];
  assign write_data = {64{~sweep_active}} & changed_word;

  // last word written, for the next read-modify-write
  ntr_clock_gate u_last_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (last_write_clk)
  );

  always_ff @(posedge last_write_clk) begin
    last_write_word <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_write_address <= write_address;
  end

  // clear sweep after reset
  assign sweep_active_next = sweep_active & (sweep_address != 7'(SWEEP_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else begin
      sweep_active <= sweep_active_next;
      if (sweep_active) begin
        sweep_address <= sweep_address + 7'd1;
      end
    end
  end

  // memories
  ntr_scoreboard_ram u_update_copy (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (u1_valid),
    .read_address  (u1_key[KEY_WIDTH-1:3]),
    .read_data     (update_data)
  );

  ntr_scoreboard_ram u_lookup_copy (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (lookup_enable),
    .read_address  (lookup_address),
    .read_data     (lookup_data)
  );

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((sb_valid & (sb_valid - 4'd1)) == 4'd0);
      assert (!(u2_valid && sweep_active));
      assert (!(u2_valid && u2_increment && changed_word[8*u2_key[2:0] +: 8] == 8'd0));
      assert (!(u2_valid && !u2_increment && changed_word[8*u2_key[2:0] +: 8] == 8'hFF));
    end
  end

endmodule
