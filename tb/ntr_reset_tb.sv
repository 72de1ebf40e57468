// Four-state reset run of ntr_partition, or of ntr_top with NTR_RESET_TOP defined
module ntr_reset_tb;

  localparam int SYNC_STAGES = 2;
  localparam int ERROR_LIMIT = 20;

  // clocks
  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  int core_edges = 0;

  always @(posedge clk) begin
    core_edges++;
  end

  // checks
  int failures = 0;
  int core_samples = 0;
  int ring_samples = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= ERROR_LIMIT) begin
      $display("reset: FAIL %s", message);
    end
  endfunction

  function automatic void check_control(string name, logic value, logic in_reset, string clock, int edge_number);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b at %s edge %0d", name, value, clock, edge_number));
    end else if (in_reset && value) begin
      fail($sformatf("%s is high during reset at %s edge %0d", name, clock, edge_number));
    end
  endfunction

  function automatic void check_qualified(string name, logic valid, logic unknown, string clock, int edge_number);
    if (valid === 1'b1 && unknown) begin
      fail($sformatf("%s is unknown while its valid is high at %s edge %0d", name, clock, edge_number));
    end
  endfunction

  // idle inputs, with data left unknown because nothing may depend on it
  logic         rst_n = 1'b0;
  logic         exit_valid = 1'b0;
  logic [575:0] exit_data = 'x;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

`ifdef NTR_RESET_TOP

  localparam string LEVEL = "ntr_top";
  localparam int CONTROLS = 4;
  localparam int RING_RESET_CYCLES = 5;
  localparam int DEFAULT_RUN_CYCLES = 192;

  // The core reset passes the synchroniser's two stages and reaches the top's registers at the
  // third edge. The partitions take it from one more register, so theirs reset at the fourth.
  localparam int CHECK_EDGE = SYNC_STAGES + 1;
  localparam int SETTLED_EDGE = SYNC_STAGES + 2;
  localparam int RING_CHECK_EDGE = SYNC_STAGES + 1;
  localparam string CHECK_REASON = "two synchroniser stages, then the port registers";

  logic ring_clk = 1'b0;

  always #5.0 ring_clk = ~ring_clk;

  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  logic         ring_rst_n = 1'b0;
  logic         issue_ready = 1'b1;
  logic         parser_valid = 1'b0;
  logic [575:0] parser_data = 'x;
  logic         deparser_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = 'x;
  logic [20:0]  scan_in = 'x;

  logic         exit_ready;
  logic         issue_valid;
  logic [575:0] issue_data;
  logic         parser_ready;
  logic         deparser_valid;
  logic [575:0] deparser_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [20:0]  scan_out;

  ntr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // port classes, bit i named by control_name[i]
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS] = '{"exit_ready", "parser_ready", "issue_valid", "deparser_valid"};
  logic [CONTROLS-1:0] control_idle = {1'b0, 1'b0, 1'b1, 1'b1};

  assign control = {deparser_valid, issue_valid, parser_ready, exit_ready};

  string control_more = {"ring_out_valid (ring_clk), and inside the top every partition's exit_valid, recirc_ready, ",
                         "done_ready, cfg_valid, recirc_valid, recirc_more, done_valid, sb_valid and cfg_rvalid"};
  string data_classes = {"issue_data (issue_valid), deparser_data (deparser_valid), ",
                         "ring_out_data (ring_out_valid), scan_out (test only)"};

  function automatic void check_data(int edge_number);
    check_qualified("issue_data", issue_valid, $isunknown(issue_data), "clk", edge_number);
    check_qualified("deparser_data", deparser_valid, $isunknown(deparser_data), "clk", edge_number);
  endfunction

  function automatic string unknown_data();
    return {$isunknown(issue_data) ? " issue_data" : "", $isunknown(deparser_data) ? " deparser_data" : "",
            $isunknown(ring_out_data) ? " ring_out_data" : "", $isunknown(scan_out) ? " scan_out" : ""};
  endfunction

  // partition ports inside the top
  function automatic void check_partitions(string name, logic [3:0] value, int edge_number);
    for (int p = 0; p < 4; p++) begin
      check_control($sformatf("u_partition%0d.%s", p, name), value[p], !rst_n, "clk", edge_number);
    end
  endfunction

  function automatic void check_boundary(int edge_number);
    check_partitions("exit_valid", dut.broadcast_valid, edge_number);
    check_partitions("recirc_ready", dut.recirc_ready, edge_number);
    check_partitions("done_ready", dut.done_ready, edge_number);
    check_partitions("cfg_valid", dut.cfg_valid, edge_number);
    if (edge_number >= SETTLED_EDGE) begin
      check_partitions("recirc_valid", dut.recirc_valid, edge_number);
      check_partitions("recirc_more", dut.recirc_more, edge_number);
      check_partitions("done_valid", dut.done_valid, edge_number);
      check_partitions("sb_valid", dut.sb_valid, edge_number);
      check_partitions("cfg_rvalid", dut.cfg_rvalid, edge_number);
    end
    for (int p = 0; p < 4; p++) begin
      check_qualified($sformatf("u_partition%0d.exit_data", p), dut.broadcast_valid[p],
                      $isunknown(dut.broadcast_data), "clk", edge_number);
      check_qualified($sformatf("u_partition%0d.sb_increment and sb_key", p), dut.sb_valid[p],
                      $isunknown({dut.sb_increment[p], dut.sb_key[p]}), "clk", edge_number);
    end
  endfunction

  // ring domain, from the ring synchroniser's depth
  always @(negedge ring_clk) begin
    if (ring_edges >= RING_CHECK_EDGE) begin
      ring_samples++;
      check_control("ring_out_valid", ring_out_valid, !ring_rst_n, "ring_clk", ring_edges);
      check_qualified("ring_out_data", ring_out_valid, $isunknown(ring_out_data), "ring_clk", ring_edges);
    end
  end

  // Both copies must hold zero counts after the clear, or the first lookup after it reads unknown.
  function automatic int scoreboard_words_not_zero();
    int words = 0;
    for (int word = 0; word < 128; word++) begin
      if (dut.u_scoreboard.u_update_copy.u_ram.mem[word] !== 64'd0) begin
        words++;
      end
      if (dut.u_scoreboard.u_lookup_copy.u_ram.mem[word] !== 64'd0) begin
        words++;
      end
    end
    return words;
  endfunction

`else

  localparam string LEVEL = "ntr_partition";
  localparam int CONTROLS = 5;
  localparam int RESET_CYCLES = 8;
  localparam int DEFAULT_RUN_CYCLES = 32;

  localparam int CHECK_EDGE = 1;
  localparam int SETTLED_EDGE = 1;
  localparam string CHECK_REASON = "rst_n comes from the top's register stage, so it is synchronous here";

  logic         recirc_ready = 1'b1;
  logic         done_ready = 1'b1;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'bx;
  logic [11:0]  cfg_address = 'x;
  logic [31:0]  cfg_wdata = 'x;
  logic [3:0]   scan_in = 'x;

  logic         recirc_valid;
  logic         recirc_more;
  logic [575:0] recirc_data;
  logic         done_valid;
  logic [575:0] done_data;
  logic         sb_valid;
  logic         sb_increment;
  logic [9:0]   sb_key;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  ntr_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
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

  // port classes, bit i named by control_name[i]
  // sb_increment goes with sb_key: both hold their last update while sb_valid is low and have no reset value.
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS] = '{"recirc_valid", "recirc_more", "done_valid", "sb_valid", "cfg_rvalid"};
  logic [CONTROLS-1:0] control_idle = '0;

  assign control = {cfg_rvalid, sb_valid, done_valid, recirc_more, recirc_valid};

  string control_more = "none";
  string data_classes = {"recirc_data (recirc_valid), done_data (done_valid), sb_increment and sb_key (sb_valid), ",
                         "cfg_rdata (cfg_rvalid), scan_out (test only)"};

  function automatic void check_data(int edge_number);
    check_qualified("recirc_data", recirc_valid, $isunknown(recirc_data), "clk", edge_number);
    check_qualified("done_data", done_valid, $isunknown(done_data), "clk", edge_number);
    check_qualified("sb_increment and sb_key", sb_valid, $isunknown({sb_increment, sb_key}), "clk", edge_number);
    check_qualified("cfg_rdata", cfg_rvalid, $isunknown(cfg_rdata), "clk", edge_number);
  endfunction

  function automatic string unknown_data();
    return {$isunknown(recirc_data) ? " recirc_data" : "", $isunknown(done_data) ? " done_data" : "",
            $isunknown(sb_increment) ? " sb_increment" : "", $isunknown(sb_key) ? " sb_key" : "",
            $isunknown(cfg_rdata) ? " cfg_rdata" : "", $isunknown(scan_out) ? " scan_out" : ""};
  endfunction

