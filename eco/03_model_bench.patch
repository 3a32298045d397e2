--- a/model/pfe_model_pkg.sv
+++ b/model/pfe_model_pkg.sv
@@ -12,10 +12,11 @@
   localparam int BEAT_NODES    = 7;
   localparam bit [3:0] ERROR   = 4'hF;
 
-  // ---------------------------------------------------------------- error causes, rule bits 11:10
+  // ---------------------------------------------------------------- causes, rule bits 11:10
   localparam bit [1:0] CAUSE_NO_DIAGRAM = 2'd0;
   localparam bit [1:0] CAUSE_WORD_RULE  = 2'd1;
   localparam bit [1:0] CAUSE_STEP_LIMIT = 2'd2;
+  localparam bit [1:0] CAUSE_LEAF       = 2'd3;
 
   typedef bit [63:0]  node_t;
   typedef bit [511:0] beat_t;
@@ -143,6 +144,14 @@
     return rule[11:10];
   endfunction
 
+  // A leaf of the error verdict keeps its rule bits 9:0 and takes cause 3,
+  // so that its record never reads as an error of causes 0 to 2.
+  function automatic bit [11:0] leaf_rule(node_t node);
+    if (verdict_of(node) == ERROR)
+      return {CAUSE_LEAF, node[9:0]};
+    return rule_of(node);
+  endfunction
+
   // ============================================================================
   // Diagram state as formed by the beats ahead of a packet
   // ============================================================================
@@ -230,7 +239,7 @@
         if (is_leaf(node)) begin
           result.at_leaf = 1;
           result.verdict = verdict_of(node);
-          result.rule    = rule_of(node);
+          result.rule    = leaf_rule(node);
           return result;
         end
 
--- a/tb/pfe_engine_tb.sv
+++ b/tb/pfe_engine_tb.sv
@@ -182,7 +182,7 @@
   bit         keep_arrivals = 1'b0;
   longint     arrival [bit [15:0]];
 
-  // expected error records by cause, and headers that end at a leaf
+  // expected records of the error verdict by cause, and headers that end at a leaf
   longint     cause_records [4];
   longint     leaf_records = 0;
 
@@ -255,7 +255,7 @@
         fail($sformatf("bench: handle %0d reused", item.handle));
       if (result.at_leaf)
         leaf_records++;
-      else if (!result.unknown)
+      if (!result.unknown && result.verdict == ERROR)
         cause_records[cause_of(result.rule)]++;
       entry.expected        = record(item.handle, result.verdict, result.rule);
       entry.alternative     = record(item.handle, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0));
@@ -646,7 +646,7 @@
   // a part of a run that is there to check a cause fails when none was expected
   function automatic void require_cause(bit [1:0] cause, longint earlier, string part);
     if (cause_records[cause] <= earlier)
-      fail($sformatf("bench: no record with error cause %0d in %s", cause, part));
+      fail($sformatf("bench: no record with cause %0d in %s", cause, part));
   endfunction
 
   // inner node whose field ends past its 8-byte word
@@ -670,7 +670,7 @@
   localparam bit [3:0]  IR_IDCODE  = 4'b0010;
   localparam bit [3:0]  IR_MBIST   = 4'b1000;
   localparam bit [3:0]  IR_BYPASS  = 4'b1111;
-  localparam bit [31:0] IDCODE     = 32'h3504_6001;
+  localparam bit [31:0] IDCODE     = 32'h4504_6001;
   localparam int        MBIST_BITS = 66;
 
   tap_state_t tap_state = TLR;
@@ -1053,6 +1053,7 @@
     address_t leaves [$];
     longint empty_before;
     longint breaks_before;
+    longint error_leaves_before;
 
     // no diagram is valid after reset
     empty_before = cause_records[CAUSE_NO_DIAGRAM];
@@ -1096,7 +1097,11 @@
     require_cause(CAUSE_NO_DIAGRAM, empty_before, "walks without a valid diagram");
     require_cause(CAUSE_WORD_RULE, breaks_before, "changes that break the word rule");
 
