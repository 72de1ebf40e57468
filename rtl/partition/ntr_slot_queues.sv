// Recirculation and done queues of slot numbers, kept as two linked lists through one link table.
// A slot waits in one queue at most, so one link per slot serves both queues, and the single push per
// cycle needs one write. Queue 0 is the recirculation queue and queue 1 the done queue.
module ntr_slot_queues #(
  parameter  int SLOTS     = ntr_pkg::SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push_valid,
  input  logic                 push_recirculate,
  input  logic [SLOT_BITS-1:0] push_slot,
  input  logic                 recirculate_pop,
  input  logic                 done_pop,
  output logic                 recirculate_waiting,
  output logic [SLOT_BITS-1:0] recirculate_head,
  output logic                 done_waiting,
  output logic [SLOT_BITS-1:0] done_head
);

  logic [SLOT_BITS-1:0] link [SLOTS];
  logic [1:0]           push;
  logic [1:0]           pop;
  logic [1:0]           waiting;
  logic [1:0][SLOT_BITS-1:0] head;
  logic [1:0][SLOT_BITS-1:0] tail;

  assign push[0] = push_valid & push_recirculate;
  assign push[1] = push_valid & ~push_recirculate;
  assign pop[0] = recirculate_pop;
  assign pop[1] = done_pop;

  // link from the old tail to the pushed slot
  logic                 link_write;
  logic [SLOT_BITS-1:0] link_slot;

  assign link_write = push_recirculate ? push[0] & waiting[0] : push[1] & waiting[1];
  assign link_slot = push_recirculate ? tail[0] : tail[1];

  always_ff @(posedge clk) begin
    if (link_write) begin
      link[link_slot] <= push_slot;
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

  // head, tail and occupancy of each queue
  for (genvar queue = 0; queue < 2; queue++) begin : g_queue
    logic                 queue_waiting;
    logic [SLOT_BITS-1:0] queue_head;
    logic [SLOT_BITS-1:0] queue_tail;
    logic                 single;

    assign single = queue_waiting & (queue_head == queue_tail);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_waiting <= 1'b0;
        queue_head <= '0;
        queue_tail <= '0;
      end else begin
        if (push[queue]) begin
          queue_tail <= push_slot;
        end

        if (pop[queue] & ~single) begin
          queue_head <= link[queue_head];
        end else if (push[queue] & (pop[queue] | ~queue_waiting)) begin
          queue_head <= push_slot;
        end

        if (push[queue]) begin
          queue_waiting <= 1'b1;
        end else if (pop[queue] & single) begin
          queue_waiting <= 1'b0;
        end
      end
    end

    assign waiting[queue] = queue_waiting;
    assign head[queue] = queue_head;
    assign tail[queue] = queue_tail;

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        pop_when_waiting : assert (!pop[queue] || queue_waiting);
      end
    end
  end

  assign recirculate_waiting = waiting[0];
  assign recirculate_head = head[0];
  assign done_waiting = waiting[1];
  assign done_head = head[1];

endmodule
