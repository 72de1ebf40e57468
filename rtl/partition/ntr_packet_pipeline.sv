// Partition packet pipeline, from the input register p0 to the pass record copy p4.
// A packet in p0 writes its context into the context store and reads its table's descriptor, p2 holds
// the four masked gateway lanes, and p3 holds the outcome and the new pass record. The pipeline never
// stalls: what happens after p3 is the work of the slot queues, the read arbiter and the output buffers.
module ntr_packet_pipeline #(
  parameter  int SLOTS     = ntr_pkg::SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  input  logic                 exit_valid,
  // the exit record's predication mask (pass 47:0) is replaced in every outcome
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [575:0]         exit_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOT_BITS-1:0] free_slot,

  output logic                 context_write,
  output logic [SLOT_BITS-1:0] context_slot,
  output logic [511:0]         context_data,

  output logic                 descriptor_read,
  output logic [5:0]           descriptor_table,
  // reserved descriptor bits 255:238 are only read back on the ring
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         descriptor_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 resolved_valid,
  output logic                 resolved_recirculate,
  output logic                 resolved_error,
  output logic [SLOT_BITS-1:0] resolved_slot,
  output logic [63:0]          resolved_record,
  output logic [63:0]          held_record,

  output logic                 sb_valid,
  output logic                 sb_increment,
  output logic [9:0]           sb_key
);

  import ntr_pkg::*;

  localparam int RECORD_NEXT = NEXT_LSB - PASS_LSB;
  localparam int RECORD_COUNT = COUNT_LSB - PASS_LSB;

  // p0: input register
  logic                 p0_valid;
  logic                 p0_clk;
  logic [511:0]         p0_context;
  logic [63:48]         p0_record;
  logic [SLOT_BITS-1:0] p0_slot;
  logic [5:0]           p0_next;

  ntr_clock_gate u_p0_gate (
    .clk       (clk),
    .enable    (exit_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (p0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= exit_valid;
    end
  end

  always_ff @(posedge p0_clk) begin
    p0_context <= exit_data[CONTEXT_WIDTH-1:0];
    p0_record <= exit_data[PASS_LSB + 48 +: 16];
    p0_slot <= free_slot;
  end

  // context write and descriptor read
  assign p0_next = p0_record[RECORD_NEXT +: NEXT_WIDTH];
  assign context_write = p0_valid;
  assign context_slot = p0_slot;
  assign context_data = p0_context;
  assign descriptor_read = p0_valid & (p0_next < 6'(TABLES));
  assign descriptor_table = p0_next;

  // p1: context and the upper pass record held while the descriptor is read
  logic                 p1_valid;
  logic                 p1_clk;
  logic [511:0]         p1_context;
  logic [63:48]         p1_record;
  logic [SLOT_BITS-1:0] p1_slot;

  ntr_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (p0_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (p1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_context <= p0_context;
    p1_record <= p0_record;
    p1_slot <= p0_slot;
  end

  // exit record classes
  logic [5:0]   p1_next;
  logic [4:0]   p1_count;
  logic [4:0]   p1_count_next;
  logic         p1_described;
  logic         p1_out_of_range;
  logic [63:48] p1_record_next;

  assign p1_next = p1_record[RECORD_NEXT +: NEXT_WIDTH];
  assign p1_count = p1_record[RECORD_COUNT +: COUNT_WIDTH];
  assign p1_count_next = (p1_count == 5'd31) ? p1_count : p1_count + 5'd1;
  assign p1_described = p1_next < 6'(TABLES);
  assign p1_out_of_range = ~p1_described & (p1_next != END_OF_CHAIN);

  always_comb begin
    p1_record_next = p1_record;
    p1_record_next[RECORD_COUNT +: COUNT_WIDTH] = p1_count_next;
  end

  // descriptor fields
  logic [3:0]       gateway_enable;
  logic [3:0][4:0]  gateway_lane;
  logic [3:0][1:0]  gateway_operator;
  logic [3:0][15:0] gateway_operand;
  logic [3:0][15:0] gateway_mask;
  logic [4:0][5:0]  descriptor_pointer;
  logic [47:0]      descriptor_enable_mask;

  for (genvar gateway = 0; gateway < GATEWAYS; gateway++) begin : g_gateway
    localparam int BASE = gateway * GATEWAY_WIDTH;

    assign gateway_enable[gateway] = descriptor_data[BASE + 39];
    assign gateway_lane[gateway] = descriptor_data[BASE + 34 +: 5];
    assign gateway_operator[gateway] = descriptor_data[BASE + 32 +: 2];
    assign gateway_operand[gateway] = descriptor_data[BASE + 16 +: LANE_WIDTH];
    assign gateway_mask[gateway] = descriptor_data[BASE +: LANE_WIDTH];
  end

  assign descriptor_pointer = descriptor_data[POINTER_LSB +: 30];
  assign descriptor_enable_mask = descriptor_data[ENABLE_MASK_LSB +: TABLES];

  // field select
  logic [3:0][15:0] selected_lane;
  logic [3:0][15:0] selected_operand;

  ntr_field_select u_field_select (
    .context_data   (p1_context),
    .lane_select    (gateway_lane),
    .operand        (gateway_operand),
    .mask           (gateway_mask),
    .lane_masked    (selected_lane),
    .operand_masked (selected_operand)
  );

  // p2: masked lanes and the descriptor fields that resolution needs
  logic                 p2_valid;
  logic                 p2_clk;
  logic [3:0][15:0]     p2_lane;
  logic [3:0][15:0]     p2_operand;
  logic [3:0]           p2_gateway_enable;
  logic [3:0][1:0]      p2_operator;
  logic [4:0][5:0]      p2_pointer;
  logic [47:0]          p2_enable_mask;
  logic                 p2_described;
  logic                 p2_out_of_range;
  logic [63:48]         p2_record;
  logic                 p2_key_valid;
  logic [9:0]           p2_key;
  logic [SLOT_BITS-1:0] p2_slot;

  ntr_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (p1_valid & p1_described),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge p2_clk) begin
    p2_lane <= selected_lane;
    p2_operand <= selected_operand;
    p2_gateway_enable <= gateway_enable;
    p2_operator <= gateway_operator;
    p2_pointer <= descriptor_pointer;
    p2_enable_mask <= descriptor_enable_mask;
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_described <= p1_described;
      p2_out_of_range <= p1_out_of_range;
      p2_record <= p1_record_next;
      p2_key_valid <= p1_context[KEY_VALID_BIT];
      p2_key <= p1_context[KEY_LSB +: KEY_WIDTH];
      p2_slot <= p1_slot;
    end
  end

  // gateway compare and resolution
  logic        resolve_recirculate;
  logic        resolve_out_of_range;
  logic [63:0] resolve_record;
  logic        update_valid;
  logic        update_increment;

  ntr_gateway_resolve u_resolve (
    .lane_masked        (p2_lane),
    .operand_masked     (p2_operand),
    .gateway_enable     (p2_gateway_enable),
    .gateway_operator   (p2_operator),
    .pointer            (p2_pointer),
    .enable_mask        (p2_enable_mask),
    .described          (p2_described),
    .table_out_of_range (p2_out_of_range),
    .record_high        (p2_record),
    .key_valid          (p2_key_valid),
    .recirculate        (resolve_recirculate),
    .out_of_range       (resolve_out_of_range),
    .record             (resolve_record),
    .update_valid       (update_valid),
    .update_increment   (update_increment)
  );

  // p3: outcome and new pass record
  logic p3_clk;

  ntr_clock_gate u_p3_gate (
    .clk       (clk),
    .enable    (p2_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (p3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      resolved_recirculate <= resolve_recirculate;
      resolved_error <= resolve_out_of_range;
      resolved_slot <= p2_slot;
    end
  end

  always_ff @(posedge p3_clk) begin
    resolved_record <= resolve_record;
  end

  // scoreboard update register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= p2_valid & update_valid;
    end
  end

  // the update's fields hold between updates
  always_ff @(posedge clk) begin
    if (rst_n & p2_valid & update_valid) begin
      sb_increment <= update_increment;
      sb_key <= p2_key;
    end
  end

  // p4: pass record copy for the fast path
  logic p4_clk;

  ntr_clock_gate u_p4_gate (
    .clk       (clk),
    .enable    (resolved_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    held_record <= resolved_record;
  end

endmodule
