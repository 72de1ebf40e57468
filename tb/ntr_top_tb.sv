// Self-checking top-level testbench of ntr_top
module ntr_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ntr_ref_pkg::*;
  import ntr_top_scoreboard_pkg::*;

  localparam int SLOTS = ntr_pkg::SLOTS;
  localparam int UNIT_CAP = 255;
  localparam int CLEAR_CYCLES = 128;

  // clocks and resets

  real    clock_period_ns = 1.176;
  real    ring_period_ns = 10.0;
  string  test_name = "workload";
  int     seed = 1;
  longint cycle_limit = 120000;
  initial void'($value$plusargs("cycle_limit=%d", cycle_limit));
  bit ring_trace = 1'b0;
  initial ring_trace = $test$plusargs("ring_trace");

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic          exit_valid = 1'b0;
  logic [575:0]  exit_data = '0;
  logic          exit_ready;
  logic          issue_valid;
  logic [575:0]  issue_data;
  logic          issue_ready = 1'b0;
  logic          parser_valid = 1'b0;
  logic [575:0]  parser_data = '0;
  logic          parser_ready;
  logic          deparser_valid;
  logic [575:0]  deparser_data;
  logic          deparser_ready = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [63:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;

  ntr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .exit_valid     (exit_valid),
    .exit_data      (exit_data),
    .exit_ready     (exit_ready),
    .issue_valid    (issue_valid),
    .issue_data     (issue_data),
    .issue_ready    (issue_ready),
    .parser_valid   (parser_valid),
    .parser_data    (parser_data),
    .parser_ready   (parser_ready),
    .deparser_valid (deparser_valid),
    .deparser_data  (deparser_data),
    .deparser_ready (deparser_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  scoreboard board;

  longint cycle = 0;
  longint ring_slot = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    void'($urandom(seed));
    board = new(SLOTS);
    fork
      forever begin
        #(clock_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        // ring clock starts at an unrelated phase
        #(0.37);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_slot <= ring_slot + 1;
  end

  // failures

  int local_failures = 0;

  function automatic void fail(string message);
    local_failures++;
    $display("BENCH FAIL edge %0d: %s", cycle + 1, message);
  endfunction

  function automatic int failures();
    return local_failures + board.failures;
  endfunction

  // array model: a fixed pipeline that keeps key valid, key and pass record

  typedef struct {
    packet_t packet;
    longint  ready_edge;
  } array_entry_t;

  array_entry_t array_pipe [$];
  bit  exit_taken = 1'b0;
  bit  parser_taken = 1'b0;
  int unsigned watch_tag = 0;
  longint watch_issue_edge = 0;
  int  array_latency = 12;
  int  exit_gap_percent = 0;

  // parser model and generator

  packet_t parser_pending [$];
  int  parser_gap_percent = 0;
  bit  generate_enable = 1'b0;
  int  generate_remaining = 0;
  int  key_valid_percent = 50;
  int  key_mode = 0;
  int  key_pool_size = 8;
  logic [9:0] key_pool_base = 10'h100;
  logic [9:0] key_fixed = 10'h2a5;
  int  group_mode = 0;
  int  group_fixed = 0;
  int  group_next = 0;
  int  error_in_percent = 10;

  localparam int KEYS_FREE = 0;
  localparam int KEYS_POOL = 1;
  localparam int KEYS_FIXED = 2;
  localparam int GROUPS_RANDOM = 0;
  localparam int GROUPS_FIXED = 1;
  localparam int GROUPS_ROUND = 2;

  int table_list [4][$];
  int chain [4][$];
  logic [5:0] pointer_choices [4][$];
  logic [5:0] entry_choices [4][$];

  // ready control
  int issue_ready_percent = 100;
  int deparser_ready_percent = 100;

  // core reset phases, in edges
  typedef enum {
    PHASE_NORMAL,
    PHASE_RESET_EARLY,
    PHASE_RESET,
    PHASE_CLEAR
  } core_phase_t;

  core_phase_t core_phase = PHASE_RESET_EARLY;
  bit     operating = 1'b0;
  longint reset_fall_edge = 1;
  longint reset_rise_edge = 0;
  longint clear_end_edge = 0;
  int     clear_length = 0;
  int     exit_drops = 0;
  longint reset_windows_start [$] = '{0};
  longint reset_windows_end [$] = '{64'h0000_1000_0000_0000};
  bit     parser_waiting_at_clear_end = 1'b0;

  // measurement
  bit     measure_enable = 1'b0;
  longint measure_cycles = 0;
  longint measure_issues = 0;
  longint measure_deparser = 0;
  longint measure_new = 0;
  longint ring_activity_until = 0;
  longint last_issue_edge = 0;
  longint last_parser_edge = 0;
  bit      held_phase_normal = 1'b0;
  bit      held_issue = 1'b0;
  bit      held_deparser = 1'b0;
  packet_t held_issue_data;
  packet_t held_deparser_data;
  longint window_edges [$];
  bit window_recording = 1'b0;
  int window_latencies [$];
  bit watch_recirculation = 1'b0;
  bit watch_armed = 1'b0;
  logic [9:0] watch_key;

  // merge order: requester 0 is the parser, 1 to 4 partitions 0 to 3
  bit  rotation_enable = 1'b0;
  int  rotation_last = -1;
  int  rotation_judged = 0;
  int  rotation_full = 0;
  int  rotation_skipped = 0;
  int  parser_grant_delay = 0;

  // edges of single packets in the directed grant-region cases
  bit         edge_record = 1'b0;
  longint     new_issue_edges [$];
  longint     parser_edges [$];
  longint     deparser_edges [$];
  longint     deparser_pulse_from = -1;
  longint     deparser_pulse_to = -1;
  bit         key_edges_enable = 1'b0;
  logic [9:0] key_edges_key;
  longint     key_first_exit = -1;
  longint     key_final_exit = -1;
  longint     key_recirculation = -1;

  function automatic logic [9:0] choose_key();
    logic [9:0] key;
    bit clash;
    case (key_mode)
      KEYS_POOL: key = key_pool_base + 10'($urandom_range(0, key_pool_size - 1));
      KEYS_FIXED: key = key_fixed;
      default: begin
        do begin
          key = 10'($urandom_range(0, 1023));
          clash = board.key_live(key) || key == key_fixed;
          foreach (parser_pending[n]) begin
            if (key_valid(parser_pending[n]) && hazard_key(parser_pending[n]) == key) clash = 1'b1;
          end
        end while (clash);
      end
    endcase
    return key;
  endfunction

  function automatic int choose_group();
    int group;
    case (group_mode)
      GROUPS_FIXED: group = group_fixed;
      GROUPS_ROUND: begin
        group = group_next;
        group_next = (group_next + 1) % 4;
      end
      default: group = $urandom_range(0, 3);
    endcase
    return group;
  endfunction

  function automatic packet_t build_packet(int group, bit valid, logic [9:0] key, logic [5:0] next);
    packet_t packet;
    pass_record_t pass;
    packet = {64'h0, random_context()};
    packet = with_key(packet, valid, key);
    packet[31:0] = board.new_tag();
    pass.predication_mask = 48'({$urandom(), $urandom()});
    pass.next_table = next;
    pass.pass_count = 5'($urandom_range(0, 31));
    pass.port_group = 2'(group);
    pass.drop = 1'($urandom_range(0, 1));
    pass.tracked = 1'($urandom_range(0, 1));
    pass.error = ($urandom_range(0, 99) < error_in_percent);
    return with_pass_record(packet, pass);
  endfunction

  function automatic packet_t generate_packet();
    int group;
    bit valid;
    logic [5:0] next;
    group = choose_group();
    valid = ($urandom_range(0, 99) < key_valid_percent);
    next = entry_choices[group][$urandom_range(0, entry_choices[group].size() - 1)];
    return build_packet(group, valid, choose_key(), next);
  endfunction

  // With issue_ready held high a packet issued at edge i was granted at edge i - 2. A partition surely
  // requests at a grant when one of its packets waits to recirculate from an exit at least two edges
  // older than the uncontended 7, and the parser when its next packet carries no key, has a credit and
  // arrived three edges before a lone packet would be granted. Every surely requesting requester between
  // the last one granted and the next in the order parser, partition 0 to 3 has been passed over.
  function automatic void note_grant(longint edge_number, int requester);
    bit     requesting [5];
    longint grant_edge;
    longint parser_edge;
    bit     new_key_valid;
    int     new_group;
    int     in_unit;
    bit     every;
    if (requester < 0) return;
    if (rotation_enable && rotation_last >= 0) begin
      grant_edge = edge_number - 2;
      in_unit = 0;
      for (int p = 0; p < 4; p++) in_unit += board.new_issued[p] - board.departed[p];
      requesting[0] = board.oldest_new(parser_edge, new_key_valid, new_group) && !new_key_valid
                      && parser_edge <= grant_edge - parser_grant_delay - 3
                      && board.new_issued[new_group] - board.departed[new_group] < SLOTS - 4
                      && in_unit < UNIT_CAP - 4;
      for (int p = 0; p < 4; p++) begin
        longint oldest;
        oldest = board.oldest_recirculation(p);
        requesting[1 + p] = oldest >= 0 && oldest <= grant_edge - 9;
      end
      for (int k = 1; k < 5; k++) begin
        int passed;
        passed = (rotation_last + k) % 5;
        if (passed == requester) break;
        if (requesting[passed]) begin
          fail($sformatf("merge grant at edge %0d went to requester %0d after requester %0d, passing over requester %0d",
                         grant_edge, requester, rotation_last, passed));
        end
      end
      every = 1'b1;
      foreach (requesting[r]) every &= requesting[r];
      rotation_judged++;
      if (every) rotation_full++;
      if (rotation_last == 1 && !requesting[2] && requesting[3]) rotation_skipped++;
    end
    rotation_last = requester;
  endfunction

  // core side, driven at the falling edge and sampled a quarter period before the rising edge

  task automatic drive_core();
    longint next_edge;
    next_edge = cycle + 1;

    if (generate_enable && generate_remaining > 0 && parser_pending.size() < 2) begin
      parser_pending.push_back(generate_packet());
      generate_remaining--;
    end

    // an offer holds until it is taken
    if (!exit_valid || exit_taken) begin
      exit_taken = 1'b0;
      exit_valid = 1'b0;
      if (array_pipe.size() > 0 && array_pipe[0].ready_edge <= next_edge
          && $urandom_range(0, 99) >= exit_gap_percent) begin
        exit_valid = 1'b1;
        exit_data = array_pipe[0].packet;
      end
    end

    if (!parser_valid || parser_taken) begin
      parser_taken = 1'b0;
      parser_valid = 1'b0;
      if (parser_pending.size() > 0 && $urandom_range(0, 99) >= parser_gap_percent) begin
        parser_valid = 1'b1;
        parser_data = parser_pending[0];
      end
    end

    issue_ready = ($urandom_range(0, 99) < issue_ready_percent);
    deparser_ready = ($urandom_range(0, 99) < deparser_ready_percent);
    if (next_edge >= deparser_pulse_from && next_edge <= deparser_pulse_to) deparser_ready = 1'b1;
  endtask

  task automatic sample_core();
    longint edge_number;
    bit exit_transfer;
    bit issue_transfer;
    bit deparser_transfer;
    bit parser_transfer;
    edge_number = cycle + 1;
    board.now = edge_number;

    exit_transfer = exit_valid && exit_ready;
    issue_transfer = issue_valid && issue_ready;
    deparser_transfer = deparser_valid && deparser_ready;
    parser_transfer = parser_valid && parser_ready;

    // outputs from the random start are not judged before the first reset has acted
    if (!operating && core_phase == PHASE_RESET_EARLY) begin
      exit_transfer = 1'b0;
      issue_transfer = 1'b0;
      deparser_transfer = 1'b0;
      parser_transfer = 1'b0;
    end

    // reset phases
    case (core_phase)
      PHASE_NORMAL: begin
        if (!rst_n) begin
          core_phase = PHASE_RESET_EARLY;
          reset_fall_edge = edge_number;
          reset_windows_start.push_back(cycle);
          reset_windows_end.push_back(64'h0000_1000_0000_0000);
        end
      end
      PHASE_RESET_EARLY: begin
        if (edge_number >= reset_fall_edge + 3) begin
          board.core_reset(edge_number);
          core_phase = PHASE_RESET;
        end
      end
      default: ;
    endcase
    if (core_phase == PHASE_RESET && rst_n) begin
      core_phase = PHASE_CLEAR;
      reset_rise_edge = edge_number;
      exit_drops = 0;
    end

    if (core_phase == PHASE_RESET) begin
      if (exit_ready) fail("exit_ready high during core reset");
      if (parser_ready) fail("parser_ready high during core reset");
      if (issue_valid) fail("issue_valid high during core reset");
      if (deparser_valid) fail("deparser_valid high during core reset");
    end
    if (core_phase == PHASE_CLEAR) begin
      if (parser_ready) begin
        clear_end_edge = edge_number;
        clear_length = int'(edge_number - reset_rise_edge);
        parser_waiting_at_clear_end = parser_valid;
        core_phase = PHASE_NORMAL;
        operating = 1'b1;
        reset_windows_end[$] = cycle;
        if (clear_length < CLEAR_CYCLES || clear_length > CLEAR_CYCLES + 12) begin
          fail($sformatf("parser_ready rose %0d edges after core reset release, expected 128 plus synchronisation",
                         clear_length));
        end
      end else begin
        if (issue_valid) fail("issue_valid high during the scoreboard clear");
        if (deparser_valid) fail("deparser_valid high during the scoreboard clear");
        if (!exit_ready && edge_number >= reset_rise_edge + 6) begin
          fail("exit_ready low during the scoreboard clear");
        end
      end
    end

    // an offer that was not taken must stay
    if (core_phase == PHASE_NORMAL && held_phase_normal) begin
      if (held_issue && (!issue_valid || issue_data !== held_issue_data)) begin
        fail("issue_valid or issue_data changed while issue_ready was low");
      end
      if (held_deparser && (!deparser_valid || deparser_data !== held_deparser_data)) begin
        fail("deparser_valid or deparser_data changed while deparser_ready was low");
      end
    end
    held_phase_normal = (core_phase == PHASE_NORMAL);
    held_issue = issue_valid && !issue_ready;
    held_issue_data = issue_data;
    held_deparser = deparser_valid && !deparser_ready;
    held_deparser_data = deparser_data;

    // exit
    if (exit_transfer) begin
      void'(array_pipe.pop_front());
      if (watch_armed && key_valid(exit_data) && hazard_key(exit_data) == watch_key && !tracked(exit_data)) begin
        window_edges.push_back(edge_number);
        watch_armed = 1'b0;
        watch_recirculation = 1'b1;
      end
      if (key_edges_enable && key_valid(exit_data) && hazard_key(exit_data) == key_edges_key) begin
        if (tracked(exit_data)) key_final_exit = edge_number;
        else if (key_first_exit < 0) key_first_exit = edge_number;
      end
      case (core_phase)
        PHASE_NORMAL: board.on_exit(edge_number, exit_data);
        PHASE_CLEAR: exit_drops++;
        PHASE_RESET: fail("exit transfer during core reset");
        default: ;
      endcase
    end
    if (core_phase == PHASE_NORMAL && !exit_ready) begin
      if (edge_number > ring_activity_until) begin
        fail("exit_ready low with no configuration access in progress");
      end
    end

    // issue
    if (issue_transfer) begin
      if (core_phase == PHASE_NORMAL || core_phase == PHASE_RESET_EARLY) begin
        array_entry_t entry;
        int new_count;
        new_count = board.issues_new;
        note_grant(edge_number, board.requester_of(issue_data[31:0]));
        entry.packet = board.on_issue(edge_number, issue_data);
        entry.ready_edge = edge_number + longint'(array_latency);
        array_pipe.push_back(entry);
        if (issue_data[31:0] == watch_tag) watch_issue_edge = edge_number;
        if (key_edges_enable && key_valid(issue_data) && hazard_key(issue_data) == key_edges_key
            && tracked(issue_data)) begin
          key_recirculation = edge_number;
        end
        if (watch_recirculation && key_valid(issue_data) && hazard_key(issue_data) == watch_key
            && tracked(issue_data)) begin
          window_latencies.push_back(int'(edge_number - window_edges[$]));
          watch_recirculation = 1'b0;
        end
        if (board.issues_new != new_count) begin
          last_issue_edge = edge_number;
          if (edge_record) new_issue_edges.push_back(edge_number);
          if (measure_enable) measure_new++;
        end
      end else begin
        fail("issue transfer during core reset or clear");
      end
    end

    // deparser
    if (deparser_transfer) begin
      if (core_phase == PHASE_NORMAL || core_phase == PHASE_RESET_EARLY) begin
        board.on_deparser(edge_number, deparser_data);
        if (edge_record) deparser_edges.push_back(edge_number);
      end else begin
        fail("deparser transfer during core reset or clear");
      end
    end

    // parser
    if (parser_transfer) begin
      if (core_phase == PHASE_NORMAL || core_phase == PHASE_RESET_EARLY) begin
        board.on_parser(edge_number, parser_data);
        last_parser_edge = edge_number;
        if (edge_record) parser_edges.push_back(edge_number);
      end else begin
        fail("parser transfer during core reset or clear");
      end
      void'(parser_pending.pop_front());
    end

    if (measure_enable) begin
      measure_cycles++;
      if (issue_transfer) measure_issues++;
      if (deparser_transfer) measure_deparser++;
    end

    // inputs change only at the falling edge
    exit_taken = exit_transfer;
    parser_taken = parser_transfer;
  endtask

  initial begin
    @(posedge clk);
    forever begin
      @(negedge clk);
      drive_core();
      #(clock_period_ns / 4.0);
      sample_core();
    end
  end

  // ring master

  typedef enum {
    ACCESS_IDLE,
    ACCESS_SENT,
    ACCESS_TAKEN,
    ACCESS_DONE
  } access_state_t;

  typedef struct {
    logic [1:0]    kind;
    logic [15:0]   address;
    logic [31:0]   data;
    bit            expect_error;
    access_state_t state;
    bit            sent_ignored;
    longint        take_slot;
    longint        take_cycle;
    bit            cut;
    bit            error;
    logic [31:0]   read_data;
    int            attempts;
    int            error_answers;
    longint        hold_until;
  } access_t;

  typedef struct {
    bit     valid;
    frame_t frame;
    int     access_id;
    bit     ignored;
    longint core_cycle;
  } slot_record_t;

  access_t      accesses [int];
  int           access_queue [$];
  int           access_next_id = 1;
  bit           flood_mode = 1'b0;
  int           flood_burst = 0;
  slot_record_t slot_history [longint];
  frame_t       raw_frames [$];
  int           busy_answers = 0;
  int           service_top_max = 0;
  int           service_partition_max = 0;
  int           service_partition_min = 100;
  int           ring_cut = 0;
  int           ring_ignored = 0;
  int           ring_served_after_reset = 0;
  int           write_cuts = 0;
  longint       ring_fall_slot = 1;
  longint       ring_rise_slot = -100;
  bit           ring_in_reset = 1'b1;
  bit           ring_pin_seen = 1'b0;
  longint       ring_rise_drive_slot = -100;

  // The node refuses accesses from shortly after a core reset falls until a few ring edges
  // after the clear ends.
  function automatic bit core_reset_near(longint from_cycle, longint to_cycle);
    foreach (reset_windows_start[n]) begin
      if (from_cycle <= reset_windows_end[n] + 36 && to_cycle >= reset_windows_start[n]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_covers(longint take_cycle);
    foreach (reset_windows_start[n]) begin
      if (take_cycle >= reset_windows_start[n] + 40 && take_cycle <= reset_windows_end[n]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int access_in(access_state_t state);
    foreach (access_queue[n]) begin
      if (accesses[access_queue[n]].state == state) return access_queue[n];
    end
    return -1;
  endfunction

  // A frame sent while the node ignores its input does not hold back the next
  function automatic bit access_blocking();
    foreach (access_queue[n]) begin
      access_t access;
      access = accesses[access_queue[n]];
      if ((access.state == ACCESS_SENT && !access.sent_ignored) || access.state == ACCESS_TAKEN) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void access_finished(int id);
    access_t access;
    access = accesses[id];
    access.state = ACCESS_DONE;
    accesses[id] = access;
    foreach (access_queue[n]) begin
      if (access_queue[n] == id) begin
        access_queue.delete(n);
        break;
      end
    end
    if (!access.error && access.kind == KIND_WRITE && access.address[15:12] < 4'd4) begin
      board.descriptor_write_answered(int'(access.address[15:12]), access.address[11:0]);
    end
  endfunction

  function automatic void access_retry(int id, longint now_slot);
    access_t access;
    access = accesses[id];
    access.state = ACCESS_IDLE;
    access.hold_until = now_slot + 2;
    accesses[id] = access;
  endfunction

  task automatic drive_ring();
    longint slot_number;
    slot_record_t record;
    int chosen;
    slot_number = ring_slot + 1;

    // input frames are ignored for two edges after ring_rst_n rises
    if (ring_rst_n && !ring_pin_seen) ring_rise_drive_slot = slot_number;
    ring_pin_seen = ring_rst_n;

    record.valid = 1'b0;
    record.frame = '0;
    record.access_id = -1;
    record.ignored = slot_number < ring_rise_drive_slot + 2;
    record.core_cycle = cycle;
    chosen = -1;

    if (ring_rst_n) begin
      if (raw_frames.size() > 0 && !access_blocking()) begin
        record.valid = 1'b1;
        record.frame = raw_frames.pop_front();
      end else if (flood_mode) begin
        if (flood_burst > 0) begin
          foreach (access_queue[n]) begin
            if (chosen < 0 && accesses[access_queue[n]].state == ACCESS_IDLE) chosen = access_queue[n];
          end
          if (chosen >= 0) flood_burst--;
        end else if (!access_blocking()) begin
          flood_burst = 6;
        end
      end else if (!access_blocking()) begin
        foreach (access_queue[n]) begin
          if (chosen < 0 && accesses[access_queue[n]].state == ACCESS_IDLE) begin
            if (accesses[access_queue[n]].hold_until <= slot_number) chosen = access_queue[n];
            break;
          end
        end
      end
    end

    if (chosen >= 0) begin
      access_t access;
      access = accesses[chosen];
      access.state = ACCESS_SENT;
      access.sent_ignored = record.ignored;
      access.attempts++;
      accesses[chosen] = access;
      record.valid = 1'b1;
      record.frame = frame_encode(access.kind, 3'd0, 1'b0, 10'h000, access.address, access.data);
      record.access_id = chosen;
      if (ring_trace) $display("ring access %h sent in slot %0d at core cycle %0d", access.address, slot_number, cycle);
      if (access.kind == KIND_WRITE && access.address[15:12] < 4'd4) begin
        board.descriptor_write_sent(int'(access.address[15:12]), access.address[11:0], access.data);
      end
    end

    slot_history[slot_number] = record;
    if (slot_history.exists(slot_number - 16)) slot_history.delete(slot_number - 16);
    ring_in_valid <= record.valid;
    ring_in_data <= record.valid ? record.frame : 64'($urandom()) << 32 | 64'($urandom());
  endtask

  task automatic sample_ring();
    longint slot_number;
    longint source_slot;
    slot_record_t source;
    frame_fields_t output_fields;
    int taken;
    slot_number = ring_slot + 1;
    source_slot = slot_number - 2;
    output_fields = frame_decode(ring_out_data);
    if (ring_trace) begin
      $display("ring slot %0d rst %b in %b %h out %b %h", slot_number, ring_rst_n, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    end

    if (!ring_rst_n && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_fall_slot = slot_number;
      foreach (access_queue[n]) begin
        access_t access;
        access = accesses[access_queue[n]];
        access.cut = 1'b1;
        accesses[access_queue[n]] = access;
      end
    end
    // The reset reaches the node two edges late, and then the node forgets its frames.
    if (ring_in_reset && slot_number == ring_fall_slot + 3) begin
      foreach (access_queue[n]) begin
        access_t access;
        access = accesses[access_queue[n]];
        if (access.state == ACCESS_SENT || access.state == ACCESS_TAKEN) begin
          access.state = ACCESS_IDLE;
          access.hold_until = 0;
          ring_cut++;
        end
        accesses[access_queue[n]] = access;
      end
    end
    if (ring_rst_n && ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_rise_slot = slot_number;
    end

    if (access_in(ACCESS_SENT) >= 0 || access_in(ACCESS_TAKEN) >= 0) begin
      ring_activity_until = cycle + 60;
    end

    // nothing is judged before the first ring reset has acted
    if (slot_number < 4) return;

    // quiet while the ring node is in reset
    if (ring_in_reset && slot_number >= ring_fall_slot + 3) begin
      if (ring_out_valid) fail("ring_out_valid high during ring reset");
      return;
    end
    if (slot_number <= ring_rise_slot + 2 && slot_number >= ring_fall_slot + 3) begin
      if (ring_out_valid) fail("ring_out_valid high while the ring node leaves reset");
    end

    if (slot_history.exists(source_slot)) begin
      source = slot_history[source_slot];
    end else begin
      source.valid = 1'b0;
      source.access_id = -1;
      source.ignored = 1'b1;
      source.core_cycle = cycle;
    end

    taken = access_in(ACCESS_TAKEN);

    if (source.valid && source.ignored) begin
      // the node ignores frames in its first two slots after ring reset
      if (ring_out_valid) fail($sformatf("ring frame %h sent as the node left reset came out as %h", source.frame,
                                         ring_out_data));
      if (source.access_id >= 0) begin
        ring_ignored++;
        access_retry(source.access_id, slot_number);
        accesses[source.access_id].hold_until = 0;
      end
    end else if (source.valid && source.access_id < 0) begin
      // frame passing through
      if (!ring_out_valid) begin
        fail($sformatf("ring frame %h lost in the node", source.frame));
      end else if (ring_out_data !== frame_passed(source.frame)) begin
        fail($sformatf("ring frame %h passed as %h, expected %h", source.frame, ring_out_data,
                       frame_passed(source.frame)));
      end
    end else if (source.valid) begin
      access_t access;
      access = accesses[source.access_id];
      if (!ring_out_valid) begin
        if (taken >= 0) fail("ring node took an access while busy with another");
        access.state = ACCESS_TAKEN;
        access.take_slot = source_slot;
        access.take_cycle = source.core_cycle;
        accesses[source.access_id] = access;
        if (source_slot == ring_rise_drive_slot + 2) ring_served_after_reset++;
      end else if (ring_out_data === busy_answer(source.frame)) begin
        if (access.expect_error) begin
          access.error = 1'b1;
          accesses[source.access_id] = access;
          access_finished(source.access_id);
        end else begin
          busy_answers++;
          if (!flood_mode && taken < 0 && !core_reset_near(source.core_cycle, cycle)) begin
            fail($sformatf("busy answer to access %h while the node should be idle", access.address));
          end
          access.error_answers++;
          accesses[source.access_id] = access;
          access_retry(source.access_id, slot_number);
        end
      end else begin
        fail($sformatf("ring access frame %h came back as %h", source.frame, ring_out_data));
        access_retry(source.access_id, slot_number);
      end
    end else if (ring_out_valid) begin
      // an answer in an empty slot
      if (taken < 0 || output_fields.kind != KIND_ANSWER || output_fields.address != accesses[taken].address) begin
        fail($sformatf("unexpected frame %h on ring_out", ring_out_data));
      end else begin
        access_t access;
        int service;
        access = accesses[taken];
        service = int'(source_slot - access.take_slot);
        if (output_fields.hop != 3'd0) fail($sformatf("answer %h with a non-zero hop", ring_out_data));
        if (!output_fields.error) begin
          if (!flood_mode && !access.cut && access.address[15:12] <= 4'd4) begin
            // service time from the slot left empty to the slot of the answer
            if (access.address[15:12] == TARGET_TOP) begin
              if (service > service_top_max) service_top_max = service;
              if (service != 4) fail($sformatf("top register access %h answered after %0d slots, not 4",
                                               access.address, service));
            end else begin
              if (service > service_partition_max) service_partition_max = service;
              if (service < service_partition_min) service_partition_min = service;
              if (service < 4 || service > 5) fail($sformatf("partition access %h answered after %0d slots, not 4 or 5",
                                                             access.address, service));
            end
          end
          if (access.expect_error) begin
            fail($sformatf("access to %h should be answered with the error bit", access.address));
          end
          if (access.kind == KIND_WRITE && output_fields.data != access.data) begin
            fail($sformatf("write answer %h does not carry the written data", ring_out_data));
          end
          if (access.address[15:12] <= 4'd4 && core_reset_covers(access.take_cycle)) begin
            fail($sformatf("access %h taken during core reset or clear was answered without error",
                           access.address));
          end
          access.error = 1'b0;
          access.read_data = output_fields.data;
          accesses[taken] = access;
          access_finished(taken);
        end else if (access.expect_error) begin
          if (access.kind == KIND_WRITE && output_fields.data != access.data) begin
            fail($sformatf("error answer %h to a write does not carry the written data %h", ring_out_data,
                           access.data));
          end
          access.error = 1'b1;
          accesses[taken] = access;
          access_finished(taken);
        end else begin
          if (!core_reset_near(access.take_cycle, cycle)) begin
            fail($sformatf("access %h answered with the error bit without a core reset", access.address));
          end
          // an access cut off by a core reset keeps its own data in the answer
          if (access.kind == KIND_WRITE) begin
            write_cuts++;
            if (output_fields.data != access.data) begin
              fail($sformatf("write %h cut off by a core reset answered %h, without the written data %h",
                             access.address, ring_out_data, access.data));
            end
          end
          access.error_answers++;
          accesses[taken] = access;
          access_retry(taken, slot_number);
        end
      end
    end

    // an access taken but never answered
    taken = access_in(ACCESS_TAKEN);
    if (taken >= 0 && slot_number - accesses[taken].take_slot > 16) begin
      fail($sformatf("ring access %h taken and never answered", accesses[taken].address));
      access_retry(taken, slot_number);
    end
  endtask

  initial begin
    @(posedge ring_clk);
    forever begin
      @(negedge ring_clk);
      drive_ring();
      #(ring_period_ns / 4.0);
      sample_ring();
    end
  end

  // ring access tasks

  function automatic int ring_submit(logic [1:0] kind, logic [15:0] address, logic [31:0] data, bit expect_error);
    access_t access;
    int id;
    access.kind = kind;
    access.address = address;
    access.data = data;
    access.expect_error = expect_error;
    access.state = ACCESS_IDLE;
    access.take_slot = 0;
    access.take_cycle = 0;
    access.sent_ignored = 1'b0;
    access.cut = 1'b0;
    access.error = 1'b0;
    access.read_data = '0;
    access.attempts = 0;
    access.error_answers = 0;
    access.hold_until = 0;
    id = access_next_id;
    access_next_id++;
    accesses[id] = access;
    access_queue.push_back(id);
    return id;
  endfunction

  task automatic ring_wait(int id);
    while (accesses[id].state != ACCESS_DONE) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    int id;
    id = ring_submit(KIND_WRITE, address, data, 1'b0);
    ring_wait(id);
    accesses.delete(id);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    int id;
    id = ring_submit(KIND_READ, address, 32'h0, 1'b0);
    ring_wait(id);
    data = accesses[id].read_data;
    accesses.delete(id);
  endtask

  task automatic ring_read_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  // A read frame's data field means nothing to the node, so a read may carry any data
  task automatic ring_read_check_carrying(logic [15:0] address, logic [31:0] frame_data, logic [31:0] expected,
                                         string what);
    int id;
    id = ring_submit(KIND_READ, address, frame_data, 1'b0);
    ring_wait(id);
    if (accesses[id].read_data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, accesses[id].read_data, address, expected));
    end
    accesses.delete(id);
  endtask

  task automatic program_descriptor(int partition, int table_index, descriptor_t descriptor);
    for (int w = 0; w < 8; w++) begin
      ring_write(descriptor_address(partition, table_index, w), descriptor_word(descriptor, w));
    end
  endtask

  // Words 0 to 6 go in bursts of consecutive slots to draw busy answers, and word 7 follows them.
  task automatic program_descriptor_flood(int partition, int table_index, descriptor_t descriptor);
    int ids [$];
    flood_mode = 1'b1;
    flood_burst = 0;
    for (int w = 0; w < 7; w++) begin
      ids.push_back(ring_submit(KIND_WRITE, descriptor_address(partition, table_index, w),
                                descriptor_word(descriptor, w), 1'b0));
    end
    foreach (ids[n]) ring_wait(ids[n]);
    foreach (ids[n]) accesses.delete(ids[n]);
    flood_mode = 1'b0;
    ring_write(descriptor_address(partition, table_index, 7), descriptor_word(descriptor, 7));
  endtask

  task automatic read_back_descriptor(int partition, int table_index);
    for (int w = 0; w < 8; w++) begin
      ring_read_check(descriptor_address(partition, table_index, w),
                      descriptor_word(board.store[partition].entry[table_index], w),
                      $sformatf("descriptor %0d of partition %0d word %0d", table_index, partition, w));
    end
  endtask

  // table setup

  bit acyclic = 1'b1;

  // Pointers of a table go only to tables later in its list, so every chain ends
  function automatic void table_choices(int partition, int table_index, ref logic [5:0] choices [$]);
    int position;
    choices.delete();
    position = 0;
    foreach (table_list[partition][n]) begin
      if (table_list[partition][n] == table_index) position = n;
    end
    foreach (table_list[partition][n]) begin
      if (!acyclic || n > position) choices.push_back(6'(table_list[partition][n]));
    end
    foreach (pointer_choices[partition][n]) choices.push_back(pointer_choices[partition][n]);
    if (choices.size() == 0) choices.push_back(END_OF_CHAIN);
  endfunction

  function automatic descriptor_t table_descriptor(int partition, int table_index, bit every_field_nonzero);
    logic [5:0] choices [$];
    table_choices(partition, table_index, choices);
    return descriptor_encode(random_descriptor(choices, every_field_nonzero));
  endfunction

  // Gateway g is true when the select lane holds g + 1, so a packet can pick any of the five pointers
  localparam int SELECT_LANE = 5;

  function automatic descriptor_t selecting_descriptor(logic [5:0] pointers [5]);
    descriptor_fields_t fields;
    logic [5:0] choices [$];
    choices.push_back(END_OF_CHAIN);
    fields = random_descriptor(choices, 1'b1);
    for (int g = 0; g < 4; g++) begin
      fields.gateway[g].enable = 1'b1;
      fields.gateway[g].lane = 5'(SELECT_LANE);
      fields.gateway[g].compare = COMPARE_EQUAL;
      fields.gateway[g].operand = 16'(g + 1);
      fields.gateway[g].mask = 16'hffff;
      fields.pointer[g] = pointers[g];
    end
    fields.default_pointer = pointers[4];
    return descriptor_encode(fields);
  endfunction

  task automatic choose_tables(int random_count, int chain_length, int done_weight, int error_weight);
    int pool [$];
    for (int t = 1; t < 48; t++) pool.push_back(t);
    pool.shuffle();
    for (int p = 0; p < 4; p++) begin
      table_list[p].delete();
      chain[p].delete();
      pointer_choices[p].delete();
      entry_choices[p].delete();
      for (int n = 0; n < random_count; n++) begin
        table_list[p].push_back(pool.pop_front());
      end
      for (int n = 0; n < chain_length; n++) begin
        chain[p].push_back(pool.pop_front());
      end
      foreach (table_list[p][n]) begin
        entry_choices[p].push_back(6'(table_list[p][n]));
      end
      for (int n = 0; n < done_weight; n++) pointer_choices[p].push_back(END_OF_CHAIN);
      for (int n = 0; n < error_weight; n++) pointer_choices[p].push_back(6'($urandom_range(48, 62)));
    end
  endtask

  task automatic program_tables(logic [3:0] partitions_mask);
    for (int p = 0; p < 4; p++) begin
      if (partitions_mask[p]) begin
        foreach (table_list[p][n]) begin
          program_descriptor(p, table_list[p][n], table_descriptor(p, table_list[p][n], (n % 2) == 0));
        end
        foreach (chain[p][n]) begin
          program_descriptor(p, chain[p][n],
                             descriptor_encode(fixed_descriptor(n + 1 < chain[p].size()
                                                                ? 6'(chain[p][n + 1]) : END_OF_CHAIN)));
        end
      end
    end
  endtask

  // common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_ready();
    while (core_phase != PHASE_NORMAL) @(posedge clk);
  endtask

  function automatic bit idle();
    return board.outstanding() == 0 && parser_pending.size() == 0 && array_pipe.size() == 0
           && !parser_valid && !exit_valid && generate_remaining == 0;
  endfunction

  task automatic drain(int limit, string what);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("%s: %0d packets still in the unit after %0d cycles (%0d in the array model, %0d at the parser)",
                     what, board.outstanding(), limit, array_pipe.size(), parser_pending.size()));
      board.report_outstanding();
    end
  endtask

  task automatic check_idle_registers(string what);
    ring_read_check(register_address(TARGET_TOP, TOP_CREDITS), {4{8'(SLOTS)}}, {what, ", credits"});
    ring_read_check(register_address(TARGET_TOP, TOP_UNIT_COUNT), 32'h0, {what, ", packets in the unit"});
    ring_read_check(register_address(TARGET_TOP, TOP_SLOTS), 32'(SLOTS), {what, ", SLOTS register"});
    for (int p = 0; p < 4; p++) begin
      ring_read_check(register_address(4'(p), PARTITION_FREE_SLOTS), 32'(SLOTS),
                      $sformatf("%s, free slots of partition %0d", what, p));
    end
  endtask

  task automatic start_traffic(int count);
    generate_remaining = count;
    generate_enable = 1'b1;
  endtask

  task automatic wait_generated();
    while (generate_remaining > 0 || parser_pending.size() > 0 || parser_valid) @(posedge clk);
  endtask

  task automatic send_packet(packet_t packet);
    parser_pending.push_back(packet);
  endtask

  task automatic wait_packet_count(int count);
    while (board.issues_new < count) @(posedge clk);
  endtask

  function automatic real percent(longint part, longint whole);
    if (whole == 0) return 0.0;
    return 100.0 * real'(part) / real'(whole);
  endfunction

  // runs

  task automatic run_workload();
    real rate;
    realtime window_start_ns;
    board.strict_hazard = 1'b1;
    choose_tables(5, 0, 1, 0);
    program_tables(4'hf);
    key_mode = KEYS_FREE;
    key_valid_percent = 50;
    start_traffic(1600);
    wait_cycles(400);
    measure_enable = 1'b1;
    window_start_ns = $realtime;
    while (generate_remaining > 100) @(posedge clk);
    measure_enable = 1'b0;
    $display("FIGURE workload_from_ns %0d", longint'(window_start_ns));
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    wait_generated();
    drain(4000, "workload");
    rate = percent(measure_issues, measure_cycles);
    $display("FIGURE issue_rate_pct %0.2f", rate);
    $display("workload: %0d issues in %0d cycles, %0d new, %0d recirculated, %0d done, mean passes %0.2f",
             measure_issues, measure_cycles, board.issues_new, board.issues_recirculated, board.done_packets,
             real'(board.exits) / real'(board.done_packets));
    if (rate < 99.5) fail($sformatf("sustained issue rate %0.2f%% is below 99.5%%", rate));
    check_idle_registers("after the workload");
  endtask

  task automatic run_latency();
    board.strict_hazard = 1'b1;
    choose_tables(0, 4, 0, 0);
    program_tables(4'hf);
    board.latency_enable = 1'b1;
    for (int n = 0; n < 16; n++) begin
      int group;
      group = n % 4;
      send_packet(build_packet(group, n[2], 10'($urandom_range(0, 1023)), 6'(chain[group][0])));
      drain(400, "latency");
    end
    $display("FIGURE recirc_latency_cycles %0d", board.latency_max);
    $display("latency: %0d recirculations, %0d to %0d edges from exit to issue", board.latency_count,
             board.latency_min, board.latency_max);
    if (board.latency_count != 16 * 3) fail("latency: not every packet recirculated three times");
    if (board.latency_max > 10) fail($sformatf("recirculation latency %0d exceeds 10", board.latency_max));
    if (board.latency_min != 9 || board.latency_max != 9) begin
      fail($sformatf("uncontended recirculation took %0d to %0d edges, not 9", board.latency_min, board.latency_max));
    end

    // the final pass of every packet is done and meets no contention on the deparser either
    $display("latency: %0d done packets, %0d to %0d edges from exit to deparser", board.done_latency_count,
             board.done_latency_min, board.done_latency_max);
    if (board.done_latency_count != 16) fail("latency: not every packet reached the deparser");
    if (board.done_latency_min != 9 || board.done_latency_max != 9) begin
      fail($sformatf("uncontended done packets took %0d to %0d edges to the deparser, not 9", board.done_latency_min,
                     board.done_latency_max));
    end
    check_idle_registers("after the latency run");
  endtask

  task automatic run_backpressure();
    board.strict_hazard = 1'b0;
    choose_tables(4, 0, 1, 0);
    program_tables(4'hf);
    key_mode = KEYS_POOL;
    key_pool_size = 8;
    key_valid_percent = 70;
    issue_ready_percent = 60;
    deparser_ready_percent = 50;
    exit_gap_percent = 20;
    parser_gap_percent = 30;
    start_traffic(900);
    wait_generated();
    drain(8000, "backpressure");
    $display("backpressure: %0d new, %0d recirculated, %0d done", board.issues_new, board.issues_recirculated,
             board.done_packets);
    issue_ready_percent = 100;
    deparser_ready_percent = 100;
    exit_gap_percent = 0;
    parser_gap_percent = 0;
    check_idle_registers("after back-pressure");
  endtask

  // The first packet recirculates along its group's chain. A second packet with the same key
  // reaches the parser so that it would issue at the given offset from the first exit if
  // nothing held it.

  task automatic same_key_window(int offset, int parser_to_issue, int group);
    packet_t first;
    packet_t second;
    logic [9:0] key;
    longint first_exit;
    key = choose_key();
    first = build_packet(group, 1'b1, key, 6'(chain[group][0]));
    watch_tag = first[31:0];
    watch_issue_edge = 0;
    watch_key = key;
    watch_armed = window_recording;
    send_packet(first);
    while (watch_issue_edge == 0) @(posedge clk);
    first_exit = watch_issue_edge + array_latency;
    while (cycle + 1 < first_exit + offset - parser_to_issue) @(posedge clk);
    group = $urandom_range(0, 3);
    second = build_packet(group, 1'b1, key, 6'(chain[group][chain[group].size() - 1]));
    send_packet(second);
  endtask

  // Issue edge of a new packet with key valid, taken from the parser at edge p, behind a packet of its key that
  // exits first at edge e1 and finally at ef. Its count is valid from edge p + 2, so it is first judged in that
  // cycle on the exits transferred by then. It issues at p + 5 when e1 comes later, and otherwise not before
  // ef + 9, because the decrement of the final exit reaches the counts at ef + 6.
  function automatic longint held_issue_edge(longint parser_edge, longint first_exit, longint final_exit);
    if (parser_edge + 2 < first_exit) return parser_edge + 5;
    return (parser_edge + 5 > final_exit + 9) ? parser_edge + 5 : final_exit + 9;
  endfunction

  function automatic void watch_key_edges(logic [9:0] key);
    key_edges_key = key;
    key_edges_enable = 1'b1;
    key_first_exit = -1;
    key_final_exit = -1;
    key_recirculation = -1;
  endfunction

  // A packet makes two passes, and a same-key packet reaches the parser near its final exit, so that the count
  // reaches zero before, at or after the edge that forms the new entry's count.
  task automatic release_edge_window(int offset, int group, output longint parser_to_final);
    packet_t first;
    packet_t second;
    logic [9:0] key;
    longint expected;
    parser_to_final = 0;
    key = choose_key();
    first = build_packet(group, 1'b1, key, 6'(chain[group][1]));
    watch_key_edges(key);
    watch_tag = first[31:0];
    watch_issue_edge = 0;
    send_packet(first);
    while (watch_issue_edge == 0) @(posedge clk);

    // final exit at 12 + 9 + 12 edges after the first issue
    while (cycle + 1 < watch_issue_edge + 33 + offset - 1) @(posedge clk);
    parser_edges.delete();
    new_issue_edges.delete();
    edge_record = 1'b1;
    second = build_packet($urandom_range(0, 3), 1'b1, key, END_OF_CHAIN);
    send_packet(second);
    drain(1000, "release edge window");
    edge_record = 1'b0;
    key_edges_enable = 1'b0;

    if (parser_edges.size() != 1 || new_issue_edges.size() != 1 || key_final_exit < 0) begin
      fail("samekey: release edge window lost track of its packets");
      return;
    end
    parser_to_final = parser_edges[0] - key_final_exit;
    expected = held_issue_edge(parser_edges[0], key_first_exit, key_final_exit);
    if (new_issue_edges[0] != expected) begin
      fail($sformatf("samekey: packet taken at edge %0d with its key's final exit at %0d issued at %0d, expected %0d",
                     parser_edges[0], key_final_exit, new_issue_edges[0], expected));
    end
  endtask

  // A configuration read holds the broadcast early in a stream of 48 back-to-back exits. The exit buffer then keeps
  // two records, so each later exit spends its first cycle in the overflow entry, and the stream's last packet R
  // recirculates 10 edges after its exit. A same-key packet is first judged near R's exit transfer.
  task automatic overflow_window(int shift, int group, output bit through_overflow, output longint judged_offset);
    packet_t last;
    packet_t second;
    logic [9:0] key;
    longint last_issue;
    longint expected;
    int id;
    through_overflow = 1'b0;
    judged_offset = 0;
    key = choose_key();
    watch_key_edges(key);
    new_issue_edges.delete();
    parser_edges.delete();
    edge_record = 1'b1;
    // The first packet has a key, so that its count leaves the queue one entry ahead and R's own count, formed an
    // edge after its entry is written, costs no issue slot.
    for (int n = 0; n < 47; n++) send_packet(build_packet(n % 4, n == 0, ~key, END_OF_CHAIN));
    last = build_packet(group, 1'b1, key, 6'(chain[group][1]));
    send_packet(last);
    while (new_issue_edges.size() == 0) @(posedge clk);
    wait_cycles(8);
    id = ring_submit(KIND_READ, descriptor_address(group, chain[group][1], 0), 32'h0, 1'b0);
    while (new_issue_edges.size() < 48) @(posedge clk);
    last_issue = new_issue_edges[47];

    // R exits at its issue plus 12, and the new packet is judged two edges after its parser transfer
    while (cycle + 1 < last_issue + 12 - 2 + shift - 1) @(posedge clk);
    parser_edges.delete();
    second = build_packet($urandom_range(0, 3), 1'b1, key, END_OF_CHAIN);
    send_packet(second);
    ring_wait(id);
    accesses.delete(id);
    drain(1000, "overflow window");
    edge_record = 1'b0;
    key_edges_enable = 1'b0;

    if (parser_edges.size() != 1 || new_issue_edges.size() != 49 || key_first_exit < 0 || key_final_exit < 0) begin
      fail("samekey: overflow window lost track of its packets");
      return;
    end
    through_overflow = (key_recirculation - key_first_exit == 10);
    judged_offset = parser_edges[0] + 2 - key_first_exit;
    expected = held_issue_edge(parser_edges[0], key_first_exit, key_final_exit);
    if (new_issue_edges[48] != expected) begin
      fail($sformatf("samekey: packet taken at edge %0d, first judged %0d edges after its key's exit, issued at %0d, expected %0d",
                     parser_edges[0], judged_offset, new_issue_edges[48], expected));
    end
  endtask

  task automatic run_samekey();
    int parser_to_issue;
    int hold_windows;
    board.strict_hazard = 1'b1;
    choose_tables(2, 3, 2, 0);
    program_tables(4'hf);

    // bursts over a few keys
    key_mode = KEYS_POOL;
    key_pool_size = 8;
    key_valid_percent = 90;
    start_traffic(300);
    wait_generated();
    drain(6000, "same-key bursts");

    // parser to issue delay of a lone packet
    key_mode = KEYS_FREE;
    send_packet(build_packet(0, 1'b0, 10'h0, END_OF_CHAIN));
    wait_packet_count(board.issues_new + 1);
    parser_to_issue = int'(last_issue_edge - last_parser_edge);
    drain(400, "calibration");
    $display("samekey: parser to issue %0d edges", parser_to_issue);

    // the hold from the exit transfer, swept across the window
    for (int offset = -3; offset <= 9; offset++) begin
      same_key_window(offset, parser_to_issue, (offset + 3) % 4);
      drain(1000, "same-key window");
    end

    // The same with a configuration read whose broadcast hold falls in the window. With nothing
    // else in the unit the first recirculation takes 9 edges, and a hold while the packet waits
    // in the exit buffer makes it 10. The read is sent about one array latency before that exit.
    window_edges.delete();
    window_latencies.delete();
    window_recording = 1'b1;
    for (int n = 0; n < 32; n++) begin
      int id;
      @(posedge ring_clk);
      id = ring_submit(KIND_READ, descriptor_address(n % 4, chain[n % 4][0], n % 8), 32'h0, 1'b0);
      wait_cycles(n % 8);
      same_key_window(n % 7 - 1, parser_to_issue, (n + 2) % 4);
      ring_wait(id);
      accesses.delete(id);
      drain(1000, "same-key window with a configuration read");
    end
    window_recording = 1'b0;

    hold_windows = 0;
    foreach (window_latencies[n]) begin
      if (window_latencies[n] == 10) hold_windows++;
      if (window_latencies[n] < 9 || window_latencies[n] > 10) begin
        fail($sformatf("samekey: recirculation %0d edges after its exit with only a configuration read in the way",
                       window_latencies[n]));
      end
    end
    $display("samekey: %0d of %0d windows had the broadcast held while the packet waited in the exit buffer",
             hold_windows, window_latencies.size());
    $display("FIGURE samekey_held_windows %0d", hold_windows);
    if (window_latencies.size() != 32) fail("samekey: a window packet did not recirculate");
    if (hold_windows == 0) fail("samekey: no configuration access held the broadcast inside a window");

    // the count reaching zero around the edge that forms a waiting entry's count
    begin
      longint nearest;
      longint farthest;
      nearest = 1000;
      farthest = -1000;
      for (int offset = -10; offset <= 6; offset++) begin
        longint gap;
        release_edge_window(offset, (offset + 10) % 4, gap);
        if (gap < nearest) nearest = gap;
        if (gap > farthest) farthest = gap;
      end
      $display("samekey: same-key packets taken %0d to %0d edges from the final exit, each at its expected edge",
               nearest, farthest);
    end

    // a key held only by the exit buffer's overflow entry
    begin
      int overflow_hits;
      overflow_hits = 0;
      for (int n = 0; n < 6; n++) begin
        bit through_overflow;
        longint judged_offset;
        overflow_window(n % 3 - 1, n % 4, through_overflow, judged_offset);
        if (through_overflow && judged_offset == 0) overflow_hits++;
      end
      $display("samekey: %0d of 6 same-key packets first judged while the key waited in the overflow entry",
               overflow_hits);
      $display("FIGURE samekey_overflow_windows %0d", overflow_hits);
      if (overflow_hits == 0) fail("samekey: no same-key packet was judged while its key waited in the overflow entry");
    end
    check_idle_registers("after the same-key run");
  endtask

  task automatic run_config();
    descriptor_t replacement;
    board.strict_hazard = 1'b1;
    choose_tables(4, 0, 2, 1);
    program_tables(4'hf);
    key_mode = KEYS_FREE;
    parser_gap_percent = 30;
    start_traffic(100000);
    wait_cycles(200);

    // rewrites during traffic, one word per access
    for (int n = 0; n < 8; n++) begin
      int p;
      int t;
      p = n % 4;
      t = table_list[p][$urandom_range(0, table_list[p].size() - 1)];
      replacement = table_descriptor(p, t, n[0]);
      program_descriptor(p, t, replacement);
      read_back_descriptor(p, t);
    end

    // back-to-back writes answered busy
    for (int n = 0; n < 4; n++) begin
      int p;
      int t;
      p = (n + 1) % 4;
      t = table_list[p][n % table_list[p].size()];
      replacement = table_descriptor(p, t, 1'b0);
      program_descriptor_flood(p, t, replacement);
      read_back_descriptor(p, t);
    end
    if (busy_answers == 0) fail("config: back-to-back writes never met a busy answer");

    // words 0 to 6 staged under another table's address, then word 7 of the target
    begin
      int t_stage;
      int t_target;
      t_stage = table_list[2][0];
      t_target = table_list[2][1];
      replacement = table_descriptor(2, t_target, 1'b1);
      for (int w = 0; w < 7; w++) ring_write(descriptor_address(2, t_stage, w), descriptor_word(replacement, w));
      ring_write(descriptor_address(2, t_target, 7), descriptor_word(replacement, 7));
      read_back_descriptor(2, t_target);
      read_back_descriptor(2, t_stage);
    end

    // frames that pass the node, and addresses that hold nothing
    raw_frames.push_back(frame_encode(KIND_ANSWER, 3'd5, 1'b1, 10'h2b3, 16'h1234, 32'hdeadbeef));
    raw_frames.push_back(frame_encode(KIND_RESERVED, 3'd0, 1'b0, 10'h155, 16'h0007, 32'h01234567));
    raw_frames.push_back(frame_encode(KIND_WRITE, 3'd3, 1'b0, 10'h000, 16'h0005, 32'h89abcdef));
    raw_frames.push_back(frame_encode(KIND_READ, 3'd1, 1'b0, 10'h3ff, 16'h4001, 32'h00000000));
    raw_frames.push_back(frame_encode(KIND_WRITE, 3'd7, 1'b0, 10'h000, 16'h0207, 32'hffffffff));
    while (raw_frames.size() > 0) @(posedge ring_clk);
    begin
      int id;
      id = ring_submit(KIND_READ, 16'h5000, 32'h0, 1'b1);
      ring_wait(id);
      if (!accesses[id].error) fail("read of target 5 answered without the error bit");
      accesses.delete(id);
      id = ring_submit(KIND_WRITE, 16'hf123, 32'h1, 1'b1);
      ring_wait(id);
      if (!accesses[id].error) fail("write to target 15 answered without the error bit");
      accesses.delete(id);
    end
    ring_write(register_address(4'd1, 12'h202), 32'hffffffff);
    ring_read_check(register_address(4'd1, 12'h202), 32'h0, "unused partition register");
    ring_write(register_address(TARGET_TOP, 12'h004), 32'hffffffff);
    ring_read_check(register_address(TARGET_TOP, 12'h004), 32'h0, "unused top register");
    ring_write(register_address(TARGET_TOP, TOP_CREDITS), 32'h0);
    ring_write(register_address(4'd0, PARTITION_FREE_SLOTS), 32'h0);

    generate_remaining = 0;
    parser_gap_percent = 0;
    wait_generated();
    drain(6000, "config");

    // Reads between the staged words and the commit, with data in their frames, leave the staging
    // register alone and return the stored words.
    for (int p = 0; p < 4; p++) begin
      int t;
      int other;
      t = table_list[p][0];
      other = table_list[p][1];
      replacement = table_descriptor(p, t, 1'b1);
      for (int w = 0; w < 7; w++) ring_write(descriptor_address(p, t, w), descriptor_word(replacement, w));
      for (int w = 0; w < 7; w++) begin
        ring_read_check_carrying(descriptor_address(p, t, w), ~descriptor_word(replacement, w),
                                 descriptor_word(board.store[p].entry[t], w),
                                 $sformatf("stored word %0d of table %0d in partition %0d while staging", w, t, p));
        ring_read_check_carrying(descriptor_address(p, other, w), 32'($urandom()) | 32'h1,
                                 descriptor_word(board.store[p].entry[other], w),
                                 $sformatf("word %0d of table %0d in partition %0d while staging", w, other, p));
      end
      ring_write(descriptor_address(p, t, 7), descriptor_word(replacement, 7));
      read_back_descriptor(p, t);
    end

    $display("config: %0d exits under a rewrite window (%0d saw the old descriptor, %0d the new), %0d busy answers, service %0d slots",
             board.window_ambiguous, board.window_saw_old, board.window_saw_new, busy_answers, service_partition_max);
    $display("FIGURE ring_service_top_slots %0d", service_top_max);
    $display("FIGURE ring_service_partition_slots %0d", service_partition_max);
    if (service_top_max == 0 || service_partition_max == 0) fail("config: service time not measured");
    check_idle_registers("after the configuration run");
  endtask

  task automatic check_status(int partition, bit expected, string what);
    ring_read_check(register_address(4'(partition), PARTITION_STATUS), {31'h0, expected},
                    $sformatf("%s, status of partition %0d", what, partition));
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    #(clock_period_ns / 8.0);
    rst_n = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_core_reset();
    int id;
    board.strict_hazard = 1'b1;
    error_in_percent = 0;
    choose_tables(4, 0, 2, 0);
    program_tables(4'hf);
    key_mode = KEYS_FREE;
    start_traffic(100000);

    for (int round = 0; round < 2; round++) begin
      int in_array;
      descriptor_t replacement;
      int t;
      wait_cycles(500);

      // set every sticky error bit, and stage words 0 to 6 of a descriptor across the reset
      for (int p = 0; p < 4; p++) send_packet(build_packet(p, 1'b0, 10'h0, 6'(50 + p)));
      t = table_list[round][1];
      replacement = table_descriptor(round, t, 1'b1);
      for (int w = 0; w < 7; w++) ring_write(descriptor_address(round, t, w), descriptor_word(replacement, w));
      wait_cycles(100);
      for (int p = 0; p < 4; p++) check_status(p, 1'b1, "before core reset");

      in_array = array_pipe.size();
      if (in_array == 0) fail("core reset: the array model holds no packets");
      fork
        core_reset_pulse(round == 0 ? 30 : 5);
        begin
          // an access reaching the core during the reset or the clear
          wait_cycles(2);
          id = ring_submit(KIND_READ, register_address(TARGET_TOP, TOP_UNIT_COUNT), 32'h0, 1'b0);
        end
      join
      wait_core_ready();
      if (!parser_waiting_at_clear_end) fail("core reset: no parser packet waiting when the clear ended");
      if (last_parser_edge != clear_end_edge) fail("core reset: the parser packet was not taken in the first cycle");
      ring_wait(id);
      if (accesses[id].error_answers == 0) fail("core reset: access during the reset was never refused");
      accesses.delete(id);
      $display("core reset %0d: %0d packets in the array model, %0d exits dropped, clear %0d edges", round,
               in_array, exit_drops, clear_length);
      $display("FIGURE core_clear_cycles %0d", clear_length);
      ring_read_check(register_address(TARGET_TOP, TOP_EXIT_DROPS), 32'(exit_drops), "exit records dropped");
      if (exit_drops == 0) fail("core reset: no exit was dropped during the clear");
      for (int p = 0; p < 4; p++) check_status(p, 1'b0, "after core reset");
      ring_write(descriptor_address(round, t, 7), descriptor_word(replacement, 7));
      read_back_descriptor(round, t);
    end

    // A core reset meets a staging write at a later step in each round: refused, cut off or done. The
    // read before it leaves other data in the answer path.
    begin
      descriptor_t replacement;
      int t;
      int cuts_before;
      t = table_list[2][0];
      replacement = table_descriptor(2, t, 1'b1);
      cuts_before = write_cuts;
      for (int round = 0; round < 14; round++) begin
        int id;
        ring_read_check(register_address(TARGET_TOP, TOP_SLOTS), 32'(SLOTS), "before a cut-off write");
        id = ring_submit(KIND_WRITE, descriptor_address(2, t, round % 7), descriptor_word(replacement, round % 7),
                         1'b0);
        while (accesses[id].state == ACCESS_IDLE) @(posedge clk);
        wait_cycles(2 * round);
        core_reset_pulse(4);
        wait_core_ready();
        ring_wait(id);
        accesses.delete(id);
      end
      $display("core reset: %0d of 14 staging writes cut off by the reset", write_cuts - cuts_before);
      if (write_cuts == cuts_before) fail("core reset: no write was cut off by a core reset");
      ring_write(descriptor_address(2, t, 7), descriptor_word(replacement, 7));
      read_back_descriptor(2, t);
    end

    generate_remaining = 0;
    wait_generated();
    drain(6000, "core reset");
    check_idle_registers("after core resets");
  endtask

  task automatic run_ring_reset();
    descriptor_t replacement;
    board.strict_hazard = 1'b1;
    choose_tables(4, 0, 2, 0);
    program_tables(4'hf);
    key_mode = KEYS_FREE;
    parser_gap_percent = 20;
    start_traffic(100000);
    for (int round = 0; round < 8; round++) begin
      int p;
      int t;
      int id;
      int probes [3];
      int ignored_before;
      int served_before;
      p = round % 4;
      t = table_list[p][round % table_list[p].size()];
      replacement = table_descriptor(p, t, 1'b1);
      for (int w = 0; w < 7; w++) ring_write(descriptor_address(p, t, w), descriptor_word(replacement, w));
      id = ring_submit(KIND_WRITE, descriptor_address(p, t, 7), descriptor_word(replacement, 7), 1'b0);
      // the reset meets the access at a different step in each round
      if (round < 4) begin
        while (accesses[id].state == ACCESS_IDLE) @(posedge ring_clk);
        repeat (round) @(posedge ring_clk);
      end else if (round < 7) begin
        while (accesses[id].state != ACCESS_TAKEN && accesses[id].state != ACCESS_DONE) @(posedge ring_clk);
        repeat (round - 3) @(posedge ring_clk);
      end

      // reset in mid-access
      @(posedge ring_clk);
      #(ring_period_ns / 4.0);
      ring_rst_n = 1'b0;
      repeat (5 + round % 3) @(posedge ring_clk);

      // Accesses wait in every slot from the first after the reset. The node ignores the
      // first two and must take the third.
      probes[0] = ring_submit(KIND_READ, register_address(TARGET_TOP, TOP_SLOTS), 32'h0, 1'b0);
      probes[1] = ring_submit(KIND_READ, register_address(4'((p + 1) % 4), PARTITION_STATUS), 32'h0, 1'b0);
      probes[2] = ring_submit(KIND_READ, register_address(TARGET_TOP, TOP_SLOTS), 32'h0, 1'b0);
      ignored_before = ring_ignored;
      served_before = ring_served_after_reset;
      #(ring_period_ns / 4.0);
      ring_rst_n = 1'b1;
      ring_wait(id);
      foreach (probes[n]) ring_wait(probes[n]);
      if (ring_ignored - ignored_before != 2) begin
        fail($sformatf("ring reset: %0d of the first two frames after the reset were taken",
                       2 - (ring_ignored - ignored_before)));
      end
      if (ring_served_after_reset - served_before != 1) begin
        fail("ring reset: the access in the third slot after the reset was not taken");
      end
      if (accesses[probes[0]].read_data !== 32'(SLOTS) || accesses[probes[2]].read_data !== 32'(SLOTS)) begin
        fail("ring reset: top register 0 read wrong after the reset");
      end
      if (accesses[probes[1]].read_data !== 32'h0) fail("ring reset: partition status read wrong after the reset");
      accesses.delete(id);
      foreach (probes[n]) accesses.delete(probes[n]);
      read_back_descriptor(p, t);
    end
    generate_remaining = 0;
    parser_gap_percent = 0;
    wait_generated();
    drain(6000, "ring reset");
    $display("ring reset: %0d accesses cut, %0d frames ignored as the node left reset, %0d exits under a rewrite window",
             ring_cut, ring_ignored, board.window_ambiguous);
    check_idle_registers("after ring resets");
  endtask

  task automatic run_errors();
    board.strict_hazard = 1'b1;
    error_in_percent = 0;
    choose_tables(4, 0, 2, 0);
    // partition 2 resolves to out-of-range pointers as well
    for (int n = 0; n < 4; n++) pointer_choices[2].push_back(6'(48 + 4 * n + $urandom_range(0, 2)));
    pointer_choices[2].push_back(6'd62);
    program_tables(4'hf);
    for (int p = 0; p < 4; p++) check_status(p, 1'b0, "after reset");

    // out-of-range and end-of-chain next tables at exit
    for (int n = 0; n < 40; n++) begin
      int group;
      logic [5:0] next;
      group = (n % 2 == 0) ? 1 : 3;
      next = (n % 3 == 0) ? END_OF_CHAIN : 6'(48 + n % 15);
      send_packet(build_packet(group, n[1], 10'($urandom_range(0, 1023)), next));
      send_packet(build_packet(0, n[1], 10'($urandom_range(0, 1023)), END_OF_CHAIN));
    end
    drain(3000, "errors at exit");
    check_status(0, 1'b0, "end of chain only");
    check_status(1, 1'b1, "out-of-range next tables");
    check_status(2, 1'b0, "no traffic");
    check_status(3, 1'b1, "out-of-range next tables");
    ring_write(register_address(4'd1, PARTITION_STATUS), 32'h0);
    check_status(1, 1'b1, "after writing 0");
    ring_write(register_address(4'd1, PARTITION_STATUS), 32'hffff_fffe);
    check_status(1, 1'b1, "after writing other bits");
    ring_write(register_address(4'd1, PARTITION_STATUS), 32'h1);
    check_status(1, 1'b0, "after write-one-to-clear");
    ring_write(register_address(4'd3, PARTITION_STATUS), 32'hffff_ffff);
    check_status(3, 1'b0, "after write-one-to-clear");

    // resolved pointers out of range
    for (int p = 0; p < 4; p++) board.error_released[p] = 0;
    key_mode = KEYS_FREE;
    group_mode = GROUPS_FIXED;
    group_fixed = 2;
    start_traffic(300);
    wait_generated();
    drain(4000, "errors resolved");
    if (board.error_released[2] == 0) fail("errors: no resolved pointer was out of range");
    check_status(2, 1'b1, "resolved out-of-range pointers");
    check_status(1, 1'b0, "no errors since the clear");
    ring_write(register_address(4'd2, PARTITION_STATUS), 32'h1);
    check_status(2, 1'b0, "after write-one-to-clear");
    $display("errors: %0d packets released with the error bit in partition 2", board.error_released[2]);

    // an error bit brought from the parser does not set the sticky bit
    for (int n = 0; n < 4; n++) begin
      packet_t carried;
      carried = build_packet(0, 1'b0, 10'h0, n[0] ? END_OF_CHAIN : 6'(table_list[0][n]));
      carried[575] = 1'b1;
      send_packet(carried);
    end
    drain(400, "carried error bit");
    check_status(0, 1'b0, "error bits brought from the parser");

    // every out-of-range pointer as a resolved next table, in every partition
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        logic [5:0] pointers [5];
        for (int g = 0; g < 5; g++) pointers[g] = 6'(48 + 5 * k + g);
        program_descriptor(p, table_list[p][k], selecting_descriptor(pointers));
      end
    end
    for (int p = 0; p < 4; p++) check_status(p, 1'b0, "before the out-of-range sweep");
    for (int p = 0; p < 4; p++) board.error_released[p] = 0;
    for (int k = 0; k < 3; k++) begin
      for (int select = 0; select < 5; select++) begin
        for (int p = 0; p < 4; p++) begin
          packet_t packet;
          packet = build_packet(p, select[0], choose_key(), 6'(table_list[p][k]));
          packet = with_lane(packet, SELECT_LANE, select < 4 ? 16'(select + 1) : 16'h0);
          send_packet(packet);
        end
      end
    end
    drain(3000, "out-of-range sweep");
    for (int p = 0; p < 4; p++) begin
      if (board.error_released[p] != 15) begin
        fail($sformatf("errors: %0d of 15 resolved out-of-range pointers released with the error bit in partition %0d",
                       board.error_released[p], p));
      end
      check_status(p, 1'b1, "every out-of-range pointer resolved");
      ring_write(register_address(4'(p), PARTITION_STATUS), 32'h1);
      check_status(p, 1'b0, "after write-one-to-clear");
    end
    group_mode = GROUPS_RANDOM;
    check_idle_registers("after the error run");
  endtask

  task automatic run_onegroup();
    real rate;
    int group;
    board.strict_hazard = 1'b1;
    group = $urandom_range(0, 3);
    acyclic = 1'b0;
    choose_tables(4, 0, 0, 0);
    program_tables(4'hf);
    key_mode = KEYS_FREE;
    group_mode = GROUPS_FIXED;
    group_fixed = group;
    start_traffic(48);
    wait_generated();
    wait_cycles(200);
    measure_enable = 1'b1;
    wait_cycles(1000);
    measure_enable = 1'b0;
    rate = percent(measure_issues, measure_cycles);
    $display("FIGURE onegroup_issue_rate_pct %0.2f", rate);
    $display("onegroup: group %0d, %0d issues in %0d cycles", group, measure_issues, measure_cycles);
    if (rate < 99.5) fail($sformatf("one port group recirculating sustains %0.2f%%, below 99.5%%", rate));

    // end the chains by rewriting every table of the group to end of chain
    foreach (table_list[group][n]) begin
      program_descriptor(group, table_list[group][n], descriptor_encode(fixed_descriptor(END_OF_CHAIN)));
    end
    drain(3000, "onegroup");
    group_mode = GROUPS_RANDOM;
    check_idle_registers("after one group");
  endtask

  task automatic fill_group_stalled(int group, int count);
    for (int n = 0; n < count; n++) begin
      send_packet(build_packet(group, 1'b0, 10'h0, (n % 2 == 1) ? END_OF_CHAIN : 6'(chain[group][0])));
    end
  endtask

  task automatic wait_quiet(int cycles_without_issue);
    longint mark;
    mark = board.issues_new + board.issues_recirculated;
    forever begin
      wait_cycles(cycles_without_issue);
      if (board.issues_new + board.issues_recirculated == mark) break;
      mark = board.issues_new + board.issues_recirculated;
    end
  endtask

  // With the deparser stalled and one credit left, only one of two back-to-back packets may issue
  task automatic last_credit(int group, string what);
    int previous;
    logic [31:0] credits;
    deparser_ready_percent = 0;
    previous = board.new_issued[group];
    fill_group_stalled(group, SLOTS + 2);
    wait_quiet(80);
    if (board.new_issued[group] - previous != SLOTS + 2) begin
      fail($sformatf("%s: %0d of %0d packets issued with the deparser stalled", what,
                     board.new_issued[group] - previous, SLOTS + 2));
    end
    ring_read(register_address(TARGET_TOP, TOP_CREDITS), credits);
    if (credits[8 * group +: 8] !== 8'd1) fail($sformatf("%s: credits %h, expected one left", what, credits));
    fill_group_stalled(group, 2);
    wait_quiet(80);
    if (board.new_issued[group] - previous != SLOTS + 3) begin
      fail($sformatf("%s: %0d packets issued into a partition of %0d slots with three in the deparser buffer",
                     what, board.new_issued[group] - previous, SLOTS));
    end
    ring_read(register_address(TARGET_TOP, TOP_CREDITS), credits);
    if (credits[8 * group +: 8] !== 8'd0) fail($sformatf("%s: credits %h, expected none left", what, credits));
    ring_read_check(register_address(TARGET_TOP, TOP_UNIT_COUNT), 32'(SLOTS), {what, ", packets in the unit"});
    ring_read_check(register_address(4'(group), PARTITION_FREE_SLOTS), 32'd3, {what, ", free slots"});
    deparser_ready_percent = 100;
    drain(3000, what);
  endtask

  // A charge and a return of the last credit at one edge. The group is filled to one credit with the deparser
  // stalled. Two new packets follow back to back (parser edges p1 and p2), and one deparser pop at edge X returns a
  // credit at X + 2 through the registered deparser grant. The first packet issues at p1 + 4 and the second at
  // max(p2 + 4, X + 5), so with X = p1 the charge and the return meet at p1 + 2 and the second follows at once.
  task automatic credit_return_sweep(int group);
    int met;
    logic [31:0] credits;
    deparser_ready_percent = 0;
    fill_group_stalled(group, SLOTS + 2);
    wait_quiet(80);
    met = 0;
    for (int shift = -3; shift <= 3; shift++) begin
      longint pulse;
      longint expected;
      ring_read(register_address(TARGET_TOP, TOP_CREDITS), credits);
      if (credits[8 * group +: 8] !== 8'd1) begin
        fail($sformatf("credit return sweep: credits %h, expected one left in group %0d", credits, group));
      end
      parser_edges.delete();
      new_issue_edges.delete();
      deparser_edges.delete();
      edge_record = 1'b1;
      pulse = cycle + 12;
      deparser_pulse_from = pulse;
      deparser_pulse_to = pulse;
      while (cycle + 1 < pulse - shift - 1) @(posedge clk);
      send_packet(build_packet(group, 1'b0, 10'h0, END_OF_CHAIN));
      send_packet(build_packet(group, 1'b0, 10'h0, END_OF_CHAIN));
      wait_quiet(40);
      edge_record = 1'b0;
      if (parser_edges.size() != 2 || deparser_edges.size() != 1 || new_issue_edges.size() != 2) begin
        fail($sformatf("credit return sweep: %0d parser, %0d deparser and %0d issue transfers, expected 2, 1 and 2",
                       parser_edges.size(), deparser_edges.size(), new_issue_edges.size()));
      end else begin
        if (new_issue_edges[0] != parser_edges[0] + 4) begin
          fail($sformatf("credit return sweep: first packet taken at %0d issued at %0d", parser_edges[0],
                         new_issue_edges[0]));
        end
        expected = (parser_edges[1] + 4 > deparser_edges[0] + 5) ? parser_edges[1] + 4 : deparser_edges[0] + 5;
        if (new_issue_edges[1] != expected) begin
          fail($sformatf("credit return sweep: second packet taken at %0d with a deparser pop at %0d issued at %0d, expected %0d",
                         parser_edges[1], deparser_edges[0], new_issue_edges[1], expected));
        end
        if (deparser_edges[0] == parser_edges[0]) met++;
      end

      // one more pop returns the second packet's credit
      pulse = cycle + 4;
      deparser_pulse_from = pulse;
      deparser_pulse_to = pulse;
      wait_cycles(20);
    end
    deparser_pulse_from = -1;
    deparser_pulse_to = -1;
    $display("credit return sweep: %0d of 7 charges of the last credit met a return at one edge", met);
    if (met == 0) fail("credit return sweep: no charge of the last credit met a return at one edge");
    deparser_ready_percent = 100;
    drain(3000, "credit return sweep");
  endtask

  task automatic run_backtoback();
    real rate;
    board.strict_hazard = 1'b1;
    choose_tables(2, 3, 2, 0);
    program_tables(4'hf);

    // back-to-back new packets, distinct keys and one key, all done after one pass
    for (int p = 0; p < 4; p++) begin
      entry_choices[p].delete();
      entry_choices[p].push_back(END_OF_CHAIN);
      entry_choices[p].push_back(6'(chain[p][chain[p].size() - 1]));
    end
    key_mode = KEYS_FREE;
    start_traffic(200);
    wait_cycles(40);
    measure_enable = 1'b1;
    while (generate_remaining > 10) @(posedge clk);
    key_mode = KEYS_FIXED;
    for (int p = 0; p < 4; p++) begin
      entry_choices[p].delete();
      entry_choices[p].push_back(END_OF_CHAIN);
    end
    key_valid_percent = 100;
    generate_remaining = 200;
    while (generate_remaining > 10) @(posedge clk);
    measure_enable = 1'b0;
    wait_generated();
    drain(2000, "back-to-back new packets");
    rate = percent(measure_new, measure_cycles);
    $display("FIGURE parser_issue_rate_pct %0.2f", rate);
    $display("FIGURE deparser_rate_pct %0.2f", percent(measure_deparser, measure_cycles));
    if (rate < 99.5) fail($sformatf("back-to-back new packets issue at %0.2f%%, below 99.5%%", rate));
    if (percent(measure_deparser, measure_cycles) < 99.5) fail("done packets reach the deparser below 99.5%");

    // the second entry must not skip its hazard check
    for (int n = 0; n < 12; n++) begin
      logic [9:0] key;
      int group;
      int previous;
      group = n % 4;
      key_mode = KEYS_FREE;
      key = choose_key();
      previous = board.issues_new;
      send_packet(build_packet(group, 1'b1, key, 6'(chain[group][0])));
      wait_packet_count(previous + 1);
      wait_cycles(array_latency + n % 6);
      send_packet(build_packet((group + 1) % 4, 1'b1, choose_key(), END_OF_CHAIN));
      send_packet(build_packet((group + 2) % 4, 1'b1, key, END_OF_CHAIN));
      drain(1000, "second entry with a held key");
    end

    last_credit(2, "O1 last credit");
    key_valid_percent = 50;
    check_idle_registers("after the O1 run");
  endtask

  task automatic run_laststall();
    int expected_total;
    int credit [4];
    int in_unit;
    int head;
    int order [$];
    board.strict_hazard = 1'b1;
    choose_tables(2, 2, 2, 0);
    program_tables(4'hf);
    last_credit(1, "L4 one credit");
    credit_return_sweep(0);

    // unit cap: three group 3 packets fill the deparser buffer, then groups in turn
    deparser_ready_percent = 0;
    for (int n = 0; n < 3; n++) send_packet(build_packet(3, 1'b0, 10'h0, END_OF_CHAIN));
    wait_quiet(80);
    for (int n = 0; n < 4 * SLOTS + 8; n++) begin
      send_packet(build_packet(n % 4, 1'b0, 10'h0, END_OF_CHAIN));
      order.push_back(n % 4);
    end
    // expected admission: credits per group and fewer than 255 packets in the unit
    for (int p = 0; p < 4; p++) credit[p] = SLOTS;
    in_unit = 0;
    expected_total = 3;
    head = 0;
    while (head < order.size() && credit[order[head]] > 0 && in_unit < UNIT_CAP) begin
      credit[order[head]]--;
      in_unit++;
      expected_total++;
      head++;
    end
    wait_quiet(100);
    begin
      int issued_total;
      issued_total = 0;
      for (int p = 0; p < 4; p++) issued_total += board.new_issued[p] - board.departed[p];
      if (issued_total != expected_total) begin
        fail($sformatf("unit cap: %0d packets issued with the deparser stalled, expected %0d", issued_total,
                       expected_total));
      end
    end
    ring_read_check(register_address(TARGET_TOP, TOP_UNIT_COUNT), 32'(in_unit), "unit cap, packets in the unit");
    ring_read_check(register_address(TARGET_TOP, TOP_CREDITS),
                    {8'(credit[3]), 8'(credit[2]), 8'(credit[1]), 8'(credit[0])}, "unit cap, credits");
    $display("l4: unit cap reached with %0d packets in the unit, %0d issued", in_unit, expected_total);

    // At the cap, k deparser pops from edge X return k places from X + 2, and k waiting packets issue at X + 5 to
    // X + 4 + k. Each charge after the first meets a return at one edge with 254 packets in the unit.
    for (int k = 1; k <= 3; k++) begin
      longint pulse;
      new_issue_edges.delete();
      deparser_edges.delete();
      edge_record = 1'b1;
      pulse = cycle + 8;
      deparser_pulse_from = pulse;
      deparser_pulse_to = pulse + k - 1;
      wait_cycles(40);
      edge_record = 1'b0;
      if (deparser_edges.size() != k || new_issue_edges.size() != k) begin
        fail($sformatf("unit cap: %0d deparser pops let %0d new packets issue, expected %0d and %0d",
                       deparser_edges.size(), new_issue_edges.size(), k, k));
      end else begin
        foreach (new_issue_edges[n]) begin
          if (new_issue_edges[n] != deparser_edges[0] + 5 + n) begin
            fail($sformatf("unit cap: new packet %0d of %0d issued at %0d after pops from %0d, expected %0d", n + 1, k,
                           new_issue_edges[n], deparser_edges[0], deparser_edges[0] + 5 + n));
          end
        end
      end
      ring_read_check(register_address(TARGET_TOP, TOP_UNIT_COUNT), 32'(in_unit), "unit cap after deparser pops");
    end
    deparser_pulse_from = -1;
    deparser_pulse_to = -1;
    deparser_ready_percent = 100;
    drain(4000, "unit cap");
    check_idle_registers("after the L4 run");
  endtask

  task automatic end_chains(int group);
    foreach (table_list[group][n]) begin
      program_descriptor(group, table_list[group][n], descriptor_encode(fixed_descriptor(END_OF_CHAIN)));
    end
  endtask

  task automatic run_arbitration();
    int parser_to_issue;
    int previous;
    board.strict_hazard = 1'b1;
    acyclic = 1'b0;
    choose_tables(2, 0, 0, 0);
    program_tables(4'hf);
    key_mode = KEYS_FREE;

    // parser to issue delay of a lone packet
    send_packet(build_packet(0, 1'b0, 10'h0, END_OF_CHAIN));
    wait_packet_count(board.issues_new + 1);
    parser_to_issue = int'(last_issue_edge - last_parser_edge);
    parser_grant_delay = parser_to_issue - 2;
    drain(400, "calibration");

    // Every requester saturated: sixteen packets circulate in each group while new packets, done
    // after one pass, keep the parser busy.
    previous = board.issues_new;
    for (int n = 0; n < 64; n++) begin
      send_packet(build_packet(n % 4, n[2], choose_key(), 6'(table_list[n % 4][n / 4 % 2])));
    end
    wait_packet_count(previous + 64);
    for (int p = 0; p < 4; p++) begin
      entry_choices[p].delete();
      entry_choices[p].push_back(END_OF_CHAIN);
    end
    key_valid_percent = 0;
    group_mode = GROUPS_ROUND;
    start_traffic(100000);
    wait_cycles(100);
    rotation_enable = 1'b1;
    wait_cycles(1000);
    rotation_enable = 1'b0;
    generate_remaining = 0;
    wait_generated();
    $display("arbitration: %0d merge grants judged, %0d with all five requesters waiting", rotation_judged,
             rotation_full);
    if (rotation_full < 800) fail($sformatf("arbitration: only %0d grants met five waiting requesters", rotation_full));
    for (int p = 0; p < 4; p++) end_chains(p);
    drain(4000, "five requesters");

    // Partition 1 idle while the others stay saturated, so that the search after a grant to partition 0
    // must pass over an empty requester to partition 2.
    program_tables(4'b1101);
    previous = board.issues_new;
    for (int n = 0; n < 48; n++) begin
      int group;
      group = (n % 3 == 0) ? 0 : n % 3 + 1;
      send_packet(build_packet(group, n[2], choose_key(), 6'(table_list[group][n / 3 % 2])));
    end
    wait_packet_count(previous + 48);
    group_mode = GROUPS_FIXED;
    group_fixed = 0;
    start_traffic(100000);
    wait_cycles(100);
    rotation_enable = 1'b1;
    wait_cycles(1000);
    rotation_enable = 1'b0;
    generate_remaining = 0;
    wait_generated();
    $display("arbitration: %0d grants after partition 0 with partition 1 idle and partition 2 waiting",
             rotation_skipped);
    if (rotation_skipped < 100) fail($sformatf("arbitration: only %0d grants passed over an idle partition 1",
                                               rotation_skipped));
    for (int p = 0; p < 4; p++) end_chains(p);
    drain(4000, "partition 1 idle");

    // Done packets against a sustained recirculation stream, one group at a time. They come in pairs. The
    // parser's grants leave the recirculation buffer full, so the first is read at once, and the second waits
    // for the limit of fifteen recirculation reads and meets the bound exactly.
    key_valid_percent = 50;
    group_mode = GROUPS_RANDOM;
    for (int g = 0; g < 4; g++) begin
      int checked;
      foreach (table_list[g][n]) begin
        program_descriptor(g, table_list[g][n], table_descriptor(g, table_list[g][n], 1'b1));
      end
      previous = board.issues_new;
      for (int n = 0; n < 40; n++) begin
        send_packet(build_packet(g, n[0], choose_key(), 6'(table_list[g][n % 2])));
      end
      wait_packet_count(previous + 40);
      wait_cycles(100);
      checked = board.done_bound_checked;
      board.done_bound_group = g;
      board.done_bound_last = 0;
      board.done_bound_enable = 1'b1;
      for (int n = 0; n < 12; n++) begin
        send_packet(build_packet(g, 1'b0, 10'h0, END_OF_CHAIN));
        if (n % 2 == 1) wait_cycles(40 + n % 5);
      end
      wait_cycles(60);
      board.done_bound_enable = 1'b0;
      if (board.done_bound_checked - checked != 12) begin
        fail($sformatf("arbitration: %0d of 12 done packets of group %0d left while the bound was watched",
                       board.done_bound_checked - checked, g));
      end
      end_chains(g);
      drain(3000, "done packets against recirculation");
    end
    $display("arbitration: done packets left at most %0d edges after their exits", board.done_bound_worst);
    check_idle_registers("after the arbitration run");
  endtask

  // chain loads

  // Tables 1 to 24 form one chain, so a new packet entering at table 25 - n makes n passes
  localparam int CHAIN_LAST_TABLE = 24;
  localparam int CHAIN_WARMUP = 3000;
  localparam int CHAIN_WINDOW = 6000;

  // A pass count of 0 names the mixed load, whose new packets make 2 to 4 passes at random
  localparam int CHAIN_MIX_LOW = 2;
  localparam int CHAIN_MIX_HIGH = 4;
  longint chain_expected_exits = 0;

  // Gateways off and every table enabled, so a packet always takes the default pointer
  function automatic descriptor_t chain_descriptor(logic [5:0] pointer);
    descriptor_fields_t fields;
    fields = fixed_descriptor(pointer);
    for (int g = 0; g < 4; g++) fields.gateway[g].enable = 1'b0;
    fields.enable_mask = '1;
    return descriptor_encode(fields);
  endfunction

  function automatic packet_t chain_packet(int group, int passes);
    packet_t packet;
    pass_record_t pass;
    packet = build_packet(group, 1'b0, 10'h0, 6'(CHAIN_LAST_TABLE + 1 - passes));
    pass = pass_record(packet);
    pass.pass_count = 5'd0;
    return with_pass_record(packet, pass);
  endfunction

  // Exits that each packet of an n-pass chain load makes
  function automatic int chain_exits(int passes);
    return passes;
  endfunction

  task automatic keep_parser_busy(int group, int passes);
    while (parser_pending.size() < 2) begin
      int n;
      n = (passes > 0) ? passes : int'($urandom_range(CHAIN_MIX_LOW, CHAIN_MIX_HIGH));
      chain_expected_exits += chain_exits(n);
      send_packet(chain_packet(group, n));
    end
  endtask

  // The parser offers a new packet of one group in every cycle from the end of a clear. Issue transfers are
  // counted over CHAIN_WINDOW cycles after the first CHAIN_WARMUP.
  task automatic chain_load(int group, int passes, int latency, output real rate);
    int exits;
    int released;
    int latency_before;
    exits = board.exits;
    released = board.done_packets;
    chain_expected_exits = 0;
    latency_before = array_latency;
    array_latency = latency;

    // start from a clear
    core_reset_pulse(8);
    keep_parser_busy(group, passes);
    wait_core_ready();
    if (!parser_waiting_at_clear_end || last_parser_edge != clear_end_edge) begin
      fail($sformatf("chains: group %0d did not take a new packet in the first cycle after the clear", group));
    end

    // warm-up and window
    measure_cycles = 0;
    measure_issues = 0;
    measure_new = 0;
    for (int n = 0; n < CHAIN_WARMUP + CHAIN_WINDOW; n++) begin
      measure_enable = (n >= CHAIN_WARMUP);
      keep_parser_busy(group, passes);
      @(posedge clk);
    end
    measure_enable = 1'b0;
    rate = percent(measure_issues, measure_cycles);
    $display("chains: group %0d, %s, array latency %0d, %0d issues in %0d cycles, %0d of them new", group,
             chain_name(passes), latency, measure_issues, measure_cycles, measure_new);

    drain(2000, "chain load");
    array_latency = latency_before;
    if (board.done_packets == released || board.exits - exits != chain_expected_exits) begin
      fail($sformatf("chains: group %0d made %0d exits for %0d packets of %s, expected %0d", group,
                     board.exits - exits, board.done_packets - released, chain_name(passes), chain_expected_exits));
    end
  endtask

  function automatic string chain_name(int passes);
    return (passes > 0) ? $sformatf("%0d passes", passes) : $sformatf("%0d to %0d passes", CHAIN_MIX_LOW, CHAIN_MIX_HIGH);
  endfunction

  task automatic run_chains();
    // pass counts at the array latency of the other runs, then at longer latencies below the one at which a
    // group's credits limit the packets in flight (about 85 cycles); pass count 0 is the 2 to 4 mix
    int  pass_counts [12] = '{3, 4, 6, 12, 16, 20, 3, 0, 3, 0, 3, 0};
    int  latencies [12] = '{12, 12, 12, 12, 12, 12, 50, 50, 60, 60, 70, 70};
    real lowest [12];
    real worst;
    board.strict_hazard = 1'b1;

    // the loads, one for each pass count in each of the four groups, outlast
    // the usual watchdog limit
    cycle_limit += $size(pass_counts) * 4 * (CHAIN_WARMUP + CHAIN_WINDOW + 2000 + 2 * latencies[$size(latencies) - 1]);

    // chain 1 to 24 in every partition
    for (int p = 0; p < 4; p++) begin
      for (int t = 1; t < CHAIN_LAST_TABLE; t++) program_descriptor(p, t, chain_descriptor(6'(t + 1)));
      program_descriptor(p, CHAIN_LAST_TABLE, chain_descriptor(END_OF_CHAIN));
    end

    worst = 100.0;
    foreach (pass_counts[k]) begin
      string figure;
      lowest[k] = 100.0;
      for (int group = 0; group < 4; group++) begin
        real rate;
        chain_load(group, pass_counts[k], latencies[k], rate);
        if (rate < lowest[k]) lowest[k] = rate;
      end
      figure = (pass_counts[k] > 0) ? $sformatf("chain%0d", pass_counts[k])
                                     : $sformatf("chain%0dto%0d", CHAIN_MIX_LOW, CHAIN_MIX_HIGH);
      if (latencies[k] != 12) figure = $sformatf("%s_latency%0d", figure, latencies[k]);
      $display("FIGURE %s_issue_rate_pct %0.2f", figure, lowest[k]);
      if (lowest[k] < worst) worst = lowest[k];
      if (lowest[k] < 99.5) begin
        fail($sformatf("new packets on chains of %s at an array latency of %0d issue at %0.2f%% in the slowest group, below 99.5%%",
                       chain_name(pass_counts[k]), latencies[k], lowest[k]));
      end
    end
    $display("FIGURE chain_worst_issue_rate_pct %0.2f", worst);
    check_idle_registers("after the chain loads");
  endtask

  // watchdog
  initial begin
    while (cycle < cycle_limit) @(posedge clk);
    $display("BENCH FAIL watchdog: run %s did not finish within %0d cycles", test_name, cycle_limit);
    $display("  %0d packets outstanding, %0d in the array model, %0d at the parser, %0d ring accesses queued",
             board.outstanding(), array_pipe.size(), parser_pending.size(), access_queue.size());
    foreach (access_queue[n]) begin
      $display("  ring access %h state %s attempts %0d", accesses[access_queue[n]].address,
               accesses[access_queue[n]].state.name(), accesses[access_queue[n]].attempts);
    end
    board.report_outstanding();
    $finish;
  end

  initial begin
    while (failures() < 20) @(posedge clk);
    $display("BENCH FAIL too many failures, stopping");
    $finish;
  end

  // program

  initial begin
    @(posedge clk);
    repeat (6) @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    for (int p = 0; p < 4; p++) begin
      entry_choices[p].delete();
    end

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "samekey": run_samekey();
      "config": run_config();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "errors": run_errors();
      // sign-off takes twelve runs of a bench at most, so the chain loads run inside this one
      "onegroup": begin
        run_onegroup();
        run_chains();
      end
      "chains": run_chains();
      "backtoback": run_backtoback();
      "laststall": run_laststall();
      "arbitration": run_arbitration();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(2000, "end of run");
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d new packets, %0d recirculations, %0d done, %0d ring accesses", test_name,
             board.issues_new, board.issues_recirculated, board.done_packets, access_next_id - 1);
    if (failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures());
    end
    $finish;
  end

endmodule