`endif

  // Sampled in the middle of each cycle, so this is the value that the receiver takes at the next edge.
  always @(negedge clk) begin
    if (core_edges == CHECK_EDGE) begin
      $display("reset: checking from clk edge %0d at %0.3f ns (%s)", core_edges, $realtime, CHECK_REASON);
    end
    if (core_edges == SETTLED_EDGE) begin
      $display("reset: every register has had its reset by clk edge %0d", core_edges);
    end
    if (core_edges >= CHECK_EDGE) begin
      core_samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        check_control(control_name[i], control[i], !rst_n, "clk", core_edges);
      end
      check_data(core_edges);
`ifdef NTR_RESET_TOP
      check_boundary(core_edges);
`endif
    end
  end

  // sequence
  int run_cycles;

  initial begin
    if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
      run_cycles = DEFAULT_RUN_CYCLES;
    end

    $write("reset: control outputs:");
    for (int i = 0; i < CONTROLS; i++) begin
      $write(" %s", control_name[i]);
    end
    $display("");
    $display("reset: more control signals: %s", control_more);
    $display("reset: data outputs, with the valid that qualifies them: %s", data_classes);

    // hold reset with every input idle
`ifdef NTR_RESET_TOP
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset: ring_rst_n released after ring_clk edge %0d", ring_edges);
    @(negedge clk);
