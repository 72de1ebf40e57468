// Context store memory: one read and one write port, 64 bits wide
module ntr_context_ram #(
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [63:0]              read_data
);

  if (DEPTH <= 64) begin : g_depth64
    logic [5:0] write_address_full;
    logic [5:0] read_address_full;

    assign write_address_full = 6'(write_address);
    assign read_address_full = 6'(read_address);

    fakeregfile_64x64 u_ram (
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address_full),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address_full),
      .rdata_out (read_data)
    );
  end else begin : g_depth128
    logic [6:0] write_address_full;
    logic [6:0] read_address_full;

    assign write_address_full = 7'(write_address);
    assign read_address_full = 7'(read_address);

    fakeregfile_128x64 u_ram (
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address_full),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address_full),
      .rdata_out (read_data)
    );
  end

endmodule
