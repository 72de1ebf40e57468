// Packet, descriptor and ring frame field positions
package ntr_pkg;

  // not every importer uses every field
  /* verilator lint_off UNUSEDPARAM */

  localparam int PACKET_WIDTH = 576;
  localparam int CONTEXT_WIDTH = 512;
  localparam int PASS_LSB = 512;

  // context fields
  localparam int KEY_VALID_BIT = 511;
  localparam int KEY_MSB = 509;
  localparam int KEY_LSB = 500;
  localparam int KEY_WIDTH = 10;
  localparam int LANE_WIDTH = 16;
  localparam int LANES = 32;

  // pass record fields, as bus bits
  localparam int MASK_LSB = PASS_LSB + 0;
  localparam int MASK_WIDTH = 48;
  localparam int NEXT_LSB = PASS_LSB + 48;
  localparam int NEXT_WIDTH = 6;
  localparam int COUNT_LSB = PASS_LSB + 54;
  localparam int COUNT_WIDTH = 5;
  localparam int GROUP_LSB = PASS_LSB + 59;
  localparam int GROUP_WIDTH = 2;
  localparam int DROP_BIT = PASS_LSB + 61;
  localparam int TRACKED_BIT = PASS_LSB + 62;
  localparam int ERROR_BIT = PASS_LSB + 63;

  localparam int TABLES = 48;
  localparam logic [5:0] END_OF_CHAIN = 6'd63;

  // descriptor fields
  localparam int DESCRIPTOR_WIDTH = 256;
  localparam int GATEWAYS = 4;
  localparam int GATEWAY_WIDTH = 40;
  localparam int POINTER_LSB = 160;
  localparam int DEFAULT_POINTER_LSB = 184;
  localparam int ENABLE_MASK_LSB = 190;

  // gateway operators
  localparam logic [1:0] OP_EQUAL = 2'd0;
  localparam logic [1:0] OP_NOT_EQUAL = 2'd1;
  localparam logic [1:0] OP_LESS = 2'd2;
  localparam logic [1:0] OP_GREATER_EQUAL = 2'd3;

  // ring frame fields
  localparam logic [1:0] FRAME_WRITE = 2'd0;
  localparam logic [1:0] FRAME_READ = 2'd1;
  localparam logic [1:0] FRAME_ANSWER = 2'd2;
  localparam logic [1:0] FRAME_RESERVED = 2'd3;
  localparam int FRAME_KIND_LSB = 62;
  localparam int FRAME_HOP_LSB = 59;
  localparam int FRAME_ERROR_BIT = 58;
  localparam int FRAME_ADDRESS_LSB = 32;

  // partition registers
  localparam logic [11:0] REG_STATUS = 12'h200;
  localparam logic [11:0] REG_FREE_SLOTS = 12'h201;

  // top registers
  localparam logic [3:0] TARGET_TOP = 4'd4;
  localparam logic [11:0] REG_SLOTS = 12'h000;
  localparam logic [11:0] REG_EXIT_DROPS = 12'h001;
  localparam logic [11:0] REG_UNIT_COUNT = 12'h002;
  localparam logic [11:0] REG_CREDITS = 12'h003;

  // context slots per partition, set from the first synthesis
  localparam int SLOTS = 96;
  localparam int SLOT_WIDTH = $clog2(SLOTS);

  // output buffer places; a recirculation place for each edge of the credit loop
  localparam int RECIRCULATE_PLACES = 5;
  localparam int DONE_PLACES = 3;

  localparam int UNIT_CAP = 255;
  localparam int SWEEP_CYCLES = 128;

  /* verilator lint_on UNUSEDPARAM */

endpackage
