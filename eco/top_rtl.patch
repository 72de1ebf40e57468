Revision B, top: recirculation ahead of new packets on the issue grant, and the parser head after eight losses in a row
--- a/rtl/top/ntr_issue_grant.sv
+++ b/rtl/top/ntr_issue_grant.sv
@@ -1,6 +1,8 @@
 // Issue grant over the parser head and the four recirculation outputs, registered as recirc_ready
 // A partition granted in the previous cycle requests with recirc_more, because its recirc_valid still shows the
 // head that is leaving. Grants stop while the buffer plus the load already granted would exceed three packets.
+// Recirculation goes ahead of the parser head, except that an eligible head that has lost eight grants in a row
+// takes the next grant that can be made.
 module ntr_issue_grant (
   input  logic       clk,
   input  logic       reset_n,
@@ -16,15 +18,24 @@
 );
 
   logic [4:0] request;
+  logic [3:0] recirc_request;
   logic       room;
+  logic       parser_first;
+  logic       lost;
+  logic [2:0] losses;
+  logic       starved;
 
   // requests, parser first in the search order
-  assign request[0] = parser_request;
-
   for (genvar p = 0; p < 4; p++) begin : g_request
-    assign request[p + 1] = grant[p + 1] ? recirc_more[p] : recirc_valid[p];
+    assign recirc_request[p] = grant[p + 1] ? recirc_more[p] : recirc_valid[p];
   end
 
+  // Only one side requests at a time, so the round-robin keeps revision A's
+  // order among the partitions and starts at partition 0 after a parser grant
+  assign parser_first = parser_request & starved;
+  assign request[0] = parser_request & (starved | ~(|recirc_request));
+  assign request[4:1] = recirc_request & ~{4{parser_first}};
+
   assign room = ~holds_three & ~(holds_two & (|grant));
 
   ntr_round_robin #(
@@ -38,4 +49,19 @@
     .grant      (grant)
   );
 
+  // losses of the parser head
+  // A grant made while the head is eligible goes to the head or to a
+  // partition, so every such cycle without a parser grant is a loss. The
+  // three-bit count wraps at the eighth loss and its carry is kept as starved.
+  assign lost = parser_request & room & ~grant_next[0];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || grant_next[0]) begin
+      losses <= '0;
+      starved <= 1'b0;
+    end else if (lost) begin
+      {starved, losses} <= {1'b0, losses} + 4'd1;
+    end
+  end
+
 endmodule
