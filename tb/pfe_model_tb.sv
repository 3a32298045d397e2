// ============================================================================
// pfe_model_tb.sv : directed checks of the reference model
// ============================================================================
`timescale 1ns/1ps
module pfe_model_tb;
  import pfe_model_pkg::*;

  int errors = 0;

  task automatic expect_walk(pfe_model model, beat_t header, bit [3:0] verdict, bit [11:0] rule, string name);
    walk_result_t result = model.walk(header);
    if (result.unknown || result.verdict !== verdict || result.rule !== rule) begin
      $display("BENCH FAIL %s: verdict %h rule %h unknown %0d, expected %h rule %h",
               name, result.verdict, result.rule, result.unknown, verdict, rule);
      errors++;
    end
  endtask

  task automatic load(pfe_model model, node_t image [address_t]);
    beat_t beats [$];
    model.build_load(image, 1'b1, beats);
    foreach (beats[i])
      model.apply_config(beats[i]);
  endtask

  initial begin
    pfe_model     model;
    beat_t        header;
    node_t        image [address_t];
    node_t        chunk [BEAT_NODES];
    beat_t        beat;
    walk_result_t result;

    model  = new();
    header = '0;

    // ---------------------------------------------------------------- no diagram
    expect_walk(model, header, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0), "no diagram");

    // ---------------------------------------------------------------- single leaf
    image[0] = leaf(4'h3, 12'd77);
    load(model, image);
    expect_walk(model, header, 4'h3, 77, "root leaf");

    // ---------------------------------------------------------------- byte order
    header = set_header_field(header, 12, 2, 32'h0800);
    if (header[8*12 +: 8] !== 8'h08 || header[8*13 +: 8] !== 8'h00 || header_field(header, 12, 2) !== 32'h0800) begin
      $display("BENCH FAIL byte order");
      errors++;
    end

    // ---------------------------------------------------------------- width 2, mask
    image.delete();
    image[0] = inner_masked(1, 2, 12, 2, 16'hFF00, 16'h0899);
    image[1] = leaf(4'h1, 1);
    image[2] = leaf(4'h2, 2);
    load(model, image);
    expect_walk(model, header, 4'h1, 1, "width 2 masked match");
    image[0] = inner_masked(1, 2, 12, 2, 16'hFFFF, 16'h0899);
    load(model, image);
    expect_walk(model, header, 4'h2, 2, "width 2 full mask miss");

    // ---------------------------------------------------------------- width 1
    header = set_header_byte(header, 23, 8'h06);
    image[0] = inner_masked(1, 2, 23, 1, 16'h00FF, 16'h0006);
    load(model, image);
    expect_walk(model, header, 4'h1, 1, "width 1 match");
    image[0] = inner_masked(1, 2, 23, 1, 16'hFFFF, 16'h0106);
    load(model, image);
    expect_walk(model, header, 4'h2, 2, "width 1 value above field");

    // ---------------------------------------------------------------- width 3 and 4, ignored bits
    header = set_header_field(header, 26, 4, 32'h0A01_0203);
    image[0] = inner_prefix(1, 2, 26, 4, 3'd3, 32'h0A01_0207);
    load(model, image);
    expect_walk(model, header, 4'h1, 1, "width 4 ignore 3 match");
    image[0] = inner_prefix(1, 2, 26, 4, 3'd2, 32'h0A01_0207);
    load(model, image);
    expect_walk(model, header, 4'h2, 2, "width 4 ignore 2 miss");
    image[0] = inner_prefix(1, 2, 27, 3, 3'd0, 32'h0001_0203);
    load(model, image);
    expect_walk(model, header, 4'h1, 1, "width 3 match");
    image[0] = inner_prefix(1, 2, 27, 3, 3'd0, 32'h0101_0203);
    load(model, image);
    expect_walk(model, header, 4'h2, 2, "width 3 value above field");

    // ---------------------------------------------------------------- word rule
    image[0] = inner_prefix(1, 2, 30, 3, 3'd0, 32'h0);
    load(model, image);
    expect_walk(model, header, ERROR, error_rule(CAUSE_WORD_RULE, 0), "word rule at root");
    image[0] = pass_through(5);
    image[5] = inner_masked(1, 2, 7, 2, 16'hFFFF, 16'h0);
    load(model, image);
    expect_walk(model, header, ERROR, error_rule(CAUSE_WORD_RULE, 5), "word rule at node 5");

    // last byte of the word kept, one past it broken
    for (int width = 1; width <= 4; width++) begin
      bit [5:0] offset = 6'(40 + 8 - width);
      image[5] = (width <= 2) ? inner_masked(1, 2, offset, width, 16'h0000, 16'h0)
                              : inner_prefix(1, 2, offset, width, 3'd0, 32'h0);
      load(model, image);
      expect_walk(model, header, 4'h1, 1, $sformatf("width %0d ends at byte 7", width));
      if (width == 1)
        continue;
      image[5][42:37] = offset + 6'd1;
      load(model, image);
      expect_walk(model, header, ERROR, error_rule(CAUSE_WORD_RULE, 5), $sformatf("width %0d ends past byte 7", width));
    end

    // ---------------------------------------------------------------- leaf with the error verdict
    image[5] = leaf(4'hF, 12'd4000);
    load(model, image);
    expect_walk(model, header, ERROR, 4000, "leaf verdict F");

    // ---------------------------------------------------------------- step limit
    image.delete();
    image[0]  = pass_through(1);
    image[1]  = pass_through(6);
    image[6]  = pass_through(11);
    image[11] = pass_through(1);
    load(model, image);
    // reads 0 then 1, 6, 11 repeating, so read 1024 is index 1023 of that cycle
    expect_walk(model, header, ERROR, error_rule(CAUSE_STEP_LIMIT, 11), "cycle to the step limit");
    result = model.walk(header);
    if (result.steps != STEP_LIMIT) begin
      $display("BENCH FAIL step count %0d", result.steps);
      errors++;
    end

    // a leaf as the 1,024th read is returned
    image.delete();
    for (int i = 0; i < 1023; i++)
      image[i] = pass_through(10'(i + 1));
    image[1023] = leaf(4'h6, 12'd1023);
    load(model, image);
    expect_walk(model, header, 4'h6, 1023, "leaf at read 1024");
    image[1023] = pass_through(0);
    load(model, image);
    expect_walk(model, header, ERROR, error_rule(CAUSE_STEP_LIMIT, 1023), "inner at read 1024");
    image[1023] = inner_prefix(0, 0, 6'd7, 4, 3'd0, 32'h0);
    load(model, image);
    expect_walk(model, header, ERROR, error_rule(CAUSE_WORD_RULE, 1023), "word rule at read 1024");
    result = model.walk(header);
    if (result.steps != STEP_LIMIT || result.at_leaf) begin
      $display("BENCH FAIL word rule at read 1024: step count %0d, leaf %0d", result.steps, result.at_leaf);
      errors++;
    end

    // ---------------------------------------------------------------- beats
    model.power_up();
    chunk[0] = leaf(4'h1, 11);
    chunk[1] = leaf(4'h2, 12);
    chunk[2] = pass_through(1022);
    chunk[3] = leaf(4'h4, 14);
    beat = config_beat(1022, 4, 1'b1, chunk);
    model.apply_config(beat);
    if (model.nodes[1022] !== chunk[0] || model.nodes[1023] !== chunk[1] ||
        model.nodes[0] !== chunk[2] || model.nodes[1] !== chunk[3] || model.known[2]) begin
      $display("BENCH FAIL beat address wrap");
      errors++;
    end
    expect_walk(model, header, 4'h1, 11, "wrapped beat");

    beat = config_beat(0, 0, 1'b0, chunk);
    model.apply_config(beat);
    expect_walk(model, header, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0), "count 0 clears valid");
    model.engine_reset();
    beat[24] = 1;
    model.apply_config(beat);
    expect_walk(model, header, 4'h1, 11, "reset keeps nodes");

    model.memory_test();
    expect_walk(model, header, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0), "memory test clears valid");
    beat = config_beat(0, 0, 1'b1, chunk);
    model.apply_config(beat);
    expect_walk(model, header, ERROR, error_rule(CAUSE_STEP_LIMIT, 0), "zero diagram loops at node 0");

    // ---------------------------------------------------------------- bank rule
    model.power_up();
    image.delete();
    image[0] = inner_masked(1, 5, 0, 1, 16'h00FF, 16'h0);
    image[1] = pass_through(2);
    image[5] = inner_masked(2, 6, 1, 1, 16'h00FF, 16'h0);
    image[2] = leaf(1, 1);
    image[6] = leaf(2, 2);
    load(model, image);
    if (!model.bank_rule_kept() || model.worst_bank_load() != 1) begin
      $display("BENCH FAIL bank rule kept %0d load %0d", model.bank_rule_kept(), model.worst_bank_load());
      errors++;
    end
    image[1] = pass_through(4);
    image[4] = leaf(3, 3);
    load(model, image);
    if (model.bank_rule_kept() || model.worst_bank_load() != 2) begin
      $display("BENCH FAIL bank rule broken %0d load %0d", model.bank_rule_kept(), model.worst_bank_load());
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
