// Configuration sequencer, in the clk domain.
// It takes one ring access at a time from the ring node's four-phase request. A partition access raises
// hold_broadcast for one cycle, then cfg_valid, and waits for that partition's cfg_rvalid; top registers are read
// here, and any other target, or any access during the scoreboard clear, is answered with the error bit.
// After a core reset we never acknowledge a request that is already high: core_ready stays low until the
// ring node gives that request up, because the access may have been cut off.
module ntr_config_sequencer
  import ntr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // crossing from the ring node
  input  logic             request,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic             answer_error,
  output logic [31:0]      answer_rdata,
  output logic             core_ready,

  // partitions
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [11:0]      cfg_address,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata,
  output logic             hold_broadcast,

  // status
  input  logic             sweep_active,
  input  logic [31:0]      exit_drop_count,
  input  logic [8:0]       unit_count,
  input  logic [3:0][7:0]  credits
);

  typedef enum logic [2:0] {
    WAIT_RELEASE,
    IDLE,
    COMMAND,
    HOLD,
    DISPATCH,
    WAIT_ANSWER,
    ACKNOWLEDGE
  } sequencer_state_t;

  sequencer_state_t state;

  // request synchroniser
  logic request_sync;

  ntr_sync2 u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // command registers
  logic        command_load;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_wdata;

  assign command_load = (state == IDLE) && request_sync;

  always_ff @(posedge clk) begin
    if (command_load) begin
      command_write <= request_write;
      command_address <= request_address;
      command_wdata <= request_wdata;
    end
  end

  assign cfg_write = command_write;
  assign cfg_address = command_address[11:0];
  assign cfg_wdata = command_wdata;

  // target decode
  logic [3:0] target;
  logic       target_partition;
  logic       dispatch;
  logic [3:0] partition_select;

  assign target = command_address[15:12];
  assign target_partition = target[3:2] == 2'd0;
  assign dispatch = target_partition && !sweep_active;
  assign partition_select = 4'd1 << target[1:0];

  // top registers
  logic [31:0] top_rdata;

  always_comb begin
    case (command_address[11:0])
      REG_SLOTS: top_rdata = 32'(SLOTS);
      REG_EXIT_DROPS: top_rdata = exit_drop_count;
      REG_UNIT_COUNT: top_rdata = {23'd0, unit_count};
      REG_CREDITS: top_rdata = credits;
      default: top_rdata = 32'd0;
    endcase
  end

  // answer
  // A write, or an access answered with the error bit, returns its own data.
  logic        partition_answer;
  logic        local_answer;
  logic        local_error;
  logic        answer_load;
  logic [31:0] answer_data;

  assign partition_answer = (state == WAIT_ANSWER) && cfg_rvalid[target[1:0]];
  assign local_answer = (state == COMMAND) && !dispatch;
  assign local_error = sweep_active || (target != TARGET_TOP);
  assign answer_load = partition_answer || local_answer;

  always_comb begin
    if (command_write || (local_answer && local_error)) begin
      answer_data = command_wdata;
    end else if (local_answer) begin
      answer_data = top_rdata;
    end else begin
      answer_data = cfg_rdata[target[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_error <= local_answer && local_error;
      answer_rdata <= answer_data;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT_RELEASE;
      acknowledge <= 1'b0;
      hold_broadcast <= 1'b0;
      cfg_valid <= 4'd0;
      core_ready <= 1'b0;
    end else begin
      hold_broadcast <= 1'b0;
      cfg_valid <= 4'd0;
      core_ready <= !sweep_active && (state != WAIT_RELEASE);
      case (state)
        WAIT_RELEASE: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= COMMAND;
          end
        end
        COMMAND: begin
          if (dispatch) begin
            state <= HOLD;
            hold_broadcast <= 1'b1;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        HOLD: begin
          state <= DISPATCH;
          cfg_valid <= partition_select;
        end
        DISPATCH: begin
          state <= WAIT_ANSWER;
        end
        WAIT_ANSWER: begin
          if (partition_answer) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_RELEASE;
        end
      endcase
    end
  end

  // The partitions sample cfg_write, cfg_address and cfg_wdata only at an edge where cfg_valid is high, and the
  // command registers behind them were not loaded at either of the two edges before it. The functional SDC gives
  // the paths from them to the partitions two cycles on that ground. The history serves only this assertion
  // (Icarus has no $past), so synthesis drops it with the assertion.
  logic [1:0] load_history;

  always_ff @(posedge clk) begin
    load_history <= {load_history[0], command_load};
  end

  always_ff @(posedge clk) begin
    if (reset_n && cfg_valid != 4'd0) begin
      assert (load_history == 2'b00);
    end
  end

  // only the partition being served answers
  always_ff @(posedge clk) begin
    if (reset_n && state == WAIT_ANSWER) begin
      assert ((cfg_rvalid & ~partition_select) == 4'd0);
    end
  end

endmodule