-    // a header right behind a seven-node beat, once for each dispatch position
+    // A header right behind a seven-node beat, once for each dispatch
+    // position. The first walk behind the beat ends at node 6, a leaf of
+    // verdict 4'hF with rule bits 11:10 from 0 to 3 in even trials and a
+    // leaf of verdict 4'hE in odd ones.
+    error_leaves_before = cause_records[CAUSE_LEAF];
     for (int trial = 0; trial < 16; trial++) begin
       node_t chunk [BEAT_NODES];
       chunk[0] = inner_masked(4, 1, 0, 1, 16'h00FF, 16'h00A5);
@@ -1105,7 +1110,10 @@
       chunk[3] = leaf(4'h2, 12'(3100 + trial));
       chunk[4] = leaf(4'(3 + trial % 4), 12'(3200 + trial));
       chunk[5] = leaf(4'(7 + trial % 4), 12'(3300 + trial));
-      chunk[6] = leaf(4'hB, 12'(3400 + trial));
+      if (trial % 2 == 0)
+        chunk[6] = leaf(4'hF, {2'(trial / 2), 10'(400 + 37 * trial)});
+      else
+        chunk[6] = leaf(4'hE, 12'(3400 + trial));
       repeat (trial % 8 + trial / 8)
         push_header(stimulus::traffic_header());
       push_config(config_beat(0, 7, 1'b1, chunk, stimulus::random_beat()));
@@ -1113,10 +1121,13 @@
         beat_t header = stimulus::random_beat();
         header = set_header_byte(header, 0, chance(50) ? 8'hA5 : 8'($urandom()));
         header = set_header_byte(header, 1, chance(50) ? 8'h5A : 8'($urandom()));
+        if (i == 0)
+          header[15:0] = '0;
         push_header(header);
       end
       wait_quiet();
     end
+    require_cause(CAUSE_LEAF, error_leaves_before, "first walks behind a beat");
   endtask
 
   // ---------------------------------------------------------------- unbalanced path
@@ -1304,6 +1315,7 @@
     bit        high_values [$];
     image_t    image;
     longint    breaks_before;
+    longint    error_leaves_before;
 
     // masks and ignore counts, then value bits above the width, which never match
     widths = '{1, 1, 2, 2};
@@ -1395,6 +1407,42 @@
     wait_quiet();
     require_cause(CAUSE_WORD_RULE, breaks_before, "word-rule diagrams");
 
+    // Leaves of verdicts 4'hF, 4'hE, 4'h7 and 4'hB with every value of rule
+    // bits 11:10, each reached in all eight partitions. Only the 4'hF leaves
+    // take cause 3, and 4'hE and 4'h7 differ from 4'hF in one verdict bit.
+    // Leaf k hangs below up to three pass-through nodes, so that it lies at
+    // depth 4 to 7 and in bank (k + round) mod 4. Over the four rounds every
+    // lane reads every verdict with every value of rule bits 11:10.
+    error_leaves_before = cause_records[CAUSE_LEAF];
+    limit_overtaking(8);
+    for (int round = 0; round < 4; round++) begin
+      bit [3:0] verdicts [4] = '{4'hF, 4'hE, 4'h7, 4'hB};
+      node_t    compares [4];
+      image_t   tree;
+      for (int level = 0; level < 4; level++)
+        compares[level] = inner_masked(0, 0, 6'(8 * level + pick(8)), 1, 16'h00FF, 16'h00C3);
+      tree = stimulus::pattern_tree(compares, 0);
+      for (int index = 0; index < 16; index++) begin
+        int depth = 4 + (index + round) % 4;
+        for (int level = 4; level < depth; level++)
+          tree[stimulus::layered_address(level, index, 16)] =
+            pass_through(stimulus::layered_address(level + 1, index, 16));
+        tree[stimulus::layered_address(depth, index, 16)] =
+          leaf(verdicts[index / 4], {2'(index), 10'(10'h2A5 ^ 10'(67 * index + 5 * round))});
+      end
+      push_load(check_diagram(tree, 1'b1));
+      for (int index = 0; index < 16; index++) begin
+        beat_t header = stimulus::random_beat();
+        for (int level = 0; level < 4; level++)
+          header = set_header_byte(header, int'(offset_of(compares[level])),
+                                   index[3 - level] ? 8'hC3 : 8'hC3 ^ 8'(1 + pick(255)));
+        repeat (PARTITIONS)
+          push_header(header);
+      end
+    end
+    wait_quiet();
+    require_cause(CAUSE_LEAF, error_leaves_before, "leaves of verdict 4'hF");
+
     // Walks end on all four lanes with random rules while backpressure keeps
     // every walker busy.
     image = check_diagram(stimulus::exit_diagram(24, 8), 1'b1);
@@ -1498,18 +1546,23 @@
   // that breaks the word rule there. Node k leads to node k + 1 on both
   // pointers, except that one beat turns the last four nodes round so that
   // the last read lies in the bank under test. That node breaks the word
-  // rule (cause 1, which wins over the step limit), keeps it (cause 2) or
-  // is a leaf.
-  localparam int CHAIN_BREAK = 0;
-  localparam int CHAIN_KEEP  = 1;
-  localparam int CHAIN_LEAF  = 2;
+  // rule (cause 1, which wins over the step limit), keeps it (cause 2), is
+  // a leaf, or is a leaf of verdict 4'hF, which must read cause 3 whatever
+  // its own rule bits 11:10 hold.
+  localparam int CHAIN_BREAK      = 0;
+  localparam int CHAIN_KEEP       = 1;
+  localparam int CHAIN_LEAF       = 2;
+  localparam int CHAIN_ERROR_LEAF = 3;
 
   task automatic chain_walks();
     image_t   image;
-    int       banks [5] = '{3, 3, 0, 0, 1};
-    int       kinds [5] = '{CHAIN_BREAK, CHAIN_KEEP, CHAIN_BREAK, CHAIN_LEAF, CHAIN_BREAK};
+    int       banks [8] = '{3, 3, 0, 0, 1, 2, 1, 3};
+    int       kinds [8] = '{CHAIN_BREAK, CHAIN_KEEP, CHAIN_BREAK, CHAIN_LEAF, CHAIN_BREAK,
+                            CHAIN_ERROR_LEAF, CHAIN_ERROR_LEAF, CHAIN_ERROR_LEAF};
+    bit [1:0] leaf_bits [8] = '{0, 0, 0, 0, 0, 0, 2, 1};
     longint   breaks_before = cause_records[CAUSE_WORD_RULE];
     longint   limits_before = cause_records[CAUSE_STEP_LIMIT];
+    longint   error_leaves_before = cause_records[CAUSE_LEAF];
     longint   leaves_before = leaf_records;
 
     for (int address = 0; address < NODES; address++)
@@ -1534,9 +1587,10 @@
       for (int i = 0; i < 3; i++)
         chunk[tail[i] - (NODES - 5)] = stimulus::traffic_compare(tail[i + 1], tail[i + 1]);
       case (kinds[phase])
-        CHAIN_BREAK: chunk[last - (NODES - 5)] = word_breaker(10'(pick(NODES)), 10'(pick(NODES)), 2 + pick(3));
-        CHAIN_KEEP:  chunk[last - (NODES - 5)] = stimulus::traffic_compare(10'(pick(NODES)), 10'(pick(NODES)));
-        default:     chunk[last - (NODES - 5)] = stimulus::random_leaf(1'b1);
+        CHAIN_BREAK:      chunk[last - (NODES - 5)] = word_breaker(10'(pick(NODES)), 10'(pick(NODES)), 2 + pick(3));
+        CHAIN_KEEP:       chunk[last - (NODES - 5)] = stimulus::traffic_compare(10'(pick(NODES)), 10'(pick(NODES)));
+        CHAIN_ERROR_LEAF: chunk[last - (NODES - 5)] = leaf(ERROR, {leaf_bits[phase], 10'(pick(NODES))});
+        default:          chunk[last - (NODES - 5)] = stimulus::random_leaf(1'b1);
       endcase
       push_config(config_beat(10'(NODES - 5), 5, 1'b1, chunk, stimulus::random_beat()));
 
@@ -1547,9 +1601,11 @@
       foreach (beats[i])
         scratch.apply_config(beats[i]);
       result = scratch.walk(stimulus::traffic_header());
-      if (result.steps != STEP_LIMIT || result.at_leaf != (kinds[phase] == CHAIN_LEAF) ||
+      if (result.steps != STEP_LIMIT ||
+          result.at_leaf != (kinds[phase] == CHAIN_LEAF || kinds[phase] == CHAIN_ERROR_LEAF) ||
           (kinds[phase] == CHAIN_BREAK && result.rule != error_rule(CAUSE_WORD_RULE, last)) ||
-          (kinds[phase] == CHAIN_KEEP && result.rule != error_rule(CAUSE_STEP_LIMIT, last)))
+          (kinds[phase] == CHAIN_KEEP && result.rule != error_rule(CAUSE_STEP_LIMIT, last)) ||
+          (kinds[phase] == CHAIN_ERROR_LEAF && cause_of(result.rule) != CAUSE_LEAF))
         fail($sformatf("bench: chain of phase %0d ends after %0d reads with rule %h", phase, result.steps, result.rule));
 
       for (int i = 0; i < 2 * PARTITIONS; i++)
@@ -1559,6 +1615,7 @@
 
     require_cause(CAUSE_WORD_RULE, breaks_before, "walks that break the word rule at the 1,024th read");
     require_cause(CAUSE_STEP_LIMIT, limits_before, "walks to the step limit through every node");
+    require_cause(CAUSE_LEAF, error_leaves_before, "walks that end at a leaf of verdict 4'hF as the 1,024th read");
     if (leaf_records == leaves_before)
       fail("bench: no walk ended at a leaf as the 1,024th read");
   endtask
@@ -2054,10 +2111,8 @@
     wait_cycles(50);
     figure("cycles", cycle);
     figure("headers", headers_accepted);
-    $display("records expected: %0d at a leaf, error causes 0 %0d, 1 %0d, 2 %0d",
-             leaf_records, cause_records[0], cause_records[1], cause_records[2]);
-    if (cause_records[3] != 0)
-      fail($sformatf("bench: the model gave cause 3 in %0d records", cause_records[3]));
+    $display("records expected: %0d at a leaf, verdict 4'hF with cause 0 %0d, 1 %0d, 2 %0d, 3 %0d",
+             leaf_records, cause_records[0], cause_records[1], cause_records[2], cause_records[3]);
     if (overtaken_worst > 0)
       figure("overtaken_worst", overtaken_worst);
     errors += u_hdr_check.errors + u_vrd_check.errors;
--- a/tb/pfe_mbist_fault_tb.sv
+++ b/tb/pfe_mbist_fault_tb.sv
@@ -48,7 +48,7 @@
   // ---------------------------------------------------------------- clocks
   localparam realtime     TCK_PERIOD   = 20.0;
   localparam logic [63:0] ARM_MARKER   = 64'h5AFE_0000_0000_0001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h3504_6001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h4504_6001;
 
   realtime period_ns = 1.111;
   int      errors = 0;
--- a/tb/pfe_model_tb.sv
+++ b/tb/pfe_model_tb.sv
@@ -110,7 +110,24 @@
     // ---------------------------------------------------------------- leaf with the error verdict
     image[5] = leaf(4'hF, 12'd4000);
     load(model, image);
-    expect_walk(model, header, ERROR, 4000, "leaf verdict F");
+    expect_walk(model, header, ERROR, 4000, "leaf verdict F, rule bits 11:10 at 3");
+    for (int bits = 0; bits < 4; bits++) begin
+      automatic bit [9:0] low = 10'(37 + 300 * bits);
+      image[5] = leaf(4'hF, {2'(bits), low});
+      load(model, image);
+      expect_walk(model, header, ERROR, {CAUSE_LEAF, low}, $sformatf("leaf verdict F, rule bits 11:10 at %0d", bits));
+      result = model.walk(header);
+      if (!result.at_leaf || cause_of(result.rule) != CAUSE_LEAF) begin
+        $display("BENCH FAIL leaf verdict F, rule bits 11:10 at %0d: leaf %0d cause %0d", bits, result.at_leaf, cause_of(result.rule));
+        errors++;
+      end
+      image[5] = leaf(4'hE, {2'(bits), low});
+      load(model, image);
+      expect_walk(model, header, 4'hE, {2'(bits), low}, $sformatf("leaf verdict E, rule bits 11:10 at %0d", bits));
+      image[5] = leaf(4'h7, {2'(bits), low});
+      load(model, image);
+      expect_walk(model, header, 4'h7, {2'(bits), low}, $sformatf("leaf verdict 7, rule bits 11:10 at %0d", bits));
+    end
 
     // ---------------------------------------------------------------- step limit
     image.delete();
@@ -134,6 +151,9 @@
     image[1023] = leaf(4'h6, 12'd1023);
     load(model, image);
     expect_walk(model, header, 4'h6, 1023, "leaf at read 1024");
+    image[1023] = leaf(4'hF, 12'h123);
+    load(model, image);
+    expect_walk(model, header, ERROR, {CAUSE_LEAF, 10'h123}, "leaf verdict F at read 1024");
     image[1023] = pass_through(0);
     load(model, image);
     expect_walk(model, header, ERROR, error_rule(CAUSE_STEP_LIMIT, 1023), "inner at read 1024");
--- a/tests/cases/cause_mutants/causes_swapped.patch
+++ b/tests/cases/cause_mutants/causes_swapped.patch
@@ -1,7 +1,7 @@
 --- a/rtl/pfe_lane.sv
 +++ b/rtl/pfe_lane.sv
-@@ -155,7 +155,7 @@
-   // node that breaks the word rule keeps its own cause at the 1,024th read.
+@@ -157,7 +157,7 @@
+   // so that software tells it from an error.
    logic [1:0] error_cause;
  
 -  assign error_cause = compare_break ? CAUSE_WORD_RULE : CAUSE_STEP_LIMIT;
--- a/tests/cases/cause_mutants/idcode_version_old.patch
+++ b/tests/cases/cause_mutants/idcode_version_old.patch
@@ -4,7 +4,7 @@
    import pfe_pkg::*;
  #(
    // IDCODE fields, manufacturer identity set at chip integration
--  parameter logic [3:0]  IDCODE_VERSION      = 4'h3,
+-  parameter logic [3:0]  IDCODE_VERSION      = 4'h4,
 +  parameter logic [3:0]  IDCODE_VERSION      = 4'h2,
    parameter logic [15:0] IDCODE_PART         = 16'h5046,
    parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
--- /dev/null
+++ b/tests/cases/cause_mutants/idcode_version_release_2_0.patch
@@ -0,0 +1,11 @@
+--- a/rtl/pfe_engine.sv
++++ b/rtl/pfe_engine.sv
+@@ -5,7 +5,7 @@
+   import pfe_pkg::*;
+ #(
+   // IDCODE fields, manufacturer identity set at chip integration
+-  parameter logic [3:0]  IDCODE_VERSION      = 4'h4,
++  parameter logic [3:0]  IDCODE_VERSION      = 4'h3,
+   parameter logic [15:0] IDCODE_PART         = 16'h5046,
+   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
+ )
--- /dev/null
+++ b/tests/cases/cause_mutants/leaf_cause_bit_10_only.patch
@@ -0,0 +1,11 @@
+--- a/rtl/pfe_lane.sv
++++ b/rtl/pfe_lane.sv
+@@ -165,7 +165,7 @@
+     step_next   <= match ? compare_match_next : compare_miss_next;
+     if (compare_leaf && compare_operand[15:12] == VERDICT_ERROR) begin
+       step_verdict <= VERDICT_ERROR;
+-      step_rule    <= {CAUSE_LEAF, compare_operand[9:0]};
++      step_rule    <= {compare_operand[11], 1'b1, compare_operand[9:0]};
+     end else if (compare_leaf) begin
+       step_verdict <= compare_operand[15:12];
+       step_rule    <= compare_operand[11:0];
--- /dev/null
+++ b/tests/cases/cause_mutants/leaf_cause_bit_11_only.patch
@@ -0,0 +1,11 @@
+--- a/rtl/pfe_lane.sv
++++ b/rtl/pfe_lane.sv
+@@ -165,7 +165,7 @@
+     step_next   <= match ? compare_match_next : compare_miss_next;
+     if (compare_leaf && compare_operand[15:12] == VERDICT_ERROR) begin
+       step_verdict <= VERDICT_ERROR;
+-      step_rule    <= {CAUSE_LEAF, compare_operand[9:0]};
++      step_rule    <= {1'b1, compare_operand[10:0]};
+     end else if (compare_leaf) begin
+       step_verdict <= compare_operand[15:12];
+       step_rule    <= compare_operand[11:0];
--- /dev/null
+++ b/tests/cases/cause_mutants/leaf_cause_dropped.patch
@@ -0,0 +1,14 @@
+--- a/rtl/pfe_lane.sv
++++ b/rtl/pfe_lane.sv
+@@ -163,10 +163,7 @@
+     step_walker <= compare_walker;
+     step_finish <= compare_leaf | compare_break;
+     step_next   <= match ? compare_match_next : compare_miss_next;
+-    if (compare_leaf && compare_operand[15:12] == VERDICT_ERROR) begin
+-      step_verdict <= VERDICT_ERROR;
+-      step_rule    <= {CAUSE_LEAF, compare_operand[9:0]};
+-    end else if (compare_leaf) begin
++    if (compare_leaf) begin
+       step_verdict <= compare_operand[15:12];
+       step_rule    <= compare_operand[11:0];
+     end else begin
--- /dev/null
+++ b/tests/cases/cause_mutants/leaf_cause_on_errors.patch
@@ -0,0 +1,11 @@
+--- a/rtl/pfe_lane.sv
++++ b/rtl/pfe_lane.sv
+@@ -171,7 +171,7 @@
+       step_rule    <= compare_operand[11:0];
+     end else begin
+       step_verdict <= VERDICT_ERROR;
+-      step_rule    <= {error_cause, compare_row, BANK};
++      step_rule    <= {CAUSE_LEAF, compare_row, BANK};
+     end
+   end
+ 
--- /dev/null
+++ b/tests/cases/cause_mutants/leaf_verdict_three_bits.patch
@@ -0,0 +1,11 @@
+--- a/rtl/pfe_lane.sv
++++ b/rtl/pfe_lane.sv
+@@ -163,7 +163,7 @@
+     step_walker <= compare_walker;
+     step_finish <= compare_leaf | compare_break;
+     step_next   <= match ? compare_match_next : compare_miss_next;
+-    if (compare_leaf && compare_operand[15:12] == VERDICT_ERROR) begin
++    if (compare_leaf && compare_operand[15:13] == VERDICT_ERROR[3:1]) begin
+       step_verdict <= VERDICT_ERROR;
+       step_rule    <= {CAUSE_LEAF, compare_operand[9:0]};
+     end else if (compare_leaf) begin
--- a/tests/cases/cause_mutants/step_limit_cause_zero.patch
+++ b/tests/cases/cause_mutants/step_limit_cause_zero.patch
@@ -1,7 +1,7 @@
 --- a/rtl/pfe_lane.sv
 +++ b/rtl/pfe_lane.sv
-@@ -155,7 +155,7 @@
-   // node that breaks the word rule keeps its own cause at the 1,024th read.
+@@ -157,7 +157,7 @@
+   // so that software tells it from an error.
    logic [1:0] error_cause;
  
 -  assign error_cause = compare_break ? CAUSE_WORD_RULE : CAUSE_STEP_LIMIT;
--- a/tests/cases/cause_mutants/word_rule_cause_step_limit.patch
+++ b/tests/cases/cause_mutants/word_rule_cause_step_limit.patch
@@ -1,7 +1,7 @@
 --- a/rtl/pfe_lane.sv
 +++ b/rtl/pfe_lane.sv
-@@ -155,7 +155,7 @@
-   // node that breaks the word rule keeps its own cause at the 1,024th read.
+@@ -157,7 +157,7 @@
+   // so that software tells it from an error.
    logic [1:0] error_cause;
  
 -  assign error_cause = compare_break ? CAUSE_WORD_RULE : CAUSE_STEP_LIMIT;
--- a/tests/cases/cause_mutants/word_rule_cause_zero.patch
+++ b/tests/cases/cause_mutants/word_rule_cause_zero.patch
@@ -1,7 +1,7 @@
 --- a/rtl/pfe_lane.sv
 +++ b/rtl/pfe_lane.sv
-@@ -155,7 +155,7 @@
-   // node that breaks the word rule keeps its own cause at the 1,024th read.
+@@ -157,7 +157,7 @@
+   // so that software tells it from an error.
    logic [1:0] error_cause;
  
 -  assign error_cause = compare_break ? CAUSE_WORD_RULE : CAUSE_STEP_LIMIT;
--- a/tests/cases/cause_mutants_bad/comment_only.patch
+++ b/tests/cases/cause_mutants_bad/comment_only.patch
@@ -8,4 +8,4 @@
 +  // The error rule also serves the walker table at the step limit, so
    // an inner node that keeps the word rule carries the step-limit cause. A
    // node that breaks the word rule keeps its own cause at the 1,024th read.
-   logic [1:0] error_cause;
+   // A leaf of the error verdict carries cause 3 over its own rule bits 11:10,
