// Descriptor store with its staging register: words 0 to 6 are staged, and word 7 writes the whole entry
module ntr_descriptor_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         packet_read,
  input  logic [5:0]   packet_table,

  input  logic         config_access,
  input  logic         config_write,
  input  logic [5:0]   config_table,
  input  logic [2:0]   config_word,
  input  logic [31:0]  config_wdata,

  output logic [255:0] read_data
);

  localparam int STAGED_WORDS = 7;

  // staging words
  logic [STAGED_WORDS-1:0][31:0] staged;

  for (genvar word = 0; word < STAGED_WORDS; word++) begin : g_staged
    logic        word_clk;
    logic [31:0] staged_word;

    ntr_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_access & config_write & (config_word == 3'(word))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      staged_word <= config_wdata;
    end

    assign staged[word] = staged_word;
  end

  // memory port, shared with configuration in cycles that the top keeps free of packets
  logic       commit;
  logic       enable;
  logic [5:0] address;

  assign commit = config_access & config_write & (config_word == 3'd7);
  assign enable = packet_read | (config_access & (~config_write | commit));
  assign address = config_access ? config_table : packet_table;

  ntr_descriptor_ram u_ram (
    .clk          (clk),
    .enable       (enable),
    .write_enable (commit),
    .address      (address),
    .write_data   ({config_wdata, staged}),
    .read_data    (read_data)
  );

endmodule
