// Partition testbench: plays the top and the array around one ntr_partition
module ntr_partition_tb;
  import ntr_pkg::*;
  import ntr_ref_pkg::packet_t;
  import ntr_ref_pkg::descriptor_t;
  import ntr_ref_pkg::resolution_t;
  import ntr_ref_pkg::RECIRCULATE;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_GRANT, READY_NEVER} ready_mode_t;
  typedef enum int {ACTION_IDLE, ACTION_EXIT, ACTION_RETURN, ACTION_ACCESS} action_kind_t;
  typedef enum int {STICKY_CLEAR, STICKY_SET, STICKY_UNKNOWN} sticky_t;

  typedef struct {
    action_kind_t kind;
    packet_t      packet;
    logic         write;
    logic [11:0]  address;
    logic [31:0]  data;
  } action_t;

  typedef struct {
    packet_t packet;
    int      exit_cycle;
    int      due;
    int      available;
    logic    error_flag;
  } expected_t;

  typedef struct {
    int         cycle;
    logic       increment;
    logic [9:0] key;
  } update_t;

  typedef struct {
    packet_t packet;
    int      ready_cycle;
  } flight_t;

  localparam int HISTORY = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int FAST_PATH_CYCLES = 6;
  localparam int READ_CYCLES = 4;
  localparam int UPDATE_CYCLES = 4;
  localparam int ANSWER_CYCLES = 3;
  localparam int SETTLE_CYCLES = 12;
  localparam int PASSED_OVER_STALLED = 3;
  localparam int PASSED_OVER_LIMIT = 15;
  localparam int BUFFER_PLACES [2] = '{RECIRCULATE_PLACES, DONE_PLACES};

  // clock
  real period_ns = 1.176;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // partition ports
  logic                      rst_n = 1'b0;
  logic                      exit_valid = 1'b0;
  packet_t                   exit_data = '0;
  logic                      recirc_valid;
  logic                      recirc_more;
  packet_t                   recirc_data;
  logic                      recirc_ready = 1'b0;
  logic                      done_valid;
  packet_t                   done_data;
  logic                      done_ready = 1'b0;
  logic                      sb_valid;
  logic                      sb_increment;
  logic [KEY_WIDTH-1:0]      sb_key;
  logic                      cfg_valid = 1'b0;
  logic                      cfg_write = 1'b0;
  logic [11:0]               cfg_address = '0;
  logic [31:0]               cfg_wdata = '0;
  logic                      cfg_rvalid;
  logic [31:0]               cfg_rdata;
  logic [3:0]                scan_out;

  ntr_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out),
    .exit_valid   (exit_valid),
    .exit_data    (exit_data),
    .recirc_valid (recirc_valid),
    .recirc_more  (recirc_more),
    .recirc_data  (recirc_data),
    .recirc_ready (recirc_ready),
    .done_valid   (done_valid),
    .done_data    (done_data),
    .done_ready   (done_ready),
    .sb_valid     (sb_valid),
    .sb_increment (sb_increment),
    .sb_key       (sb_key),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
  );

  // run state
  string test_name = "workload";
  int    errors = 0;
  int    cycle = 0;
  int    watchdog_cycles = 200000;
  logic [1:0] port_group = 2'd0;

  // stimulus knobs, set by the test program at rising edges
  logic        reset_request = 1'b1;
  ready_mode_t recirc_mode = READY_ALWAYS;
  ready_mode_t done_mode = READY_ALWAYS;
  int          recirc_percent = 100;
  int          done_percent = 100;
  int          exit_percent = 0;
  int          return_percent = 50;
  int          array_delay_min = 4;
  int          array_delay_max = 24;
  int          error_input_percent = 0;
  int          feed_depth = 0;
  int          feed_low = 0;
  int          feed_high = 47;
  int          feed_end_percent = 10;
  packet_t     new_packets [$];
  action_t     script [$];

  // expectations
  ntr_ref_pkg::descriptor_store store = new();
  logic       table_known [64] = '{default: 1'b0};
  logic       staging_known [7] = '{default: 1'b0};
  expected_t  recirc_expected [$];
  expected_t  done_expected [$];
  update_t    updates_expected [$];
  flight_t    array_flight [$];
  int         credits = SLOTS;
  sticky_t    sticky = STICKY_CLEAR;
  int         sticky_settle = 0;
  int         error_packets_inside = 0;

  // configuration access in flight
  logic        request_pending = 1'b0;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        answer_ready = 1'b0;
  logic [31:0] answer_data;
  logic        access_busy = 1'b0;
  int          access_due = -1;
  logic        access_write;
  logic [11:0] access_address;
  int          access_cycle = 0;
  logic        access_check_bit0;
  logic        access_bit0;
  logic [31:0] access_expected;
  logic        access_exact;

  // Read port model, index 0 for the recirculation side and 1 for the done side. It
  // tracks the packets in each output buffer, the read in flight and the packets not yet
  // read, the youngest of each expected queue.
  int   buffer_held [2] = '{0, 0};
  int   read_flight [2] = '{0, 0};
  int   unread [2] = '{0, 0};
  int   done_passed_over = 0;
  logic read_model_on = 1'b1;
  int   read_port_checks = 0;
  int   read_port_contests = 0;
  int   done_first_full = 0;
  int   done_first_stalled = 0;
  int   done_first_limit = 0;

  // slot occupancy history for the free-slot register
  int occupancy = 0;
  int occupancy_after [HISTORY];
  int young_after [HISTORY];
  int exit_cycles [$];

  // previous cycle
  logic previous_recirc_valid = 1'b0;
  logic previous_recirc_more = 1'b0;
  logic previous_recirc_ready = 1'b0;
  logic previous_recirc_transfer = 1'b0;
  logic previous_done_valid = 1'b0;
  logic previous_done_ready = 1'b0;
  logic previous_done_transfer = 1'b0;
  logic previous_exit = 1'b0;
  logic previous_increment;
  logic [KEY_WIDTH-1:0] previous_key;
  logic update_hold_armed = 1'b0;

  // statistics
  int exits_sent = 0;
  int new_sent = 0;
  int recirc_transfers = 0;
  int done_transfers = 0;
  int updates_seen = 0;
  int accesses_done = 0;
  int errors_resolved = 0;
  int fast_path_checks = 0;
  int more_checks = 0;
  int more_followed = 0;
  int free_slot_reads = 0;
  int reset_cycles = 0;
  int recirc_transfer_cycles [$];
  logic record_transfers = 1'b0;

  // reporting

  function automatic string packet_text(packet_t packet);
    return $sformatf("pass %016h context ...%08h%08h", packet[575:512], packet[63:32], packet[31:0]);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  function automatic logic chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  // packet helpers

  function automatic packet_t random_packet(logic [5:0] next_table);
    packet_t packet;
    ntr_ref_pkg::pass_record_t pass;
    packet[511:0] = ntr_ref_pkg::random_context();
    packet[KEY_VALID_BIT] = chance(75);
    pass.predication_mask = 48'({$urandom(), $urandom()});
    pass.next_table = next_table;
    case ($urandom_range(0, 9))
      0: pass.pass_count = 5'd31;
      1: pass.pass_count = 5'd30;
      default: pass.pass_count = 5'($urandom_range(0, 31));
    endcase
    pass.port_group = port_group;
    pass.drop = 1'($urandom_range(0, 1));
    pass.tracked = 1'b0;
    pass.error = chance(error_input_percent);
    packet[575:512] = pass;
    return packet;
  endfunction

  // The array may rewrite every context bit except key valid and the key
  function automatic packet_t array_pass(packet_t packet);
    packet_t result;
    result[511:0] = ntr_ref_pkg::random_context();
    result[KEY_VALID_BIT] = packet[KEY_VALID_BIT];
    result[KEY_MSB:KEY_LSB] = packet[KEY_MSB:KEY_LSB];
    result[575:512] = packet[575:512];
    return result;
  endfunction

  function automatic descriptor_t make_descriptor(int table_index, string style);
    logic [5:0] choices [$];
    case (style)
      "forward": begin
        for (int t = table_index + 1; t < TABLES; t++) begin
          choices.push_back(6'(t));
        end
        choices.push_back(END_OF_CHAIN);
      end
      "loop": begin
        for (int t = 0; t < TABLES; t++) begin
          choices.push_back(6'(t));
        end
      end
      "done": begin
        for (int t = 48; t < 64; t++) begin
          choices.push_back(6'(t));
        end
        repeat (8) choices.push_back(END_OF_CHAIN);
      end
      "recirculate": begin
        for (int t = table_index + 1; t < TABLES; t++) begin
          choices.push_back(6'(t));
        end
        if (choices.size() == 0) begin
          choices.push_back(END_OF_CHAIN);
        end
      end
      "error": begin
        for (int t = table_index + 1; t < TABLES; t++) begin
          choices.push_back(6'(t));
        end
        choices.push_back(END_OF_CHAIN);
        for (int t = 48; t < 63; t++) begin
          choices.push_back(6'(t));
        end
      end
      default: begin
        choices.push_back(END_OF_CHAIN);
      end
    endcase
    return ntr_ref_pkg::descriptor_encode(ntr_ref_pkg::random_descriptor(choices, chance(50)));
  endfunction

  function automatic int slots_held(int queued, int places);
    return (queued > places) ? queued - places : 0;
  endfunction

  // Stimulus engine. Outputs are judged and inputs driven at falling edges, so
  // everything the partition sees is stable around its rising edge.
  always @(negedge clk) begin
    logic reset_acted;
    logic recirc_transfer;
    logic done_transfer;
    logic exit_now;

    cycle++;
    reset_acted = !rst_n;
    exit_now = 1'b0;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end

    // occupancy after this rising edge
    if (reset_acted) begin
      occupancy = 0;
      exit_cycles.delete();
    end else begin
      occupancy += int'(previous_exit) - int'(previous_recirc_transfer) - int'(previous_done_transfer);
    end
    while (exit_cycles.size() > 0 && exit_cycles[0] < cycle - 4) begin
      void'(exit_cycles.pop_front());
    end
    occupancy_after[cycle % HISTORY] = occupancy;
    young_after[cycle % HISTORY] = exit_cycles.size();

    check_update_hold(reset_acted);

    if (reset_acted) begin
      reset_cycles++;
      discard_for_reset();
      check_quiet_outputs();
    end else begin
      check_read_port();
      check_recirc();
      check_done();
      check_updates();
      check_answer();
    end

    // ready for this cycle
    if (reset_request) begin
      recirc_ready = !rst_n && chance(50);
      done_ready = !rst_n && chance(50);
    end else begin
      recirc_ready = decide_ready(recirc_mode, recirc_percent, previous_recirc_ready, previous_recirc_valid,
                                  previous_recirc_more, 1'b1);
      done_ready = decide_ready(done_mode, done_percent, previous_done_ready, previous_done_valid, 1'b0, 1'b0);
    end
    recirc_transfer = recirc_valid && recirc_ready && !reset_acted;
    done_transfer = done_valid && done_ready && !reset_acted;
    if (recirc_transfer) begin
      take_recirc();
    end
    if (done_transfer) begin
      take_done();
    end
    if (!reset_acted) begin
      step_read_port(recirc_transfer, done_transfer);
    end

    // inputs for this cycle
    rst_n = !reset_request;
    exit_valid = 1'b0;
    exit_data = {$urandom(), $urandom(), ntr_ref_pkg::random_context()};
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom());
    cfg_address = 12'($urandom());
    cfg_wdata = $urandom();
    if (!reset_request) begin
      drive_inputs(exit_now);
    end

    previous_recirc_valid = recirc_valid && !reset_acted;
    previous_recirc_more = recirc_more && !reset_acted;
    previous_recirc_ready = recirc_ready && !reset_request;
    previous_recirc_transfer = recirc_transfer;
    previous_done_valid = done_valid && !reset_acted;
    previous_done_ready = done_ready && !reset_request;
    previous_done_transfer = done_transfer;
    previous_exit = exit_now;
  end

  function automatic logic decide_ready(ready_mode_t mode, int percent, logic last_ready, logic last_valid,
                                        logic last_more, logic use_more);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER:  return 1'b0;
      READY_RANDOM: return chance(percent);
      default: begin
        // registered grant: in the cycle after a grant the top reads recirc_more
        if (use_more && last_ready) begin
          return last_more && chance(percent);
        end
        return last_valid && chance(percent);
      end
    endcase
  endfunction

  // reset

  task automatic discard_for_reset();
    recirc_expected.delete();
    done_expected.delete();
    array_flight.delete();
    while (updates_expected.size() > 0 && updates_expected[updates_expected.size() - 1].cycle >= cycle) begin
      void'(updates_expected.pop_back());
    end
    if (updates_expected.size() > 0) begin
      fail("scoreboard update expected before the reset was not seen");
      updates_expected.delete();
    end
    buffer_held = '{0, 0};
    read_flight = '{0, 0};
    unread = '{0, 0};
    done_passed_over = 0;
    read_model_on = 1'b1;
    credits = SLOTS;
    sticky = STICKY_CLEAR;
    sticky_settle = 0;
    error_packets_inside = 0;
    if (access_busy) begin
      access_busy = 1'b0;
      access_due = -1;
      answer_ready = 1'b1;
    end
  endtask

  task automatic check_quiet_outputs();
    if (recirc_valid !== 1'b0) begin
      fail("recirc_valid not low during reset");
    end
    if (done_valid !== 1'b0) begin
      fail("done_valid not low during reset");
    end
    if (sb_valid !== 1'b0) begin
      fail("sb_valid not low during reset");
    end
    if (cfg_rvalid !== 1'b0) begin
      fail("cfg_rvalid not low during reset");
    end
  endtask

  // output checks

  // Each head is valid exactly when the model's buffer holds a packet. After the first
  // difference the model stops, so one fault gives one message.
  task automatic check_read_port();
    if (!read_model_on) begin
      return;
    end
    read_port_checks++;
    if (recirc_valid !== (buffer_held[0] > 0) || done_valid !== (buffer_held[1] > 0)) begin
      fail($sformatf("read port: recirc_valid %0b and done_valid %0b, expected %0b and %0b (%0d and %0d unread)",
                     recirc_valid, done_valid, buffer_held[0] > 0, buffer_held[1] > 0, unread[0], unread[1]));
      read_model_on = 1'b0;
    end
  endtask

  function automatic int oldest_unread_available(int side);
    if (side == 0) begin
      return recirc_expected[recirc_expected.size() - unread[0]].available;
    end
    return done_expected[done_expected.size() - unread[1]].available;
  endfunction

  // A side asks for the read at the next edge when its oldest unread packet has reached p3
  // and its buffer plus the read in flight, less a packet leaving now, leaves a place free.
  task automatic step_read_port(logic recirc_taken, logic done_taken);
    logic taken [2];
    logic request [2];
    logic full;
    logic stalled;
    logic limit;
    int   grant;
    if (!read_model_on || unread[0] > recirc_expected.size() || unread[1] > done_expected.size()) begin
      read_model_on = 1'b0;
      return;
    end
    taken[0] = recirc_taken;
    taken[1] = done_taken;
    for (int side = 0; side < 2; side++) begin
      request[side] = unread[side] > 0 && oldest_unread_available(side) <= cycle &&
                      buffer_held[side] + read_flight[side] - int'(taken[side]) < BUFFER_PLACES[side];
    end

    // done first at a full recirculation buffer, a stalled head or the limit
    full = buffer_held[0] + read_flight[0] == RECIRCULATE_PLACES;
    stalled = done_passed_over >= PASSED_OVER_STALLED && !recirc_taken;
    limit = done_passed_over == PASSED_OVER_LIMIT;
    grant = -1;
    if (request[1] && (!request[0] || full || stalled || limit)) begin
      grant = 1;
    end else if (request[0]) begin
      grant = 0;
    end
    if (request[0] && request[1]) begin
      read_port_contests++;
      if (grant == 1) begin
        done_first_full += int'(full);
        done_first_stalled += int'(!full && stalled);
        done_first_limit += int'(!full && !stalled);
      end
    end

    if (grant == 1) begin
      done_passed_over = 0;
    end else if (request[1]) begin
      done_passed_over++;
    end

    for (int side = 0; side < 2; side++) begin
      buffer_held[side] += read_flight[side] - int'(taken[side]);
      read_flight[side] = int'(grant == side);
    end
    if (grant >= 0) begin
      unread[grant]--;
    end
  endtask

  task automatic check_recirc();
    if (recirc_valid === 1'b1) begin
      if (recirc_expected.size() == 0) begin
        fail($sformatf("recirc_valid with no packet expected: %s", packet_text(recirc_data)));
      end else begin
        if (recirc_data !== recirc_expected[0].packet) begin
          fail($sformatf("recirculation head wrong:\n  seen     %s\n  expected %s (exit cycle %0d)",
                         packet_text(recirc_data), packet_text(recirc_expected[0].packet),
                         recirc_expected[0].exit_cycle));
          if (recirc_data[511:0] !== recirc_expected[0].packet[511:0]) begin
            $display("  context differs");
          end
        end
        if (recirc_expected[0].due > cycle) begin
          fail($sformatf("recirculation valid before its fast-path cycle %0d", recirc_expected[0].due));
        end
        if (recirc_expected[0].due == cycle) begin
          fast_path_checks++;
        end
      end
    end else begin
      if (recirc_valid !== 1'b0) begin
        fail("recirc_valid unknown");
      end
      if (recirc_expected.size() > 0 && recirc_expected[0].due == cycle) begin
        fail($sformatf("isolated recirculation from exit cycle %0d not valid %0d cycles after its exit",
                       recirc_expected[0].exit_cycle, FAST_PATH_CYCLES));
      end
    end

    if (previous_recirc_transfer) begin
      more_checks++;
      more_followed += int'(recirc_valid === 1'b1);
      if (recirc_valid !== previous_recirc_more) begin
        fail($sformatf("recirc_more was %0b in the cycle the head left, recirc_valid is now %0b",
                       previous_recirc_more, recirc_valid));
      end
    end
  endtask

  task automatic check_done();
    if (done_valid === 1'b1) begin
      if (done_expected.size() == 0) begin
        fail($sformatf("done_valid with no packet expected: %s", packet_text(done_data)));
      end else begin
        if (done_data !== done_expected[0].packet) begin
          fail($sformatf("done head wrong:\n  seen     %s\n  expected %s (exit cycle %0d)",
                         packet_text(done_data), packet_text(done_expected[0].packet),
                         done_expected[0].exit_cycle));
          if (done_data[511:0] !== done_expected[0].packet[511:0]) begin
            $display("  context differs");
          end
        end
        if (done_expected[0].due > cycle) begin
          fail($sformatf("done packet valid before its fast-path cycle %0d", done_expected[0].due));
        end
        if (done_expected[0].due == cycle) begin
          fast_path_checks++;
        end
      end
    end else begin
      if (done_valid !== 1'b0) begin
        fail("done_valid unknown");
      end
      if (done_expected.size() > 0 && done_expected[0].due == cycle) begin
        fail($sformatf("isolated done packet from exit cycle %0d not valid %0d cycles after its exit",
                       done_expected[0].exit_cycle, FAST_PATH_CYCLES));
      end
    end
  endtask

  task automatic check_updates();
    while (updates_expected.size() > 0 && updates_expected[0].cycle < cycle) begin
      fail($sformatf("scoreboard update due at cycle %0d missing", updates_expected[0].cycle));
      void'(updates_expected.pop_front());
    end
    if (updates_expected.size() > 0 && updates_expected[0].cycle == cycle) begin
      if (sb_valid !== 1'b1) begin
        fail($sformatf("sb_valid low, expected %s of key %03h",
                       updates_expected[0].increment ? "increment" : "decrement", updates_expected[0].key));
      end else if (sb_increment !== updates_expected[0].increment || sb_key !== updates_expected[0].key) begin
        fail($sformatf("scoreboard update %0b/%03h, expected %0b/%03h", sb_increment, sb_key,
                       updates_expected[0].increment, updates_expected[0].key));
      end else begin
        updates_seen++;
      end
      void'(updates_expected.pop_front());
    end else if (sb_valid !== 1'b0) begin
      fail($sformatf("unexpected scoreboard update %0b/%03h", sb_increment, sb_key));
    end
  endtask

  // Judged in every cycle, reset included, once the first reset edge has passed
  task automatic check_update_hold(logic reset_acted);
    if (update_hold_armed && sb_valid !== 1'b1) begin
      if (sb_increment !== previous_increment || sb_key !== previous_key) begin
        fail($sformatf("sb_increment/sb_key changed from %0b/%03h to %0b/%03h while sb_valid is low%s",
                       previous_increment, previous_key, sb_increment, sb_key, reset_acted ? " (in reset)" : ""));
      end
    end
    previous_increment = sb_increment;
    previous_key = sb_key;
    update_hold_armed |= reset_acted;
  endtask

  task automatic check_answer();
    if (cfg_rvalid === 1'b1) begin
      if (!access_busy || access_due != cycle) begin
        fail("cfg_rvalid with no access answer due");
        return;
      end
      access_busy = 1'b0;
      answer_data = cfg_rdata;
      answer_ready = 1'b1;
      accesses_done++;
      if (access_exact && cfg_rdata !== access_expected) begin
        fail($sformatf("%s of %03h answered %08h, expected %08h", access_write ? "write" : "read",
                       access_address, cfg_rdata, access_expected));
      end
      if (!access_write && access_address == REG_STATUS) begin
        if (cfg_rdata[31:1] !== '0) begin
          fail($sformatf("status reads %08h, bits 31:1 must be 0", cfg_rdata));
        end
        if (access_check_bit0 && cfg_rdata[0] !== access_bit0) begin
          fail($sformatf("sticky error bit reads %0b, expected %0b", cfg_rdata[0], access_bit0));
        end
      end
      if (!access_write && access_address == REG_FREE_SLOTS) begin
        check_free_slots_bounds(cfg_rdata);
      end
    end else begin
      if (cfg_rvalid !== 1'b0) begin
        fail("cfg_rvalid unknown");
      end
      if (access_busy && access_due == cycle) begin
        fail($sformatf("no answer %0d edges after the edge that sampled the access to %03h",
                       ANSWER_CYCLES - 1, access_address));
        access_busy = 1'b0;
        answer_ready = 1'b1;
      end
    end
  endtask

  // The register may sample occupancy at any edge from the one before the access
  // is sampled to the answer. A slot is surely held from the edge that loads p0
  // until the earliest context read three edges later, and at most every packet
  // inside the partition holds one.
  task automatic check_free_slots_bounds(logic [31:0] value);
    int most;
    int least;
    most = 0;
    least = SLOTS;
    for (int edge_index = access_cycle; edge_index <= cycle; edge_index++) begin
      most = (occupancy_after[edge_index % HISTORY] > most) ? occupancy_after[edge_index % HISTORY] : most;
      least = (young_after[edge_index % HISTORY] < least) ? young_after[edge_index % HISTORY] : least;
    end
    free_slot_reads++;
    if (value[31:8] !== '0) begin
      fail($sformatf("free-slot register reads %08h, bits 31:8 must be 0", value));
    end
    if (int'(value[7:0]) < SLOTS - most || int'(value[7:0]) > SLOTS - least) begin
      fail($sformatf("free slots read %0d, outside %0d to %0d", value[7:0], SLOTS - most, SLOTS - least));
    end
  endtask

  // transfers

  task automatic take_recirc();
    flight_t flight;
    recirc_transfers++;
    if (record_transfers) begin
      recirc_transfer_cycles.push_back(cycle);
    end
    if (recirc_expected.size() == 0) begin
      return;
    end
    flight.packet = array_pass(recirc_expected[0].packet);
    flight.ready_cycle = cycle + int'($urandom_range(array_delay_min, array_delay_max));
    array_flight.push_back(flight);
    void'(recirc_expected.pop_front());
  endtask

  task automatic take_done();
    done_transfers++;
    if (done_expected.size() == 0) begin
      return;
    end
    if (done_expected[0].error_flag) begin
      error_packets_inside--;
      sticky_settle = (cycle + SETTLE_CYCLES > sticky_settle) ? cycle + SETTLE_CYCLES : sticky_settle;
    end
    void'(done_expected.pop_front());
    credits++;
    if (credits > SLOTS) begin
      fail("bench credit count above SLOTS");
    end
  endtask

  // inputs

  task automatic drive_inputs(output logic exit_now);
    action_t action;
    logic    return_ready;
    logic    new_ready;
    logic    access_ready;
    exit_now = 1'b0;
    access_ready = !access_busy && cycle > access_due;

    if (script.size() > 0) begin
      action = script[0];
      case (action.kind)
        ACTION_EXIT: begin
          if (credits > 0) begin
            void'(script.pop_front());
            send_exit(action.packet, 1'b0);
            exit_now = 1'b1;
            return;
          end
        end
        ACTION_RETURN: begin
          void'(script.pop_front());
          if (array_flight.size() > 0) begin
            send_exit(array_flight[0].packet, 1'b1);
            void'(array_flight.pop_front());
            exit_now = 1'b1;
          end
          return;
        end
        ACTION_ACCESS: begin
          if (access_ready) begin
            void'(script.pop_front());
            send_access(action.write, action.address, action.data);
          end
          return;
        end
        default: begin
          void'(script.pop_front());
          return;
        end
      endcase
    end else if (request_pending && access_ready) begin
      request_pending = 1'b0;
      send_access(request_write, request_address, request_data);
      return;
    end

    // new packets on demand
    while (feed_depth > new_packets.size()) begin
      new_packets.push_back(random_packet(chance(feed_end_percent) ? END_OF_CHAIN :
                                          6'($urandom_range(feed_low, feed_high))));
    end

    // A script waiting for a credit lets the array return packets, because
    // only their done transfers free credits
    return_ready = array_flight.size() > 0 && array_flight[0].ready_cycle <= cycle;
    new_ready = script.size() == 0 && new_packets.size() > 0 && credits > 0;
    if (!(return_ready || new_ready) || !(chance(exit_percent) || script.size() > 0)) begin
      return;
    end
    if (return_ready && (!new_ready || chance(return_percent))) begin
      send_exit(array_flight[0].packet, 1'b1);
      void'(array_flight.pop_front());
    end else begin
      send_exit(new_packets[0], 1'b0);
      void'(new_packets.pop_front());
    end
    exit_now = 1'b1;
  endtask

  task automatic send_exit(packet_t packet, logic returning);
    resolution_t resolution;
    expected_t   expected;
    update_t     update;
    logic [5:0]  saved;

    saved = ntr_ref_pkg::next_table(packet);
    if (saved < 6'd48 && !table_known[saved]) begin
      fail($sformatf("bench error: table %0d used before it was programmed", saved));
    end
    if (!returning) begin
      if (credits == 0) begin
        fail("bench error: new packet sent without a credit");
      end
      credits--;
      new_sent++;
    end
    resolution = ntr_ref_pkg::resolve(packet, store.entry[saved]);

    exit_valid = 1'b1;
    exit_data = packet;
    exits_sent++;
    exit_cycles.push_back(cycle);

    expected.packet = resolution.packet;
    expected.exit_cycle = cycle;
    expected.due = (recirc_expected.size() == 0 && done_expected.size() == 0) ? cycle + FAST_PATH_CYCLES : -1;
    expected.available = cycle + READ_CYCLES;
    expected.error_flag = resolution.outcome != RECIRCULATE && resolution.packet[ERROR_BIT];
    if (expected.error_flag) begin
      error_packets_inside++;
    end
    if (resolution.outcome == RECIRCULATE) begin
      recirc_expected.push_back(expected);
      unread[0]++;
    end else begin
      done_expected.push_back(expected);
      unread[1]++;
    end

    if (resolution.update_valid) begin
      update.cycle = cycle + UPDATE_CYCLES;
      update.increment = resolution.update_increment;
      update.key = resolution.update_key;
      updates_expected.push_back(update);
    end

    // The sticky bit may be set at the decision or at the done transfer, so
    // it is judged only once every error packet has left and settled.
    if (resolution.error_set) begin
      errors_resolved++;
      sticky = STICKY_SET;
      sticky_settle = cycle + SETTLE_CYCLES;
    end else if (resolution.outcome != RECIRCULATE && packet[ERROR_BIT] && sticky == STICKY_CLEAR) begin
      // A done packet that arrived with its error bit already set; whether it
      // sets the sticky bit is left open, so the bit is not judged until cleared.
      sticky = STICKY_UNKNOWN;
    end
  endtask

  // Staging words hold random data after power-up, so an entry is known only
  // once all seven have been written since
  task automatic record_descriptor_write(logic [11:0] address, logic [31:0] data);
    int committed;
    committed = store.write(address, data);
    if (address[2:0] != 3'd7) begin
      staging_known[address[2:0]] = 1'b1;
    end else begin
      table_known[committed] = 1'b1;
      foreach (staging_known[w]) begin
        table_known[committed] &= staging_known[w];
      end
    end
  endtask

  task automatic send_access(logic write, logic [11:0] address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_address = address;
    cfg_wdata = write ? data : $urandom();

    access_busy = 1'b1;
    access_cycle = cycle;
    access_due = cycle + ANSWER_CYCLES;
    access_write = write;
    access_address = address;
    access_exact = 1'b1;
    access_expected = '0;
    access_check_bit0 = 1'b0;
    access_bit0 = 1'b0;

    if (write) begin
      if (address < 12'h200) begin
        record_descriptor_write(address, data);
      end else if (address == REG_STATUS && data[0]) begin
        // a clear close behind an error exit may land before or after its set
        if ((cycle <= sticky_settle || error_packets_inside > 0) && sticky != STICKY_CLEAR) begin
          sticky = STICKY_UNKNOWN;
        end else begin
          sticky = STICKY_CLEAR;
        end
      end
    end else if (address < 12'h200) begin
      if (table_known[address[8:3]]) begin
        access_expected = store.read(address);
      end else begin
        access_exact = 1'b0;
      end
    end else if (address == REG_STATUS) begin
      access_exact = 1'b0;
      access_check_bit0 = (sticky != STICKY_UNKNOWN) && (cycle > sticky_settle) && (error_packets_inside == 0);
      access_bit0 = (sticky == STICKY_SET);
    end else if (address == REG_FREE_SLOTS) begin
      access_exact = 1'b0;
    end
  endtask

  // test program helpers; they run at rising edges

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
    @(posedge clk);
    request_write = write;
    request_address = address;
    request_data = data;
    answer_ready = 1'b0;
    request_pending = 1'b1;
    do begin
      @(posedge clk);
    end while (!answer_ready);
    answer_ready = 1'b0;
    rdata = answer_data;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, address, data, rdata);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] rdata);
    access(1'b0, address, '0, rdata);
  endtask

  task automatic program_descriptor(int table_index, descriptor_t descriptor);
    for (int w = 0; w < 8; w++) begin
      write_register(12'(table_index * 8 + w), descriptor[32 * w +: 32]);
    end
  endtask

  task automatic program_all(string style);
    for (int t = 0; t < 64; t++) begin
      program_descriptor(t, make_descriptor(t, (t < TABLES) ? style : "forward"));
    end
  endtask

  function automatic action_t exit_action(packet_t packet);
    action_t action;
    action.kind = ACTION_EXIT;
    action.packet = packet;
    action.write = 1'b0;
    action.address = '0;
    action.data = '0;
    return action;
  endfunction

  function automatic action_t access_action(logic write, logic [11:0] address, logic [31:0] data);
    action_t action;
    action.kind = ACTION_ACCESS;
    action.packet = '0;
    action.write = write;
    action.address = address;
    action.data = data;
    return action;
  endfunction

  function automatic action_t idle_action();
    action_t action;
    action.kind = ACTION_IDLE;
    action.packet = '0;
    action.write = 1'b0;
    action.address = '0;
    action.data = '0;
    return action;
  endfunction

  function automatic action_t return_action();
    action_t action;
    action = idle_action();
    action.kind = ACTION_RETURN;
    return action;
  endfunction

  task automatic wait_script(int limit);
    int start;
    start = cycle;
    while (script.size() > 0 || request_pending || access_busy) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("script did not finish");
        return;
      end
    end
  endtask

  task automatic set_ready(ready_mode_t recirc, int recirc_chance, ready_mode_t done, int done_chance);
    recirc_mode = recirc;
    recirc_percent = recirc_chance;
    done_mode = done;
    done_percent = done_chance;
  endtask

  // Every packet out, every credit back
  task automatic drain(int limit);
    int start;
    start = cycle;
    set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
    exit_percent = 100;
    return_percent = 100;
    while (new_packets.size() > 0 || script.size() > 0 || array_flight.size() > 0 || recirc_expected.size() > 0 ||
           done_expected.size() > 0 || updates_expected.size() > 0 || access_busy || request_pending ||
           credits != SLOTS) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain timed out: %0d recirculating, %0d done, %0d in the array, %0d credits",
                       recirc_expected.size(), done_expected.size(), array_flight.size(), credits));
        return;
      end
    end
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Stop new exits and wait until nothing moves, then read the free-slot register.
  // Each output buffer fills its places, and the rest of its queue holds slots.
  task automatic check_free_slots_quiet();
    logic [31:0] value;
    int          expected;
    int          saved_percent;
    saved_percent = exit_percent;
    exit_percent = 0;
    wait_cycles(SETTLE_CYCLES + 8);
    if (recirc_mode != READY_NEVER && recirc_mode != READY_ALWAYS || done_mode != READY_NEVER &&
        done_mode != READY_ALWAYS) begin
      fail("bench error: quiet free-slot check with moving outputs");
    end
    expected = SLOTS - slots_held(recirc_expected.size(), RECIRCULATE_PLACES) -
               slots_held(done_expected.size(), DONE_PLACES);
    read_register(REG_FREE_SLOTS, value);
    if (int'(value) != expected) begin
      fail($sformatf("free slots read %0d with %0d recirculating and %0d done inside, expected %0d", value,
                     recirc_expected.size(), done_expected.size(), expected));
    end
    exit_percent = saved_percent;
  endtask

  task automatic check_status(logic expected);
    logic [31:0] value;
    wait_cycles(SETTLE_CYCLES);
    read_register(REG_STATUS, value);
    if (value !== {31'b0, expected}) begin
      fail($sformatf("status reads %08h, expected %08h", value, {31'b0, expected}));
    end
  endtask

  task automatic keep_fed(int depth, int next_low, int next_high, int end_percent);
    while (new_packets.size() < depth) begin
      if (chance(end_percent)) begin
        new_packets.push_back(random_packet(END_OF_CHAIN));
      end else begin
        new_packets.push_back(random_packet(6'($urandom_range(next_low, next_high))));
      end
    end
  endtask

  task automatic start_up(string style);
    logic [31:0] value;
    reset_request = 1'b1;
    wait_cycles(8);
    reset_request = 1'b0;
    read_register(REG_STATUS, value);
    if (value !== '0) begin
      fail($sformatf("status after reset reads %08h", value));
    end
    read_register(REG_FREE_SLOTS, value);
    if (value !== 32'(SLOTS)) begin
      fail($sformatf("free slots after reset read %0d, expected %0d", value, SLOTS));
    end
    program_all(style);
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] value;
    ready_mode_t modes [3] = '{READY_ALWAYS, READY_RANDOM, READY_GRANT};
    start_up("forward");
    error_input_percent = 5;
    feed_depth = 4;
    for (int phase = 0; phase < 16; phase++) begin
      int phase_end;
      logic stall;
      stall = (phase % 4 == 3);
      set_ready(modes[$urandom_range(0, 2)], $urandom_range(40, 100),
                stall ? READY_NEVER : modes[$urandom_range(0, 2)], $urandom_range(40, 100));
      exit_percent = (phase % 2 == 0) ? 100 : $urandom_range(50, 100);
      array_delay_min = $urandom_range(2, 10);
      array_delay_max = array_delay_min + $urandom_range(0, 30);
      feed_end_percent = $urandom_range(0, 20);
      phase_end = cycle + 2500;
      while (cycle < phase_end) begin
        wait_cycles($urandom_range(10, 60));
        case ($urandom_range(0, 5))
          0: read_register(REG_FREE_SLOTS, value);
          1: read_register(REG_STATUS, value);
          2: read_register(12'($urandom_range(0, 511)), value);
          3: if (chance(30)) begin
            int table_index;
            table_index = $urandom_range(0, TABLES - 1);
            program_descriptor(table_index, make_descriptor(table_index, "forward"));
          end
          default: ;
        endcase
      end
      if (stall) begin
        feed_depth = 0;
        new_packets.delete();
        set_ready(READY_NEVER, 0, READY_NEVER, 0);
        check_free_slots_quiet();
        feed_depth = 4;
      end
    end
    feed_depth = 0;
    drain(20000);
    check_free_slots_quiet();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Exits in consecutive cycles with different next tables, so each result
  // must come from its own packet's stage and not the one behind it
  task automatic run_backtoback();
    logic [5:0] tables [$];
    start_up("forward");
    exit_percent = 100;
    for (int burst = 0; burst < 300; burst++) begin
      int length;
      if (burst == 150) begin
        set_ready(READY_RANDOM, 60, READY_GRANT, 70);
      end
      if (burst == 250) begin
        set_ready(READY_GRANT, 100, READY_RANDOM, 50);
      end
      length = $urandom_range(2, 10);
      tables.delete();
      while (tables.size() < length) begin
        logic [5:0] candidate;
        logic       repeated;
        candidate = chance(15) ? END_OF_CHAIN : 6'($urandom_range(0, TABLES - 1));
        repeated = 1'b0;
        foreach (tables[i]) begin
          repeated |= (tables[i] == candidate);
        end
        if (!repeated) begin
          tables.push_back(candidate);
        end
      end
      foreach (tables[i]) begin
        if (i == length / 2 && chance(20)) begin
          script.push_back(access_action(1'b0, 12'($urandom_range(0, 511)), '0));
        end
        if (array_flight.size() > i && chance(30)) begin
          script.push_back(return_action());
        end else begin
          script.push_back(exit_action(random_packet(tables[i])));
        end
      end
      wait_script(2000);
      wait_cycles($urandom_range(0, 12));
    end
    drain(20000);
  endtask

  // One port group recirculating every packet at one per cycle
  // Rate of one output over a window in which an exit arrives every cycle; it must
  // reach 99.5% of one packet per cycle
  task automatic measure_output_rate(bit done_side, int window);
    int exits_before;
    int transfers_before;
    int transfers;
    int rate_tenths;
    string output_name;
    string outcome;
    output_name = done_side ? "done" : "recirc";
    outcome = done_side ? "released as done" : "recirculated";
    exits_before = exits_sent;
    transfers_before = done_side ? done_transfers : recirc_transfers;
    wait_cycles(window);
    if (exits_sent - exits_before < window) begin
      fail($sformatf("bench error: only %0d exits in %0d cycles", exits_sent - exits_before, window));
    end
    transfers = (done_side ? done_transfers : recirc_transfers) - transfers_before;
    rate_tenths = (transfers * 1000) / window;
    $display("FIGURE %s_rate_pct %0d.%0d", output_name, rate_tenths / 10, rate_tenths % 10);
    if (rate_tenths < 995) begin
      fail($sformatf("one port group %s %0d packets in %0d cycles, below 99.5%%",
                     outcome, transfers, window));
    end
  endtask

  task automatic run_onegroup_rate();
    start_up("loop");
    set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
    array_delay_min = 16;
    array_delay_max = 16;
    return_percent = 100;
    exit_percent = 100;
    for (int i = 0; i < SLOTS; i++) begin
      new_packets.push_back(random_packet(6'($urandom_range(0, TABLES - 1))));
    end
    wait_cycles(400);

    measure_output_rate(1'b0, 4000);

    // end every chain so the loop drains
    for (int t = 0; t < TABLES; t++) begin
      program_descriptor(t, make_descriptor(t, "end"));
    end
    drain(20000);
  endtask

  // recirc_more: isolated packets, then streams under the top's registered grant
  task automatic run_recirc_more();
    start_up("recirculate");
    exit_percent = 0;
    array_delay_min = 2;
    array_delay_max = 8;

    // isolated packets
    for (int i = 0; i < 120; i++) begin
      case (i % 3)
        0: set_ready(READY_GRANT, 100, READY_GRANT, 100);
        1: set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
        default: set_ready(READY_RANDOM, 50, READY_RANDOM, 50);
      endcase
      if (array_flight.size() > 0 && chance(60)) begin
        script.push_back(return_action());
      end else begin
        script.push_back(exit_action(random_packet(chance(20) ? END_OF_CHAIN : 6'($urandom_range(0, 39)))));
      end
      wait_script(100);
      wait_cycles(14);
      if (credits < 8) begin
        drain(5000);
        exit_percent = 0;
      end
    end
    drain(5000);

    // streams of recirculations, which must leave in consecutive cycles
    set_ready(READY_GRANT, 100, READY_ALWAYS, 100);
    exit_percent = 0;
    for (int stream = 0; stream < 60; stream++) begin
      int length;
      length = $urandom_range(2, 12);
      recirc_transfer_cycles.delete();
      record_transfers = 1'b1;
      for (int i = 0; i < length; i++) begin
        script.push_back(exit_action(random_packet(6'($urandom_range(0, 39)))));
      end
      wait_script(200);
      wait_cycles(20);
      record_transfers = 1'b0;
      if (recirc_transfer_cycles.size() != length) begin
        fail($sformatf("stream of %0d recirculations gave %0d transfers", length, recirc_transfer_cycles.size()));
      end else if (recirc_transfer_cycles[length - 1] - recirc_transfer_cycles[0] != length - 1) begin
        fail($sformatf("stream of %0d recirculations took %0d cycles under the registered grant", length,
                       recirc_transfer_cycles[length - 1] - recirc_transfer_cycles[0] + 1));
      end
      drain(5000);
      exit_percent = 0;
    end

    // mixed streams with contention on the read port
    for (int stream = 0; stream < 80; stream++) begin
      set_ready(READY_GRANT, $urandom_range(50, 100), chance(50) ? READY_RANDOM : READY_GRANT,
                $urandom_range(30, 100));
      for (int i = 0; i < $urandom_range(1, 10); i++) begin
        if (array_flight.size() > 0 && chance(40)) begin
          script.push_back(return_action());
        end else if (credits > script.size() + 2) begin
          script.push_back(exit_action(random_packet(chance(30) ? END_OF_CHAIN : 6'($urandom_range(0, 47)))));
        end
        if (chance(15)) begin
          script.push_back(idle_action());
        end
      end
      wait_script(500);
      wait_cycles($urandom_range(0, 8));
      if (credits < 12) begin
        drain(5000);
        exit_percent = 0;
      end
    end
    drain(20000);
  endtask

  // Done output held for long stretches with every slot taken
  task automatic run_done_backpressure();
    start_up("forward");
    array_delay_min = 2;
    array_delay_max = 12;
    for (int round = 0; round < 5; round++) begin
      int start;
      set_ready((round == 3) ? READY_RANDOM : READY_ALWAYS, 50, READY_NEVER, 0);
      exit_percent = 100;
      start = cycle;
      while (credits > 0 || array_flight.size() > 0 || recirc_expected.size() > 0 || script.size() > 0) begin
        keep_fed(2, 0, 47, 10);
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail("slot limit never reached");
          break;
        end
      end
      set_ready(READY_NEVER, 0, READY_NEVER, 0);
      new_packets.delete();
      if (done_expected.size() != SLOTS) begin
        fail($sformatf("%0d done packets inside at the slot limit, expected %0d", done_expected.size(), SLOTS));
      end
      check_free_slots_quiet();
      wait_cycles(600);

      // let a few out, then stall again with recirculations queued too
      set_ready(READY_ALWAYS, 100, (round % 2 == 1) ? READY_GRANT : READY_RANDOM, 30);
      wait_cycles(40 + round * 20);
      set_ready(READY_NEVER, 0, READY_NEVER, 0);
      exit_percent = 100;
      keep_fed(8, 0, 30, 0);
      wait_cycles(60);
      exit_percent = 0;
      new_packets.delete();
      check_free_slots_quiet();
      wait_cycles(300);
    end
    drain(20000);
    check_free_slots_quiet();

    // both queues backed up behind full buffers
    program_descriptor(0, make_descriptor(0, "recirculate"));
    set_ready(READY_NEVER, 0, READY_NEVER, 0);
    exit_percent = 0;
    for (int i = 0; i < 48; i++) begin
      script.push_back(exit_action(random_packet((i % 2 == 1) ? END_OF_CHAIN : 6'd0)));
    end
    wait_script(500);
    check_free_slots_quiet();

    // The quiet check takes its places from ntr_pkg, so the figures are fixed here as well.
    // Each side has 24 packets, five and three of them in the buffers, so 19 and 21 hold slots.
    begin
      logic [31:0] value;
      read_register(REG_FREE_SLOTS, value);
      if (int'(value) != SLOTS - 40) begin
        fail($sformatf("free slots read %0d behind full buffers, expected %0d for five and three places", value,
                       SLOTS - 40));
      end
    end

    // With both outputs ready both sides ask at every edge. The first edge finds the
    // recirculation buffer at five and reads a done packet. From the second edge the head
    // leaves in every cycle and a recirculation read keeps the level at four, so the buffer is
    // never full and the head never stalls, and the next done read waits for the limit after
    // fifteen recirculation reads. Its packet leaves two cycles later. So the first 18 cycles
    // carry 18 recirculations and 4 done packets (three buffered and the first read), and the
    // fifth leaves in the 19th.
    begin
      int recirc_before;
      int done_before;
      int recirc_seen;
      int done_seen;
      int stretch;
      stretch = PASSED_OVER_LIMIT + 3;
      recirc_before = recirc_transfers;
      done_before = done_transfers;
      set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
      wait_cycles(stretch);
      recirc_seen = recirc_transfers - recirc_before;
      done_seen = done_transfers - done_before;
      if (recirc_seen != stretch || done_seen != 4) begin
        fail($sformatf("read port order: %0d recirculations and %0d done in the first %0d cycles, expected %0d and 4",
                       recirc_seen, done_seen, stretch, stretch));
      end
      wait_cycles(1);
      if (done_transfers - done_before != done_seen + 1) begin
        fail($sformatf("read port order: no done packet in cycle %0d, after %0d recirculation reads",
                       stretch + 1, PASSED_OVER_LIMIT));
      end
    end
    drain(5000);
  endtask

  // One port group released as done at one per cycle with done_ready held high, then
  // both sides sharing the read port under uneven readies
  task automatic run_done_rate();
    start_up("done");
    set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
    exit_percent = 100;
    feed_low = 0;
    feed_high = 62;
    feed_end_percent = 10;
    feed_depth = 4;
    wait_cycles(200);

    measure_output_rate(1'b1, 4000);
    feed_depth = 0;
    new_packets.delete();
    drain(5000);

    for (int t = 0; t < TABLES; t++) begin
      program_descriptor(t, make_descriptor(t, (t % 2 == 0) ? "recirculate" : "done"));
    end
    array_delay_min = 2;
    array_delay_max = 10;
    feed_low = 0;
    feed_high = TABLES - 1;
    feed_end_percent = 20;
    feed_depth = 4;
    for (int phase = 0; phase < 12; phase++) begin
      set_ready(chance(50) ? READY_RANDOM : READY_GRANT, $urandom_range(20, 90), READY_RANDOM,
                $urandom_range(50, 95));
      exit_percent = $urandom_range(60, 100);
      return_percent = $urandom_range(20, 80);
      wait_cycles(300);
    end
    feed_depth = 0;
    new_packets.delete();
    drain(20000);
  endtask

  // Sweep descriptor: pointer c of sweep entry i resolves into the target range, so that
  // each gateway and the default pointer reach every table of that range once. The gateways
  // read four different lanes and each can be made true or false.
  function automatic descriptor_t sweep_descriptor(int index, int target);
    ntr_ref_pkg::descriptor_fields_t fields;
    int lanes [$];
    for (int l = 0; l < 32; l++) begin
      lanes.push_back(l);
    end
    lanes.shuffle();
    for (int g = 0; g < 4; g++) begin
      fields.gateway[g].enable = 1'b1;
      fields.gateway[g].lane = 5'(lanes[g]);
      fields.gateway[g].compare = 2'($urandom_range(0, 3));
      fields.gateway[g].mask = ntr_ref_pkg::random_nonzero16();
      do begin
        fields.gateway[g].operand = 16'($urandom());
      end while ((fields.gateway[g].operand & fields.gateway[g].mask) == '0);
      fields.pointer[g] = 6'(target + (index + 5 * g) % 24);
    end
    fields.default_pointer = 6'(target + (index + 20) % 24);
    fields.enable_mask = '1;
    fields.reserved = 18'($urandom());
    return ntr_ref_pkg::descriptor_encode(fields);
  endfunction

  // Lane value that makes a sweep gateway true or false, random outside its mask
  function automatic logic [15:0] gateway_lane_value(ntr_ref_pkg::gateway_t gateway, logic holds);
    logic [15:0] masked;
    logic [15:0] outside;
    logic        equal_holds;
    logic        less_holds;
    outside = 16'($urandom()) & ~gateway.mask;
    equal_holds = (gateway.compare == 2'd0) ? holds : !holds;
    less_holds = (gateway.compare == 2'd2) ? holds : !holds;
    if (gateway.compare < 2'd2) begin
      masked = equal_holds ? gateway.operand & gateway.mask
                           : (gateway.operand ^ (gateway.mask & -gateway.mask)) & gateway.mask;
    end else begin
      masked = less_holds ? 16'h0000 : gateway.mask;
    end
    return masked | outside;
  endfunction

  // A packet of the table whose first true gateway is the chosen one (4 for the default)
  function automatic packet_t sweep_packet(int table_index, int chosen);
    packet_t packet;
    ntr_ref_pkg::descriptor_fields_t fields;
    fields = ntr_ref_pkg::descriptor_decode(store.entry[table_index]);
    packet = random_packet(6'(table_index));
    for (int g = 0; g < 4; g++) begin
      if (g <= chosen) begin
        packet = ntr_ref_pkg::with_lane(packet, int'(fields.gateway[g].lane),
                                        gateway_lane_value(fields.gateway[g], g == chosen));
      end
    end
    return packet;
  endfunction

  // Every table 0 to 47 resolved from each gateway and from the default pointer with the
  // whole enable mask set, so each mask is checked bit for bit. One half of the tables
  // holds the sweep while the other half ends every chain.
  task automatic run_mask_sweep();
    int resolved [64] = '{default: 0};
    start_up("forward");
    set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
    exit_percent = 0;
    array_delay_min = 2;
    array_delay_max = 12;
    for (int half = 0; half < 2; half++) begin
      int first;
      int target;
      first = (half == 0) ? 24 : 0;
      target = (half == 0) ? 0 : 24;
      for (int i = 0; i < 24; i++) begin
        program_descriptor(target + i, make_descriptor(target + i, "end"));
        program_descriptor(first + i, sweep_descriptor(i, target));
      end
      for (int chosen = 0; chosen < 5; chosen++) begin
        for (int i = 0; i < 24; i++) begin
          packet_t packet;
          resolution_t resolution;
          packet = sweep_packet(first + i, chosen);
          resolution = ntr_ref_pkg::resolve(packet, store.entry[first + i]);
          if (resolution.selected != chosen || resolution.outcome != RECIRCULATE) begin
            fail($sformatf("bench error: no packet of table %0d selects gateway %0d", first + i, chosen));
          end
          resolved[ntr_ref_pkg::next_table(resolution.packet)]++;
          script.push_back(exit_action(packet));
        end
      end
      wait_script(20000);
      drain(20000);
    end
    for (int t = 0; t < TABLES; t++) begin
      if (resolved[t] != 5) begin
        fail($sformatf("bench error: table %0d resolved %0d times in the sweep", t, resolved[t]));
      end
    end
  endtask

  // Descriptor rewritten between packets: whole old or whole new
  task automatic run_descriptor_update();
    logic [31:0] value;
    start_up("forward");

    // every word reads back
    for (int address = 0; address < 512; address++) begin
      read_register(12'(address), value);
    end

    set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
    exit_percent = 0;
    for (int round = 0; round < 60; round++) begin
      int          table_index;
      int          commit_table;
      descriptor_t next;
      table_index = $urandom_range(0, TABLES - 2);
      commit_table = (round % 10 == 9) ? $urandom_range(0, TABLES - 2) : table_index;
      next = make_descriptor(commit_table, (round % 3 == 0) ? "recirculate" : "forward");
      if (round == 30) begin
        set_ready(READY_RANDOM, 60, READY_GRANT, 80);
      end

      // staged words change nothing, and reads return the stored word
      for (int w = 0; w < 7; w++) begin
        script.push_back(access_action(1'b1, 12'(table_index * 8 + w), next[32 * w +: 32]));
        script.push_back(exit_action(random_packet(6'(table_index))));
        script.push_back(return_action());
        script.push_back(exit_action(random_packet(6'(commit_table))));
        script.push_back(access_action(1'b0, 12'(table_index * 8 + w), '0));
        script.push_back(return_action());
        script.push_back(exit_action(random_packet(6'(table_index))));
        script.push_back(return_action());
      end

      // commit between two packets of the table, each next to the access
      script.push_back(exit_action(random_packet(6'(commit_table))));
      script.push_back(access_action(1'b1, 12'(commit_table * 8 + 7), next[255:224]));
      script.push_back(exit_action(random_packet(6'(commit_table))));
      script.push_back(exit_action(random_packet(6'(commit_table))));
      script.push_back(return_action());
      for (int w = 0; w < 8; w++) begin
        script.push_back(access_action(1'b0, 12'(commit_table * 8 + w), '0));
        script.push_back(exit_action(random_packet(6'(commit_table))));
        script.push_back(return_action());
        script.push_back(return_action());
      end
      wait_script(2000);
      drain(5000);
      exit_percent = 0;
    end
  endtask

  // Out-of-range tables, end of chain without a read, and the sticky bit
  task automatic run_errors();
    logic [31:0] value;
    logic        results [$];
    int          ones;
    start_up("forward");
    set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
    exit_percent = 0;

    // end of chain: done, no error
    for (int i = 0; i < 20; i++) begin
      script.push_back(exit_action(random_packet(END_OF_CHAIN)));
    end
    drain(2000);
    check_status(1'b0);

    // every out-of-range saved table
    for (int t = 48; t < 63; t++) begin
      script.push_back(exit_action(random_packet(6'(t))));
      drain(2000);
      check_status(1'b1);
      write_register(REG_STATUS, 32'hffff_fffe);
      check_status(1'b1);
      write_register(REG_STATUS, 32'h0000_0001);
      check_status(1'b0);
    end

    // resolved pointers out of range, tracked packets among them
    for (int t = 0; t < TABLES; t++) begin
      program_descriptor(t, make_descriptor(t, "error"));
    end
    exit_percent = 100;
    for (int i = 0; i < 200; i++) begin
      new_packets.push_back(random_packet(6'($urandom_range(0, 47))));
    end
    drain(20000);
    if (errors_resolved < 50) begin
      fail($sformatf("bench error: only %0d out-of-range outcomes", errors_resolved));
    end
    check_status(1'b1);
    write_register(REG_STATUS, 32'hffff_ffff);
    check_status(1'b0);

    // A clear sent k cycles after an error exit: early clears lose to the later
    // set, late ones clear it, with exactly one change between them.
    exit_percent = 0;
    for (int k = 1; k <= 12; k++) begin
      script.push_back(exit_action(random_packet(6'($urandom_range(48, 62)))));
      for (int i = 1; i < k; i++) begin
        script.push_back(idle_action());
      end
      script.push_back(access_action(1'b1, REG_STATUS, 32'h1));
      wait_script(200);
      drain(2000);
      wait_cycles(SETTLE_CYCLES);
      read_register(REG_STATUS, value);
      results.push_back(value[0]);
      write_register(REG_STATUS, 32'h1);
      wait_cycles(SETTLE_CYCLES);
    end
    ones = 0;
    foreach (results[i]) begin
      ones += int'(results[i]);
      if (i > 0 && results[i] && !results[i - 1]) begin
        fail("sticky bit set again by a later clear");
      end
    end
    $display("sticky bit after a clear 1 to 12 cycles behind an error exit: %p", results);
    if (ones == 0 || ones == results.size()) begin
      fail("no boundary between clears that lose and clears that win");
    end

    // other addresses read 0 and ignore writes
    for (int i = 0; i < 20; i++) begin
      logic [11:0] address;
      address = 12'($urandom_range(12'h202, 12'hfff));
      write_register(address, $urandom());
      read_register(address, value);
      if (value !== '0) begin
        fail($sformatf("register %03h reads %08h", address, value));
      end
    end
    write_register(REG_FREE_SLOTS, 32'h0);
    read_register(REG_FREE_SLOTS, value);
    if (value !== 32'(SLOTS)) begin
      fail($sformatf("free slots read %0d after a write to the read-only register", value));
    end
    write_register(REG_STATUS, 32'h2);
    check_status(1'b0);
    drain(2000);
  endtask

  // Reset in mid-traffic, then an exit or an access in the first cycle after it
  task automatic run_reset();
    logic [31:0] value;
    descriptor_t staged;
    int          staged_table;
    start_up("forward");
    error_input_percent = 0;
    array_delay_min = 2;
    array_delay_max = 20;

    for (int round = 0; round < 10; round++) begin
      int length;
      set_ready(READY_RANDOM, 70, (round % 3 == 0) ? READY_NEVER : READY_GRANT, 60);
      exit_percent = 100;
      keep_fed(SLOTS, 0, 47, 10);
      if (round % 2 == 1) begin
        for (int i = 0; i < 6; i++) begin
          new_packets.push_back(random_packet(6'($urandom_range(48, 62))));
        end
      end
      wait_cycles($urandom_range(30, 400));

      // staging register survives the reset
      if (round % 4 == 1) begin
        staged_table = $urandom_range(0, TABLES - 2);
        staged = make_descriptor(staged_table, "forward");
        exit_percent = 0;
        for (int w = 0; w < 7; w++) begin
          write_register(12'(staged_table * 8 + w), staged[32 * w +: 32]);
        end
        exit_percent = 100;
        wait_cycles($urandom_range(0, 5));
      end

      // an access cut off by the reset is never answered
      if (round % 4 == 3) begin
        script.push_back(access_action(1'b0, 12'($urandom_range(0, 12'h201)), '0));
        wait_cycles($urandom_range(1, 3));
      end

      length = (round % 5 == 0) ? 1 : $urandom_range(2, 20);
      reset_request = 1'b1;
      wait_cycles(length);
      new_packets.delete();
      script.delete();
      exit_percent = 0;
      set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
      if (round % 2 == 0) begin
        script.push_back(exit_action(random_packet(chance(20) ? END_OF_CHAIN : 6'($urandom_range(0, 47)))));
      end else begin
        script.push_back(access_action(1'b0, (round % 4 == 1) ? REG_FREE_SLOTS : REG_STATUS, '0));
      end
      reset_request = 1'b0;
      wait_script(100);
      drain(10000);
      check_free_slots_quiet();
      check_status(1'b0);
      if (round % 4 == 1) begin
        write_register(12'(staged_table * 8 + 7), staged[255:224]);
        for (int w = 0; w < 8; w++) begin
          read_register(12'(staged_table * 8 + w), value);
        end
        for (int i = 0; i < 8; i++) begin
          script.push_back(exit_action(random_packet(6'(staged_table))));
        end
        drain(2000);
      end
    end
  endtask

  // run selection

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    port_group = 2'($urandom_range(0, 3));
    $display("partition bench: test %s, SLOTS %0d, clock %0.3f ns", test_name, SLOTS, period_ns);

    case (test_name)
      "workload":          run_workload();
      "backtoback":        run_backtoback();
      "onegroup_rate":     run_onegroup_rate();
      "recirc_more":       run_recirc_more();
      "done_backpressure": run_done_backpressure();
      "descriptor_update": run_descriptor_update();
      "errors":            run_errors();
      "reset":             run_reset();
      "done_rate":         run_done_rate();
      "mask_sweep":        run_mask_sweep();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(4);
    $display("exits %0d (new %0d), recirculated %0d, done %0d, updates %0d, accesses %0d, out-of-range %0d",
             exits_sent, new_sent, recirc_transfers, done_transfers, updates_seen, accesses_done, errors_resolved);
    $display("checks: fast path %0d, recirc_more %0d (%0d followed), free-slot reads %0d, reset cycles %0d",
             fast_path_checks, more_checks, more_followed, free_slot_reads, reset_cycles);
    $display("read port: %0d cycles modelled, %0d with both sides asking", read_port_checks, read_port_contests);
    $display("done read first: %0d at a full recirculation buffer, %0d with its head stalled, %0d at the limit",
             done_first_full, done_first_stalled, done_first_limit);
    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
