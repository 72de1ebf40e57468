// Partition configuration registers and the access pipeline.
// An access sampled at edge c is registered and reaches the descriptor store at edge c+1, in the cycle the
// top keeps free of packets. The answer is formed at edge c+2, when cfg_rvalid rises for one cycle.
module ntr_partition_config #(
  parameter  int SLOTS      = ntr_pkg::SLOTS,
  localparam int COUNT_BITS = $clog2(SLOTS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_address,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata,

  output logic                  descriptor_access,
  output logic                  descriptor_write,
  output logic [5:0]            descriptor_table,
  output logic [2:0]            descriptor_word,
  output logic [31:0]           descriptor_wdata,
  input  logic [255:0]          descriptor_data,

  input  logic                  error_set,
  input  logic [COUNT_BITS-1:0] free_count
);

  import ntr_pkg::*;

  // request register
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_address <= cfg_address;
      request_wdata <= cfg_wdata;
    end
  end

  // address decode
  logic descriptor_hit;
  logic status_hit;
  logic free_hit;

  assign descriptor_hit = request_address[11:9] == 3'd0;
  assign status_hit = request_address == REG_STATUS;
  assign free_hit = request_address == REG_FREE_SLOTS;

  assign descriptor_access = request_valid & descriptor_hit;
  assign descriptor_write = request_write;
  assign descriptor_table = request_address[8:3];
  assign descriptor_word = request_address[2:0];
  assign descriptor_wdata = request_wdata;

  // sticky error bit, a set wins over a clear in the same cycle
  logic sticky_error;
  logic error_clear;

  assign error_clear = request_valid & request_write & status_hit & request_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_error <= 1'b0;
    end else begin
      sticky_error <= error_set | (sticky_error & ~error_clear);
    end
  end

  // answer register
  logic       answer_valid;
  logic       answer_descriptor;
  logic       answer_status;
  logic       answer_free;
  logic [2:0] answer_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      answer_descriptor <= ~request_write & descriptor_hit;
      answer_status <= ~request_write & status_hit;
      answer_free <= ~request_write & free_hit;
      answer_word <= request_address[2:0];
    end
  end

  // read data; status bit 1 is kept for revision B and reads 0
  logic [31:0] status_value;
  logic [31:0] answer_data;

  assign status_value = {30'd0, 1'b0, sticky_error};
  assign answer_data = ({32{answer_descriptor}} & descriptor_data[{answer_word, 5'b00000} +: 32])
                     | ({32{answer_status}} & status_value)
                     | ({32{answer_free}} & 32'(free_count));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      cfg_rdata <= answer_data;
    end
  end

endmodule
