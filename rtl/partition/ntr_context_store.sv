// Context store: eight memories for the 512-bit context and a ninth for the pass record, one read port
module ntr_context_store #(
  parameter  int SLOTS     = ntr_pkg::SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,

  input  logic                 context_write,
  input  logic [SLOT_BITS-1:0] context_write_slot,
  input  logic [511:0]         context_write_data,

  input  logic                 record_write,
  input  logic [SLOT_BITS-1:0] record_write_slot,
  input  logic [63:0]          record_write_data,

  input  logic                 context_read,
  input  logic                 record_read,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [511:0]         context_read_data,
  output logic [63:0]          record_read_data
);

  // context words
  for (genvar word = 0; word < 8; word++) begin : g_context
    ntr_context_ram #(
      .DEPTH (SLOTS)
    ) u_ram (
      .clk           (clk),
      .write_enable  (context_write),
      .write_address (context_write_slot),
      .write_data    (context_write_data[64 * word +: 64]),
      .read_enable   (context_read),
      .read_address  (read_slot),
      .read_data     (context_read_data[64 * word +: 64])
    );
  end

  // pass record
  ntr_context_ram #(
    .DEPTH (SLOTS)
  ) u_record_ram (
    .clk           (clk),
    .write_enable  (record_write),
    .write_address (record_write_slot),
    .write_data    (record_write_data),
    .read_enable   (record_read),
    .read_address  (read_slot),
    .read_data     (record_read_data)
  );

endmodule
