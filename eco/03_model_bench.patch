--- a/model/pfe_model_pkg.sv
+++ b/model/pfe_model_pkg.sv
@@ -12,6 +12,11 @@
   localparam int BEAT_NODES    = 7;
   localparam bit [3:0] ERROR   = 4'hF;
 
+  // ---------------------------------------------------------------- error causes, rule bits 11:10
+  localparam bit [1:0] CAUSE_NO_DIAGRAM = 2'd0;
+  localparam bit [1:0] CAUSE_WORD_RULE  = 2'd1;
+  localparam bit [1:0] CAUSE_STEP_LIMIT = 2'd2;
+
   typedef bit [63:0]  node_t;
   typedef bit [511:0] beat_t;
   typedef bit [9:0]   address_t;
@@ -22,6 +27,7 @@
     int        steps;
     int        bank_reads [BANKS];
     bit        unknown;
+    bit        at_leaf;
   } walk_result_t;
 
   // ---------------------------------------------------------------- node encoding
@@ -129,6 +135,14 @@
     return {handle, verdict, rule};
   endfunction
 
+  function automatic bit [11:0] error_rule(bit [1:0] cause, address_t address);
+    return {cause, address};
+  endfunction
+
+  function automatic bit [1:0] cause_of(bit [11:0] rule);
+    return rule[11:10];
+  endfunction
+
   // ============================================================================
   // Diagram state as formed by the beats ahead of a packet
   // ============================================================================
@@ -193,9 +207,10 @@
       walk_result_t result;
       address_t     address = 0;
       result.verdict = ERROR;
-      result.rule    = 0;
+      result.rule    = error_rule(CAUSE_NO_DIAGRAM, 0);
       result.steps   = 0;
       result.unknown = 0;
+      result.at_leaf = 0;
       foreach (result.bank_reads[b])
         result.bank_reads[b] = 0;
 
@@ -213,13 +228,19 @@
         result.bank_reads[bank_of(address)]++;
 
         if (is_leaf(node)) begin
+          result.at_leaf = 1;
           result.verdict = verdict_of(node);
           result.rule    = rule_of(node);
           return result;
         end
 
-        if (!word_rule_kept(node) || step == STEP_LIMIT) begin
-          result.rule = 12'(address);
+        // A node that breaks the word rule keeps its own cause, even as the 1,024th read.
+        if (!word_rule_kept(node)) begin
+          result.rule = error_rule(CAUSE_WORD_RULE, address);
+          return result;
+        end
+        if (step == STEP_LIMIT) begin
+          result.rule = error_rule(CAUSE_STEP_LIMIT, address);
           return result;
         end
 
--- a/tb/pfe_engine_tb.sv
+++ b/tb/pfe_engine_tb.sv
@@ -178,6 +178,10 @@
   int         overtake_limit = 0;
   int         overtaken_worst = 0;
 
+  // expected error records by cause, and headers that end at a leaf
+  longint     cause_records [4];
+  longint     leaf_records = 0;
+
   // cyclic walks and the packets that pass them
   int         cyclic_outstanding = 0;
   int         probes_outstanding = 0;
@@ -245,8 +249,12 @@
         fail($sformatf("bench: header %0d walks %0d nodes, diagram built for %0d", item.handle, result.steps, expect_steps));
       if (pending.exists(item.handle) || discarded.exists(item.handle))
         fail($sformatf("bench: handle %0d reused", item.handle));
+      if (result.at_leaf)
+        leaf_records++;
+      else if (!result.unknown)
+        cause_records[cause_of(result.rule)]++;
       entry.expected        = record(item.handle, result.verdict, result.rule);
-      entry.alternative     = record(item.handle, ERROR, 12'd0);
+      entry.alternative     = record(item.handle, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0));
       entry.has_alternative = allow_cleared;
       entry.accepted        = cycle;
       entry.order           = headers_accepted;
@@ -276,7 +284,7 @@
     end
     entry = pending[handle];
     if (data !== entry.expected && !(entry.has_alternative && data === entry.alternative))
