// Configuration ring node, in the ring_clk domain.
// Every slot passes through an input and an output register. A read or write with hop 0 is taken when the node
// is idle and the core is ready, and goes to the core over a four-phase request and acknowledge; any other frame
// for the node goes straight back as an error answer. The answer leaves in the first empty slot once the
// acknowledge has been seen, and the node takes the next access while the handshake returns to zero.
module ntr_ring_node
  import ntr_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // crossing to the core
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUEST,
    ANSWER
  } node_state_t;

  node_state_t state;

  // synchronisers
  logic acknowledge_sync;
  logic core_ready_sync;

  ntr_sync2 u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  ntr_sync2 u_core_ready_sync (
    .clk      (ring_clk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // input register
  logic        input_clk;
  logic        input_valid;
  logic [63:0] input_frame;

  ntr_clock_gate u_input_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_frame <= ring_in_data;
  end

  // frame decode
  logic [1:0] input_kind;
  logic [2:0] input_hop;
  logic       input_access;
  logic       take;
  logic       accept;
  logic       refuse;
  logic       pass;

  assign input_kind = input_frame[FRAME_KIND_LSB +: 2];
  assign input_hop = input_frame[FRAME_HOP_LSB +: 3];
  assign input_access = (input_kind == FRAME_WRITE) || (input_kind == FRAME_READ);
  assign take = input_valid && input_access && (input_hop == 3'd0);
  assign accept = take && (state == IDLE) && core_ready_sync;
  assign refuse = take && !accept;
  assign pass = input_valid && !take;

  // access registers
  // A core that drops core_ready while we wait has been reset, so the access is given up with the error bit.
  logic        capture;
  logic        capture_answer;
  logic        frame_write;
  logic [9:0]  frame_reserved;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic        frame_error;

  assign capture = (state == REQUEST) && (acknowledge_sync || !core_ready_sync);
  assign capture_answer = capture && core_ready_sync;

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      frame_write <= input_kind == FRAME_WRITE;
      frame_reserved <= input_frame[FRAME_ERROR_BIT-1 -: 10];
      frame_address <= input_frame[FRAME_ADDRESS_LSB +: 16];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      frame_data <= input_frame[31:0];
    end else if (capture_answer) begin
      frame_data <= answer_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      frame_error <= answer_error || !core_ready_sync;
    end
  end

  assign request_write = frame_write;
  assign request_address = frame_address;
  assign request_wdata = frame_data;

  // answer slot
  logic send_answer;

  assign send_answer = !input_valid && (state == ANSWER);

  // handshake
  // Request rises only while acknowledge is seen low, so the next access waits in PENDING while the core
  // finishes the previous handshake. A ring reset drops request at once. Request was high for at least one
  // ring cycle, so the core has seen it and drops acknowledge within about five clk cycles, long before
  // request can rise again two ring cycles later.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && acknowledge_sync) begin
            state <= PENDING;
          end else if (accept) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        PENDING: begin
          if (!acknowledge_sync) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (capture) begin
            state <= ANSWER;
            request <= 1'b0;
          end
        end
        ANSWER: begin
          if (send_answer) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // output frame
  logic        output_load;
  logic        output_clk;
  logic [63:0] output_frame;

  assign output_load = pass || refuse || send_answer;

  always_comb begin
    output_frame = input_frame;
    if (send_answer) begin
      output_frame = {FRAME_ANSWER, 3'd0, frame_error, frame_reserved, frame_address, frame_data};
    end else if (take) begin
      output_frame[FRAME_KIND_LSB +: 2] = FRAME_ANSWER;
      output_frame[FRAME_ERROR_BIT] = 1'b1;
    end else if (input_access) begin
      output_frame[FRAME_HOP_LSB +: 3] = input_hop - 3'd1;
    end
  end

  ntr_clock_gate u_output_gate (
    .clk       (ring_clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= output_load;
    end
  end

  always_ff @(posedge output_clk) begin
    ring_out_data <= output_frame;
  end

endmodule
