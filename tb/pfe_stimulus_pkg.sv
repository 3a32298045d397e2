// ============================================================================
// pfe_stimulus_pkg.sv : headers and diagrams for the engine testbench
// ============================================================================
`timescale 1ns/1ps
package pfe_stimulus_pkg;
  import pfe_model_pkg::*;

  typedef node_t image_t [address_t];

  // ---------------------------------------------------------------- IPv4 header offsets
  localparam bit [5:0] ETHERTYPE   = 12;
  localparam bit [5:0] TTL         = 22;
  localparam bit [5:0] PROTOCOL    = 23;
  localparam bit [5:0] SOURCE_IP   = 26;
  localparam bit [5:0] DEST_IP     = 30;
  localparam bit [5:0] SOURCE_PORT = 34;
  localparam bit [5:0] DEST_PORT   = 36;
  localparam bit [5:0] TCP_FLAGS   = 47;

  // ---------------------------------------------------------------- lane meeting
  // Byte 0 of a header picks its path in the meeting diagram: bit 0 after
  // the root and bit 1 after the node that follows.
  localparam bit [7:0] MEET_FILLER = 8'h00;
  localparam bit [7:0] MEET_FIRST  = 8'h01;
  localparam bit [7:0] MEET_SECOND = 8'h03;
  localparam bit [7:0] MEET_THIRD  = 8'h02;

  // Bank of each step of the three meeting paths, one row for each lane
  // that hosts the meeting. Steps take 4 cycles and the walks start 8
  // cycles apart, so the first walk (step 6) and the second (step 4) ask
  // for the lane in the same cycle, 4 cycles after the third (step 1) was
  // granted it. No two of them want one bank in one cycle before that. The
  // first and second paths share their step 1 node, the third and the
  // filler path theirs.
  localparam int FIRST_BANKS  [4][7] = '{'{0, 1, 2, 0, 1, 2, 0}, '{0, 1, 1, 2, 3, 0, 1},
                                         '{0, 1, 1, 2, 3, 0, 2}, '{0, 0, 1, 2, 3, 0, 3}};
  localparam int SECOND_BANKS [4][5] = '{'{0, 1, 2, 3, 0}, '{0, 1, 2, 3, 1},
                                         '{0, 1, 2, 1, 2}, '{0, 0, 1, 2, 3}};
  localparam int THIRD_BANKS  [4][3] = '{'{0, 0, 1}, '{0, 1, 2}, '{0, 2, 3}, '{0, 3, 0}};

  // The first and second walks leave the meeting through one chain of
  // pass-through nodes, one cycle apart, and part at its last node. The
  // chain is long enough for every other record to leave first.
  localparam int MEET_CHAIN = 64;

  function automatic int pick(int count);
    return int'($urandom_range(count - 1, 0));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // ============================================================================
  // Generators, as class methods so that each is compiled once
  // ============================================================================
  class stimulus;

    static function beat_t random_beat();
      beat_t beat;
      for (int i = 0; i < 16; i++)
        beat[32*i +: 32] = $urandom();
      return beat;
    endfunction

    // ---------------------------------------------------------------- address and port pools
    static function bit [31:0] source_address(int index);
      return 32'h0A00_0000 | (32'(index % 4) << 16) | (32'(index) << 4) | 32'h1;
    endfunction

    static function bit [31:0] dest_address(int index);
      return 32'hC0A8_0000 | (32'(index % 2) << 8) | (32'(index) << 2);
    endfunction

    static function bit [15:0] service_port(int index);
      bit [15:0] ports [8] = '{16'd80, 16'd443, 16'd53, 16'd22, 16'd8080, 16'd123, 16'd25, 16'd3306};
      return ports[index % 8];
    endfunction

    // ---------------------------------------------------------------- packet headers
    static function beat_t traffic_header();
      beat_t     header = random_beat();
      bit [15:0] types [3] = '{16'h0800, 16'h86DD, 16'h0806};
      bit [7:0]  protocols [3] = '{8'd6, 8'd17, 8'd1};
      bit [7:0]  flags [4] = '{8'h02, 8'h10, 8'h18, 8'h11};

      header = set_header_field(header, ETHERTYPE, 2, chance(85) ? 32'h0800 : 32'(types[pick(3)]));
      header = set_header_byte(header, 14, 8'h45);
      header = set_header_byte(header, TTL, chance(70) ? 8'd64 : 8'($urandom()));
      header = set_header_byte(header, PROTOCOL, protocols[chance(60) ? 0 : pick(3)]);
      header = set_header_field(header, SOURCE_IP, 4, source_address(pick(8)));
      header = set_header_field(header, DEST_IP, 4, dest_address(pick(8)));
      header = set_header_field(header, SOURCE_PORT, 2, chance(50) ? 32'(service_port(pick(8))) : $urandom_range(65535, 1024));
      header = set_header_field(header, DEST_PORT, 2, 32'(service_port(pick(8))));
      header = set_header_byte(header, TCP_FLAGS, flags[pick(4)]);
      return header;
    endfunction

    // a template with some bytes replaced, so that compares built from it match often
    static function beat_t template_header(beat_t template, int percent_changed);
      beat_t header = template;
      for (int i = 0; i < 64; i++)
        if (chance(percent_changed))
          header = set_header_byte(header, i, 8'($urandom()));
      return header;
    endfunction

    // ---------------------------------------------------------------- compares on traffic fields
    static function node_t traffic_compare(address_t on_match, address_t on_miss);
      case (pick(9))
        0: return inner_masked(on_match, on_miss, ETHERTYPE, 2, 16'hFFFF, 16'h0800);
        1: return inner_masked(on_match, on_miss, PROTOCOL, 1, 16'h00FF, chance(50) ? 16'd6 : 16'd17);
        2: return inner_prefix(on_match, on_miss, SOURCE_IP, 4, 3'(pick(8)), source_address(pick(8)));
        3: return inner_prefix(on_match, on_miss, SOURCE_IP, 3, 3'(pick(8)), source_address(pick(8)) >> 8);
        4: return inner_masked(on_match, on_miss, DEST_IP, 2, 16'hFFFF, 16'hC0A8);
        5: return inner_masked(on_match, on_miss, DEST_IP + 2, 2, 16'hFFF0 | 16'(pick(16)), dest_address(pick(8)) & 32'hFFFF);
        6: return inner_masked(on_match, on_miss, SOURCE_PORT, 2, 16'hFFFF, service_port(pick(8)));
        7: return inner_masked(on_match, on_miss, DEST_PORT, 2, 16'hFFFF, service_port(pick(8)));
        default: return inner_masked(on_match, on_miss, TCP_FLAGS, 1, 16'h0012, 16'h0002);
      endcase
    endfunction

    static function node_t random_leaf(bit dirty_reserved = 0);
      node_t node = leaf(4'($urandom()), 12'($urandom()));
      if (dirty_reserved)
        node[62:16] = {$urandom(), 15'($urandom())};
      return node;
    endfunction

    // ---------------------------------------------------------------- diagrams
    // Every path has exactly depth nodes, and level d lies in bank d mod 4.
    static function image_t layered_diagram(int depth, int width);
      image_t image;
      for (int level = 0; level < depth; level++) begin
        int count = (level == 0) ? 1 : width;
        for (int index = 0; index < count; index++) begin
          address_t address = layered_address(level, index, width);
          if (level == depth - 1)
            image[address] = leaf(4'(pick(15)), 12'(100 * level + index));
          else begin
            int       match_index = pick(width);
            int       miss_index  = (match_index + 1 + pick(width - 1)) % width;
            image[address] = traffic_compare(layered_address(level + 1, match_index, width),
                                             layered_address(level + 1, miss_index, width));
          end
        end
      end
      return image;
    endfunction

    static function address_t layered_address(int level, int index, int width);
      return 10'(4 * ((level / 4) * width + index) + level % 4);
    endfunction

    // Layered diagram whose lower half sends half its misses to leaves of
    // their own, so walks end at every depth from depth / 2 + 1 on.
    static function image_t exit_diagram(int depth, int width);
      image_t image;
      for (int level = 0; level < depth; level++) begin
        int count = (level == 0) ? 1 : width;
        for (int index = 0; index < count; index++) begin
          address_t address = layered_address(level, index, 2 * width);
          if (level == depth - 1)
            image[address] = random_leaf(chance(20));
          else begin
            address_t on_match = layered_address(level + 1, pick(width), 2 * width);
            address_t on_miss  = layered_address(level + 1, pick(width), 2 * width);
            if (level >= depth / 2 && chance(50)) begin
              on_miss = layered_address(level + 1, width + index, 2 * width);
              image[on_miss] = random_leaf(chance(20));
            end
            image[address] = traffic_compare(on_match, on_miss);
          end
        end
      end
      return image;
    endfunction

    // Level d (0 to 3) holds 2^d copies of compares[d] in bank d. Leaf k of
    // level 4 is reached when the match results, level 0 first, spell k.
    static function image_t pattern_tree(node_t compares [4], int tag);
      image_t image;
      for (int level = 0; level < 4; level++)
        for (int index = 0; index < (1 << level); index++) begin
          node_t node = compares[level];
          node[62:53] = layered_address(level + 1, 2 * index + 1, 16);
          node[52:43] = layered_address(level + 1, 2 * index, 16);
          image[layered_address(level, index, 16)] = node;
        end
      for (int index = 0; index < 16; index++)
        image[layered_address(4, index, 16)] = leaf(4'(index), 12'(16 * tag + index));
      return image;
    endfunction

    static function beat_t flip_field_bit(beat_t header, node_t compare, int bit_index);
      int offset = int'(offset_of(compare));
      int width  = width_of(compare);
      header[8 * (offset + width - 1 - bit_index / 8) + bit_index % 8] ^= 1'b1;
      return header;
    endfunction

    // Random tree with shared subtrees. With keep_rule the nodes of level d go
    // to bank d mod 4, otherwise to any bank.
    static function image_t random_diagram(bit keep_rule, int max_nodes, int max_depth,
                                              beat_t templates [$]);
      image_t   image;
      bit       used [NODES];
      address_t level_nodes [$];
      address_t next_nodes [$];
      int       level = 0;

      used[0] = 1;
      level_nodes.push_back(0);
      while (level_nodes.size() > 0) begin
        next_nodes.delete();
        foreach (level_nodes[n]) begin
          address_t address = level_nodes[n];
          bit make_leaf = level >= max_depth || image.size() + next_nodes.size() + level_nodes.size() >= max_nodes - 2 ||
                          (level > 0 && chance(8 + 6 * level));
          if (make_leaf)
            image[address] = random_leaf(chance(10));
          else begin
            address_t targets [2];
            beat_t    template = templates[pick(templates.size())];
            for (int t = 0; t < 2; t++) begin
              if (t == 1 && chance(10))
                targets[1] = targets[0];
              else if (next_nodes.size() > 0 && chance(25))
                targets[t] = next_nodes[pick(next_nodes.size())];
              else begin
                targets[t] = free_address(used, keep_rule ? (level + 1) % 4 : pick(4));
                next_nodes.push_back(targets[t]);
              end
            end
            image[address] = template_compare(targets[0], targets[1], template);
          end
        end
        level_nodes = next_nodes;
        level++;
      end
      return image;
    endfunction

    static function address_t free_address(ref bit used [NODES], input int bank);
      address_t address;
      do
        address = 10'({8'($urandom()), 2'(bank)});
      while (used[address]);
      used[address] = 1;
      return address;
    endfunction

    // A 20-node path whose one-byte compares match the values, each
    // mismatch leaving to a leaf. After the root it lies in bank heavy,
    // except every third node when spread is set. Without spread a root
    // mismatch enters a ring of three nodes outside bank heavy.
    static function image_t unbalanced_diagram(int heavy, bit spread, bit [7:0] values [19]);
      image_t   image;
      address_t path [20];
      int       rows [4] = '{1, 0, 0, 0};
      path[0] = 0;
      for (int i = 1; i < 20; i++) begin
        int bank = (spread && i % 3 == 2) ? (heavy + 1 + (i / 3) % 3) % 4 : heavy;
        path[i] = 10'({8'(rows[bank]), 2'(bank)});
        rows[bank]++;
      end
      for (int i = 0; i < 19; i++) begin
        address_t exit_leaf = 10'({8'(100 + i), 2'(i % 4)});
        image[path[i]]   = inner_masked(path[i + 1], exit_leaf, 6'(8 + i), 1, 16'h00FF, 16'(values[i]));
        image[exit_leaf] = leaf(4'h9, 12'(500 + i));
      end
      image[path[19]] = leaf(4'h4, 12'd777);
      if (!spread) begin
        address_t ring [3];
        node_t    root = image[path[0]];
        foreach (ring[k])
          ring[k] = 10'({8'(120 + k), 2'((heavy + 1 + k) % 4)});
        root[52:43] = ring[0];
        image[path[0]] = root;
        image.delete(10'({8'd100, 2'd0}));
        foreach (ring[k])
          image[ring[k]] = pass_through(ring[(k + 1) % 3]);
      end
      return image;
    endfunction

    static function address_t next_in_bank(ref int rows [4], input int bank);
      address_t address = 10'({8'(rows[bank]), 2'(bank)});
      rows[bank]++;
      return address;
    endfunction

    static function image_t meeting_diagram(int lane);
      image_t   image;
      int       rows [4] = '{16, 16, 16, 16};
      address_t first [7];
      address_t second [5];
      address_t third [3];
      address_t chain [MEET_CHAIN];
      address_t ends [2];
      address_t filler;

      first[0]  = 0;
      second[0] = 0;
      third[0]  = 0;
      for (int s = 1; s < 7; s++)
        first[s] = next_in_bank(rows, FIRST_BANKS[lane][s]);
      second[1] = first[1];
      for (int s = 2; s < 5; s++)
        second[s] = next_in_bank(rows, SECOND_BANKS[lane][s]);
      for (int s = 1; s < 3; s++)
        third[s] = next_in_bank(rows, THIRD_BANKS[lane][s]);
      filler = next_in_bank(rows, (lane + 1) % 4);
      for (int c = 0; c < MEET_CHAIN; c++)
        chain[c] = next_in_bank(rows, (lane + 1 + c) % 4);
      foreach (ends[e])
        ends[e] = next_in_bank(rows, (lane + 1 + MEET_CHAIN) % 4);

      image[0]         = inner_masked(first[1], third[1], 0, 1, 16'h0001, 16'h0001);
      image[first[1]]  = inner_masked(second[2], first[2], 0, 1, 16'h0002, 16'h0002);
      image[third[1]]  = inner_masked(third[2], filler, 0, 1, 16'h0002, 16'h0002);
      for (int s = 2; s < 6; s++)
        image[first[s]] = pass_through(first[s + 1]);
      for (int s = 2; s < 4; s++)
        image[second[s]] = pass_through(second[s + 1]);
      image[first[6]]  = pass_through(chain[0]);
      image[second[4]] = pass_through(chain[0]);
      for (int c = 0; c < MEET_CHAIN - 1; c++)
        image[chain[c]] = pass_through(chain[c + 1]);
      image[chain[MEET_CHAIN - 1]] = inner_masked(ends[1], ends[0], 0, 1, 16'h0002, 16'h0002);
      image[ends[0]]   = leaf(4'hA, 12'(800 + 10 * lane + 1));
      image[ends[1]]   = leaf(4'hB, 12'(800 + 10 * lane + 2));
      image[third[2]]  = leaf(4'hC, 12'(800 + 10 * lane + 3));
      image[filler]    = leaf(4'h1, 12'(800 + 10 * lane));
      return image;
    endfunction

    static function beat_t unbalanced_header(beat_t header);
      for (int b = 27; b < 64; b++)
        header = set_header_byte(header, b, 8'($urandom()));
      return header;
    endfunction

    // compare taken from a template header, now and then off by a bit or breaking the word rule
    static function node_t template_compare(address_t on_match, address_t on_miss, beat_t template);
      bit        broken = chance(6);
      int        width  = broken ? 2 + pick(3) : 1 + pick(4);
      int        offset = pick(64);
      bit [31:0] field;
      node_t     node;
      if (!broken) begin
        while (offset % 8 + width > 8)
          offset = pick(64);
      end else begin
        while (offset % 8 + width <= 8)
          offset = pick(64);
      end
      field = (offset + width <= 64) ? header_field(template, offset, width) : $urandom();
      if (chance(15))
        field ^= 32'(1) << pick(8 * width);
      if (width <= 2) begin
        bit [15:0] masks [4] = '{16'hFFFF, 16'h00FF, 16'hFF0F, 16'($urandom())};
        node = inner_masked(on_match, on_miss, 6'(offset), width, masks[pick(4)], field[15:0]);
        node[34:32] = 3'($urandom());
      end else
        node = inner_prefix(on_match, on_miss, 6'(offset), width, 3'(pick(8)), field ^ 32'(pick(8)));
      return node;
    endfunction

  endclass

endpackage