-      fail($sformatf("handle %0d: verdict %h rule %0d, expected verdict %h rule %0d",
+      fail($sformatf("handle %0d: verdict %h rule %h, expected verdict %h rule %h",
                      handle, data[15:12], data[11:0], entry.expected[15:12], entry.expected[11:0]));
     if (overtake_limit > 0 && entry.overtaken > overtaken_worst)
       overtaken_worst = entry.overtaken;
@@ -629,6 +637,21 @@
     overtake_limit = (path_nodes > 0) ? 200 + 19 * path_nodes : 0;
   endfunction
 
+  // a part of a run that is there to check a cause fails when none was expected
+  function automatic void require_cause(bit [1:0] cause, longint earlier, string part);
+    if (cause_records[cause] <= earlier)
+      fail($sformatf("bench: no record with error cause %0d in %s", cause, part));
+  endfunction
+
+  // inner node whose field ends past its 8-byte word
+  function automatic node_t word_breaker(address_t on_match, address_t on_miss, int width);
+    bit [5:0] offset = {3'(pick(8)), 3'(9 - width + pick(width - 1))};
+    node_t    node   = inner_prefix(on_match, on_miss, offset, width, 3'($urandom()), $urandom());
+    if (word_rule_kept(node))
+      fail("bench: word-rule breaker keeps the rule");
+    return node;
+  endfunction
+
   // ============================================================================
   // TAP access
   // ============================================================================
@@ -641,7 +664,7 @@
   localparam bit [3:0]  IR_IDCODE  = 4'b0010;
   localparam bit [3:0]  IR_MBIST   = 4'b1000;
   localparam bit [3:0]  IR_BYPASS  = 4'b1111;
-  localparam bit [31:0] IDCODE     = 32'h1504_6001;
+  localparam bit [31:0] IDCODE     = 32'h2504_6001;
   localparam int        MBIST_BITS = 66;
 
   tap_state_t tap_state = TLR;
@@ -1022,6 +1045,13 @@
     image_t first;
     image_t second;
     address_t leaves [$];
+    longint empty_before;
+    longint breaks_before;
+
+    // no diagram is valid after reset
+    empty_before = cause_records[CAUSE_NO_DIAGRAM];
+    for (int i = 0; i < 2 * PARTITIONS; i++)
+      push_header(stimulus::traffic_header(), pick(2));
 
     // reload of several beats between headers
     first = check_diagram(stimulus::layered_diagram(12, 6), 1'b1);
@@ -1041,19 +1071,24 @@
     for (int i = 0; i < 300; i++)
       push_header(stimulus::traffic_header(), chance(70) ? 0 : pick(3));
 
-    // single-beat changes between packets
+    // single-beat changes between packets, every fourth a node that breaks the word rule
     foreach (second[address])
       if (is_leaf(second[address]))
         leaves.push_back(address);
+    breaks_before = cause_records[CAUSE_WORD_RULE];
     for (int change = 0; change < 40; change++) begin
       node_t    chunk [BEAT_NODES];
       address_t target = leaves[pick(leaves.size())];
       chunk[0] = leaf(4'(pick(16)), 12'(2000 + change));
+      if (change % 4 == 3)
+        chunk[0] = word_breaker(10'($urandom()), 10'($urandom()), 2 + pick(3));
       repeat (pick(12))
         push_header(stimulus::traffic_header(), chance(50) ? 0 : pick(2));
       push_config(config_beat(target, 1, 1'b1, chunk, stimulus::random_beat()), chance(50) ? 0 : pick(2));
     end
     wait_quiet();
+    require_cause(CAUSE_NO_DIAGRAM, empty_before, "walks without a valid diagram");
+    require_cause(CAUSE_WORD_RULE, breaks_before, "changes that break the word rule");
 
     // a header right behind a seven-node beat, once for each dispatch position
     for (int trial = 0; trial < 16; trial++) begin
@@ -1213,6 +1248,7 @@
     int        ignores [$];
     bit        high_values [$];
     image_t    image;
+    longint    breaks_before;
 
     // masks and ignore counts, then value bits above the width, which never match
     widths = '{1, 1, 2, 2};
@@ -1280,6 +1316,30 @@
     end
     wait_quiet();
 
+    // The word rule broken on each lane with every width that can break it,
+    // and the same compares ending on byte 7 of the word, which keeps it.
+    // Levels above the lane under test pick a copy by one header bit, so
+    // that the error rule names a different node from walk to walk.
+    breaks_before = cause_records[CAUSE_WORD_RULE];
+    limit_overtaking(5);
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int width = 2; width <= 4; width++) begin
+        for (int kept = 0; kept < 2; kept++) begin
+          node_t compares [4];
+          for (int level = 0; level < 4; level++)
+            compares[level] = inner_masked(0, 0, 6'(8 * level + pick(8)), 1, 16'h0001, 16'($urandom()));
+          compares[lane] = word_breaker(0, 0, width);
+          if (kept)
+            compares[lane][39:37] = 3'(8 - width);
+          push_load(check_diagram(stimulus::pattern_tree(compares, 4 * lane + width), 1'b1));
+          for (int i = 0; i < PARTITIONS; i++)
+            push_header(stimulus::random_beat(), pick(2));
+        end
+      end
+    end
+    wait_quiet();
+    require_cause(CAUSE_WORD_RULE, breaks_before, "word-rule diagrams");
+
     // Walks end on all four lanes with random rules while backpressure keeps
     // every walker busy.
     image = check_diagram(stimulus::exit_diagram(24, 8), 1'b1);
@@ -1307,6 +1367,7 @@
     pfe_model scratch = new();
     beat_t    beats [$];
     walk_result_t result;
+    longint   limits_before;
 
     // root: tag byte 0xCC enters the cycle, anything else the port chain
     image[0] = inner_masked(cycle_nodes[0], chain_start, 0, 1, 16'h00FF, 16'h00CC);
@@ -1334,8 +1395,17 @@
     result = scratch.walk(set_header_field(base, DEST_PORT, 2, ports[69]));
     if (result.verdict != 4'(1 + 69 % 14) || result.rule != 70 || result.steps != 72)
       fail("bench: 70-rule chain not built as intended");
+    // Reads 1 and 2 are the root and node 900, and the loop starts at read 3,
+    // so read 1,024 is loop entry 1021 mod 4 (node 906), or ring entry 1021
+    // mod 5 (node 925).
     result = scratch.walk(set_header_byte(base, 0, 8'hCC));
     figure("cyclic_rule", result.rule);
+    if (result.verdict != ERROR || result.rule != error_rule(CAUSE_STEP_LIMIT, cycle_nodes[1 + (STEP_LIMIT - 3) % 4]))
+      fail($sformatf("bench: cyclic walk ends with rule %h", result.rule));
+    result = scratch.walk(set_header_byte(set_header_byte(base, 0, 8'hCC), 1, 8'h55));
+    if (result.verdict != ERROR || result.rule != error_rule(CAUSE_STEP_LIMIT, ring_nodes[(STEP_LIMIT - 3) % 5]))
+      fail($sformatf("bench: ring walk ends with rule %h", result.rule));
+    limits_before = cause_records[CAUSE_STEP_LIMIT];
 
     push_load(image);
     for (int i = 0; i < 40; i++)
@@ -1362,6 +1432,80 @@
     for (int i = 0; i < 16 * PARTITIONS; i++)
       push_header(set_header_byte(set_header_byte(base, 0, 8'hCC), 1, 8'h55), 0, TAG_CYCLIC);
     wait_quiet();
+    require_cause(CAUSE_STEP_LIMIT, limits_before, "cyclic walks");
+
+    chain_walks();
+  endtask
+
+  // ---------------------------------------------------------------- every node read once
+  // A chain through all 1,024 addresses is the only path on which the
+  // 1,024th read is a node's first, so it alone can end a walk at a node
+  // that breaks the word rule there. Node k leads to node k + 1 on both
+  // pointers, except that one beat turns the last four nodes round so that
+  // the last read lies in the bank under test. That node breaks the word
+  // rule (cause 1, which wins over the step limit), keeps it (cause 2) or
+  // is a leaf.
+  localparam int CHAIN_BREAK = 0;
+  localparam int CHAIN_KEEP  = 1;
+  localparam int CHAIN_LEAF  = 2;
+
+  task automatic chain_walks();
+    image_t   image;
+    int       banks [5] = '{3, 3, 0, 0, 1};
+    int       kinds [5] = '{CHAIN_BREAK, CHAIN_KEEP, CHAIN_BREAK, CHAIN_LEAF, CHAIN_BREAK};
+    longint   breaks_before = cause_records[CAUSE_WORD_RULE];
+    longint   limits_before = cause_records[CAUSE_STEP_LIMIT];
+    longint   leaves_before = leaf_records;
+
+    for (int address = 0; address < NODES; address++)
+      image[address] = stimulus::traffic_compare(10'(address + 1), 10'(address + 1));
+    push_load(image);
+    limit_overtaking(0);
+
+    foreach (banks[phase]) begin
+      node_t    chunk [BEAT_NODES];
+      address_t tail [4];
+      address_t last = 10'(NODES - 4 + banks[phase]);
+      int       count = 0;
+      pfe_model scratch = new();
+      beat_t    beats [$];
+      walk_result_t result;
+
+      for (int address = NODES - 4; address < NODES; address++)
+        if (10'(address) != last)
+          tail[count++] = 10'(address);
+      tail[3] = last;
+      chunk[0] = stimulus::traffic_compare(tail[0], tail[0]);
+      for (int i = 0; i < 3; i++)
+        chunk[tail[i] - (NODES - 5)] = stimulus::traffic_compare(tail[i + 1], tail[i + 1]);
+      case (kinds[phase])
+        CHAIN_BREAK: chunk[last - (NODES - 5)] = word_breaker(10'(pick(NODES)), 10'(pick(NODES)), 2 + pick(3));
+        CHAIN_KEEP:  chunk[last - (NODES - 5)] = stimulus::traffic_compare(10'(pick(NODES)), 10'(pick(NODES)));
+        default:     chunk[last - (NODES - 5)] = stimulus::random_leaf(1'b1);
+      endcase
+      push_config(config_beat(10'(NODES - 5), 5, 1'b1, chunk, stimulus::random_beat()));
+
+      // the bench's own walk must read every address once
+      for (int address = 0; address < NODES; address++)
+        image[address] = (address < NODES - 5) ? image[address] : chunk[address - (NODES - 5)];
+      scratch.build_load(image, 1'b1, beats);
+      foreach (beats[i])
+        scratch.apply_config(beats[i]);
+      result = scratch.walk(stimulus::traffic_header());
+      if (result.steps != STEP_LIMIT || result.at_leaf != (kinds[phase] == CHAIN_LEAF) ||
+          (kinds[phase] == CHAIN_BREAK && result.rule != error_rule(CAUSE_WORD_RULE, last)) ||
+          (kinds[phase] == CHAIN_KEEP && result.rule != error_rule(CAUSE_STEP_LIMIT, last)))
+        fail($sformatf("bench: chain of phase %0d ends after %0d reads with rule %h", phase, result.steps, result.rule));
+
+      for (int i = 0; i < 2 * PARTITIONS; i++)
+        push_header(stimulus::traffic_header(), pick(3), TAG_CYCLIC);
+    end
+    wait_quiet();
+
+    require_cause(CAUSE_WORD_RULE, breaks_before, "walks that break the word rule at the 1,024th read");
+    require_cause(CAUSE_STEP_LIMIT, limits_before, "walks to the step limit through every node");
+    if (leaf_records == leaves_before)
+      fail("bench: no walk ended at a leaf as the 1,024th read");
   endtask
 
   // ---------------------------------------------------------------- engine reset in mid-traffic
@@ -1476,10 +1620,14 @@
     feed_gap_percent = 30;
     feed_gap_max     = 3;
 
-    // TAP reset alone does not touch traffic
+    // TAP reset alone does not touch traffic, and selects IDCODE
     for (int trial = 0; trial < 4; trial++) begin
+      bit [127:0] captured;
       wait_cycles(200 + pick(300));
       tap_reset_pulse();
+      tap_dr('0, 32, captured);
+      if (captured[31:0] !== IDCODE)
+        fail($sformatf("IDCODE after trst_n reads %h, expected %h", captured[31:0], IDCODE));
     end
     wait_cycles(200);
 
@@ -1634,7 +1782,7 @@
     tap_reset_by_tms();
     tap_dr('0, 32, captured);
     if (captured[31:0] !== IDCODE)
-      fail($sformatf("IDCODE after reset reads %h", captured[31:0]));
+      fail($sformatf("IDCODE after reset reads %h, expected %h", captured[31:0], IDCODE));
     foreach (codes[i]) begin
       bit [3:0]   code = codes[i];
       bit [127:0] pattern = {$urandom(), $urandom(), $urandom(), $urandom()};
@@ -1816,6 +1964,8 @@
     void'($value$plusargs("test=%s", test_name));
     foreach (tag_latency_worst[i])
       tag_latency_worst[i] = 0;
+    foreach (cause_records[i])
+      cause_records[i] = 0;
 
     // power-up: both resets
     repeat (3) @(negedge core_clk);
@@ -1848,6 +1998,10 @@
     wait_cycles(50);
     figure("cycles", cycle);
     figure("headers", headers_accepted);
+    $display("records expected: %0d at a leaf, error causes 0 %0d, 1 %0d, 2 %0d",
+             leaf_records, cause_records[0], cause_records[1], cause_records[2]);
+    if (cause_records[3] != 0)
+      fail($sformatf("bench: the model gave cause 3 in %0d records", cause_records[3]));
     if (overtaken_worst > 0)
       figure("overtaken_worst", overtaken_worst);
     errors += u_hdr_check.errors + u_vrd_check.errors;
--- a/tb/pfe_mbist_fault_tb.sv
+++ b/tb/pfe_mbist_fault_tb.sv
@@ -48,7 +48,7 @@
   // ---------------------------------------------------------------- clocks
   localparam realtime     TCK_PERIOD   = 20.0;
   localparam logic [63:0] ARM_MARKER   = 64'h5AFE_0000_0000_0001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1504_6001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2504_6001;
 
   realtime period_ns = 1.111;
   int      errors = 0;
--- a/tb/pfe_model_tb.sv
+++ b/tb/pfe_model_tb.sv
@@ -10,7 +10,7 @@
   task automatic expect_walk(pfe_model model, beat_t header, bit [3:0] verdict, bit [11:0] rule, string name);
     walk_result_t result = model.walk(header);
     if (result.unknown || result.verdict !== verdict || result.rule !== rule) begin
-      $display("BENCH FAIL %s: verdict %h rule %0d unknown %0d, expected %h rule %0d",
+      $display("BENCH FAIL %s: verdict %h rule %h unknown %0d, expected %h rule %h",
                name, result.verdict, result.rule, result.unknown, verdict, rule);
       errors++;
     end
@@ -35,7 +35,7 @@
     header = '0;
 
     // ---------------------------------------------------------------- no diagram
-    expect_walk(model, header, ERROR, 0, "no diagram");
+    expect_walk(model, header, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0), "no diagram");
 
     // ---------------------------------------------------------------- single leaf
     image[0] = leaf(4'h3, 12'd77);
@@ -87,11 +87,25 @@
     // ---------------------------------------------------------------- word rule
     image[0] = inner_prefix(1, 2, 30, 3, 3'd0, 32'h0);
     load(model, image);
-    expect_walk(model, header, ERROR, 0, "word rule at root");
+    expect_walk(model, header, ERROR, error_rule(CAUSE_WORD_RULE, 0), "word rule at root");
     image[0] = pass_through(5);
     image[5] = inner_masked(1, 2, 7, 2, 16'hFFFF, 16'h0);
     load(model, image);
-    expect_walk(model, header, ERROR, 5, "word rule at node 5");
+    expect_walk(model, header, ERROR, error_rule(CAUSE_WORD_RULE, 5), "word rule at node 5");
+
+    // last byte of the word kept, one past it broken
+    for (int width = 1; width <= 4; width++) begin
+      bit [5:0] offset = 6'(40 + 8 - width);
+      image[5] = (width <= 2) ? inner_masked(1, 2, offset, width, 16'h0000, 16'h0)
+                              : inner_prefix(1, 2, offset, width, 3'd0, 32'h0);
+      load(model, image);
+      expect_walk(model, header, 4'h1, 1, $sformatf("width %0d ends at byte 7", width));
+      if (width == 1)
+        continue;
+      image[5][42:37] = offset + 6'd1;
+      load(model, image);
+      expect_walk(model, header, ERROR, error_rule(CAUSE_WORD_RULE, 5), $sformatf("width %0d ends past byte 7", width));
+    end
 
     // ---------------------------------------------------------------- leaf with the error verdict
     image[5] = leaf(4'hF, 12'd4000);
@@ -106,7 +120,7 @@
     image[11] = pass_through(1);
     load(model, image);
     // reads 0 then 1, 6, 11 repeating, so read 1024 is index 1023 of that cycle
-    expect_walk(model, header, ERROR, 11, "cycle to the step limit");
+    expect_walk(model, header, ERROR, error_rule(CAUSE_STEP_LIMIT, 11), "cycle to the step limit");
     result = model.walk(header);
     if (result.steps != STEP_LIMIT) begin
       $display("BENCH FAIL step count %0d", result.steps);
@@ -122,7 +136,15 @@
     expect_walk(model, header, 4'h6, 1023, "leaf at read 1024");
     image[1023] = pass_through(0);
     load(model, image);
-    expect_walk(model, header, ERROR, 1023, "inner at read 1024");
+    expect_walk(model, header, ERROR, error_rule(CAUSE_STEP_LIMIT, 1023), "inner at read 1024");
+    image[1023] = inner_prefix(0, 0, 6'd7, 4, 3'd0, 32'h0);
+    load(model, image);
+    expect_walk(model, header, ERROR, error_rule(CAUSE_WORD_RULE, 1023), "word rule at read 1024");
+    result = model.walk(header);
+    if (result.steps != STEP_LIMIT || result.at_leaf) begin
+      $display("BENCH FAIL word rule at read 1024: step count %0d, leaf %0d", result.steps, result.at_leaf);
+      errors++;
+    end
 
     // ---------------------------------------------------------------- beats
     model.power_up();
@@ -141,17 +163,17 @@
 
     beat = config_beat(0, 0, 1'b0, chunk);
     model.apply_config(beat);
-    expect_walk(model, header, ERROR, 0, "count 0 clears valid");
+    expect_walk(model, header, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0), "count 0 clears valid");
     model.engine_reset();
     beat[24] = 1;
     model.apply_config(beat);
     expect_walk(model, header, 4'h1, 11, "reset keeps nodes");
 
     model.memory_test();
-    expect_walk(model, header, ERROR, 0, "memory test clears valid");
+    expect_walk(model, header, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0), "memory test clears valid");
     beat = config_beat(0, 0, 1'b1, chunk);
     model.apply_config(beat);
-    expect_walk(model, header, ERROR, 0, "zero diagram loops at node 0");
+    expect_walk(model, header, ERROR, error_rule(CAUSE_STEP_LIMIT, 0), "zero diagram loops at node 0");
 
     // ---------------------------------------------------------------- bank rule
     model.power_up();
