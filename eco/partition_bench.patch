Revision B, partition bench: status bit 1, drops in the traffic, and the pass-limit run
--- a/tb/ntr_partition_tb.sv
+++ b/tb/ntr_partition_tb.sv
@@ -24,6 +24,7 @@
     int      due;
     int      available;
     logic    error_flag;
+    logic    drop_flag;
   } expected_t;
 
   typedef struct {
@@ -123,6 +124,7 @@
   int          array_delay_min = 4;
   int          array_delay_max = 24;
   int          error_input_percent = 0;
+  int          limit_percent = 0;
   int          feed_depth = 0;
   int          feed_low = 0;
   int          feed_high = 47;
@@ -142,6 +144,9 @@
   sticky_t    sticky = STICKY_CLEAR;
   int         sticky_settle = 0;
   int         error_packets_inside = 0;
+  sticky_t    drop_sticky = STICKY_CLEAR;
+  int         drop_settle = 0;
+  int         drop_packets_inside = 0;
 
   // configuration access in flight
   logic        request_pending = 1'b0;
@@ -157,6 +162,8 @@
   int          access_cycle = 0;
   logic        access_check_bit0;
   logic        access_bit0;
+  logic        access_check_bit1;
+  logic        access_bit1;
   logic [31:0] access_expected;
   logic        access_exact;
 
@@ -198,6 +205,8 @@
   int updates_seen = 0;
   int accesses_done = 0;
   int errors_resolved = 0;
+  int drops_resolved = 0;
+  int latency_max = 0;
   int fast_path_checks = 0;
   int more_checks = 0;
   int more_followed = 0;
@@ -234,11 +243,16 @@
     packet[KEY_VALID_BIT] = chance(75);
     pass.predication_mask = 48'({$urandom(), $urandom()});
     pass.next_table = next_table;
-    case ($urandom_range(0, 9))
-      0: pass.pass_count = 5'd31;
-      1: pass.pass_count = 5'd30;
-      default: pass.pass_count = 5'($urandom_range(0, 31));
-    endcase
+    // a count of 15 or more ends the chain at the pass limit, so most runs stay below it
+    if (chance(limit_percent)) begin
+      case ($urandom_range(0, 3))
+        0: pass.pass_count = 5'd31;
+        1: pass.pass_count = 5'd15;
+        default: pass.pass_count = 5'($urandom_range(15, 31));
+      endcase
+    end else begin
+      pass.pass_count = 5'($urandom_range(0, 14));
+    end
     pass.port_group = port_group;
     pass.drop = 1'($urandom_range(0, 1));
     pass.tracked = 1'b0;
@@ -429,6 +443,9 @@
     sticky = STICKY_CLEAR;
     sticky_settle = 0;
     error_packets_inside = 0;
+    drop_sticky = STICKY_CLEAR;
+    drop_settle = 0;
+    drop_packets_inside = 0;
     if (access_busy) begin
       access_busy = 1'b0;
       access_due = -1;
@@ -528,6 +545,8 @@
         end
         if (recirc_expected[0].due == cycle) begin
           fast_path_checks++;
+          latency_max = (cycle - recirc_expected[0].exit_cycle > latency_max) ?
+                        cycle - recirc_expected[0].exit_cycle : latency_max;
         end
       end
     end else begin
@@ -630,12 +649,15 @@
                        access_address, cfg_rdata, access_expected));
       end
       if (!access_write && access_address == REG_STATUS) begin
