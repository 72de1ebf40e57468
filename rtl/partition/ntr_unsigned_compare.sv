// Unsigned compare as a tree of bit pairs, so the depth grows with the log of the width
module ntr_unsigned_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic             equal,
  output logic             less
);

  localparam int LEVELS = $clog2(WIDTH);

  // level 0 holds one bit per node
  logic [WIDTH-1:0] bit_equal;
  logic [WIDTH-1:0] bit_less;

  assign bit_equal = ~(left ^ right);
  assign bit_less = ~left & right;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0] node_equal;
    logic [NODES-1:0] node_less;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic low_equal;
      logic low_less;
      logic high_equal;
      logic high_less;

      if (level == 1) begin : g_bits
        assign low_equal = bit_equal[2 * node];
        assign low_less = bit_less[2 * node];
        assign high_equal = bit_equal[2 * node + 1];
        assign high_less = bit_less[2 * node + 1];
      end else begin : g_nodes
        assign low_equal = g_level[level - 1].node_equal[2 * node];
        assign low_less = g_level[level - 1].node_less[2 * node];
        assign high_equal = g_level[level - 1].node_equal[2 * node + 1];
        assign high_less = g_level[level - 1].node_less[2 * node + 1];
      end

      assign node_equal[node] = high_equal & low_equal;
      assign node_less[node] = high_less | (high_equal & low_less);
    end
  end

  assign equal = g_level[LEVELS].node_equal[0];
  assign less = g_level[LEVELS].node_less[0];

endmodule
