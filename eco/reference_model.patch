Revision B, reference model: the pass limit in the resolution
--- a/model/ntr_ref_pkg.sv
+++ b/model/ntr_ref_pkg.sv
@@ -44,12 +44,14 @@
     logic        update_increment;
     logic [9:0]  update_key;
     logic        error_set;
+    logic        drop_set;
     logic        reads_descriptor;
     int          selected;
   } resolution_t;
 
   localparam logic [5:0] END_OF_CHAIN = 6'd63;
   localparam int TABLES = 48;
+  localparam int PASS_LIMIT = 16;
 
   localparam logic [1:0] COMPARE_EQUAL = 2'd0;
   localparam logic [1:0] COMPARE_NOT_EQUAL = 2'd1;
@@ -229,6 +231,7 @@
     logic [5:0] saved;
     logic [5:0] chosen;
     logic out_of_range;
+    logic dropped;
 
     pass = pass_record(exit_packet);
     saved = pass.next_table;
@@ -255,12 +258,19 @@
       out_of_range = (chosen >= 6'd48) && (chosen != END_OF_CHAIN);
     end
 
-    result.outcome = (chosen < 6'd48) ? RECIRCULATE : DONE;
+    // a packet that would go round again after its sixteenth pass is dropped
+    dropped = (chosen < 6'd48) && (int'(pass_count_next(pass.pass_count)) >= PASS_LIMIT);
+    result.outcome = (chosen < 6'd48 && !dropped) ? RECIRCULATE : DONE;
+    result.drop_set = dropped;
     pass.next_table = chosen;
     pass.pass_count = pass_count_next(pass.pass_count);
     if (result.outcome == RECIRCULATE) begin
       pass.predication_mask = fields.enable_mask & tables_from(chosen);
       pass.tracked = key_valid(exit_packet);
+    end else if (dropped) begin
+      pass.predication_mask = fields.enable_mask & tables_from(chosen);
+      pass.tracked = 1'b0;
+      pass.drop = 1'b1;
     end else begin
       pass.predication_mask = '0;
       pass.tracked = 1'b0;
