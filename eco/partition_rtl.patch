Revision B, partition: the pass limit drops a packet at its sixteenth pass and sets status bit 1
--- a/rtl/partition/ntr_gateway_resolve.sv
+++ b/rtl/partition/ntr_gateway_resolve.sv
@@ -1,7 +1,8 @@
 // Gateway compare and next-table resolution for the packet in p2.
 // The lowest-numbered true gateway selects its next pointer, and with none true the default pointer is
 // taken. The predication mask and the class of all five pointers are decoded alongside the compares, so
-// the compare results only drive a one-hot select at the end of the path.
+// the compare results only drive a one-hot select at the end of the path. A packet that would recirculate
+// after its sixteenth pass is done instead, with its drop bit set.
 module ntr_gateway_resolve (
   input  logic [3:0][15:0] lane_masked,
   input  logic [3:0][15:0] operand_masked,
@@ -116,16 +117,22 @@
   // outcome
   logic       tracked;
   logic [5:0] next_table;
+  logic       pass_limit;
+  logic       dropped;
 
+  // record_high already carries the incremented pass count, whose bit 4 is set from the sixteenth pass on
   assign tracked = record_high[62];
-  assign recirculate = described & result_recirculate;
+  assign pass_limit = record_high[58];
+  assign dropped = described & result_recirculate & pass_limit;
+  assign recirculate = described & result_recirculate & ~pass_limit;
   assign out_of_range = described ? result_out_of_range : table_out_of_range;
   assign next_table = described ? result_pointer : record_high[53:48];
 
   // new pass record; a pointer of 48 or more decodes to an empty mask
   assign record[47:0] = {48{described}} & result_mask;
   assign record[53:48] = next_table;
-  assign record[61:54] = record_high[61:54];
+  assign record[60:54] = record_high[60:54];
+  assign record[61] = record_high[61] | dropped;
   assign record[62] = recirculate & key_valid;
   assign record[63] = record_high[63] | out_of_range;
 
--- a/rtl/partition/ntr_partition.sv
+++ b/rtl/partition/ntr_partition.sv
@@ -109,6 +109,12 @@
     .sb_key               (sb_key)
   );
 
+  // Only the pass limit gives a done outcome with a table below 48, so the
+  // drop needs no register of its own in p3
+  logic resolved_drop;
+
+  assign resolved_drop = ~resolved_recirculate & (resolved_record[53:48] < 6'd48);
+
   // configuration
   logic        descriptor_access;
   logic        descriptor_write;
@@ -134,6 +140,7 @@
     .descriptor_wdata  (descriptor_wdata),
     .descriptor_data   (descriptor_data),
     .error_set         (resolved_valid & resolved_error),
+    .drop_set          (resolved_valid & resolved_drop),
     .free_count        (free_count)
   );
 
--- a/rtl/partition/ntr_partition_config.sv
+++ b/rtl/partition/ntr_partition_config.sv
@@ -23,6 +23,7 @@
   input  logic [255:0]          descriptor_data,
 
   input  logic                  error_set,
+  input  logic                  drop_set,
   input  logic [COUNT_BITS-1:0] free_count
 );
 
@@ -65,11 +66,14 @@
   assign descriptor_word = request_address[2:0];
   assign descriptor_wdata = request_wdata;
 
-  // sticky error bit, a set wins over a clear in the same cycle
+  // sticky error and drop bits, a set wins over a clear in the same cycle
   logic sticky_error;
+  logic sticky_drop;
   logic error_clear;
+  logic drop_clear;
 
   assign error_clear = request_valid & request_write & status_hit & request_wdata[0];
+  assign drop_clear = request_valid & request_write & status_hit & request_wdata[1];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -79,6 +83,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sticky_drop <= 1'b0;
+    end else begin
+      sticky_drop <= drop_set | (sticky_drop & ~drop_clear);
+    end
+  end
+
   // answer register
   logic       answer_valid;
   logic       answer_descriptor;
@@ -103,11 +115,11 @@
     end
   end
 
-  // read data; status bit 1 is kept for revision B and reads 0
+  // read data
   logic [31:0] status_value;
   logic [31:0] answer_data;
 
-  assign status_value = {30'd0, 1'b0, sticky_error};
+  assign status_value = {30'd0, sticky_drop, sticky_error};
   assign answer_data = ({32{answer_descriptor}} & descriptor_data[{answer_word, 5'b00000} +: 32])
                      | ({32{answer_status}} & status_value)
                      | ({32{answer_free}} & 32'(free_count));
