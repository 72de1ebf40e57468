// Reference model of packet resolution, descriptors and ring frames
package ntr_ref_pkg;

  typedef logic [575:0] packet_t;
  typedef logic [511:0] context_t;
  typedef logic [255:0] descriptor_t;
  typedef logic [63:0]  frame_t;

  typedef struct packed {
    logic        error;
    logic        tracked;
    logic        drop;
    logic [1:0]  port_group;
    logic [4:0]  pass_count;
    logic [5:0]  next_table;
    logic [47:0] predication_mask;
  } pass_record_t;

  typedef struct packed {
    logic        enable;
    logic [4:0]  lane;
    logic [1:0]  compare;
    logic [15:0] operand;
    logic [15:0] mask;
  } gateway_t;

  typedef struct {
    gateway_t    gateway [4];
    logic [5:0]  pointer [4];
    logic [5:0]  default_pointer;
    logic [47:0] enable_mask;
    logic [17:0] reserved;
  } descriptor_fields_t;

  typedef enum logic {
    RECIRCULATE = 1'b0,
    DONE        = 1'b1
  } outcome_t;

  typedef struct {
    outcome_t    outcome;
    packet_t     packet;
    logic        update_valid;
    logic        update_increment;
    logic [9:0]  update_key;
    logic        error_set;
    logic        reads_descriptor;
    int          selected;
  } resolution_t;

  localparam logic [5:0] END_OF_CHAIN = 6'd63;
  localparam int TABLES = 48;

  localparam logic [1:0] COMPARE_EQUAL = 2'd0;
  localparam logic [1:0] COMPARE_NOT_EQUAL = 2'd1;
  localparam logic [1:0] COMPARE_LESS = 2'd2;
  localparam logic [1:0] COMPARE_GREATER_EQUAL = 2'd3;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_ANSWER = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [3:0] TARGET_TOP = 4'd4;
  localparam logic [11:0] PARTITION_STATUS = 12'h200;
  localparam logic [11:0] PARTITION_FREE_SLOTS = 12'h201;
  localparam logic [11:0] TOP_SLOTS = 12'h000;
  localparam logic [11:0] TOP_EXIT_DROPS = 12'h001;
  localparam logic [11:0] TOP_UNIT_COUNT = 12'h002;
  localparam logic [11:0] TOP_CREDITS = 12'h003;

  // packet fields

  function automatic context_t packet_context(packet_t packet);
    return packet[511:0];
  endfunction

  function automatic pass_record_t pass_record(packet_t packet);
    return pass_record_t'(packet[575:512]);
  endfunction

  function automatic packet_t with_pass_record(packet_t packet, pass_record_t pass);
    packet_t result;
    result = packet;
    result[575:512] = pass;
    return result;
  endfunction

  function automatic logic key_valid(packet_t packet);
    return packet[511];
  endfunction

  function automatic logic [9:0] hazard_key(packet_t packet);
    return packet[509:500];
  endfunction

  function automatic logic [3:0] stateful_table(packet_t packet);
    return packet[509:506];
  endfunction

  function automatic logic [5:0] flow_bucket(packet_t packet);
    return packet[505:500];
  endfunction

  function automatic logic [5:0] next_table(packet_t packet);
    return packet[565:560];
  endfunction

  function automatic logic [1:0] port_group(packet_t packet);
    return packet[572:571];
  endfunction

  function automatic logic tracked(packet_t packet);
    return packet[574];
  endfunction

  function automatic logic [15:0] lane(packet_t packet, int index);
    return packet[16 * index +: 16];
  endfunction

  function automatic packet_t with_lane(packet_t packet, int index, logic [15:0] value);
    packet_t result;
    result = packet;
    result[16 * index +: 16] = value;
    return result;
  endfunction

  function automatic packet_t with_key(packet_t packet, logic valid, logic [9:0] key);
    packet_t result;
    result = packet;
    result[511] = valid;
    result[509:500] = key;
    return result;
  endfunction

  // Bits that the array must carry unchanged: key valid, hazard key, pass record
  function automatic packet_t array_preserved(packet_t packet);
    packet_t result;
    result = '0;
    result[575:512] = packet[575:512];
    result[511] = packet[511];
    result[509:500] = packet[509:500];
    return result;
  endfunction

  // The top clears the tracked bit of a new packet and passes the rest
  function automatic packet_t new_packet_issued(packet_t packet);
    packet_t result;
    result = packet;
    result[574] = 1'b0;
    return result;
  endfunction

  // predication mask bits from table first upwards
  function automatic logic [47:0] tables_from(logic [5:0] first);
    logic [47:0] result;
    for (int t = 0; t < TABLES; t++) begin
      result[t] = (t >= first);
    end
    return result;
  endfunction

  function automatic logic [4:0] pass_count_next(logic [4:0] count);
    return (count == 5'd31) ? 5'd31 : count + 5'd1;
  endfunction

  // descriptor fields

  function automatic descriptor_t descriptor_encode(descriptor_fields_t fields);
    descriptor_t word;
    word = '0;
    for (int g = 0; g < 4; g++) begin
      word[40 * g + 39] = fields.gateway[g].enable;
      word[40 * g + 34 +: 5] = fields.gateway[g].lane;
      word[40 * g + 32 +: 2] = fields.gateway[g].compare;
      word[40 * g + 16 +: 16] = fields.gateway[g].operand;
      word[40 * g +: 16] = fields.gateway[g].mask;
      word[160 + 6 * g +: 6] = fields.pointer[g];
    end
    word[189:184] = fields.default_pointer;
    word[237:190] = fields.enable_mask;
    word[255:238] = fields.reserved;
    return word;
  endfunction

  function automatic descriptor_fields_t descriptor_decode(descriptor_t word);
    descriptor_fields_t fields;
    for (int g = 0; g < 4; g++) begin
      fields.gateway[g].enable = word[40 * g + 39];
      fields.gateway[g].lane = word[40 * g + 34 +: 5];
      fields.gateway[g].compare = word[40 * g + 32 +: 2];
      fields.gateway[g].operand = word[40 * g + 16 +: 16];
      fields.gateway[g].mask = word[40 * g +: 16];
      fields.pointer[g] = word[160 + 6 * g +: 6];
    end
    fields.default_pointer = word[189:184];
    fields.enable_mask = word[237:190];
    fields.reserved = word[255:238];
    return fields;
  endfunction

  function automatic logic [31:0] descriptor_word(descriptor_t descriptor, int index);
    return descriptor[32 * index +: 32];
  endfunction

  // resolution

  function automatic logic gateway_true(gateway_t gateway, packet_t packet);
    logic [15:0] field;
    logic [15:0] operand;
    logic holds;
    field = lane(packet, int'(gateway.lane)) & gateway.mask;
    operand = gateway.operand & gateway.mask;
    case (gateway.compare)
      COMPARE_EQUAL:     holds = (field == operand);
      COMPARE_NOT_EQUAL: holds = (field != operand);
      COMPARE_LESS:      holds = (field < operand);
      default:           holds = (field >= operand);
    endcase
    return gateway.enable && holds;
  endfunction

  // Outcome of one exit record. The descriptor is that of the saved next table and is
  // ignored when the next table is 48 or above.
  function automatic resolution_t resolve(packet_t exit_packet, descriptor_t descriptor);
    resolution_t result;
    descriptor_fields_t fields;
    pass_record_t pass;
    logic [5:0] saved;
    logic [5:0] chosen;
    logic out_of_range;

    pass = pass_record(exit_packet);
    saved = pass.next_table;
    result.reads_descriptor = (saved < 6'd48);
    result.selected = -1;
    result.error_set = 1'b0;

    if (saved == END_OF_CHAIN) begin
      chosen = saved;
      out_of_range = 1'b0;
    end else if (saved >= 6'd48) begin
      chosen = saved;
      out_of_range = 1'b1;
    end else begin
      fields = descriptor_decode(descriptor);
      result.selected = 4;
      chosen = fields.default_pointer;
      for (int g = 3; g >= 0; g--) begin
        if (gateway_true(fields.gateway[g], exit_packet)) begin
          result.selected = g;
          chosen = fields.pointer[g];
        end
      end
      out_of_range = (chosen >= 6'd48) && (chosen != END_OF_CHAIN);
    end

    result.outcome = (chosen < 6'd48) ? RECIRCULATE : DONE;
    pass.next_table = chosen;
    pass.pass_count = pass_count_next(pass.pass_count);
    if (result.outcome == RECIRCULATE) begin
      pass.predication_mask = fields.enable_mask & tables_from(chosen);
      pass.tracked = key_valid(exit_packet);
    end else begin
      pass.predication_mask = '0;
      pass.tracked = 1'b0;
      if (out_of_range) begin
        pass.error = 1'b1;
        result.error_set = 1'b1;
      end
    end
    result.packet = with_pass_record(exit_packet, pass);

    result.update_key = hazard_key(exit_packet);
    result.update_valid = 1'b0;
    result.update_increment = 1'b0;
    if (result.outcome == RECIRCULATE && key_valid(exit_packet) && !tracked(exit_packet)) begin
      result.update_valid = 1'b1;
      result.update_increment = 1'b1;
    end
    if (result.outcome == DONE && tracked(exit_packet)) begin
      result.update_valid = 1'b1;
    end
    return result;
  endfunction

  // Exit records that may recirculate hold their key in the exit history
  function automatic logic may_recirculate(packet_t exit_packet);
    return key_valid(exit_packet) && !tracked(exit_packet) && (next_table(exit_packet) < 6'd48);
  endfunction

  // random stimulus

  function automatic logic [15:0] random_nonzero16();
    logic [15:0] value;
    value = 16'($urandom_range(1, 16'hffff));
    return value;
  endfunction

  // Masks of one to three bits make equality gateways true about half the time
  function automatic logic [15:0] random_sparse_mask();
    logic [15:0] mask;
    int bits;
    mask = '0;
    bits = $urandom_range(1, 3);
    for (int b = 0; b < bits; b++) begin
      mask[$urandom_range(0, 15)] = 1'b1;
    end
    return mask;
  endfunction

  function automatic gateway_t random_gateway(bit every_field_nonzero);
    gateway_t gateway;
    gateway.enable = every_field_nonzero ? 1'b1 : 1'($urandom_range(0, 3) != 0);
    gateway.lane = 5'($urandom_range(1, 31));
    gateway.compare = 2'($urandom_range(every_field_nonzero ? 1 : 0, 3));
    gateway.operand = random_nonzero16();
    if (gateway.compare == COMPARE_EQUAL || gateway.compare == COMPARE_NOT_EQUAL) begin
      gateway.mask = random_sparse_mask();
    end else begin
      gateway.mask = random_nonzero16();
    end
    return gateway;
  endfunction

  // Pointers are drawn from choices, which the caller weights by repeating entries
  function automatic descriptor_fields_t random_descriptor(logic [5:0] choices [$], bit every_field_nonzero);
    descriptor_fields_t fields;
    for (int g = 0; g < 4; g++) begin
      fields.gateway[g] = random_gateway(every_field_nonzero);
      fields.pointer[g] = choices[$urandom_range(0, choices.size() - 1)];
    end
    fields.default_pointer = choices[$urandom_range(0, choices.size() - 1)];
    do begin
      fields.enable_mask = 48'({$urandom(), $urandom()});
    end while (fields.enable_mask == '0);
    fields.reserved = 18'($urandom_range(1, 18'h3ffff));
    return fields;
  endfunction

  // Every pointer the same, so the path does not depend on the context
  function automatic descriptor_fields_t fixed_descriptor(logic [5:0] pointer);
    logic [5:0] choices [$];
    choices.push_back(pointer);
    return random_descriptor(choices, 1'b1);
  endfunction

  function automatic context_t random_context();
    context_t value;
    for (int w = 0; w < 16; w++) begin
      value[32 * w +: 32] = $urandom();
    end
    return value;
  endfunction

  // ring frames and addresses

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  hop;
    logic        error;
    logic [9:0]  reserved;
    logic [15:0] address;
    logic [31:0] data;
  } frame_fields_t;

  function automatic frame_t frame_encode(logic [1:0] kind, logic [2:0] hop, logic error,
                                          logic [9:0] reserved, logic [15:0] address, logic [31:0] data);
    frame_t frame;
    frame[63:62] = kind;
    frame[61:59] = hop;
    frame[58] = error;
    frame[57:48] = reserved;
    frame[47:32] = address;
    frame[31:0] = data;
    return frame;
  endfunction

  function automatic frame_fields_t frame_decode(frame_t frame);
    return frame_fields_t'(frame);
  endfunction

  function automatic logic [15:0] register_address(logic [3:0] target, logic [11:0] register);
    return {target, register};
  endfunction

  function automatic logic [15:0] descriptor_address(int partition, int table_index, int word);
    return {4'(partition), 3'b000, 6'(table_index), 3'(word)};
  endfunction

  // The answer a node gives to a frame it cannot take
  function automatic frame_t busy_answer(frame_t frame);
    frame_t answer;
    answer = frame;
    answer[63:62] = KIND_ANSWER;
    answer[58] = 1'b1;
    return answer;
  endfunction

  // frame after passing one node
  function automatic frame_t frame_passed(frame_t frame);
    frame_t passed;
    passed = frame;
    if ((frame[63:62] == KIND_WRITE || frame[63:62] == KIND_READ) && frame[61:59] != 3'd0) begin
      passed[61:59] = frame[61:59] - 3'd1;
    end
    return passed;
  endfunction

  // Descriptor store of one partition with its staging register. Words 0 to 6 go to the
  // staging register whatever table they name, and word 7 commits the entry.
  class descriptor_store;
    descriptor_t entry [64];
    logic [31:0] staging [7];

    function new();
      for (int t = 0; t < 64; t++) begin
        entry[t] = '0;
      end
      for (int w = 0; w < 7; w++) begin
        staging[w] = '0;
      end
    endfunction

    // returns the committed table, or -1
    function int write(logic [11:0] address, logic [31:0] data);
      int table_index;
      int word;
      if (address >= 12'h200) begin
        return -1;
      end
      table_index = int'(address[8:3]);
      word = int'(address[2:0]);
      if (word < 7) begin
        staging[word] = data;
        return -1;
      end
      entry[table_index] = {data, staging[6], staging[5], staging[4], staging[3], staging[2],
                            staging[1], staging[0]};
      return table_index;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      return entry[int'(address[8:3])][32 * int'(address[2:0]) +: 32];
    endfunction
  endclass

endpackage