-        if (cfg_rdata[31:1] !== '0) begin
-          fail($sformatf("status reads %08h, bits 31:1 must be 0", cfg_rdata));
+        if (cfg_rdata[31:2] !== '0) begin
+          fail($sformatf("status reads %08h, bits 31:2 must be 0", cfg_rdata));
         end
         if (access_check_bit0 && cfg_rdata[0] !== access_bit0) begin
           fail($sformatf("sticky error bit reads %0b, expected %0b", cfg_rdata[0], access_bit0));
         end
+        if (access_check_bit1 && cfg_rdata[1] !== access_bit1) begin
+          fail($sformatf("sticky drop bit reads %0b, expected %0b", cfg_rdata[1], access_bit1));
+        end
       end
       if (!access_write && access_address == REG_FREE_SLOTS) begin
         check_free_slots_bounds(cfg_rdata);
@@ -701,6 +723,14 @@
       error_packets_inside--;
       sticky_settle = (cycle + SETTLE_CYCLES > sticky_settle) ? cycle + SETTLE_CYCLES : sticky_settle;
     end
+    if (done_expected[0].drop_flag) begin
+      drop_packets_inside--;
+      drop_settle = (cycle + SETTLE_CYCLES > drop_settle) ? cycle + SETTLE_CYCLES : drop_settle;
+      if (done_data[DROP_BIT] !== 1'b1 || done_data[TRACKED_BIT] !== 1'b0 || done_data[COUNT_LSB + 4] !== 1'b1 ||
+          done_data[NEXT_LSB +: NEXT_WIDTH] >= 6'(TABLES)) begin
+        fail($sformatf("dropped packet left with %s", packet_text(done_data)));
+      end
+    end
     void'(done_expected.pop_front());
     credits++;
     if (credits > SLOTS) begin
@@ -811,6 +841,13 @@
     if (expected.error_flag) begin
       error_packets_inside++;
     end
+    expected.drop_flag = resolution.drop_set;
+    if (expected.drop_flag) begin
+      drop_packets_inside++;
+      drops_resolved++;
+      drop_sticky = STICKY_SET;
+      drop_settle = cycle + SETTLE_CYCLES;
+    end
     if (resolution.outcome == RECIRCULATE) begin
       recirc_expected.push_back(expected);
       unread[0]++;
@@ -869,16 +906,27 @@
     access_expected = '0;
     access_check_bit0 = 1'b0;
     access_bit0 = 1'b0;
+    access_check_bit1 = 1'b0;
+    access_bit1 = 1'b0;
 
     if (write) begin
       if (address < 12'h200) begin
         record_descriptor_write(address, data);
-      end else if (address == REG_STATUS && data[0]) begin
-        // a clear close behind an error exit may land before or after its set
-        if ((cycle <= sticky_settle || error_packets_inside > 0) && sticky != STICKY_CLEAR) begin
-          sticky = STICKY_UNKNOWN;
-        end else begin
-          sticky = STICKY_CLEAR;
+      end else if (address == REG_STATUS) begin
+        // a clear close behind an error or drop exit may land before or after its set
+        if (data[0]) begin
+          if ((cycle <= sticky_settle || error_packets_inside > 0) && sticky != STICKY_CLEAR) begin
+            sticky = STICKY_UNKNOWN;
+          end else begin
+            sticky = STICKY_CLEAR;
+          end
+        end
+        if (data[1]) begin
+          if ((cycle <= drop_settle || drop_packets_inside > 0) && drop_sticky != STICKY_CLEAR) begin
+            drop_sticky = STICKY_UNKNOWN;
+          end else begin
+            drop_sticky = STICKY_CLEAR;
+          end
         end
       end
     end else if (address < 12'h200) begin
@@ -891,6 +939,8 @@
       access_exact = 1'b0;
       access_check_bit0 = (sticky != STICKY_UNKNOWN) && (cycle > sticky_settle) && (error_packets_inside == 0);
       access_bit0 = (sticky == STICKY_SET);
+      access_check_bit1 = (drop_sticky != STICKY_UNKNOWN) && (cycle > drop_settle) && (drop_packets_inside == 0);
+      access_bit1 = (drop_sticky == STICKY_SET);
     end else if (address == REG_FREE_SLOTS) begin
       access_exact = 1'b0;
     end
@@ -1037,10 +1087,24 @@
 
   task automatic check_status(logic expected);
     logic [31:0] value;
+    logic [31:0] wanted;
+    wait_cycles(SETTLE_CYCLES);
+    read_register(REG_STATUS, value);
+    wanted = {30'b0, drop_sticky == STICKY_SET, expected};
+    if (drop_sticky == STICKY_UNKNOWN) begin
+      value[1] = 1'b0;
+    end
+    if (value !== wanted) begin
+      fail($sformatf("status reads %08h, expected %08h", value, wanted));
+    end
+  endtask
+
+  task automatic expect_status(logic [1:0] bits, string when);
+    logic [31:0] value;
     wait_cycles(SETTLE_CYCLES);
     read_register(REG_STATUS, value);
-    if (value !== {31'b0, expected}) begin
-      fail($sformatf("status reads %08h, expected %08h", value, {31'b0, expected}));
+    if (value !== {30'b0, bits}) begin
+      fail($sformatf("status reads %08h %s, expected %08h", value, when, {30'b0, bits}));
     end
   endtask
 
@@ -1077,6 +1141,7 @@
     ready_mode_t modes [3] = '{READY_ALWAYS, READY_RANDOM, READY_GRANT};
     start_up("forward");
     error_input_percent = 5;
+    limit_percent = 10;
     feed_depth = 4;
     for (int phase = 0; phase < 16; phase++) begin
       int phase_end;
@@ -1161,25 +1226,28 @@
     drain(20000);
   endtask
 
-  // One port group recirculating every packet at one per cycle
-  // Rate of one output over a window in which an exit arrives every cycle; it must
-  // reach 99.5% of one packet per cycle
-  task automatic measure_output_rate(bit done_side, int window);
+  // Rate of the recirculation output (side 0), the done output (1) or both (2) over a
+  // window in which an exit arrives every cycle; it must reach 99.5% of one packet per cycle
+  function automatic int side_transfers(int side);
+    return (side == 0) ? recirc_transfers : (side == 1) ? done_transfers : recirc_transfers + done_transfers;
+  endfunction
+
+  task automatic measure_output_rate(int side, int window);
     int exits_before;
     int transfers_before;
     int transfers;
     int rate_tenths;
     string output_name;
     string outcome;
-    output_name = done_side ? "done" : "recirc";
-    outcome = done_side ? "released as done" : "recirculated";
+    output_name = (side == 0) ? "recirc" : (side == 1) ? "done" : "output";
+    outcome = (side == 0) ? "recirculated" : (side == 1) ? "released as done" : "sent out";
     exits_before = exits_sent;
-    transfers_before = done_side ? done_transfers : recirc_transfers;
+    transfers_before = side_transfers(side);
     wait_cycles(window);
     if (exits_sent - exits_before < window) begin
       fail($sformatf("bench error: only %0d exits in %0d cycles", exits_sent - exits_before, window));
     end
-    transfers = (done_side ? done_transfers : recirc_transfers) - transfers_before;
+    transfers = side_transfers(side) - transfers_before;
     rate_tenths = (transfers * 1000) / window;
     $display("FIGURE %s_rate_pct %0d.%0d", output_name, rate_tenths / 10, rate_tenths % 10);
     if (rate_tenths < 995) begin
@@ -1188,6 +1256,8 @@
     end
   endtask
 
+  // One port group recirculating at one packet per cycle. Every packet is dropped at its
+  // sixteenth pass and a new one takes its slot, so both outputs together keep the rate.
   task automatic run_onegroup_rate();
     start_up("loop");
     set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
@@ -1198,9 +1268,18 @@
     for (int i = 0; i < SLOTS; i++) begin
       new_packets.push_back(random_packet(6'($urandom_range(0, TABLES - 1))));
     end
+    feed_low = 0;
+    feed_high = TABLES - 1;
+    feed_end_percent = 0;
+    feed_depth = 4;
     wait_cycles(400);
 
-    measure_output_rate(1'b0, 4000);
+    measure_output_rate(2, 4000);
+    if (drops_resolved < 200) begin
+      fail($sformatf("bench error: only %0d packets dropped at the pass limit", drops_resolved));
+    end
+    feed_depth = 0;
+    new_packets.delete();
 
     // end every chain so the loop drains
     for (int t = 0; t < TABLES; t++) begin
@@ -1237,6 +1316,16 @@
     end
     drain(5000);
 
+    // edges from the exit to a valid recirculation head, at most the 10 of the re-issue
+    // bound less the top's four (exit buffer, grant, issue buffer, issue transfer)
+    if (latency_max == 0) begin
+      fail("bench error: no isolated recirculation");
+    end
+    $display("FIGURE recirc_latency_edges %0d", latency_max - 1);
+    if (latency_max - 1 > 6) begin
+      fail($sformatf("isolated recirculation valid %0d edges after its exit", latency_max - 1));
+    end
+
     // streams of recirculations, which must leave in consecutive cycles
     set_ready(READY_GRANT, 100, READY_ALWAYS, 100);
     exit_percent = 0;
@@ -1363,7 +1452,7 @@
     feed_depth = 4;
     wait_cycles(200);
 
-    measure_output_rate(1'b1, 4000);
+    measure_output_rate(1, 4000);
     feed_depth = 0;
     new_packets.delete();
     drain(5000);
@@ -1642,6 +1731,7 @@
     int          staged_table;
     start_up("forward");
     error_input_percent = 0;
+    limit_percent = 20;
     array_delay_min = 2;
     array_delay_max = 20;
 
@@ -1703,6 +1793,145 @@
         drain(2000);
       end
     end
+    if (drops_resolved == 0) begin
+      fail("bench error: no packet dropped at the pass limit");
+    end
+  endtask
+
+  // Pass limit runs
+
+  function automatic packet_t with_pass(packet_t packet, logic [4:0] count, logic drop, logic error);
+    packet_t result;
+    result = packet;
+    result[COUNT_LSB +: COUNT_WIDTH] = count;
+    result[DROP_BIT] = drop;
+    result[ERROR_BIT] = error;
+    return result;
+  endfunction
+
+  // A packet of the first half of the tables, which all point into the second half
+  function automatic packet_t limit_packet(logic [4:0] count, logic drop, logic error);
+    return with_pass(random_packet(6'($urandom_range(0, 23))), count, drop, error);
+  endfunction
+
+  // One exit whose status set lands at edge a+4, and an access k edges after the
+  // exit's own edge a; returns the answer
+  task automatic access_behind_exit(packet_t packet, int k, logic write, logic [31:0] data,
+                                    output logic [31:0] rdata);
+    script.push_back(exit_action(packet));
+    for (int i = 1; i < k; i++) begin
+      script.push_back(idle_action());
+    end
+    script.push_back(access_action(write, REG_STATUS, data));
+    wait_script(200);
+    rdata = answer_data;
+    drain(2000);
+  endtask
+
+  // Sixteen passes and the drop, every count against every kind of outcome, records that
+  // arrive with drop or error set, and status bit 1 set, read and cleared edge by edge
+  task automatic run_pass_limit();
+    logic [31:0] value;
+    int          drops_before;
+    logic [5:0]  second_half [$];
+    start_up("loop");
+    set_ready(READY_ALWAYS, 100, READY_ALWAYS, 100);
+    array_delay_min = 2;
+    array_delay_max = 12;
+    return_percent = 100;
+    exit_percent = 100;
+
+    // from the first pass to the sixteenth, which is dropped
+    for (int i = 0; i < 40; i++) begin
+      new_packets.push_back(with_pass(random_packet(6'($urandom_range(0, TABLES - 1))), 5'd0, 1'b0, 1'b0));
+    end
+    drain(20000);
+    if (drops_resolved != 40) begin
+      fail($sformatf("%0d of 40 packets dropped after sixteen passes", drops_resolved));
+    end
+    expect_status(2'b10, "after sixteen passes");
+
+    // bit 1 is cleared by writing 1 to it and nothing else
+    write_register(REG_STATUS, 32'h0000_0001);
+    expect_status(2'b10, "after writing 1 to bit 0");
+    write_register(REG_STATUS, 32'hffff_fffd);
+    expect_status(2'b10, "after writing 1 to every bit but bit 1");
+    write_register(REG_STATUS, 32'h0000_0002);
+    expect_status(2'b00, "after writing 1 to bit 1");
+
+    // every count with each outcome: a table below 48, 63 and out of range, resolved or saved
+    exit_percent = 0;
+    program_descriptor(46, ntr_ref_pkg::descriptor_encode(ntr_ref_pkg::fixed_descriptor(END_OF_CHAIN)));
+    program_descriptor(47, ntr_ref_pkg::descriptor_encode(ntr_ref_pkg::fixed_descriptor(6'd50)));
+    drops_before = drops_resolved;
+    for (int count = 0; count < 32; count++) begin
+      script.push_back(exit_action(with_pass(random_packet(6'($urandom_range(0, 45))), 5'(count), 1'b0, 1'b0)));
+      script.push_back(exit_action(with_pass(random_packet(6'd46), 5'(count), 1'b0, 1'b0)));
+      script.push_back(exit_action(with_pass(random_packet(6'd47), 5'(count), 1'b0, 1'b0)));
+      script.push_back(exit_action(with_pass(random_packet(END_OF_CHAIN), 5'(count), 1'b0, 1'b0)));
+      script.push_back(exit_action(with_pass(random_packet(6'($urandom_range(48, 62))), 5'(count), 1'b0, 1'b0)));
+      wait_script(500);
+    end
+    drain(20000);
+    if (drops_resolved - drops_before < 17) begin
+      fail($sformatf("only %0d drops from counts 15 to 31", drops_resolved - drops_before));
+    end
+    expect_status(2'b11, "after every count and outcome");
+    write_register(REG_STATUS, 32'h0000_0003);
+    expect_status(2'b00, "after clearing both bits");
+
+    // Tables 0 to 23 point into 24 to 47, which end every chain. A record that arrives
+    // with drop set recirculates below the limit and sets nothing, and one with error
+    // set is dropped at the limit and sets bit 1 alone.
+    for (int t = 24; t < TABLES; t++) begin
+      second_half.push_back(6'(t));
+    end
+    for (int t = 0; t < 24; t++) begin
+      program_descriptor(t, ntr_ref_pkg::descriptor_encode(ntr_ref_pkg::random_descriptor(second_half, 1'b1)));
+      program_descriptor(t + 24, make_descriptor(t + 24, "end"));
+    end
+    for (int i = 0; i < 20; i++) begin
+      script.push_back(exit_action(limit_packet(5'($urandom_range(0, 13)), 1'b1, 1'b0)));
+    end
+    wait_script(500);
+    drain(5000);
+    expect_status(2'b00, "after records that arrived with drop set");
+    for (int i = 0; i < 10; i++) begin
+      script.push_back(exit_action(limit_packet(5'd15, 1'($urandom_range(0, 1)), 1'b1)));
+    end
+    wait_script(500);
+    drain(5000);
+    expect_status(2'b10, "after dropped records that arrived with error set");
+    write_register(REG_STATUS, 32'h0000_0002);
+
+    // A clear sampled k edges after the drop's exit lands at a+k+1 and loses to the
+    // set at a+4 up to k = 3. A read sampled there sees the bits after a+k+1.
+    for (int k = 1; k <= 6; k++) begin
+      access_behind_exit(limit_packet(5'd15, 1'b0, 1'b0), k, 1'b1, 32'h2, value);
+      read_register(REG_STATUS, value);
+      if (value[1] !== (k <= 3)) begin
+        fail($sformatf("clear %0d edges behind a drop exit leaves bit 1 at %0b", k, value[1]));
+      end
+      write_register(REG_STATUS, 32'h2);
+      access_behind_exit(limit_packet(5'd15, 1'b0, 1'b0), k, 1'b0, 32'h0, value);
+      if (value !== {30'b0, k >= 3, 1'b0}) begin
+        fail($sformatf("read %0d edges behind a drop exit answered %08h", k, value));
+      end
+      write_register(REG_STATUS, 32'h2);
+    end
+
+    // a set of one bit and a clear of the other on one edge
+    script.push_back(exit_action(random_packet(6'($urandom_range(48, 62)))));
+    wait_script(200);
+    drain(2000);
+    expect_status(2'b01, "after an error exit");
+    access_behind_exit(limit_packet(5'd15, 1'b0, 1'b0), 3, 1'b1, 32'h1, value);
+    expect_status(2'b10, "after a drop set and a clear of bit 0 on one edge");
+    access_behind_exit(random_packet(6'($urandom_range(48, 62))), 3, 1'b1, 32'h2, value);
+    expect_status(2'b01, "after an error set and a clear of bit 1 on one edge");
+    write_register(REG_STATUS, 32'h3);
+    expect_status(2'b00, "at the end");
+    $display("pass limit: %0d packets dropped", drops_resolved);
   endtask
 
   // run selection
@@ -1727,12 +1956,14 @@
       "reset":             run_reset();
       "done_rate":         run_done_rate();
       "mask_sweep":        run_mask_sweep();
+      "pass_limit":        run_pass_limit();
       default:             fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_cycles(4);
-    $display("exits %0d (new %0d), recirculated %0d, done %0d, updates %0d, accesses %0d, out-of-range %0d",
-             exits_sent, new_sent, recirc_transfers, done_transfers, updates_seen, accesses_done, errors_resolved);
+    $display("exits %0d (new %0d), recirculated %0d, done %0d, updates %0d, accesses %0d, out-of-range %0d, dropped %0d",
+             exits_sent, new_sent, recirc_transfers, done_transfers, updates_seen, accesses_done, errors_resolved,
+             drops_resolved);
     $display("checks: fast path %0d, recirc_more %0d (%0d followed), free-slot reads %0d, reset cycles %0d",
              fast_path_checks, more_checks, more_followed, free_slot_reads, reset_cycles);
     $display("read port: %0d cycles modelled, %0d with both sides asking", read_port_checks, read_port_contests);
--- a/designs/ntr_partition.json
+++ b/designs/ntr_partition.json
@@ -51,7 +51,8 @@
       "+test=errors",
       "+test=reset",
       "+test=done_rate",
-      "+test=mask_sweep"
+      "+test=mask_sweep",
+      "+test=pass_limit"
     ]
   },
   "spec": "doc/specification.rst",
