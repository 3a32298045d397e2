--- a/rtl/pfe_lane.sv
+++ b/rtl/pfe_lane.sv
@@ -153,6 +153,8 @@ module pfe_lane
   // The error rule is also used by the walker table for the step limit, so
   // an inner node that keeps the word rule carries the step-limit cause. A
   // node that breaks the word rule keeps its own cause at the 1,024th read.
+  // A leaf of the error verdict carries cause 3 over its own rule bits 11:10,
+  // so that software tells it from an error.
   logic [1:0] error_cause;
 
   assign error_cause = compare_break ? CAUSE_WORD_RULE : CAUSE_STEP_LIMIT;
@@ -161,7 +163,10 @@ module pfe_lane
     step_walker <= compare_walker;
     step_finish <= compare_leaf | compare_break;
     step_next   <= match ? compare_match_next : compare_miss_next;
-    if (compare_leaf) begin
+    if (compare_leaf && compare_operand[15:12] == VERDICT_ERROR) begin
+      step_verdict <= VERDICT_ERROR;
+      step_rule    <= {CAUSE_LEAF, compare_operand[9:0]};
+    end else if (compare_leaf) begin
       step_verdict <= compare_operand[15:12];
       step_rule    <= compare_operand[11:0];
     end else begin
--- a/rtl/pfe_pkg.sv
+++ b/rtl/pfe_pkg.sv
@@ -26,6 +26,7 @@ package pfe_pkg;
   localparam logic [1:0] CAUSE_NO_DIAGRAM = 2'd0;
   localparam logic [1:0] CAUSE_WORD_RULE  = 2'd1;
   localparam logic [1:0] CAUSE_STEP_LIMIT = 2'd2;
+  localparam logic [1:0] CAUSE_LEAF       = 2'd3;
 
   // ---------------------------------------------------------------- node fields
   localparam int NODE_LEAF      = 63;
