// One link of a merge chain: the chain passes on with one source ORed in while it is selected
module ntr_merge_link
  import ntr_pkg::*;
(
  input  logic [PACKET_WIDTH-1:0] chain_in,
  input  logic                    select,
  input  logic [PACKET_WIDTH-1:0] data,
  output logic [PACKET_WIDTH-1:0] chain_out
);

  assign chain_out = chain_in | ({PACKET_WIDTH{select}} & data);

endmodule
