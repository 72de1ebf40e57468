// Context read port arbiter for the recirculation and done buffers.
// A buffer asks for a read when its queue holds a slot, or its queue is empty and p3 holds a packet for it
// (the fast path), and it has room: occupancy plus the read in flight, less a packet leaving in this cycle,
// leaves a place free. When both ask, the recirculation read goes first unless its buffer is full or a done
// packet has waited too long. The read returns one edge later into the buffer.
module ntr_read_arbiter #(
  parameter  int SLOTS              = ntr_pkg::SLOTS,
  parameter  int RECIRCULATE_PLACES = ntr_pkg::RECIRCULATE_PLACES,
  parameter  int DONE_PLACES        = ntr_pkg::DONE_PLACES,
  localparam int SLOT_BITS          = $clog2(SLOTS),
  localparam int RECIRCULATE_BITS   = $clog2(RECIRCULATE_PLACES + 1),
  localparam int DONE_BITS          = $clog2(DONE_PLACES + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        resolved_valid,
  input  logic                        resolved_recirculate,
  input  logic [SLOT_BITS-1:0]        resolved_slot,

  input  logic                        recirculate_waiting,
  input  logic [SLOT_BITS-1:0]        recirculate_head,
  input  logic                        done_waiting,
  input  logic [SLOT_BITS-1:0]        done_head,

  input  logic [RECIRCULATE_BITS-1:0] recirculate_count,
  input  logic                        recirculate_taken,
  input  logic [DONE_BITS-1:0]        done_count,
  input  logic                        done_taken,

  output logic                        read_valid,
  output logic                        read_fast,
  output logic [SLOT_BITS-1:0]        read_slot,
  output logic                        recirculate_pop,
  output logic                        done_pop,
  output logic                        push_valid,

  output logic                        recirculate_load,
  output logic                        done_load,
  output logic                        load_fast,
  output logic                        recirc_more
);

  // room after this edge; a packet leaving in this cycle always frees a place, so the late ready
  // only enters through the final OR
  logic [RECIRCULATE_BITS:0] recirculate_held;
  logic [DONE_BITS:0]        done_held;
  logic [RECIRCULATE_BITS:0] recirculate_committed;
  logic                      recirculate_room;
  logic                      done_room;

  assign recirculate_held = {1'b0, recirculate_count} + (RECIRCULATE_BITS + 1)'(recirculate_load);
  assign done_held = {1'b0, done_count} + (DONE_BITS + 1)'(done_load);
  assign recirculate_committed = recirculate_held - (RECIRCULATE_BITS + 1)'(recirculate_taken);
  assign recirculate_room = (recirculate_held < (RECIRCULATE_BITS + 1)'(RECIRCULATE_PLACES)) | recirculate_taken;
  assign done_room = (done_held < (DONE_BITS + 1)'(DONE_PLACES)) | done_taken;

  // requests, the fast path when the queue is empty
  logic recirculate_request;
  logic done_request;

  assign recirculate_request = recirculate_room & (recirculate_waiting | (resolved_valid & resolved_recirculate));
  assign done_request = done_room & (done_waiting | (resolved_valid & ~resolved_recirculate));

  // With one port group loaded the port must read in every cycle, and each new packet that the top issues
  // on a returned credit leaves the recirculation head in place. A credit comes back five cycles after its
  // done read at the earliest, so the buffer has a free place for each new packet of that loop when the done
  // queue runs dry, and the order only has to keep done packets moving. A done packet goes first at a full
  // buffer, in a cycle in which the head stays once passed over three times, and after fifteen. A done read
  // while the head leaves lowers the level, and from two the buffer would show empty for a cycle.
  logic [3:0] done_passed;
  logic       recirculate_full;
  logic       favour_done;
  logic       recirculate_grant;
  logic       done_grant;

  assign recirculate_full = recirculate_held == (RECIRCULATE_BITS + 1)'(RECIRCULATE_PLACES);
  assign favour_done = ((done_passed >= 4'd3) & ~recirculate_taken) | (done_passed == 4'd15);
  assign done_grant = done_request & (~recirculate_request | recirculate_full | favour_done);
  assign recirculate_grant = recirculate_request & ~done_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_passed <= '0;
    end else if (done_grant) begin
      done_passed <= '0;
    end else if (done_request) begin
      done_passed <= done_passed + 4'd1;
    end
  end

  // read issue
  logic                 recirculate_fast;
  logic                 done_fast;
  logic [SLOT_BITS-1:0] recirculate_slot;
  logic [SLOT_BITS-1:0] done_slot;

  assign recirculate_fast = ~recirculate_waiting;
  assign done_fast = ~done_waiting;
  assign recirculate_slot = recirculate_waiting ? recirculate_head : resolved_slot;
  assign done_slot = done_waiting ? done_head : resolved_slot;

  assign read_valid = recirculate_grant | done_grant;
  assign read_fast = recirculate_grant ? recirculate_fast : done_fast;
  assign read_slot = recirculate_grant ? recirculate_slot : done_slot;
  assign recirculate_pop = recirculate_grant & recirculate_waiting;
  assign done_pop = done_grant & done_waiting;

  // the packet in p3 joins its queue unless the fast path took it
  logic fast_taken;

  assign fast_taken = resolved_recirculate ? recirculate_grant & recirculate_fast : done_grant & done_fast;
  assign push_valid = resolved_valid & ~fast_taken;

  // read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recirculate_load <= 1'b0;
      done_load <= 1'b0;
    end else begin
      recirculate_load <= recirculate_grant;
      done_load <= done_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      load_fast <= read_fast;
    end
  end

  // another packet behind the recirculation head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recirc_more <= 1'b0;
    end else begin
      recirc_more <= (recirculate_committed + (RECIRCULATE_BITS + 1)'(recirculate_grant)) >= (RECIRCULATE_BITS + 1)'(2);
    end
  end

endmodule
