// Packet scoreboard of the top-level testbench
package ntr_top_scoreboard_pkg;

  import ntr_ref_pkg::*;

  typedef enum {
    EXPECT_NEW,
    EXPECT_EXIT
  } expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    int           packet_id;
    int           group;
    int           candidates;
    packet_t      candidate [2];
    outcome_t     candidate_outcome [2];
    bit           candidate_error [2];
    int           candidate_source [2];
    longint       order_number;
    longint       exit_edge;
    int           table_index;
  } expect_t;

  typedef struct {
    bit         key_valid;
    logic [9:0] key;
    longint     parser_edge;
    longint     first_recirculation;
    int         passes;
  } packet_state_t;

  typedef struct {
    int     packet_id;
    longint issue_edge;
    longint parser_edge;
  } new_issue_t;

  class scoreboard;
    int slots;
    int failures;
    bit strict_hazard;
    longint now;

    descriptor_store store [4];
    bit          window_open [4][64];
    descriptor_t window_old [4][64];
    longint      window_last_old [4][64];
    longint      window_first_new [4][64];
    int          window_ambiguous;
    int          window_saw_old;
    int          window_saw_new;

    expect_t       expectations [int unsigned];
    int            in_array [int unsigned];
    packet_state_t packets [int];
    new_issue_t    key_issues [int][$];
    int unsigned   next_tag;
    int            next_packet_id;

    longint parser_sequence;
    longint last_new_sequence;
    longint exit_sequence [4];
    longint last_recirculation_sequence [4];
    longint last_done_sequence [4];

    int new_issued [4];
    int departed [4];
    int max_in_unit [4];
    int max_total_in_unit;

    int     error_released [4];
    int     latency_count;
    longint latency_min;
    longint latency_max;
    longint latency_sum;
    bit     latency_enable;
    int     done_latency_count;
    longint done_latency_min;
    longint done_latency_max;

    // done packets of one group while its recirculation stream holds the read port
    bit     done_bound_enable;
    int     done_bound_group;
    int     done_bound_checked;
    longint done_bound_last;
    longint done_bound_worst;

    int issues_new;
    int issues_recirculated;
    int done_packets;
    int exits;
    int outcome_count [4];

    function new(int slot_count);
      slots = slot_count;
      failures = 0;
      strict_hazard = 1'b0;
      next_tag = 32'h0000_1000;
      next_packet_id = 1;
      parser_sequence = 0;
      last_new_sequence = -1;
      window_ambiguous = 0;
      window_saw_old = 0;
      window_saw_new = 0;
      for (int p = 0; p < 4; p++) begin
        store[p] = new();
        exit_sequence[p] = 0;
        last_recirculation_sequence[p] = -1;
        last_done_sequence[p] = -1;
        new_issued[p] = 0;
        departed[p] = 0;
        max_in_unit[p] = 0;
        error_released[p] = 0;
        outcome_count[p] = 0;
        for (int t = 0; t < 64; t++) begin
          window_open[p][t] = 1'b0;
        end
      end
      max_total_in_unit = 0;
      latency_count = 0;
      latency_min = 1000000;
      latency_max = 0;
      latency_sum = 0;
      latency_enable = 1'b0;
      done_latency_count = 0;
      done_latency_min = 1000000;
      done_latency_max = 0;
      done_bound_enable = 1'b0;
      done_bound_group = 0;
      done_bound_checked = 0;
      done_bound_last = 0;
      done_bound_worst = 0;
      issues_new = 0;
      issues_recirculated = 0;
      done_packets = 0;
      exits = 0;
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL edge %0d: %s", now, message);
    endfunction

    function int unsigned new_tag();
      next_tag++;
      return next_tag;
    endfunction

    function string describe_difference(packet_t expected, packet_t actual);
      string text;
      pass_record_t want;
      pass_record_t got;
      text = "";
      want = pass_record(expected);
      got = pass_record(actual);
      if (expected[510:0] !== actual[510:0]) begin
        text = {text, " context"};
      end
      if (expected[511] !== actual[511]) text = {text, " key_valid"};
      if (want.predication_mask !== got.predication_mask) begin
        text = {text, $sformatf(" mask(%h/%h)", want.predication_mask, got.predication_mask)};
      end
      if (want.next_table !== got.next_table) begin
        text = {text, $sformatf(" next(%0d/%0d)", want.next_table, got.next_table)};
      end
      if (want.pass_count !== got.pass_count) begin
        text = {text, $sformatf(" count(%0d/%0d)", want.pass_count, got.pass_count)};
      end
      if (want.port_group !== got.port_group) text = {text, " group"};
      if (want.drop !== got.drop) text = {text, " drop"};
      if (want.tracked !== got.tracked) begin
        text = {text, $sformatf(" tracked(%b/%b)", want.tracked, got.tracked)};
      end
      if (want.error !== got.error) text = {text, $sformatf(" error(%b/%b)", want.error, got.error)};
      return text;
    endfunction

    // descriptor writes as the ring master sends and completes them

    function void descriptor_write_sent(int partition, logic [11:0] address, logic [31:0] data);
      int table_index;
      descriptor_t previous;
      if (address >= 12'h200) begin
        return;
      end
      table_index = int'(address[8:3]);
      previous = store[partition].entry[table_index];
      if (address[2:0] == 3'd7 && !window_open[partition][table_index]) begin
        window_open[partition][table_index] = 1'b1;
        window_old[partition][table_index] = previous;
        window_last_old[partition][table_index] = -1;
        window_first_new[partition][table_index] = 64'h7fff_ffff_ffff_ffff;
      end
      void'(store[partition].write(address, data));
    endfunction

    function void descriptor_write_answered(int partition, logic [11:0] address);
      if (address < 12'h200 && address[2:0] == 3'd7) begin
        window_open[partition][int'(address[8:3])] = 1'b0;
      end
    endfunction

    function bit any_window_open();
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 64; t++) begin
          if (window_open[p][t]) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // packets entering from the parser

    function void on_parser(longint edge_number, packet_t packet);
      expect_t entry;
      packet_state_t state;
      int unsigned tag;
      now = edge_number;
      tag = packet[31:0];
      if (expectations.exists(tag) || in_array.exists(tag)) begin
        fail($sformatf("parser packet reuses tag %h", tag));
        return;
      end
      state.key_valid = key_valid(packet);
      state.key = hazard_key(packet);
      state.parser_edge = edge_number;
      state.first_recirculation = -1;
      state.passes = 0;
      packets[next_packet_id] = state;
      entry.kind = EXPECT_NEW;
      entry.packet_id = next_packet_id;
      entry.group = int'(port_group(packet));
      entry.candidates = 1;
      entry.candidate[0] = new_packet_issued(packet);
      entry.candidate_outcome[0] = RECIRCULATE;
      entry.candidate_error[0] = 1'b0;
      entry.candidate_source[0] = -1;
      entry.order_number = parser_sequence;
      entry.exit_edge = -1;
      entry.table_index = -1;
      expectations[tag] = entry;
      parser_sequence++;
      next_packet_id++;
    endfunction

    function void check_in_unit(int group);
      int in_unit;
      int total;
      in_unit = new_issued[group] - departed[group];
      if (in_unit > max_in_unit[group]) max_in_unit[group] = in_unit;
      // three done packets may sit in the deparser buffer with their credits returned
      if (in_unit > slots + 3) begin
        fail($sformatf("group %0d has %0d packets in the unit, more than SLOTS plus the deparser buffer",
                       group, in_unit));
      end
      total = 0;
      for (int p = 0; p < 4; p++) begin
        total += new_issued[p] - departed[p];
      end
      if (total > max_total_in_unit) max_total_in_unit = total;
      if (total > 255 + 3) begin
        fail($sformatf("%0d packets in the unit, more than the cap plus the deparser buffer", total));
      end
    endfunction

    // Packet leaves on the issue bus; returns it as the array will present it at exit
    function packet_t on_issue(longint edge_number, packet_t packet);
      int unsigned tag;
      int unsigned array_tag;
      expect_t entry;
      int chosen;
      packet_t rewritten;
      int id;
      now = edge_number;
      tag = packet[31:0];
      if (!expectations.exists(tag)) begin
        fail($sformatf("issue of an unexpected or repeated packet, tag %h", tag));
        return packet;
      end
      entry = expectations[tag];
      id = entry.packet_id;
      chosen = -1;
      for (int c = 0; c < entry.candidates; c++) begin
        if (entry.candidate_outcome[c] == RECIRCULATE && entry.candidate[c] === packet) begin
          chosen = c;
        end
      end
      if (chosen < 0) begin
        if (entry.kind == EXPECT_NEW) begin
          fail($sformatf("new packet %0d issued changed:%s", id,
                         describe_difference(entry.candidate[0], packet)));
        end else if (entry.candidate_outcome[0] == DONE
                     && (entry.candidates == 1 || entry.candidate_outcome[1] == DONE)) begin
          fail($sformatf("packet %0d recirculated but should be done (exit edge %0d, next %0d)",
                         id, entry.exit_edge, entry.candidate[0][565:560]));
        end else begin
          fail($sformatf("packet %0d recirculated with the wrong record (exit edge %0d):%s", id,
                         entry.exit_edge,
                         describe_difference(entry.candidate[entry.candidate_outcome[0] == RECIRCULATE ? 0 : 1],
                                             packet)));
        end
        expectations.delete(tag);
        return packet;
      end
      expectations.delete(tag);

      if (entry.kind == EXPECT_NEW) begin
        issues_new++;
        if (entry.order_number <= last_new_sequence) begin
          fail($sformatf("new packet %0d issued out of parser order", id));
        end
        last_new_sequence = entry.order_number;
        new_issued[entry.group]++;
        check_in_unit(entry.group);
        if (packets[id].key_valid) begin
          new_issue_t record;
          record.packet_id = id;
          record.issue_edge = edge_number;
          record.parser_edge = packets[id].parser_edge;
          key_issues[int'(packets[id].key)].push_back(record);
        end
      end else begin
        issues_recirculated++;
        if (entry.order_number <= last_recirculation_sequence[entry.group]) begin
          fail($sformatf("recirculation of group %0d out of exit order (packet %0d)", entry.group, id));
        end
        last_recirculation_sequence[entry.group] = entry.order_number;
        note_window(entry, chosen);
        if (packets[id].first_recirculation < 0) begin
          packets[id].first_recirculation = entry.exit_edge;
        end
        if (latency_enable) begin
          longint latency;
          latency = edge_number - entry.exit_edge;
          latency_count++;
          latency_sum += latency;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end

      // the array keeps key valid, key and pass record and rewrites the rest
      array_tag = new_tag();
      rewritten = {64'h0, random_context()};
      rewritten[575:512] = packet[575:512];
      rewritten[511] = packet[511];
      rewritten[509:500] = packet[509:500];
      rewritten[31:0] = array_tag;
      in_array[array_tag] = id;
      return rewritten;
    endfunction

    function void note_window(expect_t entry, int chosen);
      int p;
      int t;
      if (entry.candidates < 2) return;
      p = entry.group;
      t = entry.table_index;
      if (entry.candidate_source[chosen] == 0) begin
        window_saw_old++;
        if (entry.exit_edge > window_last_old[p][t]) window_last_old[p][t] = entry.exit_edge;
      end else begin
        window_saw_new++;
        if (entry.exit_edge < window_first_new[p][t]) window_first_new[p][t] = entry.exit_edge;
      end
      if (window_last_old[p][t] > window_first_new[p][t]) begin
        fail($sformatf("partition %0d table %0d: exit at edge %0d saw the old descriptor after one at %0d saw the new",
                       p, t, window_last_old[p][t], window_first_new[p][t]));
      end
    endfunction

    // Exit record accepted by the top
    function void on_exit(longint edge_number, packet_t packet);
      int unsigned tag;
      int id;
      int p;
      int t;
      expect_t entry;
      resolution_t first;
      resolution_t second;
      now = edge_number;
      tag = packet[31:0];
      if (!in_array.exists(tag)) begin
        fail($sformatf("bench: exit of unknown tag %h", tag));
        return;
      end
      id = in_array[tag];
      in_array.delete(tag);
      exits++;
      packets[id].passes++;
      p = int'(port_group(packet));
      t = int'(next_table(packet));
      entry.kind = EXPECT_EXIT;
      entry.packet_id = id;
      entry.group = p;
      entry.order_number = exit_sequence[p];
      exit_sequence[p]++;
      entry.exit_edge = edge_number;
      entry.table_index = t;
      first = resolve(packet, store[p].entry[t < 64 ? t : 0]);
      entry.candidates = 1;
      entry.candidate[0] = first.packet;
      entry.candidate_outcome[0] = first.outcome;
      entry.candidate_error[0] = first.error_set;
      entry.candidate_source[0] = 1;
      if (t < 48 && window_open[p][t]) begin
        second = resolve(packet, window_old[p][t]);
        if (second.packet !== first.packet) begin
          entry.candidates = 2;
          entry.candidate[1] = second.packet;
          entry.candidate_outcome[1] = second.outcome;
          entry.candidate_error[1] = second.error_set;
          entry.candidate_source[1] = 0;
          window_ambiguous++;
        end
      end
      outcome_count[first.outcome == DONE ? (first.error_set ? 2 : 1) : 0]++;
      expectations[tag] = entry;
    endfunction

    // Packet released to the deparser
    function void on_deparser(longint edge_number, packet_t packet);
      int unsigned tag;
      expect_t entry;
      int chosen;
      int id;
      now = edge_number;
      tag = packet[31:0];
      if (!expectations.exists(tag)) begin
        fail($sformatf("deparser packet unexpected or repeated, tag %h", tag));
        return;
      end
      entry = expectations[tag];
      id = entry.packet_id;
      expectations.delete(tag);
      if (entry.kind != EXPECT_EXIT) begin
        fail($sformatf("new packet %0d reached the deparser without passing the array", id));
        return;
      end
      chosen = -1;
      for (int c = 0; c < entry.candidates; c++) begin
        if (entry.candidate_outcome[c] == DONE && entry.candidate[c] === packet) begin
          chosen = c;
        end
      end
      if (chosen < 0) begin
        if (entry.candidate_outcome[0] == RECIRCULATE
            && (entry.candidates == 1 || entry.candidate_outcome[1] == RECIRCULATE)) begin
          fail($sformatf("packet %0d done but should recirculate (exit edge %0d)", id, entry.exit_edge));
        end else begin
          fail($sformatf("packet %0d done with the wrong record (exit edge %0d):%s", id, entry.exit_edge,
                         describe_difference(entry.candidate[entry.candidate_outcome[0] == DONE ? 0 : 1],
                                             packet)));
        end
        return;
      end
      if (entry.order_number <= last_done_sequence[entry.group]) begin
        fail($sformatf("done packet of group %0d out of exit order (packet %0d)", entry.group, id));
      end
      last_done_sequence[entry.group] = entry.order_number;
      note_window(entry, chosen);
      if (latency_enable) begin
        longint latency;
        latency = edge_number - entry.exit_edge;
        done_latency_count++;
        if (latency < done_latency_min) done_latency_min = latency;
        if (latency > done_latency_max) done_latency_max = latency;
      end
      check_done_bound(edge_number, entry);
      if (entry.candidate_error[chosen]) error_released[entry.group]++;
      departed[entry.group]++;
      done_packets++;
      check_hazard(id, entry.exit_edge);
      packets.delete(id);
    endfunction

    // A done read waits for at most fifteen recirculation reads, so with the deparser free a done packet
    // leaves by edge 24 after its exit (9 uncontended plus 15), or 16 edges after the one before it in its group.
    function void check_done_bound(longint edge_number, expect_t entry);
      longint bound;
      if (!done_bound_enable || entry.group != done_bound_group) return;
      bound = entry.exit_edge + 24;
      if (done_bound_last + 16 > bound) bound = done_bound_last + 16;
      if (edge_number - entry.exit_edge > done_bound_worst) done_bound_worst = edge_number - entry.exit_edge;
      if (edge_number > bound) begin
        fail($sformatf("done packet %0d of group %0d left %0d edges after its exit, %0d edges past the read-port bound",
                       entry.packet_id, entry.group, edge_number - entry.exit_edge, edge_number - bound));
      end
      done_bound_last = edge_number;
      done_bound_checked++;
    endfunction

    // A new packet with the same key must not be issued from three edges after the
    // first recirculating exit of a packet through the edge of its final exit.
    function void check_hazard(int id, longint final_edge);
      longint first;
      int key;
      first = packets[id].first_recirculation;
      if (first < 0 || !packets[id].key_valid) return;
      key = int'(packets[id].key);
      if (!key_issues.exists(key)) return;
      for (int n = 0; n < key_issues[key].size(); n++) begin
        new_issue_t record;
        bit violation;
        record = key_issues[key][n];
        if (record.packet_id == id) continue;
        if (strict_hazard) begin
          violation = (first <= record.issue_edge - 3) && (record.issue_edge <= final_edge);
        end else begin
          violation = (first <= record.parser_edge) && (record.issue_edge <= final_edge);
        end
        if (violation) begin
          fail($sformatf("hazard: new packet %0d with key %h issued at edge %0d while packet %0d held it (exit %0d to %0d)",
                         record.packet_id, key, record.issue_edge, id, first, final_edge));
        end
      end
    endfunction

    // Core reset: every packet in the unit is discarded
    function void core_reset(longint edge_number);
      int ids [$];
      now = edge_number;
      foreach (packets[id]) begin
        check_hazard(id, edge_number);
      end
      expectations.delete();
      in_array.delete();
      packets.delete();
      key_issues.delete();
      for (int p = 0; p < 4; p++) begin
        new_issued[p] = 0;
        departed[p] = 0;
        last_recirculation_sequence[p] = exit_sequence[p] - 1;
        last_done_sequence[p] = exit_sequence[p] - 1;
      end
      last_new_sequence = parser_sequence - 1;
    endfunction

    // merge requester of a packet about to issue: 0 the parser, 1 to 4 partitions 0 to 3, -1 unknown
    function int requester_of(int unsigned tag);
      if (!expectations.exists(tag)) return -1;
      if (expectations[tag].kind == EXPECT_NEW) return 0;
      return 1 + expectations[tag].group;
    endfunction

    // earliest exit edge of the group's packets still waiting to recirculate, or -1
    function longint oldest_recirculation(int group);
      longint oldest;
      oldest = -1;
      foreach (expectations[tag]) begin
        expect_t entry;
        entry = expectations[tag];
        if (entry.kind == EXPECT_EXIT && entry.group == group && entry.candidate_outcome[0] == RECIRCULATE
            && (entry.candidates == 1 || entry.candidate_outcome[1] == RECIRCULATE)) begin
          if (oldest < 0 || entry.exit_edge < oldest) oldest = entry.exit_edge;
        end
      end
      return oldest;
    endfunction

    // the new packet next in parser order, if any
    function bit oldest_new(output longint parser_edge, output bit valid, output int group);
      longint order;
      int id;
      order = -1;
      id = -1;
      group = 0;
      foreach (expectations[tag]) begin
        if (expectations[tag].kind == EXPECT_NEW && (order < 0 || expectations[tag].order_number < order)) begin
          order = expectations[tag].order_number;
          id = expectations[tag].packet_id;
          group = expectations[tag].group;
        end
      end
      if (id < 0) return 1'b0;
      parser_edge = packets[id].parser_edge;
      valid = packets[id].key_valid;
      return 1'b1;
    endfunction

    function int outstanding();
      return expectations.num() + in_array.num();
    endfunction

    function bit key_live(logic [9:0] key);
      foreach (packets[id]) begin
        if (packets[id].key_valid && packets[id].key == key) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void report_outstanding();
      int shown;
      shown = 0;
      foreach (expectations[tag]) begin
        if (shown < 8) begin
          $display("  outstanding: packet %0d tag %h kind %s group %0d exit edge %0d", expectations[tag].packet_id,
                   tag, expectations[tag].kind.name(), expectations[tag].group, expectations[tag].exit_edge);
        end
        shown++;
      end
    endfunction
  endclass

endpackage
