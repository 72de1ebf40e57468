Revision B, top bench: strict priority with the loss count, the pass limit and status bit 1 at the top's ports
--- a/tb/ntr_top_scoreboard_pkg.sv
+++ b/tb/ntr_top_scoreboard_pkg.sv
@@ -8,6 +8,12 @@
     EXPECT_EXIT
   } expect_kind_t;
 
+  typedef enum {
+    STATUS_CLEAR,
+    STATUS_SET,
+    STATUS_UNKNOWN
+  } status_state_t;
+
   typedef struct {
     expect_kind_t kind;
     int           packet_id;
@@ -16,6 +22,7 @@
     packet_t      candidate [2];
     outcome_t     candidate_outcome [2];
     bit           candidate_error [2];
+    bit           candidate_drop [2];
     int           candidate_source [2];
     longint       order_number;
     longint       exit_edge;
@@ -70,6 +77,12 @@
     int max_total_in_unit;
 
     int     error_released [4];
+
+    // status bit 1 of each partition as the exits predict it
+    status_state_t drop_status [4];
+    int            drop_exits [4];
+    int            drop_released [4];
+
     int     latency_count;
     longint latency_min;
     longint latency_max;
@@ -113,6 +126,9 @@
         max_in_unit[p] = 0;
         error_released[p] = 0;
         outcome_count[p] = 0;
+        drop_status[p] = STATUS_CLEAR;
+        drop_exits[p] = 0;
+        drop_released[p] = 0;
         for (int t = 0; t < 64; t++) begin
           window_open[p][t] = 1'b0;
         end
@@ -235,6 +251,7 @@
       entry.candidate[0] = new_packet_issued(packet);
       entry.candidate_outcome[0] = RECIRCULATE;
       entry.candidate_error[0] = 1'b0;
+      entry.candidate_drop[0] = 1'b0;
       entry.candidate_source[0] = -1;
       entry.order_number = parser_sequence;
       entry.exit_edge = -1;
@@ -403,6 +420,7 @@
       entry.candidate[0] = first.packet;
       entry.candidate_outcome[0] = first.outcome;
       entry.candidate_error[0] = first.error_set;
+      entry.candidate_drop[0] = first.drop_set;
       entry.candidate_source[0] = 1;
       if (t < 48 && window_open[p][t]) begin
         second = resolve(packet, window_old[p][t]);
@@ -411,14 +429,38 @@
           entry.candidate[1] = second.packet;
           entry.candidate_outcome[1] = second.outcome;
           entry.candidate_error[1] = second.error_set;
+          entry.candidate_drop[1] = second.drop_set;
           entry.candidate_source[1] = 0;
           window_ambiguous++;
         end
       end
+      note_drop(p, entry);
       outcome_count[first.outcome == DONE ? (first.error_set ? 2 : 1) : 0]++;
       expectations[tag] = entry;
     endfunction
 
+    // A drop sets status bit 1 four edges after the broadcast, long before any ring read sent after the exit
+    // samples it. With a descriptor window open only one of the two outcomes may drop.
+    function void note_drop(int group, expect_t entry);
+      bit any;
+      bit every;
+      any = entry.candidate_drop[0];
+      every = entry.candidate_drop[0];
+      if (entry.candidates == 2) begin
+        any |= entry.candidate_drop[1];
+        every &= entry.candidate_drop[1];
+      end
+      if (!any) return;
+      drop_exits[group]++;
+      if (every) drop_status[group] = STATUS_SET;
+      else if (drop_status[group] != STATUS_SET) drop_status[group] = STATUS_UNKNOWN;
+    endfunction
+
+    // A clear of bit 1 answered without error, sent last when drop_exits stood at drops_at_send
+    function void drop_cleared(int group, int drops_at_send);
+      drop_status[group] = (drop_exits[group] == drops_at_send) ? STATUS_CLEAR : STATUS_UNKNOWN;
+    endfunction
+
     // Packet released to the deparser
     function void on_deparser(longint edge_number, packet_t packet);
       int unsigned tag;
@@ -469,6 +511,7 @@
       end
       check_done_bound(edge_number, entry);
       if (entry.candidate_error[chosen]) error_released[entry.group]++;
+      if (entry.candidate_drop[chosen]) drop_released[entry.group]++;
       departed[entry.group]++;
       done_packets++;
       check_hazard(id, entry.exit_edge);
@@ -533,6 +576,7 @@
         departed[p] = 0;
         last_recirculation_sequence[p] = exit_sequence[p] - 1;
         last_done_sequence[p] = exit_sequence[p] - 1;
+        drop_status[p] = STATUS_CLEAR;
       end
       last_new_sequence = parser_sequence - 1;
     endfunction
@@ -544,23 +588,25 @@
       return 1 + expectations[tag].group;
     endfunction
 
-    // earliest exit edge of the group's packets still waiting to recirculate, or -1
-    function longint oldest_recirculation(int group);
-      longint oldest;
-      oldest = -1;
+    // packets of the group waiting to recirculate from an exit at or before the given edge
+    function int recirculations_waiting(int group, longint latest_exit);
+      int count;
+      count = 0;
       foreach (expectations[tag]) begin
         expect_t entry;
         entry = expectations[tag];
-        if (entry.kind == EXPECT_EXIT && entry.group == group && entry.candidate_outcome[0] == RECIRCULATE
+        if (entry.kind == EXPECT_EXIT && entry.group == group && entry.exit_edge <= latest_exit
+            && entry.candidate_outcome[0] == RECIRCULATE
             && (entry.candidates == 1 || entry.candidate_outcome[1] == RECIRCULATE)) begin
-          if (oldest < 0 || entry.exit_edge < oldest) oldest = entry.exit_edge;
+          count++;
         end
       end
-      return oldest;
+      return count;
     endfunction
 
     // the new packet next in parser order, if any
-    function bit oldest_new(output longint parser_edge, output bit valid, output int group);
+    function bit oldest_new(output longint parser_edge, output bit valid, output int group, output int packet_id,
+                            output logic [9:0] key);
       longint order;
       int id;
       order = -1;
@@ -573,9 +619,11 @@
           group = expectations[tag].group;
         end
       end
+      packet_id = id;
       if (id < 0) return 1'b0;
       parser_edge = packets[id].parser_edge;
       valid = packets[id].key_valid;
+      key = packets[id].key;
       return 1'b1;
     endfunction
 
@@ -589,6 +637,14 @@
       end
       return 1'b0;
     endfunction
+
+    // another packet in the unit uses this key, so it may hold the key in the history or the counts
+    function bit key_shared(int packet_id, logic [9:0] key);
+      foreach (packets[id]) begin
+        if (id != packet_id && packets[id].key_valid && packets[id].key == key) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
 
     function void report_outstanding();
       int shown;
--- a/tb/ntr_top_tb.sv
+++ b/tb/ntr_top_tb.sv
@@ -152,6 +152,11 @@
   int  group_next = 0;
   int  error_in_percent = 10;
 
+  // pass counts of new packets, where 15 or more meets the pass limit at the first resolution to a table
+  int  limit_percent = 20;
+  int  count_low = 0;
+  int  count_high = 14;
+
   localparam int KEYS_FREE = 0;
   localparam int KEYS_POOL = 1;
   localparam int KEYS_FIXED = 2;
@@ -214,7 +219,16 @@
   int  rotation_judged = 0;
   int  rotation_full = 0;
   int  rotation_skipped = 0;
-  int  parser_grant_delay = 0;
+
+  // loss count of the parser head, as far as the ports show it
+  int  losses = 0;
+  bit  losses_known = 1'b0;
+  int  loss_checks = 0;
+  int  ninth_wins = 0;
+  bit  sure_record = 1'b0;
+  bit  sure_requests [longint];
+  longint partition_grants [4][$];
+  longint issue_ready_low_edge = 0;
 
   // edges of single packets in the directed grant-region cases
   bit         edge_record = 1'b0;
@@ -269,7 +283,15 @@
     packet[31:0] = board.new_tag();
     pass.predication_mask = 48'({$urandom(), $urandom()});
     pass.next_table = next;
-    pass.pass_count = 5'($urandom_range(0, 31));
+    if ($urandom_range(0, 99) < limit_percent) begin
+      case ($urandom_range(0, 3))
+        0: pass.pass_count = 5'd15;
+        1: pass.pass_count = 5'd31;
+        default: pass.pass_count = 5'($urandom_range(16, 30));
+      endcase
+    end else begin
+      pass.pass_count = 5'($urandom_range(count_low, count_high));
+    end
     pass.port_group = 2'(group);
     pass.drop = 1'($urandom_range(0, 1));
     pass.tracked = 1'($urandom_range(0, 1));
@@ -277,6 +299,13 @@
     return with_pass_record(packet, pass);
   endfunction
 
+  function automatic packet_t with_count(packet_t packet, logic [4:0] count);
+    pass_record_t pass;
+    pass = pass_record(packet);
+    pass.pass_count = count;
+    return with_pass_record(packet, pass);
+  endfunction
+
   function automatic packet_t generate_packet();
     int group;
     bit valid;
@@ -287,42 +316,91 @@
     return build_packet(group, valid, choose_key(), next);
   endfunction
 
-  // With issue_ready held high a packet issued at edge i was granted at edge i - 2. A partition surely
-  // requests at a grant when one of its packets waits to recirculate from an exit at least two edges
-  // older than the uncontended 7, and the parser when its next packet carries no key, has a credit and
-  // arrived three edges before a lone packet would be granted. Every surely requesting requester between
-  // the last one granted and the next in the order parser, partition 0 to 3 has been passed over.
+  // With issue_ready held high a packet issued at edge i was granted at edge i - 2. A partition surely requests
+  // when three of its packets wait from exits at least two edges older than the uncontended 7 and it was granted at
+  // most twice in the eight edges before, because a partition granted in most cycles can run its buffer empty while
+  // its read port serves the done queue. The head is surely eligible when no other packet in the unit uses its key,
+  // it arrived two edges before a lone packet would be granted, and credits and the cap leave room for packets
+  // granted but not yet issued. A head that may be eligible leaves the loss count unknown until the next parser
+  // grant.
   function automatic void note_grant(longint edge_number, int requester);
-    bit     requesting [5];
-    longint grant_edge;
-    longint parser_edge;
-    bit     new_key_valid;
-    int     new_group;
-    int     in_unit;
-    bit     every;
+    bit         requesting [5];
+    bit         partition_any;
+    bit         head_possible;
+    longint     grant_edge;
+    longint     parser_edge;
+    bit         head_key_valid;
+    logic [9:0] head_key;
+    int         head_group;
+    int         head_id;
+    int         in_unit;
+    bit         every;
     if (requester < 0) return;
-    if (rotation_enable && rotation_last >= 0) begin
-      grant_edge = edge_number - 2;
-      in_unit = 0;
-      for (int p = 0; p < 4; p++) in_unit += board.new_issued[p] - board.departed[p];
-      requesting[0] = board.oldest_new(parser_edge, new_key_valid, new_group) && !new_key_valid
-                      && parser_edge <= grant_edge - parser_grant_delay - 3
-                      && board.new_issued[new_group] - board.departed[new_group] < SLOTS - 4
-                      && in_unit < UNIT_CAP - 4;
-      for (int p = 0; p < 4; p++) begin
-        longint oldest;
-        oldest = board.oldest_recirculation(p);
-        requesting[1 + p] = oldest >= 0 && oldest <= grant_edge - 9;
-      end
-      for (int k = 1; k < 5; k++) begin
-        int passed;
-        passed = (rotation_last + k) % 5;
-        if (passed == requester) break;
-        if (requesting[passed]) begin
-          fail($sformatf("merge grant at edge %0d went to requester %0d after requester %0d, passing over requester %0d",
-                         grant_edge, requester, rotation_last, passed));
+    grant_edge = edge_number - 2;
+    // the issue buffer needs a few edges after issue_ready was low before grants issue two edges later again
+    if (grant_edge <= issue_ready_low_edge + 6) begin
+      losses_known = 1'b0;
+      rotation_last = -1;
+      foreach (partition_grants[p]) partition_grants[p].delete();
+      return;
+    end
+    in_unit = 0;
+    for (int p = 0; p < 4; p++) in_unit += board.new_issued[p] - board.departed[p];
+    head_possible = board.oldest_new(parser_edge, head_key_valid, head_group, head_id, head_key)
+                    && parser_edge <= grant_edge - 1;
+    requesting[0] = head_possible
+                    && parser_edge <= grant_edge - (head_key_valid ? 5 : 4)
+                    && !(head_key_valid && board.key_shared(head_id, head_key))
+                    && board.new_issued[head_group] - board.departed[head_group] < SLOTS - 4
+                    && in_unit < UNIT_CAP - 4;
+    partition_any = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      int recent;
+      recent = 0;
+      foreach (partition_grants[p][n]) begin
+        if (partition_grants[p][n] >= grant_edge - 8) recent++;
+      end
+      requesting[1 + p] = board.recirculations_waiting(p, grant_edge - 9) >= 3 && recent <= 2;
+      partition_any |= requesting[1 + p];
+    end
+    if (sure_record && partition_any) sure_requests[grant_edge] = 1'b1;
+
+    if (requester == 0) begin
+      if (partition_any && losses_known) begin
+        if (losses < 8) begin
+          fail($sformatf("merge grant at edge %0d went to the parser head after %0d losses while a partition requested",
+                         grant_edge, losses));
+        end else begin
+          ninth_wins++;
         end
       end
+      losses = 0;
+      losses_known = 1'b1;
+    end else begin
+      if (requesting[0] && losses_known && losses == 8) begin
+        fail($sformatf("merge grant at edge %0d went to partition %0d over a parser head that had lost eight times",
+                       grant_edge, requester - 1));
+      end
+      // the search among the partitions starts after the last one granted, and at partition 0 after the parser
+      if (rotation_last >= 0) begin
+        for (int k = rotation_last % 4 + 1; k != requester; k = k % 4 + 1) begin
+          if (requesting[k]) begin
+            fail($sformatf("merge grant at edge %0d went to partition %0d after requester %0d, passing over partition %0d",
+                           grant_edge, requester - 1, rotation_last, k - 1));
+          end
+        end
+      end
+      if (requesting[0]) begin
+        if (losses < 8) losses++;
+        loss_checks++;
+      end else if (head_possible) begin
+        losses_known = 1'b0;
+      end
+      partition_grants[requester - 1].push_back(grant_edge);
+      if (partition_grants[requester - 1].size() > 3) void'(partition_grants[requester - 1].pop_front());
+    end
+
+    if (rotation_enable && rotation_last >= 0) begin
       every = 1'b1;
       foreach (requesting[r]) every &= requesting[r];
       rotation_judged++;
@@ -332,6 +410,16 @@
     rotation_last = requester;
   endfunction
 
+  // Only the pass limit releases a packet whose next table is a table
+  function automatic void check_released(packet_t packet);
+    pass_record_t pass;
+    pass = pass_record(packet);
+    if (pass.next_table < 6'd48 && (!pass.drop || pass.tracked || pass.pass_count < 5'd16)) begin
+      fail($sformatf("done packet with next table %0d left with drop %b, tracked %b and pass count %0d",
+                     pass.next_table, pass.drop, pass.tracked, pass.pass_count));
+    end
+  endfunction
+
   // core side, driven at the falling edge and sampled a quarter period before the rising edge
 
   task automatic drive_core();
@@ -379,6 +467,7 @@
 
     exit_transfer = exit_valid && exit_ready;
     issue_transfer = issue_valid && issue_ready;
+    if (!issue_ready) issue_ready_low_edge = edge_number;
     deparser_transfer = deparser_valid && deparser_ready;
     parser_transfer = parser_valid && parser_ready;
 
@@ -403,6 +492,10 @@
       PHASE_RESET_EARLY: begin
         if (edge_number >= reset_fall_edge + 3) begin
           board.core_reset(edge_number);
+          losses = 0;
+          losses_known = 1'b1;
+          rotation_last = -1;
+          foreach (partition_grants[p]) partition_grants[p].delete();
           core_phase = PHASE_RESET;
         end
       end
@@ -486,8 +579,14 @@
       if (core_phase == PHASE_NORMAL || core_phase == PHASE_RESET_EARLY) begin
         array_entry_t entry;
         int new_count;
+        int requester;
         new_count = board.issues_new;
-        note_grant(edge_number, board.requester_of(issue_data[31:0]));
+        requester = board.requester_of(issue_data[31:0]);
+        if (requester > 0 && pass_record(issue_data).pass_count > 5'd15) begin
+          fail($sformatf("packet recirculated with pass count %0d, past the pass limit",
+                         pass_record(issue_data).pass_count));
+        end
+        note_grant(edge_number, requester);
         entry.packet = board.on_issue(edge_number, issue_data);
         entry.ready_edge = edge_number + longint'(array_latency);
         array_pipe.push_back(entry);
@@ -514,6 +613,7 @@
     // deparser
     if (deparser_transfer) begin
       if (core_phase == PHASE_NORMAL || core_phase == PHASE_RESET_EARLY) begin
+        check_released(deparser_data);
         board.on_deparser(edge_number, deparser_data);
         if (edge_record) deparser_edges.push_back(edge_number);
       end else begin
@@ -578,6 +678,7 @@
     int            attempts;
     int            error_answers;
     longint        hold_until;
+    int            drops_at_send;
   } access_t;
 
   typedef struct {
@@ -655,6 +756,9 @@
     end
     if (!access.error && access.kind == KIND_WRITE && access.address[15:12] < 4'd4) begin
       board.descriptor_write_answered(int'(access.address[15:12]), access.address[11:0]);
+      if (access.address[11:0] == PARTITION_STATUS && access.data[1]) begin
+        board.drop_cleared(int'(access.address[15:12]), access.drops_at_send);
+      end
     end
   endfunction
 
@@ -712,6 +816,7 @@
       access.state = ACCESS_SENT;
       access.sent_ignored = record.ignored;
       access.attempts++;
+      if (access.address[15:12] < 4'd4) access.drops_at_send = board.drop_exits[int'(access.address[15:12])];
       accesses[chosen] = access;
       record.valid = 1'b1;
       record.frame = frame_encode(access.kind, 3'd0, 1'b0, 10'h000, access.address, access.data);
@@ -944,6 +1049,7 @@
     access.attempts = 0;
     access.error_answers = 0;
     access.hold_until = 0;
+    access.drops_at_send = 0;
     id = access_next_id;
     access_next_id++;
     accesses[id] = access;
@@ -1193,20 +1299,32 @@
   endtask
 
   task automatic run_latency();
+    logic [4:0] limit_counts [4] = '{5'd13, 5'd14, 5'd15, 5'd31};
+    int drops;
     board.strict_hazard = 1'b1;
     choose_tables(0, 4, 0, 0);
     program_tables(4'hf);
     board.latency_enable = 1'b1;
-    for (int n = 0; n < 16; n++) begin
+
+    // The first 16 packets go round the chain of four tables. The last 8 reach the pass limit after two, one or no
+    // recirculations and are dropped.
+    for (int n = 0; n < 24; n++) begin
       int group;
+      logic [4:0] count;
       group = n % 4;
-      send_packet(build_packet(group, n[2], 10'($urandom_range(0, 1023)), 6'(chain[group][0])));
+      count = (n < 16) ? 5'($urandom_range(0, 12)) : limit_counts[n % 4];
+      send_packet(with_count(build_packet(group, n[2], 10'($urandom_range(0, 1023)), 6'(chain[group][0])), count));
       drain(400, "latency");
     end
     $display("FIGURE recirc_latency_cycles %0d", board.latency_max);
     $display("latency: %0d recirculations, %0d to %0d edges from exit to issue", board.latency_count,
              board.latency_min, board.latency_max);
-    if (board.latency_count != 16 * 3) fail("latency: not every packet recirculated three times");
+    if (board.latency_count != 16 * 3 + 2 * 3) begin
+      fail("latency: recirculations do not match the chain and the pass limit");
+    end
+    drops = 0;
+    for (int p = 0; p < 4; p++) drops += board.drop_released[p];
+    if (drops != 8) fail($sformatf("latency: %0d of 8 packets dropped at the pass limit", drops));
     if (board.latency_max > 10) fail($sformatf("recirculation latency %0d exceeds 10", board.latency_max));
     if (board.latency_min != 9 || board.latency_max != 9) begin
       fail($sformatf("uncontended recirculation took %0d to %0d edges, not 9", board.latency_min, board.latency_max));
@@ -1215,7 +1333,7 @@
     // the final pass of every packet is done and meets no contention on the deparser either
     $display("latency: %0d done packets, %0d to %0d edges from exit to deparser", board.done_latency_count,
              board.done_latency_min, board.done_latency_max);
-    if (board.done_latency_count != 16) fail("latency: not every packet reached the deparser");
+    if (board.done_latency_count != 24) fail("latency: not every packet reached the deparser");
     if (board.done_latency_min != 9 || board.done_latency_max != 9) begin
       fail($sformatf("uncontended done packets took %0d to %0d edges to the deparser, not 9", board.done_latency_min,
                      board.done_latency_max));
@@ -1256,7 +1374,7 @@
     logic [9:0] key;
     longint first_exit;
     key = choose_key();
-    first = build_packet(group, 1'b1, key, 6'(chain[group][0]));
+    first = with_count(build_packet(group, 1'b1, key, 6'(chain[group][0])), 5'd0);
     watch_tag = first[31:0];
     watch_issue_edge = 0;
     watch_key = key;
@@ -1296,7 +1414,7 @@
     longint expected;
     parser_to_final = 0;
     key = choose_key();
-    first = build_packet(group, 1'b1, key, 6'(chain[group][1]));
+    first = with_count(build_packet(group, 1'b1, key, 6'(chain[group][1])), 5'd0);
     watch_key_edges(key);
     watch_tag = first[31:0];
     watch_issue_edge = 0;
@@ -1346,7 +1464,7 @@
     // The first packet has a key, so that its count leaves the queue one entry ahead and R's own count, formed an
     // edge after its entry is written, costs no issue slot.
     for (int n = 0; n < 47; n++) send_packet(build_packet(n % 4, n == 0, ~key, END_OF_CHAIN));
-    last = build_packet(group, 1'b1, key, 6'(chain[group][1]));
+    last = with_count(build_packet(group, 1'b1, key, 6'(chain[group][1])), 5'd0);
     send_packet(last);
     while (new_issue_edges.size() == 0) @(posedge clk);
     wait_cycles(8);
@@ -1578,11 +1696,53 @@
     check_idle_registers("after the configuration run");
   endtask
 
+  // Bit 1 is judged from the exits, unless it was clear and a drop resolved while the read was on its way
+  int status_drop_checks = 0;
+
   task automatic check_status(int partition, bit expected, string what);
-    ring_read_check(register_address(4'(partition), PARTITION_STATUS), {31'h0, expected},
+    logic [31:0]   data;
+    status_state_t state_before;
+    int            drops_before;
+    state_before = board.drop_status[partition];
+    drops_before = board.drop_exits[partition];
+    ring_read(register_address(4'(partition), PARTITION_STATUS), data);
+    if (data[31:2] !== '0 || data[0] !== expected) begin
+      fail($sformatf("%s: status of partition %0d reads %h, expected bit 0 at %b and bits 31:2 clear", what, partition,
+                     data, expected));
+    end
+    if (state_before == STATUS_SET
+        || (state_before == STATUS_CLEAR && board.drop_exits[partition] == drops_before)) begin
+      status_drop_checks++;
+      if (data[1] !== (state_before == STATUS_SET)) begin
+        fail($sformatf("%s: status of partition %0d reads %h, drop bit expected %b", what, partition, data,
+                       state_before == STATUS_SET));
+      end
+    end
+  endtask
+
+  task automatic check_status_bits(int partition, logic [1:0] expected, string what);
+    ring_read_check(register_address(4'(partition), PARTITION_STATUS), {30'h0, expected},
                     $sformatf("%s, status of partition %0d", what, partition));
   endtask
 
+  task automatic clear_status(int partition);
+    ring_write(register_address(4'(partition), PARTITION_STATUS), 32'h3);
+  endtask
+
+  // Every pointer of the table points back to it, so a packet goes round until the pass limit drops it
+  task automatic program_loop(int partition, int table_index);
+    program_descriptor(partition, table_index, descriptor_encode(fixed_descriptor(6'(table_index))));
+  endtask
+
+  function automatic bit drop_bound_in_array(int table_index [4]);
+    foreach (array_pipe[n]) begin
+      pass_record_t pass;
+      pass = pass_record(array_pipe[n].packet);
+      if (pass.pass_count >= 5'd15 && pass.next_table == 6'(table_index[pass.port_group])) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   task automatic core_reset_pulse(int length);
     @(negedge clk);
     #(clock_period_ns / 8.0);
@@ -1594,42 +1754,79 @@
 
   task automatic run_core_reset();
     int id;
+    int loop_tables [4];
     board.strict_hazard = 1'b1;
     error_in_percent = 0;
-    choose_tables(4, 0, 2, 0);
+    choose_tables(4, 1, 2, 0);
     program_tables(4'hf);
+    for (int p = 0; p < 4; p++) begin
+      loop_tables[p] = chain[p][0];
+      program_loop(p, loop_tables[p]);
+    end
+
+    // The random traffic stays below the pass limit, so only the packets sent into the loop tables drop.
+    limit_percent = 0;
+    count_high = 10;
     key_mode = KEYS_FREE;
     start_traffic(100000);
 
     for (int round = 0; round < 2; round++) begin
       int in_array;
+      int status_id;
       descriptor_t replacement;
       int t;
       wait_cycles(500);
 
-      // set every sticky error bit, and stage words 0 to 6 of a descriptor across the reset
-      for (int p = 0; p < 4; p++) send_packet(build_packet(p, 1'b0, 10'h0, 6'(50 + p)));
+      // set both sticky bits everywhere, and stage words 0 to 6 of a descriptor across the reset
+      for (int p = 0; p < 4; p++) begin
+        send_packet(build_packet(p, 1'b0, 10'h0, 6'(50 + p)));
+        send_packet(with_count(build_packet(p, 1'b0, 10'h0, 6'(loop_tables[p])), 5'd15));
+      end
       t = table_list[round][1];
       replacement = table_descriptor(round, t, 1'b1);
       for (int w = 0; w < 7; w++) ring_write(descriptor_address(round, t, w), descriptor_word(replacement, w));
       wait_cycles(100);
-      for (int p = 0; p < 4; p++) check_status(p, 1'b1, "before core reset");
+      for (int p = 0; p < 4; p++) check_status_bits(p, 2'b11, "before core reset");
+
+      // The reset meets packets that the pass limit would drop. None goes to the partition read first after the
+      // reset, whose status must read 0.
+      for (int p = 1; p < 4; p++) begin
+        int group;
+        group = (round + p) % 4;
+        send_packet(with_count(build_packet(group, 1'b0, 10'h0, 6'(loop_tables[group])), 5'd15));
+      end
+      begin
+        int waited;
+        waited = 0;
+        while (!drop_bound_in_array(loop_tables) && waited < 200) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (waited == 200) fail("core reset: no packet bound for the pass limit reached the array model");
+      end
 
       in_array = array_pipe.size();
       if (in_array == 0) fail("core reset: the array model holds no packets");
       fork
         core_reset_pulse(round == 0 ? 30 : 5);
         begin
-          // an access reaching the core during the reset or the clear
+          // accesses reaching the core during the reset or the clear, the status read first
           wait_cycles(2);
+          status_id = ring_submit(KIND_READ, register_address(4'(round), PARTITION_STATUS), 32'h0, 1'b0);
           id = ring_submit(KIND_READ, register_address(TARGET_TOP, TOP_UNIT_COUNT), 32'h0, 1'b0);
         end
       join
       wait_core_ready();
       if (!parser_waiting_at_clear_end) fail("core reset: no parser packet waiting when the clear ended");
       if (last_parser_edge != clear_end_edge) fail("core reset: the parser packet was not taken in the first cycle");
+      ring_wait(status_id);
+      if (accesses[status_id].error_answers == 0) fail("core reset: status read during the reset was never refused");
+      if (accesses[status_id].read_data !== 32'h0) begin
+        fail($sformatf("core reset: first status read of partition %0d after the reset answered %h, expected 0", round,
+                       accesses[status_id].read_data));
+      end
+      accesses.delete(status_id);
       ring_wait(id);
-      if (accesses[id].error_answers == 0) fail("core reset: access during the reset was never refused");
       accesses.delete(id);
       $display("core reset %0d: %0d packets in the array model, %0d exits dropped, clear %0d edges", round,
                in_array, exit_drops, clear_length);
@@ -1674,11 +1871,29 @@
     check_idle_registers("after core resets");
   endtask
 
+  task automatic ring_reset_pulse(int length);
+    @(posedge ring_clk);
+    #(ring_period_ns / 4.0);
+    ring_rst_n = 1'b0;
+    repeat (length) @(posedge ring_clk);
+    #(ring_period_ns / 4.0);
+    ring_rst_n = 1'b1;
+  endtask
+
   task automatic run_ring_reset();
     descriptor_t replacement;
+    int loop_tables [4];
     board.strict_hazard = 1'b1;
-    choose_tables(4, 0, 2, 0);
+    choose_tables(4, 1, 2, 0);
     program_tables(4'hf);
+    for (int p = 0; p < 4; p++) begin
+      loop_tables[p] = chain[p][0];
+      program_loop(p, loop_tables[p]);
+    end
+
+    // The random traffic stays below the pass limit, so only the packets sent into the loop tables set bit 1.
+    limit_percent = 0;
+    count_high = 10;
     key_mode = KEYS_FREE;
     parser_gap_percent = 20;
     start_traffic(100000);
@@ -1686,10 +1901,23 @@
       int p;
       int t;
       int id;
-      int probes [3];
+      int probes [4];
       int ignored_before;
       int served_before;
+      int drops_before;
+      int waited;
       p = round % 4;
+
+      // status bit 1 of the round's partition set by a drop
+      drops_before = board.drop_exits[p];
+      send_packet(with_count(build_packet(p, 1'b0, 10'h0, 6'(loop_tables[p])), 5'd15));
+      waited = 0;
+      while (board.drop_exits[p] == drops_before && waited < 300) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited == 300) fail("ring reset: the packet sent into the loop table was not dropped");
+
       t = table_list[p][round % table_list[p].size()];
       replacement = table_descriptor(p, t, 1'b1);
       for (int w = 0; w < 7; w++) ring_write(descriptor_address(p, t, w), descriptor_word(replacement, w));
@@ -1714,6 +1942,7 @@
       probes[0] = ring_submit(KIND_READ, register_address(TARGET_TOP, TOP_SLOTS), 32'h0, 1'b0);
       probes[1] = ring_submit(KIND_READ, register_address(4'((p + 1) % 4), PARTITION_STATUS), 32'h0, 1'b0);
       probes[2] = ring_submit(KIND_READ, register_address(TARGET_TOP, TOP_SLOTS), 32'h0, 1'b0);
+      probes[3] = ring_submit(KIND_READ, register_address(4'(p), PARTITION_STATUS), 32'h0, 1'b0);
       ignored_before = ring_ignored;
       served_before = ring_served_after_reset;
       #(ring_period_ns / 4.0);
@@ -1731,9 +1960,22 @@
         fail("ring reset: top register 0 read wrong after the reset");
       end
       if (accesses[probes[1]].read_data !== 32'h0) fail("ring reset: partition status read wrong after the reset");
+      if (accesses[probes[3]].read_data !== 32'h2) begin
+        fail($sformatf("ring reset: status of partition %0d read %h after the reset, expected the drop bit alone", p,
+                       accesses[probes[3]].read_data));
+      end
       accesses.delete(id);
       foreach (probes[n]) accesses.delete(probes[n]);
       read_back_descriptor(p, t);
+
+      // A clear of bit 1 cut off by a ring reset is repeated after it and leaves the bit clear
+      id = ring_submit(KIND_WRITE, register_address(4'(p), PARTITION_STATUS), 32'h2, 1'b0);
+      while (accesses[id].state == ACCESS_IDLE) @(posedge ring_clk);
+      repeat (round % 4) @(posedge ring_clk);
+      ring_reset_pulse(5);
+      ring_wait(id);
+      accesses.delete(id);
+      check_status_bits(p, 2'b00, "after a clear cut off by a ring reset");
     end
     generate_remaining = 0;
     parser_gap_percent = 0;
@@ -1833,9 +2075,80 @@
       check_status(p, 1'b0, "after write-one-to-clear");
     end
     group_mode = GROUPS_RANDOM;
+    run_pass_limit();
     check_idle_registers("after the error run");
   endtask
 
+  // The sixteenth pass round a loop table is dropped and sets status bit 1, which is then read and cleared over
+  // the ring. Then every row of the interface's table of pass-limit outcomes, in every partition. The array
+  // rewrites the context, so each row picks its outcome by its entry table, whose pointers are all alike: table 0
+  // of the partition leads to table 1, which ends the chain, table 2 leads to 50 and table 3 loops.
+  task automatic run_pass_limit();
+    int         row_table [8] = '{0, 3, 3, 1, 2, -1, 0, 3};
+    logic [4:0] row_count [8] = '{5'd14, 5'd15, 5'd31, 5'd15, 5'd15, 5'd20, 5'd3, 5'd15};
+    bit         row_drop [8] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
+    bit         row_error [8] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
+    logic [1:0] row_status [8] = '{2'b00, 2'b10, 2'b10, 2'b00, 2'b01, 2'b00, 2'b00, 2'b10};
+    for (int p = 0; p < 4; p++) begin
+      clear_status(p);
+      program_loop(p, table_list[p][3]);
+    end
+
+    // sixteen passes
+    for (int p = 0; p < 4; p++) begin
+      int recirculations;
+      int exits;
+      int drops;
+      recirculations = board.issues_recirculated;
+      exits = board.exits;
+      drops = board.drop_released[p];
+      send_packet(with_count(build_packet(p, 1'b1, choose_key(), 6'(table_list[p][3])), 5'd0));
+      drain(2000, "sixteen passes");
+      if (board.exits - exits != 16 || board.issues_recirculated - recirculations != 15
+          || board.drop_released[p] - drops != 1) begin
+        fail($sformatf("pass limit: a packet entering with pass count 0 made %0d passes, %0d recirculations and %0d drops",
+                       board.exits - exits, board.issues_recirculated - recirculations,
+                       board.drop_released[p] - drops));
+      end
+      for (int q = 0; q < 4; q++) check_status_bits(q, q == p ? 2'b10 : 2'b00, "after sixteen passes");
+
+      // bit 1 is cleared by writing 1 to it and by nothing else
+      ring_write(register_address(4'(p), PARTITION_STATUS), 32'h1);
+      check_status_bits(p, 2'b10, "after writing 1 to bit 0");
+      ring_write(register_address(4'(p), PARTITION_STATUS), 32'hffff_fffd);
+      check_status_bits(p, 2'b10, "after writing 1 to every bit but bit 1");
+      ring_write(register_address(4'(p), PARTITION_STATUS), 32'h2);
+      check_status_bits(p, 2'b00, "after writing 1 to bit 1");
+    end
+
+    // the outcome table
+    for (int p = 0; p < 4; p++) begin
+      program_descriptor(p, table_list[p][0], descriptor_encode(fixed_descriptor(6'(table_list[p][1]))));
+      program_descriptor(p, table_list[p][1], descriptor_encode(fixed_descriptor(END_OF_CHAIN)));
+      program_descriptor(p, table_list[p][2], descriptor_encode(fixed_descriptor(6'd50)));
+      for (int row = 0; row < 8; row++) begin
+        packet_t packet;
+        int drops;
+        drops = board.drop_released[p];
+        packet = build_packet(p, row[0], choose_key(),
+                              row_table[row] < 0 ? END_OF_CHAIN : 6'(table_list[p][row_table[row]]));
+        packet = with_count(packet, row_count[row]);
+        packet[573] = row_drop[row];
+        packet[575] = row_error[row];
+        send_packet(packet);
+        drain(1000, "pass-limit outcome");
+        if (board.drop_released[p] - drops != int'(row_status[row][1])) begin
+          fail($sformatf("pass limit: row %0d of the outcome table in partition %0d dropped %0d packets", row, p,
+                         board.drop_released[p] - drops));
+        end
+        check_status_bits(p, row_status[row], $sformatf("after row %0d of the outcome table", row));
+        if (row_status[row] != 2'b00) clear_status(p);
+      end
+    end
+    $display("pass limit: %0d packets dropped", board.drop_released[0] + board.drop_released[1]
+             + board.drop_released[2] + board.drop_released[3]);
+  endtask
+
   task automatic run_onegroup();
     real rate;
     int group;
@@ -1847,16 +2160,28 @@
     key_mode = KEYS_FREE;
     group_mode = GROUPS_FIXED;
     group_fixed = group;
-    start_traffic(48);
-    wait_generated();
-    wait_cycles(200);
+
+    // Every packet goes round until the pass limit drops it, and the parser keeps the group topped up. Entry counts
+    // of 7 or more let a packet make at most nine passes, so the group stays near what one partition can
+    // recirculate and its credits never hold the parser head back.
+    limit_percent = 0;
+    count_low = 7;
+    start_traffic(100000);
+    wait_cycles(400);
     measure_enable = 1'b1;
     wait_cycles(1000);
     measure_enable = 1'b0;
+    generate_remaining = 0;
+    wait_generated();
     rate = percent(measure_issues, measure_cycles);
     $display("FIGURE onegroup_issue_rate_pct %0.2f", rate);
-    $display("onegroup: group %0d, %0d issues in %0d cycles", group, measure_issues, measure_cycles);
+    $display("onegroup: group %0d, %0d issues in %0d cycles, %0d of them recirculations, %0d packets dropped", group,
+             measure_issues, measure_cycles, measure_issues - measure_new, board.drop_released[group]);
     if (rate < 99.5) fail($sformatf("one port group recirculating sustains %0.2f%%, below 99.5%%", rate));
+    if (measure_issues - measure_new < measure_issues / 2) begin
+      fail("onegroup: fewer than half the issues were recirculations");
+    end
+    if (board.drop_released[group] == 0) fail("onegroup: no packet reached the pass limit");
 
     // end the chains by rewriting every table of the group to end of chain
     foreach (table_list[group][n]) begin
@@ -2014,7 +2339,7 @@
       key_mode = KEYS_FREE;
       key = choose_key();
       previous = board.issues_new;
-      send_packet(build_packet(group, 1'b1, key, 6'(chain[group][0])));
+      send_packet(with_count(build_packet(group, 1'b1, key, 6'(chain[group][0])), 5'd0));
       wait_packet_count(previous + 1);
       wait_cycles(array_latency + n % 6);
       send_packet(build_packet((group + 1) % 4, 1'b1, choose_key(), END_OF_CHAIN));
@@ -2111,29 +2436,140 @@
     end
   endtask
 
+  // A population enters while the array holds its packets back, so that none of it recirculates, or reaches the
+  // pass limit, before the rest is in. The issue bus then stops until the array has returned them all, so that
+  // they wait in their partitions and not in the array, whose queue would otherwise stay as long as it is.
+  localparam int ARRAY_HOLD = 150;
+
+  task automatic fill_wait(int previous, int count);
+    wait_packet_count(previous + count);
+    array_latency = 12;
+    issue_ready_percent = 0;
+    while (array_pipe.size() > 0) @(posedge clk);
+    issue_ready_percent = 100;
+  endtask
+
+  // Issue edge of head H behind packet X of its key, which is done after one pass. X issues at edge ix and exits at
+  // ex, H reaches the parser at edge ph. H is judged from the edge after X's grant, and no earlier than three edges
+  // after ph, when its count has arrived. The exit-key history holds it for the grants registered at ex + 1 to
+  // ex + 6. Every other edge is contended and adds a loss, and H is granted at the first one after eight.
+  function automatic longint hazard_issue_edge(longint ix, longint ex, longint ph, output int losses_before_hold,
+                                               output bit saturated);
+    longint grant_edge;
+    int count;
+    grant_edge = (ix - 1 > ph + 3) ? ix - 1 : ph + 3;
+    count = 0;
+    losses_before_hold = 0;
+    saturated = 1'b1;
+    forever begin
+      if (grant_edge <= ex || grant_edge > ex + 6) begin
+        if (!sure_requests.exists(grant_edge)) saturated = 1'b0;
+        if (count == 8) break;
+        count++;
+        if (grant_edge <= ex) losses_before_hold++;
+      end
+      grant_edge++;
+    end
+    return grant_edge + 2;
+  endfunction
+
+  // Groups 1 to 3 keep a partition requesting at every grant. X carries the head's key through one pass of group
+  // 0 that ends the chain, and the head reaches the parser at a later edge in each case, so that the hold starts
+  // with the head at every loss count from none to nine.
+  task automatic hazard_sweep();
+    int  hold_table;
+    int  previous;
+    int  full_at_hold;
+    int  before_hold;
+    int  partial;
+    hold_table = table_list[0][0];
+    program_descriptor(0, hold_table, descriptor_encode(fixed_descriptor(END_OF_CHAIN)));
+    program_tables(4'b1110);
+    array_latency = ARRAY_HOLD;
+    previous = board.issues_new;
+    for (int n = 0; n < 72; n++) begin
+      int group;
+      group = n % 3 + 1;
+      send_packet(with_count(build_packet(group, 1'b0, 10'h0, 6'(table_list[group][n / 3 % 2])), 5'd0));
+    end
+    fill_wait(previous, 72);
+    wait_cycles(50);
+
+    full_at_hold = 0;
+    before_hold = 0;
+    partial = 0;
+    for (int offset = 1; offset <= 11; offset++) begin
+      packet_t    first;
+      logic [9:0] key;
+      longint     first_issue;
+      longint     expected;
+      int         losses_before_hold;
+      bit         saturated;
+      int         waited;
+      key = choose_key();
+      watch_key_edges(key);
+      parser_edges.delete();
+      new_issue_edges.delete();
+      sure_requests.delete();
+      sure_record = 1'b1;
+      edge_record = 1'b1;
+      first = with_count(build_packet(0, 1'b1, key, 6'(hold_table)), 5'd0);
+      send_packet(first);
+      while (new_issue_edges.size() == 0) @(posedge clk);
+      first_issue = new_issue_edges[0];
+      while (cycle + 1 < first_issue + offset - 1) @(posedge clk);
+      send_packet(build_packet($urandom_range(0, 3), 1'b1, key, END_OF_CHAIN));
+      waited = 0;
+      while (new_issue_edges.size() < 2 && waited < 200) begin
+        @(posedge clk);
+        waited++;
+      end
+      wait_cycles(4);
+      sure_record = 1'b0;
+      edge_record = 1'b0;
+      key_edges_enable = 1'b0;
+      if (new_issue_edges.size() != 2 || parser_edges.size() != 2 || key_first_exit < 0) begin
+        fail($sformatf("arbitration: hazard case %0d lost track of its packets", offset));
+        continue;
+      end
+      expected = hazard_issue_edge(first_issue, key_first_exit, parser_edges[1], losses_before_hold, saturated);
+      if (!saturated) begin
+        fail($sformatf("arbitration: hazard case %0d met a grant without a surely requesting partition", offset));
+      end
+      if (new_issue_edges[1] != expected) begin
+        fail($sformatf("arbitration: head taken at %0d behind a same-key exit at %0d, %0d losses before the hold, issued at %0d, expected %0d",
+                       parser_edges[1], key_first_exit, losses_before_hold, new_issue_edges[1], expected));
+      end
+      if (expected - 2 <= key_first_exit) before_hold++;
+      else if (losses_before_hold == 8) full_at_hold++;
+      else partial++;
+    end
+    $display("arbitration: hazard on the head, %0d cases granted before the hold, %0d held with eight losses, %0d held with fewer",
+             before_hold, full_at_hold, partial);
+    if (before_hold == 0 || full_at_hold == 0 || partial == 0) begin
+      fail("arbitration: the hazard cases did not cover the hold before, at and after the eighth loss");
+    end
+    for (int p = 1; p < 4; p++) end_chains(p);
+    drain(4000, "hazard on the head");
+  endtask
+
   task automatic run_arbitration();
-    int parser_to_issue;
     int previous;
+    int wins_before;
     board.strict_hazard = 1'b1;
     acyclic = 1'b0;
     choose_tables(2, 0, 0, 0);
     program_tables(4'hf);
     key_mode = KEYS_FREE;
 
-    // parser to issue delay of a lone packet
-    send_packet(build_packet(0, 1'b0, 10'h0, END_OF_CHAIN));
-    wait_packet_count(board.issues_new + 1);
-    parser_to_issue = int'(last_issue_edge - last_parser_edge);
-    parser_grant_delay = parser_to_issue - 2;
-    drain(400, "calibration");
-
-    // Every requester saturated: sixteen packets circulate in each group while new packets, done
-    // after one pass, keep the parser busy.
+    // Every requester saturated: 24 packets circulate in each group while new packets, done after one pass, keep
+    // the parser busy. The head loses eight times and wins its ninth contention.
+    array_latency = ARRAY_HOLD;
     previous = board.issues_new;
-    for (int n = 0; n < 64; n++) begin
-      send_packet(build_packet(n % 4, n[2], choose_key(), 6'(table_list[n % 4][n / 4 % 2])));
+    for (int n = 0; n < 96; n++) begin
+      send_packet(with_count(build_packet(n % 4, n[2], choose_key(), 6'(table_list[n % 4][n / 4 % 2])), 5'd0));
     end
-    wait_packet_count(previous + 64);
+    fill_wait(previous, 96);
     for (int p = 0; p < 4; p++) begin
       entry_choices[p].delete();
       entry_choices[p].push_back(END_OF_CHAIN);
@@ -2141,32 +2577,37 @@
     key_valid_percent = 0;
     group_mode = GROUPS_ROUND;
     start_traffic(100000);
-    wait_cycles(100);
+    wait_cycles(200);
+    wins_before = ninth_wins;
     rotation_enable = 1'b1;
     wait_cycles(1000);
     rotation_enable = 1'b0;
     generate_remaining = 0;
     wait_generated();
-    $display("arbitration: %0d merge grants judged, %0d with all five requesters waiting", rotation_judged,
-             rotation_full);
+    $display("arbitration: %0d merge grants judged, %0d with all five requesters waiting, %0d heads granted at their ninth contention",
+             rotation_judged, rotation_full, ninth_wins - wins_before);
     if (rotation_full < 800) fail($sformatf("arbitration: only %0d grants met five waiting requesters", rotation_full));
+    if (ninth_wins - wins_before < 90) begin
+      fail($sformatf("arbitration: only %0d heads were seen winning their ninth contention", ninth_wins - wins_before));
+    end
     for (int p = 0; p < 4; p++) end_chains(p);
     drain(4000, "five requesters");
 
     // Partition 1 idle while the others stay saturated, so that the search after a grant to partition 0
     // must pass over an empty requester to partition 2.
     program_tables(4'b1101);
+    array_latency = ARRAY_HOLD;
     previous = board.issues_new;
-    for (int n = 0; n < 48; n++) begin
+    for (int n = 0; n < 72; n++) begin
       int group;
       group = (n % 3 == 0) ? 0 : n % 3 + 1;
-      send_packet(build_packet(group, n[2], choose_key(), 6'(table_list[group][n / 3 % 2])));
+      send_packet(with_count(build_packet(group, n[2], choose_key(), 6'(table_list[group][n / 3 % 2])), 5'd0));
     end
-    wait_packet_count(previous + 48);
+    fill_wait(previous, 72);
     group_mode = GROUPS_FIXED;
     group_fixed = 0;
     start_traffic(100000);
-    wait_cycles(100);
+    wait_cycles(200);
     rotation_enable = 1'b1;
     wait_cycles(1000);
     rotation_enable = 1'b0;
@@ -2187,11 +2628,12 @@
       foreach (table_list[g][n]) begin
         program_descriptor(g, table_list[g][n], table_descriptor(g, table_list[g][n], 1'b1));
       end
+      array_latency = ARRAY_HOLD;
       previous = board.issues_new;
       for (int n = 0; n < 40; n++) begin
-        send_packet(build_packet(g, n[0], choose_key(), 6'(table_list[g][n % 2])));
+        send_packet(with_count(build_packet(g, n[0], choose_key(), 6'(table_list[g][n % 2])), 5'd0));
       end
-      wait_packet_count(previous + 40);
+      fill_wait(previous, 40);
       wait_cycles(100);
       checked = board.done_bound_checked;
       board.done_bound_group = g;
@@ -2211,6 +2653,7 @@
       drain(3000, "done packets against recirculation");
     end
     $display("arbitration: done packets left at most %0d edges after their exits", board.done_bound_worst);
+    hazard_sweep();
     check_idle_registers("after the arbitration run");
   endtask
 
@@ -2241,7 +2684,7 @@
 
   // Exits that each packet of an n-pass chain load makes
   function automatic int chain_exits(int passes);
-    return passes;
+    return (passes < PASS_LIMIT) ? passes : PASS_LIMIT;
   endfunction
 
   task automatic keep_parser_busy(int group, int passes);
@@ -2269,6 +2712,10 @@
     $display("FIGURE cycles %0d", cycle);
     $display("run %s: %0d new packets, %0d recirculations, %0d done, %0d ring accesses", test_name,
              board.issues_new, board.issues_recirculated, board.done_packets, access_next_id - 1);
+    $display("run %s: %0d losses counted, %0d heads granted at their ninth contention, %0d drops, %0d drop bits judged",
+             test_name, loss_checks, ninth_wins,
+             board.drop_released[0] + board.drop_released[1] + board.drop_released[2] + board.drop_released[3],
+             status_drop_checks);
     if (failures() == 0) begin
       $display("BENCH PASS");
     end else begin
