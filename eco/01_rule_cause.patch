--- a/rtl/pfe_pkg.sv
+++ b/rtl/pfe_pkg.sv
@@ -22,6 +22,11 @@
   // ---------------------------------------------------------------- verdicts
   localparam logic [3:0] VERDICT_ERROR = 4'hF;
 
+  // ---------------------------------------------------------------- error causes, rule bits 11:10
+  localparam logic [1:0] CAUSE_NO_DIAGRAM = 2'd0;
+  localparam logic [1:0] CAUSE_WORD_RULE  = 2'd1;
+  localparam logic [1:0] CAUSE_STEP_LIMIT = 2'd2;
+
   // ---------------------------------------------------------------- node fields
   localparam int NODE_LEAF      = 63;
   localparam int NODE_MATCH_HI  = 62;
--- a/rtl/pfe_lane.sv
+++ b/rtl/pfe_lane.sv
@@ -150,7 +150,13 @@
     end
   end
 
-  // The error rule is also used by the walker table for the step limit.
+  // The error rule is also used by the walker table for the step limit, so
+  // an inner node that keeps the word rule carries the step-limit cause. A
+  // node that breaks the word rule keeps its own cause at the 1,024th read.
+  logic [1:0] error_cause;
+
+  assign error_cause = compare_break ? CAUSE_WORD_RULE : CAUSE_STEP_LIMIT;
+
   always_ff @(posedge core_clk) begin
     step_walker <= compare_walker;
     step_finish <= compare_leaf | compare_break;
@@ -160,7 +166,7 @@
       step_rule    <= compare_operand[11:0];
     end else begin
       step_verdict <= VERDICT_ERROR;
-      step_rule    <= RULE_W'({compare_row, BANK});
+      step_rule    <= {error_cause, compare_row, BANK};
     end
   end
 
--- a/rtl/pfe_walker_table.sv
+++ b/rtl/pfe_walker_table.sv
@@ -164,7 +164,7 @@
         steps[w]   <= '0;
         handle[w]  <= load_handle;
         verdict[w] <= VERDICT_ERROR;
-        rule[w]    <= '0;
+        rule[w]    <= {CAUSE_NO_DIAGRAM, PTR_W'(0)};
       end else if (stepped[w]) begin
         if (finish[w]) begin
           verdict[w] <= result_verdict[w];
