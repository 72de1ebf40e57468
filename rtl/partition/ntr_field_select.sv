// Gateway lane select: each gateway takes its 16-bit context lane and masks it and its operand
module ntr_field_select (
  input  logic [511:0]     context_data,
  input  logic [3:0][4:0]  lane_select,
  input  logic [3:0][15:0] operand,
  input  logic [3:0][15:0] mask,
  output logic [3:0][15:0] lane_masked,
  output logic [3:0][15:0] operand_masked
);

  import ntr_pkg::*;

  for (genvar gateway = 0; gateway < GATEWAYS; gateway++) begin : g_gateway
    logic [15:0] field;

    assign field = context_data[{lane_select[gateway], 4'b0000} +: LANE_WIDTH];
    assign lane_masked[gateway] = field & mask[gateway];
    assign operand_masked[gateway] = operand[gateway] & mask[gateway];
  end

endmodule
