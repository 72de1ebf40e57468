// Gateway compare and next-table resolution for the packet in p2.
// The lowest-numbered true gateway selects its next pointer, and with none true the default pointer is
// taken. The predication mask and the class of all five pointers are decoded alongside the compares, so
// the compare results only drive a one-hot select at the end of the path.
module ntr_gateway_resolve (
  input  logic [3:0][15:0] lane_masked,
  input  logic [3:0][15:0] operand_masked,
  input  logic [3:0]       gateway_enable,
  input  logic [3:0][1:0]  gateway_operator,
  input  logic [4:0][5:0]  pointer,
  input  logic [47:0]      enable_mask,
  input  logic             described,
  input  logic             table_out_of_range,
  input  logic [63:48]     record_high,
  input  logic             key_valid,
  output logic             recirculate,
  output logic             out_of_range,
  output logic [63:0]      record,
  output logic             update_valid,
  output logic             update_increment
);

  import ntr_pkg::*;

  localparam int CANDIDATES = GATEWAYS + 1;

  // gateway compares
  logic [3:0] truth;

  for (genvar gateway = 0; gateway < GATEWAYS; gateway++) begin : g_gateway
    logic equal;
    logic less;
    logic holds;

    ntr_unsigned_compare #(
      .WIDTH (LANE_WIDTH)
    ) u_compare (
      .left  (lane_masked[gateway]),
      .right (operand_masked[gateway]),
      .equal (equal),
      .less  (less)
    );

    assign holds = gateway_operator[gateway][1] ? less : equal;
    assign truth[gateway] = gateway_enable[gateway] & (holds ^ gateway_operator[gateway][0]);
  end

  // lowest true gateway, default last
  logic [4:0] choose;

  assign choose[0] = truth[0];
  assign choose[1] = truth[1] & ~truth[0];
  assign choose[2] = truth[2] & ~|truth[1:0];
  assign choose[3] = truth[3] & ~|truth[2:0];
  assign choose[4] = ~|truth;

  // candidate masks and classes; the mask keeps tables from the pointer up, decoded per group of eight
  logic [4:0][47:0] candidate_mask;
  logic [4:0]       candidate_recirculate;
  logic [4:0]       candidate_out_of_range;

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    logic [2:0] group;
    logic [2:0] offset;

    assign group = pointer[candidate][5:3];
    assign offset = pointer[candidate][2:0];

    for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
      localparam logic [2:0] TABLE_GROUP = 3'(table_index / 8);
      localparam logic [2:0] TABLE_OFFSET = 3'(table_index % 8);

      logic group_below;
      logic offset_reached;
      logic from_pointer;

      if (TABLE_GROUP == 3'd0) begin : g_first_group
        assign group_below = 1'b0;
      end else begin : g_later_group
        assign group_below = group < TABLE_GROUP;
      end

      if (TABLE_OFFSET == 3'd7) begin : g_last_offset
        assign offset_reached = 1'b1;
      end else begin : g_earlier_offset
        assign offset_reached = offset <= TABLE_OFFSET;
      end

      assign from_pointer = group_below | ((group == TABLE_GROUP) & offset_reached);
      assign candidate_mask[candidate][table_index] = enable_mask[table_index] & from_pointer;
    end

    assign candidate_recirculate[candidate] = pointer[candidate] < 6'(TABLES);
    assign candidate_out_of_range[candidate] = ~candidate_recirculate[candidate] & (pointer[candidate] != END_OF_CHAIN);
  end

  // one-hot select
  logic [5:0]  result_pointer;
  logic [47:0] result_mask;
  logic        result_recirculate;
  logic        result_out_of_range;

  always_comb begin
    result_pointer = '0;
    result_mask = '0;
    result_recirculate = 1'b0;
    result_out_of_range = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      result_pointer |= {6{choose[candidate]}} & pointer[candidate];
      result_mask |= {48{choose[candidate]}} & candidate_mask[candidate];
      result_recirculate |= choose[candidate] & candidate_recirculate[candidate];
      result_out_of_range |= choose[candidate] & candidate_out_of_range[candidate];
    end
  end

  // outcome
  logic       tracked;
  logic [5:0] next_table;

  assign tracked = record_high[62];
  assign recirculate = described & result_recirculate;
  assign out_of_range = described ? result_out_of_range : table_out_of_range;
  assign next_table = described ? result_pointer : record_high[53:48];

  // new pass record; a pointer of 48 or more decodes to an empty mask
  assign record[47:0] = {48{described}} & result_mask;
  assign record[53:48] = next_table;
  assign record[61:54] = record_high[61:54];
  assign record[62] = recirculate & key_valid;
  assign record[63] = record_high[63] | out_of_range;

  // scoreboard update
  assign update_valid = recirculate ? (key_valid & ~tracked) : tracked;
  assign update_increment = recirculate;

endmodule
