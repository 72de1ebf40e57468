// Free context slots: one bit per slot, and the lowest free slot offered to the next arrival.
// The lowest slot is found by a tree of pairwise choices, so its depth grows with the log of SLOTS.
// A slot returned at an edge is offered from the next edge on.
module ntr_slot_free_list #(
  parameter  int SLOTS      = ntr_pkg::SLOTS,
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int COUNT_BITS = $clog2(SLOTS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  take,
  output logic [SLOT_BITS-1:0]  free_slot,
  input  logic                  freed_valid,
  input  logic [SLOT_BITS-1:0]  freed_slot,
  output logic [COUNT_BITS-1:0] free_count
);

  localparam int LEAVES = 1 << SLOT_BITS;

  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] free_slots_next;
  logic [LEAVES-1:0] leaf_free;
  logic             any_free;

  // lowest free slot
  assign leaf_free = LEAVES'(free_slots);

  for (genvar level = 0; level < SLOT_BITS; level++) begin : g_level
    localparam int NODES = LEAVES >> (level + 1);

    logic [NODES-1:0]          node_free;
    logic [NODES-1:0][level:0] node_lowest;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign node_free[node] = leaf_free[2 * node] | leaf_free[2 * node + 1];
        assign node_lowest[node] = ~leaf_free[2 * node];
      end else begin : g_inner
        logic left_free;

        assign left_free = g_level[level - 1].node_free[2 * node];
        assign node_free[node] = left_free | g_level[level - 1].node_free[2 * node + 1];
        assign node_lowest[node] = left_free ? {1'b0, g_level[level - 1].node_lowest[2 * node]}
                                             : {1'b1, g_level[level - 1].node_lowest[2 * node + 1]};
      end
    end
  end

  assign any_free = g_level[SLOT_BITS - 1].node_free[0];
  assign free_slot = g_level[SLOT_BITS - 1].node_lowest[0];

  // take and return
  always_comb begin
    free_slots_next = free_slots;
    if (take) begin
      free_slots_next[free_slot] = 1'b0;
    end
    if (freed_valid) begin
      free_slots_next[freed_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '1;
      free_count <= COUNT_BITS'(SLOTS);
    end else begin
      free_slots <= free_slots_next;
      free_count <= free_count + COUNT_BITS'(freed_valid) - COUNT_BITS'(take);
    end
  end

  // Assertions judge only once this block's reset has acted. The partition's
  // reset comes through a register at the top, which can read high at the
  // first edge after power-up, before the reset has reached this block.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // credits guarantee a slot to every arrival
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      slot_on_arrival : assert (!take || any_free);
      single_return : assert (!freed_valid || !free_slots[freed_slot]);
    end
  end

endmodule