`else
    repeat (RESET_CYCLES) @(negedge clk);
`endif
    rst_n = 1'b1;
    $display("reset: rst_n released after clk edge %0d", core_edges);

    repeat (run_cycles) @(negedge clk);

    // idle state after reset
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== control_idle[i]) begin
        fail($sformatf("%s is %b after reset, %b expected", control_name[i], control[i], control_idle[i]));
      end
    end
`ifdef NTR_RESET_TOP
    if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b after reset, 0 expected", ring_out_valid));
    end
    if (scoreboard_words_not_zero() != 0) begin
      fail($sformatf("%0d scoreboard words are not zero after the clear", scoreboard_words_not_zero()));
    end
    $display("reset: scoreboard words not zero after the clear: %0d of 256", scoreboard_words_not_zero());
    $display("reset: ring_out_valid checked from ring_clk edge %0d, %0d samples", RING_CHECK_EDGE, ring_samples);
`endif
    $display("reset: data outputs unknown at the end:%s", unknown_data());

    // final state for the unknown-register count
    $dumpfile("state.vcd");
    $dumpvars(0, dut);
    #0.001;

    $display("reset: %0d clk cycles after release, control sampled %0d times from clk edge %0d, %0d failures",
             run_cycles, core_samples, CHECK_EDGE, failures);
    if (failures == 0) begin
      $display("reset: PASS %s", LEVEL);
    end else begin
      $display("reset: FAIL %s with %0d failures", LEVEL, failures);
    end
    $finish;
  end

endmodule
