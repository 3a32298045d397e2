// ============================================================================
// pfe_model_pkg.sv : reference model of the decision-diagram walk
// ============================================================================
`timescale 1ns/1ps
package pfe_model_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int NODES         = 1024;
  localparam int STEP_LIMIT    = 1024;
  localparam int BANKS         = 4;
  localparam int PARTITIONS    = 8;
  localparam int BEAT_NODES    = 7;
  localparam bit [3:0] ERROR   = 4'hF;

  // ---------------------------------------------------------------- error causes, rule bits 11:10
  localparam bit [1:0] CAUSE_NO_DIAGRAM = 2'd0;
  localparam bit [1:0] CAUSE_WORD_RULE  = 2'd1;
  localparam bit [1:0] CAUSE_STEP_LIMIT = 2'd2;

  typedef bit [63:0]  node_t;
  typedef bit [511:0] beat_t;
  typedef bit [9:0]   address_t;

  typedef struct {
    bit [3:0]  verdict;
    bit [11:0] rule;
    int        steps;
    int        bank_reads [BANKS];
    bit        unknown;
    bit        at_leaf;
  } walk_result_t;

  // ---------------------------------------------------------------- node encoding
  function automatic node_t leaf(bit [3:0] verdict, bit [11:0] rule);
    return {1'b1, 47'd0, verdict, rule};
  endfunction

  // widths 1 and 2: explicit 16-bit mask
  function automatic node_t inner_masked(address_t on_match, address_t on_miss,
                                         bit [5:0] offset, int width,
                                         bit [15:0] mask, bit [15:0] value);
    bit [1:0] width_code = 2'(width - 1);
    return {1'b0, on_match, on_miss, offset, width_code, 3'd0, mask, value};
  endfunction

  // widths 3 and 4: low bits ignored
  function automatic node_t inner_prefix(address_t on_match, address_t on_miss,
                                         bit [5:0] offset, int width,
                                         bit [2:0] ignore, bit [31:0] value);
    bit [1:0] width_code = 2'(width - 1);
    return {1'b0, on_match, on_miss, offset, width_code, ignore, value};
  endfunction

  // pass-through node, both pointers equal
  function automatic node_t pass_through(address_t next);
    return inner_masked(next, next, 6'd0, 1, 16'h0000, 16'h0000);
  endfunction

  function automatic bit       is_leaf(node_t node);   return node[63];        endfunction
  function automatic address_t match_of(node_t node);  return node[62:53];     endfunction
  function automatic address_t miss_of(node_t node);   return node[52:43];     endfunction
  function automatic bit [5:0] offset_of(node_t node); return node[42:37];     endfunction
  function automatic int       width_of(node_t node);  return int'(node[36:35]) + 1; endfunction
  function automatic bit [2:0] ignore_of(node_t node); return node[34:32];     endfunction
  function automatic bit [3:0] verdict_of(node_t node); return node[15:12];    endfunction
  function automatic bit [11:0] rule_of(node_t node);  return node[11:0];      endfunction

  function automatic int bank_of(address_t address);
    return int'(address[1:0]);
  endfunction

  function automatic bit word_rule_kept(node_t node);
    return int'(node[39:37]) + width_of(node) <= 8;
  endfunction

  // ---------------------------------------------------------------- header access
  function automatic bit [7:0] header_byte(beat_t header, int index);
    return header[8*index +: 8];
  endfunction

  function automatic beat_t set_header_byte(beat_t header, int index, bit [7:0] value);
    header[8*index +: 8] = value;
    return header;
  endfunction

  // big-endian field, zero-extended
  function automatic bit [31:0] header_field(beat_t header, int offset, int width);
    bit [31:0] field = 0;
    for (int i = 0; i < width; i++)
      field = (field << 8) | 32'(header_byte(header, offset + i));
    return field;
  endfunction

  function automatic beat_t set_header_field(beat_t header, int offset, int width, bit [31:0] value);
    for (int i = 0; i < width; i++)
      header = set_header_byte(header, offset + i, value[8*(width-1-i) +: 8]);
    return header;
  endfunction

  function automatic bit node_matches(node_t node, beat_t header);
    bit [31:0] field = header_field(header, int'(offset_of(node)), width_of(node));
    if (width_of(node) <= 2) begin
      bit [15:0] mask  = node[31:16];
      bit [15:0] value = node[15:0];
      return (field[15:0] & mask) == (value & mask);
    end
    return (field >> ignore_of(node)) == (node[31:0] >> ignore_of(node));
  endfunction

  // ---------------------------------------------------------------- configuration beats
  function automatic bit [63:0] control_word(address_t start, int count, bit valid);
    bit [63:0] word = 0;
    word[9:0]   = start;
    word[18:16] = 3'(count);
    word[24]    = valid;
    return word;
  endfunction

  // words past the count are left as given by the caller
  function automatic beat_t config_beat(address_t start, int count, bit valid,
                                        node_t nodes [BEAT_NODES], beat_t filler = '0);
    beat_t beat = filler;
    beat[63:0] = control_word(start, count, valid);
    for (int i = 0; i < count; i++)
      beat[64*(i+1) +: 64] = nodes[i];
    return beat;
  endfunction

  function automatic address_t beat_start(beat_t beat);  return beat[9:0];          endfunction
  function automatic int       beat_count(beat_t beat);  return int'(beat[18:16]);  endfunction
  function automatic bit       beat_valid(beat_t beat);  return beat[24];           endfunction
  function automatic node_t    beat_node(beat_t beat, int index); return beat[64*(index+1) +: 64]; endfunction

  function automatic bit [31:0] record(bit [15:0] handle, bit [3:0] verdict, bit [11:0] rule);
    return {handle, verdict, rule};
  endfunction

  function automatic bit [11:0] error_rule(bit [1:0] cause, address_t address);
    return {cause, address};
  endfunction

  function automatic bit [1:0] cause_of(bit [11:0] rule);
    return rule[11:10];
  endfunction

  // ============================================================================
  // Diagram state as formed by the beats ahead of a packet
  // ============================================================================
  class pfe_model;

    node_t nodes [NODES];
    bit    known [NODES];
    bit    valid;

    function new();
      power_up();
    endfunction

    // contents of the node banks are unknown at power-up
    function void power_up();
      foreach (nodes[i]) begin
        nodes[i] = 0;
        known[i] = 0;
      end
      valid = 0;
    endfunction

    function void engine_reset();
      valid = 0;
    endfunction

    // March C- ends with every word at zero
    function void memory_test();
      foreach (nodes[i]) begin
        nodes[i] = 0;
        known[i] = 1;
      end
      valid = 0;
    endfunction

    // a beat cut off by a reset leaves its addresses undefined
    function void forget_beat(beat_t beat);
      for (int i = 0; i < beat_count(beat); i++)
        known[10'(beat_start(beat) + i)] = 0;
    endfunction

    // a memory test cut short leaves every node undefined
    function void forget_all();
      foreach (known[i])
        known[i] = 0;
      valid = 0;
    endfunction

    function void write_node(address_t address, node_t node);
      nodes[address] = node;
      known[address] = 1;
    endfunction

    function void apply_config(beat_t beat);
      for (int i = 0; i < beat_count(beat); i++)
        write_node(10'(beat_start(beat) + i), beat_node(beat, i));
      valid = beat_valid(beat);
    endfunction

    // ---------------------------------------------------------------- walk
    function walk_result_t walk(beat_t header);
      walk_result_t result;
      address_t     address = 0;
      result.verdict = ERROR;
      result.rule    = error_rule(CAUSE_NO_DIAGRAM, 0);
      result.steps   = 0;
      result.unknown = 0;
      result.at_leaf = 0;
      foreach (result.bank_reads[b])
        result.bank_reads[b] = 0;

      if (!valid)
        return result;

      for (int step = 1; step <= STEP_LIMIT; step++) begin
        node_t node;
        if (!known[address]) begin
          result.unknown = 1;
          return result;
        end
        node = nodes[address];
        result.steps = step;
        result.bank_reads[bank_of(address)]++;

        if (is_leaf(node)) begin
          result.at_leaf = 1;
          result.verdict = verdict_of(node);
          result.rule    = rule_of(node);
          return result;
        end

        // A node that breaks the word rule keeps its own cause, even as the 1,024th read.
        if (!word_rule_kept(node)) begin
          result.rule = error_rule(CAUSE_WORD_RULE, address);
          return result;
        end
        if (step == STEP_LIMIT) begin
          result.rule = error_rule(CAUSE_STEP_LIMIT, address);
          return result;
        end

        address = node_matches(node, header) ? match_of(node) : miss_of(node);
      end
      return result;
    endfunction

    // ---------------------------------------------------------------- bank order rule
    function bit bank_rule_kept();
      bit       seen [NODES];
      address_t pending [$];
      pending.push_back(0);
      seen[0] = 1;
      while (pending.size() > 0) begin
        address_t address = pending.pop_front();
        node_t    node    = nodes[address];
        address_t targets [2];
        if (!known[address] || is_leaf(node))
          continue;
        targets[0] = match_of(node);
        targets[1] = miss_of(node);
        foreach (targets[t]) begin
          if (bank_of(targets[t]) != (bank_of(address) + 1) % BANKS)
            return 0;
          if (!seen[targets[t]]) begin
            seen[targets[t]] = 1;
            pending.push_back(targets[t]);
          end
        end
      end
      return 1;
    endfunction

    // most reads from one bank on any path from the root; acyclic diagrams only
    function int worst_bank_load();
      int worst [NODES][BANKS];
      bit done  [NODES];
      int result = 0;
      bank_load(0, worst, done);
      for (int b = 0; b < BANKS; b++)
        if (worst[0][b] > result)
          result = worst[0][b];
      return result;
    endfunction

    local function void bank_load(address_t address, ref int worst [NODES][BANKS], ref bit done [NODES]);
      node_t node = nodes[address];
      if (done[address])
        return;
      done[address] = 1;
      for (int b = 0; b < BANKS; b++)
        worst[address][b] = 0;
      if (known[address] && !is_leaf(node) && word_rule_kept(node)) begin
        bank_load(match_of(node), worst, done);
        bank_load(miss_of(node), worst, done);
        for (int b = 0; b < BANKS; b++) begin
          worst[address][b] = worst[match_of(node)][b];
          if (worst[miss_of(node)][b] > worst[address][b])
            worst[address][b] = worst[miss_of(node)][b];
        end
      end
      worst[address][bank_of(address)]++;
    endfunction

    // ---------------------------------------------------------------- loading
    // Beats for a set of nodes, consecutive addresses packed together. The
    // last beat carries the valid flag and every earlier one clears it.
    function void build_load(node_t image [address_t], bit mark_valid, ref beat_t beats [$]);
      address_t addresses [$];
      beats.delete();
      foreach (image[a])
        addresses.push_back(a);
      addresses.sort();
      while (addresses.size() > 0) begin
        node_t    chunk [BEAT_NODES];
        address_t start = addresses.pop_front();
        int       count = 1;
        chunk[0] = image[start];
        while (addresses.size() > 0 && count < BEAT_NODES && addresses[0] == 10'(start + count)) begin
          chunk[count] = image[addresses.pop_front()];
          count++;
        end
        beats.push_back(config_beat(start, count, 1'b0, chunk));
      end
      if (beats.size() == 0) begin
        node_t empty [BEAT_NODES];
        beats.push_back(config_beat(0, 0, 1'b0, empty));
      end
      beats[beats.size()-1][24] = mark_valid;
    endfunction

  endclass

endpackage
