// ============================================================================
// pfe_engine_tb.sv : self-checking testbench of the engine top level
// ============================================================================
`timescale 1ns/1ps
module pfe_engine_tb;
  import pfe_model_pkg::*;
  import pfe_stimulus_pkg::*;

  // ============================================================================
  // Ports and design
  // ============================================================================
  logic          core_clk   = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          hdr_tvalid = 1'b0;
  logic          hdr_tready;
  logic [511:0]  hdr_tdata  = '0;
  logic [16:0]   hdr_tuser  = '0;
  logic          vrd_tvalid;
  logic          vrd_tready = 1'b1;
  logic [31:0]   vrd_tdata;
  logic          tck        = 1'b0;
  logic          tms        = 1'b1;
  logic          tdi        = 1'b0;
  logic          tdo;
  logic          trst_n     = 1'b0;
  logic          scan_en    = 1'b0;
  logic          test_mode  = 1'b0;
  logic [15:0]   scan_in    = '0;
  logic [15:0]   scan_out;

  pfe_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_tvalid (hdr_tvalid),
    .hdr_tready (hdr_tready),
    .hdr_tdata  (hdr_tdata),
    .hdr_tuser  (hdr_tuser),
    .vrd_tvalid (vrd_tvalid),
    .vrd_tready (vrd_tready),
    .vrd_tdata  (vrd_tdata),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------- stream rules
  logic checking = 1'b0;

  pfe_stream_check #(.WIDTH(529), .PORT("hdr"), .RESET_CLEARS(1'b0)) u_hdr_check (
    .clk     (core_clk),
    .enable  (checking),
    .reset_n (core_rst_n),
    .valid   (hdr_tvalid),
    .ready   (hdr_tready),
    .data    ({hdr_tuser, hdr_tdata})
  );

  pfe_stream_check #(.WIDTH(32), .PORT("vrd"), .RESET_CLEARS(1'b1)) u_vrd_check (
    .clk     (core_clk),
    .enable  (checking),
    .reset_n (core_rst_n),
    .valid   (vrd_tvalid),
    .ready   (vrd_tready),
    .data    (vrd_tdata)
  );

  // ============================================================================
  // Clocks
  // ============================================================================
  localparam realtime TCK_PERIOD = 20.0;

  realtime period_ns = 1.111;
  realtime tck_stretch = 0.0;

  initial begin
    realtime high_time;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_time = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_time) core_clk = 1'b1;
      #(high_time)             core_clk = 1'b0;
    end
  end

  // a stretch shifts the tck phase against core_clk between trials
  initial begin
    forever begin
      #(TCK_PERIOD / 2) tck = 1'b1;
      #(TCK_PERIOD / 2 + tck_stretch) tck = 1'b0;
      tck_stretch = 0.0;
    end
  end

  // ============================================================================
  // Results
  // ============================================================================
  int     errors = 0;
  string  test_name = "workload";
  longint cycle = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // ============================================================================
  // Reference model and scoreboard
  // ============================================================================
  typedef struct {
    bit          config_beat;
    beat_t       data;
    bit [15:0]   handle;
    int          gap;
    int          tag;
  } item_t;

  typedef struct {
    bit [31:0]   expected;
    bit [31:0]   alternative;
    bit          has_alternative;
    longint      accepted;
    longint      order;
    int          overtaken;
    int          tag;
  } pending_t;

  typedef struct {
    beat_t       data;
    longint      accepted;
  } config_t;

  localparam int TAG_NORMAL = 0;
  localparam int TAG_CYCLIC = 1;
  localparam int TAG_PROBE  = 2;

  pfe_model   model = new();
  item_t      stream [$];
  pending_t   pending [bit [15:0]];
  longint     discarded [bit [15:0]];
  config_t    unconfirmed [$];

  int         next_handle = 1;
  longint     headers_accepted = 0;
  longint     configs_accepted = 0;
  longint     records_received = 0;
  longint     last_record_cycle = 0;
  longint     last_accept_cycle = 0;
  int         expect_steps = 0;

  // verdict of a memory-test trial that may or may not have started
  bit         allow_cleared = 1'b0;
  bit         forget_at_config = 1'b0;

  // latency over a window of acceptance cycles
  longint     window_start = -1;
  longint     window_end = -1;
  longint     latency_sum = 0;
  longint     latency_count = 0;
  longint     latency_worst = 0;
  longint     tag_latency_worst [3];

  // records of later headers that leave ahead of a record; 0 turns the check off
  int         overtake_limit = 0;
  int         overtaken_worst = 0;

  // port arrival cycle of each record, kept while a lane meeting runs
  bit         keep_arrivals = 1'b0;
  longint     arrival [bit [15:0]];

  // expected error records by cause, and headers that end at a leaf
  longint     cause_records [4];
  longint     leaf_records = 0;

  // cyclic walks and the packets that pass them
  int         cyclic_outstanding = 0;
  int         probes_outstanding = 0;
  longint     cyclic_accepted = 0;
  longint     passed_cyclic = 0;

  function automatic void push_header(beat_t data, int gap = 0, int tag = TAG_NORMAL);
    item_t item;
    item.config_beat = 1'b0;
    item.data        = data;
    item.handle      = 16'(next_handle);
    item.gap         = gap;
    item.tag         = tag;
    if (next_handle > 16'hFFFF)
      fail("handles exhausted");
    next_handle++;
    stream.push_back(item);
  endfunction

  function automatic void push_config(beat_t data, int gap = 0, bit front = 1'b0);
    item_t item;
    item.config_beat = 1'b1;
    item.data        = data;
    item.handle      = 16'($urandom());
    item.gap         = gap;
    item.tag         = TAG_NORMAL;
    if (front)
      stream.push_front(item);
    else
      stream.push_back(item);
  endfunction

  function automatic void push_load(image_t image, int max_gap = 0, bit front = 1'b0);
    beat_t beats [$];
    model.build_load(image, 1'b1, beats);
    if (front) begin
      for (int i = beats.size() - 1; i >= 0; i--)
        push_config(beats[i], 0, 1'b1);
    end else begin
      foreach (beats[i])
        push_config(beats[i], max_gap > 0 ? pick(max_gap + 1) : 0);
    end
  endfunction

  function automatic void accept(item_t item);
    last_accept_cycle = cycle;
    if (item.config_beat) begin
      config_t entry;
      if (forget_at_config) begin
        model.forget_all();
        forget_at_config = 1'b0;
        allow_cleared    = 1'b0;
      end
      model.apply_config(item.data);
      entry.data     = item.data;
      entry.accepted = cycle;
      unconfirmed.push_back(entry);
      configs_accepted++;
    end else begin
      walk_result_t result = model.walk(item.data);
      pending_t     entry;
      if (result.unknown)
        fail($sformatf("bench: header %0d walks a node that no beat has written", item.handle));
      if (expect_steps > 0 && result.steps != expect_steps)
        fail($sformatf("bench: header %0d walks %0d nodes, diagram built for %0d", item.handle, result.steps, expect_steps));
      if (pending.exists(item.handle) || discarded.exists(item.handle))
        fail($sformatf("bench: handle %0d reused", item.handle));
      if (result.at_leaf)
        leaf_records++;
      else if (!result.unknown)
        cause_records[cause_of(result.rule)]++;
      entry.expected        = record(item.handle, result.verdict, result.rule);
      entry.alternative     = record(item.handle, ERROR, error_rule(CAUSE_NO_DIAGRAM, 0));
      entry.has_alternative = allow_cleared;
      entry.accepted        = cycle;
      entry.order           = headers_accepted;
      entry.overtaken       = 0;
      entry.tag             = item.tag;
      pending[item.handle]  = entry;
      headers_accepted++;
      if (item.tag == TAG_CYCLIC) begin
        cyclic_outstanding++;
        cyclic_accepted = cycle;
      end
      if (item.tag == TAG_PROBE)
        probes_outstanding++;
    end
  endfunction

  function automatic void receive(bit [31:0] data);
    bit [15:0] handle = data[31:16];
    pending_t  entry;
    longint    latency;
    if (!pending.exists(handle)) begin
      if (discarded.exists(handle))
        fail($sformatf("record %h for a header discarded by the reset at edge %0d", data, discarded[handle]));
      else
        fail($sformatf("record %h without an accepted header, lost or duplicated", data));
      return;
    end
    entry = pending[handle];
    if (data !== entry.expected && !(entry.has_alternative && data === entry.alternative))
      fail($sformatf("handle %0d: verdict %h rule %h, expected verdict %h rule %h",
                     handle, data[15:12], data[11:0], entry.expected[15:12], entry.expected[11:0]));
    if (overtake_limit > 0 && entry.overtaken > overtaken_worst)
      overtaken_worst = entry.overtaken;
    latency = cycle - entry.accepted;
    if (entry.accepted >= window_start && entry.accepted < window_end) begin
      latency_sum += latency;
      latency_count++;
      if (latency > latency_worst)
        latency_worst = latency;
    end
    if (latency > tag_latency_worst[entry.tag])
      tag_latency_worst[entry.tag] = latency;
    if (entry.tag == TAG_PROBE)
      probes_outstanding--;
    if (entry.tag == TAG_CYCLIC)
      cyclic_outstanding--;
    else if (cyclic_outstanding > 0 && entry.accepted > cyclic_accepted)
      passed_cyclic++;

    if (overtake_limit > 0) begin
      foreach (pending[older]) begin
        if (pending[older].order < entry.order) begin
          pending[older].overtaken++;
          if (pending[older].overtaken == overtake_limit + 1)
            fail($sformatf("handle %0d accepted at edge %0d overtaken by more than %0d later records",
                           older, pending[older].accepted, overtake_limit));
        end
      end
    end

    // a record proves that every beat ahead of its header was written
    while (unconfirmed.size() > 0 && unconfirmed[0].accepted < entry.accepted)
      void'(unconfirmed.pop_front());

    if (keep_arrivals)
      arrival[handle] = cycle;
    pending.delete(handle);
    records_received++;
    last_record_cycle = cycle;
  endfunction

  // a reset cuts off the beats that may not have been written
  function automatic void reset_reaches_model();
    model.engine_reset();
    foreach (unconfirmed[i])
      model.forget_beat(unconfirmed[i].data);
    unconfirmed.delete();
  endfunction

  function automatic void discard_pending(longint reset_edge);
    foreach (pending[handle]) begin
      if (pending[handle].tag == TAG_CYCLIC)
        cyclic_outstanding--;
      if (pending[handle].tag == TAG_PROBE)
        probes_outstanding--;
      discarded[handle] = reset_edge;
    end
    pending.delete();
  endfunction

  // A beat taken on the first two edges of a reset is dropped. A
  // configuration beat then writes no node, so the model is left as it is.
  longint beats_dropped = 0;

  function automatic void drop_beat(item_t item, longint reset_edge);
    last_accept_cycle = cycle;
    beats_dropped++;
    if (!item.config_beat) begin
      if (pending.exists(item.handle) || discarded.exists(item.handle))
        fail($sformatf("bench: handle %0d reused", item.handle));
      discarded[item.handle] = reset_edge;
    end
  endfunction

  // ============================================================================
  // Header driver and port monitor
  // ============================================================================
  item_t   current;
  bit      presenting = 1'b0;
  bit      taken = 1'b0;
  bit      driver_enable = 1'b1;
  logic [7:0] reset_history = '0;
  longint  reset_edge = 0;
  realtime reset_edge_time = 0.0;
  longint  tvalid_low_cycles = 0;

  always @(negedge core_clk) begin
    if (taken)
      presenting = 1'b0;
    taken = 1'b0;
    if (!presenting && driver_enable && stream.size() > 0) begin
      if (stream[0].gap > 0)
        stream[0].gap--;
      else begin
        current    = stream.pop_front();
        presenting = 1'b1;
      end
    end
    hdr_tvalid = presenting;
    if (presenting) begin
      hdr_tdata = current.data;
      hdr_tuser = {current.config_beat, current.handle};
    end else if (cycle % 4 == 0) begin
      hdr_tdata = stimulus::random_beat();
      hdr_tuser = 17'($urandom());
    end
    if (cycle % 16 == 0)
      scan_in = 16'($urandom());
  end

  // Bit k of reset_history is set when the pin read low k edges ago. A reset
  // first read low at edge E for N edges closes the intake from E+2 to
  // E+N+3, resets the registers from E+3 to E+N+2 and drops a beat taken at
  // E or E+1. The intake opens again at E+N+4.
  logic    ready_seen = 1'b0;
  realtime ready_change_time = 0.0;

  always @(posedge core_clk) begin
    cycle++;
    reset_history = {reset_history[6:0], core_rst_n !== 1'b1};
    if (reset_history[0] && !reset_history[1]) begin
      reset_edge      = cycle;
      reset_edge_time = $realtime;
      if (checking)
        reset_reaches_model();
    end
    if (hdr_tready !== ready_seen) begin
      ready_seen        = hdr_tready;
      ready_change_time = $realtime;
    end

    if (checking) begin
      if (hdr_tready !== 1'b0 && hdr_tready !== 1'b1)
        fail($sformatf("hdr_tready is %b", hdr_tready));
      if (|reset_history[4:2] && hdr_tready !== 1'b0)
        fail($sformatf("hdr_tready is 1 at edge E+%0d of the reset at edge E = %0d",
                       cycle - reset_edge, reset_edge));
      if (reset_history[5] && !(|reset_history[4:0]) && hdr_tready !== 1'b1)
        fail($sformatf("hdr_tready is 0 at edge E+%0d, the first after the reset at edge E = %0d",
                       cycle - reset_edge, reset_edge));
      if (|reset_history[5:4] && vrd_tvalid !== 1'b0)
        fail($sformatf("record %h offered later than three edges after the reset at edge %0d", vrd_tdata, reset_edge));
      if (!hdr_tvalid)
        tvalid_low_cycles++;
    end

    if (hdr_tvalid && hdr_tready === 1'b1) begin
      taken = 1'b1;
      if (!checking) begin
        fail("header taken before the first reset ended");
        accept(current);
      end else if (|reset_history[1:0])
        drop_beat(current, reset_edge);
      else
        accept(current);
    end

    if (checking && vrd_tvalid === 1'b1 && vrd_tready === 1'b1)
      receive(vrd_tdata);

    if (checking && reset_history[3])
      discard_pending(reset_edge);
  end

  // ---------------------------------------------------------------- verdict port readiness
  localparam int READY_OPEN   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_CLOSED = 3;

  int ready_mode = READY_OPEN;
  int ready_percent = 50;
  int stall_left = 0;
  int open_left = 0;

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_RANDOM: vrd_tready = chance(ready_percent);
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          vrd_tready = 1'b0;
        end else if (open_left > 0) begin
          open_left--;
          vrd_tready = chance(80);
        end else begin
          stall_left = 200 + pick(1000);
          open_left  = 50 + pick(300);
          vrd_tready = 1'b0;
        end
      end
      READY_CLOSED: vrd_tready = 1'b0;
      default:      vrd_tready = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------- traffic feeder
  localparam int FEED_TRAFFIC  = 0;
  localparam int FEED_TEMPLATE = 1;

  bit    feeding = 1'b0;
  int    feed_kind = FEED_TRAFFIC;
  int    feed_gap_percent = 0;
  int    feed_gap_max = 0;
  beat_t feed_templates [$];

  always @(posedge core_clk) begin
    if (feeding && stream.size() < 8) begin
      beat_t header;
      int    gap;
      gap = (feed_gap_percent > 0 && chance(feed_gap_percent)) ? 1 + pick(feed_gap_max) : 0;
      if (feed_kind == FEED_TEMPLATE)
        header = stimulus::template_header(feed_templates[pick(feed_templates.size())], chance(50) ? 2 : 15);
      else
        header = stimulus::traffic_header();
      push_header(header, gap);
    end
  end

  // ============================================================================
  // Common steps
  // ============================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_stream_empty();
    while (stream.size() > 0 || presenting)
      @(posedge core_clk);
  endtask

  task automatic wait_quiet(longint limit = 50000);
    longint start = cycle;
    wait_stream_empty();
    while (pending.size() > 0) begin
      @(posedge core_clk);
      if (cycle - last_record_cycle > limit && cycle - start > limit) begin
        fail($sformatf("%0d headers without a verdict after %0d cycles", pending.size(), limit));
        foreach (pending[handle]) begin
          $display("  pending handle %0d accepted at edge %0d", handle, pending[handle].accepted);
          break;
        end
        pending.delete();
      end
    end
  endtask

  task automatic wait_accepted(longint count);
    longint target = headers_accepted + count;
    while (headers_accepted < target)
      @(posedge core_clk);
  endtask

  task automatic engine_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Inputs change a quarter period after a rising edge, so that the driver
  // sees them at the falling edge that follows without a race.
  task automatic after_edge(longint number);
    while (cycle < number) begin
      @(posedge core_clk);
      #(period_ns / 4);
    end
  endtask

  // the driver holds its next beat back until it can be offered at the given edge
  task automatic offer_at(longint number);
    if (cycle >= number - 1)
      fail($sformatf("bench: edge %0d already passed", number));
    after_edge(number - 1);
    driver_enable = 1'b1;
  endtask

  // pin low for length edges from E, next beat offered first at E + offset
  task automatic reset_offering(int length, int offset);
    driver_enable = 1'b0;
    @(posedge core_clk);
    #(period_ns / 4);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (length) @(posedge core_clk);
        #(period_ns / 4);
        core_rst_n = 1'b1;
      end
      begin
        repeat (offset) @(posedge core_clk);
        if (offset > 0)
          #(period_ns / 4);
        driver_enable = 1'b1;
      end
    join
  endtask

  // rate over a window of back-to-back headers; the feeder must stay ahead
  task automatic measure_rate(int warm_up, int window, output longint accepted, output longint idle);
    longint first_accepted;
    longint first_idle;
    wait_cycles(warm_up);
    first_accepted = headers_accepted;
    first_idle     = tvalid_low_cycles;
    window_start   = cycle;
    window_end     = cycle + window;
    wait_cycles(window);
    accepted = headers_accepted - first_accepted;
    idle     = tvalid_low_cycles - first_idle;
  endtask

  // headers held with the verdict port closed: walkers, queues and registers
  task automatic measure_capacity(output longint capacity);
    longint start;
    int     closed = 0;
    wait_quiet();
    ready_mode = READY_CLOSED;
    wait_cycles(4);
    start = headers_accepted;
    for (int i = 0; i < 400; i++)
      push_header(stimulus::traffic_header());
    while (closed < 1500) begin
      @(posedge core_clk);
      closed = (hdr_tready === 1'b0) ? closed + 1 : 0;
    end
    capacity = headers_accepted - start;
    ready_mode = READY_OPEN;
    wait_quiet();
  endtask

  function automatic image_t check_diagram(image_t image, bit keep_rule, int max_load = 0);
    pfe_model scratch = new();
    beat_t    beats [$];
    scratch.build_load(image, 1'b1, beats);
    foreach (beats[i])
      scratch.apply_config(beats[i]);
    if (keep_rule && !scratch.bank_rule_kept())
      fail("bench: diagram breaks the bank order rule");
    if (max_load > 0 && scratch.worst_bank_load() > max_load)
      fail($sformatf("bench: diagram reads %0d nodes from one bank", scratch.worst_bank_load()));
    return image;
  endfunction

  // Round-robin arbitration bounds how many later headers can pass a walk of
  // up to path_nodes nodes. Its walk ends within 8 + 19 * path_nodes + 6
  // cycles of dispatch (a lane grants each of 16 walkers within 15 cycles),
  // and one later header is accepted per cycle. Once finished, at most 15
  // walkers, 3 queue entries and 2 merge registers of its partition go
  // ahead of it, each with at most 7 records of the other partitions.
  function automatic void limit_overtaking(int path_nodes);
    overtake_limit = (path_nodes > 0) ? 200 + 19 * path_nodes : 0;
  endfunction

  // a part of a run that is there to check a cause fails when none was expected
  function automatic void require_cause(bit [1:0] cause, longint earlier, string part);
    if (cause_records[cause] <= earlier)
      fail($sformatf("bench: no record with error cause %0d in %s", cause, part));
  endfunction

  // inner node whose field ends past its 8-byte word
  function automatic node_t word_breaker(address_t on_match, address_t on_miss, int width);
    bit [5:0] offset = {3'(pick(8)), 3'(9 - width + pick(width - 1))};
    node_t    node   = inner_prefix(on_match, on_miss, offset, width, 3'($urandom()), $urandom());
    if (word_rule_kept(node))
      fail("bench: word-rule breaker keeps the rule");
    return node;
  endfunction

  // ============================================================================
  // TAP access
  // ============================================================================
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam bit [3:0]  IR_CAPTURE = 4'b0101;
  localparam bit [3:0]  IR_IDCODE  = 4'b0010;
  localparam bit [3:0]  IR_MBIST   = 4'b1000;
  localparam bit [3:0]  IR_BYPASS  = 4'b1111;
  localparam bit [31:0] IDCODE     = 32'h3504_6001;
  localparam int        MBIST_BITS = 66;

  tap_state_t tap_state = TLR;
  bit         tap_checking = 1'b0;
  bit         pause_release = 1'b0;
  bit         tap_in_pause = 1'b0;
  realtime    capture_time = 0.0;
  longint     capture_cycle = 0;
  realtime    update_time = 0.0;
  longint     update_cycle = 0;
  bit         reset_fall_due = 1'b0;
  realtime    reset_fall_time = 0.0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  task automatic tap_clock(bit mode, bit data, output bit sampled);
    @(negedge tck);
    if (tap_state == UPDATE_DR) begin
      update_time  = $realtime;
      update_cycle = cycle;
    end
    if (reset_fall_due) begin
      reset_fall_time = $realtime;
      reset_fall_due  = 1'b0;
    end
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if (tap_checking && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
    if (tap_checking && tdo !== 1'b0 && tdo !== 1'b1)
      fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
    if (tap_state == CAPTURE_DR) begin
      capture_time  = $realtime;
      capture_cycle = cycle;
    end
    reset_fall_due = tap_state != TLR && tap_next(tap_state, mode) == TLR;
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_move(bit mode);
    bit ignored;
    tap_clock(mode, 1'b0, ignored);
  endtask

  task automatic tap_idle();
    if (tap_state == TLR)
      tap_move(1'b0);
    if (tap_state != RTI)
      fail($sformatf("bench: TAP in %s, expected Run-Test/Idle", tap_state.name()));
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    if (tap_state != TLR)
      fail("bench: TAP not in Test-Logic-Reset");
    tap_move(1'b0);
  endtask

  // Takes every arc of the state diagram, then random ones, from
  // Run-Test/Idle with IDCODE selected. tdo is checked against the
  // instruction and data registers in every shift state. The memory-test
  // code is never shifted in, so run stays 0.
  task automatic tap_walk(int random_steps);
    bit         covered [16][2];
    int         arcs_left = 32;
    int         steps = 0;
    bit [3:0]   instruction = IR_IDCODE;
    bit [3:0]   ir_shift = '0;
    bit [31:0]  idcode_shift = '0;
    bit         bypass_shift = 1'b0;

    foreach (covered[from, move])
      covered[from][move] = 1'b0;
    if (tap_state != RTI)
      fail($sformatf("bench: TAP walk starts in %s", tap_state.name()));
    while (arcs_left > 0 || steps < random_steps) begin
      tap_state_t state = tap_state;
      bit         mode;
      bit         data = 1'(pick(2));
      bit         expected = 1'b0;
      bit         sampled;

      // next arc: an uncovered one here, else the first move towards one
      if (arcs_left == 0)
        mode = chance(35);
      else if (!covered[state][0] || !covered[state][1])
        mode = covered[state][0] ? 1'b1 : (covered[state][1] ? 1'b0 : 1'(pick(2)));
      else begin
        int  distance [16];
        bit  first [16];
        int  queue [$];
        bit  found = 1'b0;
        foreach (distance[i]) begin
          distance[i] = -1;
          first[i]    = 1'b0;
        end
        distance[state] = 0;
        queue.push_back(int'(state));
        mode = 1'b0;
        while (queue.size() > 0 && !found) begin
          int here = queue.pop_front();
          if (here != int'(state) && (!covered[here][0] || !covered[here][1])) begin
            mode  = first[here];
            found = 1'b1;
          end else begin
            for (int move = 0; move < 2; move++) begin
              int there = int'(tap_next(tap_state_t'(here), 1'(move)));
              if (distance[there] < 0) begin
                distance[there] = distance[here] + 1;
                first[there]    = (here == int'(state)) ? 1'(move) : first[here];
                queue.push_back(there);
              end
            end
          end
        end
      end

      // expected tdo and register actions of this state
      if (state == SHIFT_IR) begin
        if (ir_shift[3:1] == 3'b000)
          data = 1'b0;
        expected = ir_shift[0];
      end else if (state == SHIFT_DR)
        expected = (instruction == IR_IDCODE) ? idcode_shift[0] : bypass_shift;

      tap_clock(mode, data, sampled);
      if (sampled !== expected)
        fail($sformatf("TAP walk step %0d: tdo %b in %s with instruction %b, expected %b",
                       steps, sampled, state.name(), instruction, expected));

      case (state)
        TLR:        instruction = IR_IDCODE;
        CAPTURE_IR: ir_shift = IR_CAPTURE;
        SHIFT_IR:   ir_shift = {data, ir_shift[3:1]};
        UPDATE_IR:  instruction = ir_shift;
        CAPTURE_DR: begin
          idcode_shift = IDCODE;
          bypass_shift = 1'b0;
        end
        SHIFT_DR: begin
          idcode_shift = {data, idcode_shift[31:1]};
          bypass_shift = data;
        end
        default: ;
      endcase

      if (!covered[state][mode]) begin
        covered[state][mode] = 1'b1;
        arcs_left--;
      end
      steps++;
      if (steps > 2000) begin
        fail("bench: TAP walk did not cover every arc");
        break;
      end
    end
  endtask

  task automatic tap_reset_pulse(realtime length = TCK_PERIOD);
    trst_n    = 1'b0;
    tms       = 1'b1;
    tap_state = TLR;
    #(length);
    trst_n    = 1'b1;
  endtask

  task automatic tap_ir(bit [3:0] instruction);
    bit [3:0] captured;
    tap_idle();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, instruction[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  // Shifts length bits from Run-Test/Idle and returns at the Update-DR edge.
  // With pause set the scan waits in Pause-DR until pause_release.
  task automatic tap_dr(bit [127:0] data, int length, output bit [127:0] captured,
                        input int idle_tcks = 0, input bit pause = 1'b0);
    tap_idle();
    repeat (idle_tcks) tap_move(1'b0);
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      bit sampled;
      tap_clock(i == length - 1, data[i], sampled);
      captured[i] = sampled;
    end
    if (pause) begin
      tap_move(1'b0);
      tap_in_pause = 1'b1;
      wait (pause_release);
      tap_in_pause = 1'b0;
      pause_release = 1'b0;
      tap_move(1'b1);
    end
    tap_move(1'b1);
    @(negedge tck);
    update_time  = $realtime;
    update_cycle = cycle;
    tms          = 1'b0;
    tap_state    = RTI;
  endtask

  typedef struct {
    bit        run;
    bit        done;
    bit [63:0] fail_bits;
  } mbist_status_t;

  task automatic mbist_access(bit run, output mbist_status_t status,
                              input int idle_tcks = 0, input bit pause = 1'b0);
    bit [127:0] captured;
    tap_dr({126'd0, run}, MBIST_BITS, captured, idle_tcks, pause);
    status.run       = captured[0];
    status.done      = captured[1];
    status.fail_bits = captured[65:2];
  endtask

  // polls with run = 1 until done; the capture of that read is kept
  task automatic mbist_wait_done(output mbist_status_t status, input int max_polls = 40);
    for (int poll = 0; poll < max_polls; poll++) begin
      mbist_access(1'b1, status);
      if (status.done)
        return;
    end
    fail("memory test done never read 1");
  endtask

  // The run bit takes effect on a falling tck edge and reaches core_clk
  // through the synchronizer (3 cycles in the specification's memory-test
  // budget). hdr_tready is a register and follows one cycle later, so it
  // changes on the fourth core_clk edge at the latest, well before the
  // next rising tck edge 10 ns on.
  localparam int RUN_TO_READY_CYCLES = 3 + 1;

  task automatic expect_ready_change(logic value, realtime fall_time, string when);
    realtime limit = fall_time + RUN_TO_READY_CYCLES * period_ns;
    while ($realtime < fall_time + TCK_PERIOD)
      @(posedge core_clk);
    if (ready_seen !== value || ready_change_time <= fall_time || ready_change_time > limit + 0.001)
      fail($sformatf("%s: hdr_tready %b, last changed %0.3f ns after run did, expected %b within %0.3f ns",
                     when, ready_seen, ready_change_time - fall_time, value, limit - fall_time));
    else
      $display("%s: hdr_tready %b %0.3f ns after run changed", when, value, ready_change_time - fall_time);
  endtask

  // fail bits of a completed test; a stuck cell set by +ram_fault in node
  // bank m of partition p fails macro 8p + m alone
  bit [63:0] march_result = '0;

  function automatic void expect_status(mbist_status_t status, bit run, bit done, bit [63:0] fail_bits, string when);
    if (status.run !== run || status.done !== done || status.fail_bits !== fail_bits)
      fail($sformatf("%s: read run %b done %b fail %h, expected run %b done %b fail %h",
                     when, status.run, status.done, status.fail_bits, run, done, fail_bits));
  endfunction

  // ============================================================================
  // Tests
  // ============================================================================

  // ---------------------------------------------------------------- sustained workload
  task automatic test_workload();
    image_t image = check_diagram(stimulus::layered_diagram(20, 8), 1'b1, 5);
    longint accepted;
    longint idle;
    longint rate;

    push_load(image);
    expect_steps = 20;
    limit_overtaking(20);
    feeding      = 1'b1;
    wait_accepted(1);
    measure_rate(1500, 5000, accepted, idle);
    feeding = 1'b0;
    wait_quiet();

    rate = (1000 * accepted + 2500) / 5000;
    figure("packets_per_kilocycle", rate);
    figure("latency_mean_cycles", (latency_sum + latency_count / 2) / latency_count);
    figure("latency_worst_cycles", latency_worst);
    if (idle != 0)
      fail($sformatf("bench: hdr_tvalid was low in %0d cycles of the window", idle));
    if (rate < 1000)
      fail($sformatf("%0d headers per 1000 cycles on a diagram that keeps the bank order rule", rate));
  endtask

  // ---------------------------------------------------------------- random diagrams
  task automatic test_random();
    limit_overtaking(15);
    for (int diagram = 0; diagram < 8; diagram++) begin
      beat_t  templates [$];
      bit     keep = diagram % 2 == 0;
      image_t image;
      for (int t = 0; t < 3; t++)
        templates.push_back(stimulus::traffic_header());
      image = check_diagram(stimulus::random_diagram(keep, 30 + pick(120), 3 + pick(12), templates), keep);
      push_load(image, diagram % 3 == 0 ? 3 : 0);
      for (int i = 0; i < 200; i++) begin
        beat_t header = chance(10) ? stimulus::random_beat() : stimulus::template_header(templates[pick(3)], pick(4) * 8);
        int    gap = chance(60) ? 0 : (chance(90) ? pick(6) : 40 + pick(60));
        push_header(header, gap);
      end
      if (diagram % 4 == 3)
        wait_quiet();
    end
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- backpressure
  task automatic test_backpressure();
    beat_t  templates [$];
    longint capacity;
    for (int t = 0; t < 3; t++)
      templates.push_back(stimulus::traffic_header());
    push_load(check_diagram(stimulus::random_diagram(1'b1, 120, 12, templates), 1'b1));
    feed_kind      = FEED_TEMPLATE;
    feed_templates = templates;
    limit_overtaking(13);

    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    feeding       = 1'b1;
    wait_accepted(600);
    ready_percent = 10;
    wait_accepted(300);

    // a slow drain keeps every queue full, so each take follows a pop
    ready_percent = 4;
    wait_accepted(700);
    ready_percent = 10;
    ready_mode = READY_STALLS;
    feed_gap_percent = 20;
    feed_gap_max     = 4;
    wait_accepted(1500);
    feeding    = 1'b0;
    wait_stream_empty();
    ready_mode = READY_OPEN;
    wait_quiet();

    measure_capacity(capacity);
    figure("capacity_headers", capacity);
    if (capacity < PARTITIONS * 16)
      fail($sformatf("intake stopped after %0d headers with the verdict port closed", capacity));
  endtask

  // ---------------------------------------------------------------- configuration in mid-traffic
  task automatic test_config();
    image_t first;
    image_t second;
    address_t leaves [$];
    longint empty_before;
    longint breaks_before;

    // no diagram is valid after reset
    empty_before = cause_records[CAUSE_NO_DIAGRAM];
    for (int i = 0; i < 2 * PARTITIONS; i++)
      push_header(stimulus::traffic_header(), pick(2));

    // reload of several beats between headers
    first = check_diagram(stimulus::layered_diagram(12, 6), 1'b1);
    push_load(first);
    for (int i = 0; i < 300; i++)
      push_header(stimulus::traffic_header(), chance(70) ? 0 : pick(3));
    begin
      beat_t beats [$];
      second = check_diagram(stimulus::layered_diagram(16, 8), 1'b1);
      model.build_load(second, 1'b1, beats);
      foreach (beats[i]) begin
        push_config(beats[i]);
        repeat (pick(3))
          push_header(stimulus::traffic_header());
      end
    end
    for (int i = 0; i < 300; i++)
      push_header(stimulus::traffic_header(), chance(70) ? 0 : pick(3));

    // single-beat changes between packets, every fourth a node that breaks the word rule
    foreach (second[address])
      if (is_leaf(second[address]))
        leaves.push_back(address);
    breaks_before = cause_records[CAUSE_WORD_RULE];
    for (int change = 0; change < 40; change++) begin
      node_t    chunk [BEAT_NODES];
      address_t target = leaves[pick(leaves.size())];
      chunk[0] = leaf(4'(pick(16)), 12'(2000 + change));
      if (change % 4 == 3)
        chunk[0] = word_breaker(10'($urandom()), 10'($urandom()), 2 + pick(3));
      repeat (pick(12))
        push_header(stimulus::traffic_header(), chance(50) ? 0 : pick(2));
      push_config(config_beat(target, 1, 1'b1, chunk, stimulus::random_beat()), chance(50) ? 0 : pick(2));
    end
    wait_quiet();
    require_cause(CAUSE_NO_DIAGRAM, empty_before, "walks without a valid diagram");
    require_cause(CAUSE_WORD_RULE, breaks_before, "changes that break the word rule");

    // a header right behind a seven-node beat, once for each dispatch position
    for (int trial = 0; trial < 16; trial++) begin
      node_t chunk [BEAT_NODES];
      chunk[0] = inner_masked(4, 1, 0, 1, 16'h00FF, 16'h00A5);
      chunk[1] = inner_masked(5, 6, 1, 1, 16'h00FF, 16'h005A);
      chunk[2] = leaf(4'h1, 12'(3000 + trial));
      chunk[3] = leaf(4'h2, 12'(3100 + trial));
      chunk[4] = leaf(4'(3 + trial % 4), 12'(3200 + trial));
      chunk[5] = leaf(4'(7 + trial % 4), 12'(3300 + trial));
      chunk[6] = leaf(4'hB, 12'(3400 + trial));
      repeat (trial % 8 + trial / 8)
        push_header(stimulus::traffic_header());
      push_config(config_beat(0, 7, 1'b1, chunk, stimulus::random_beat()));
      for (int i = 0; i < 17; i++) begin
        beat_t header = stimulus::random_beat();
        header = set_header_byte(header, 0, chance(50) ? 8'hA5 : 8'($urandom()));
        header = set_header_byte(header, 1, chance(50) ? 8'h5A : 8'($urandom()));
        push_header(header);
      end
      wait_quiet();
    end
  endtask

  // ---------------------------------------------------------------- unbalanced path
  task automatic test_unbalanced();
    image_t    image;
    bit [7:0]  values [19];
    beat_t     header;
    int        load;
    longint    accepted;
    longint    idle;
    longint    rate;
    longint    bound;
    pfe_model  scratch = new();
    beat_t     beats [$];

    // 14 of 20 nodes in bank 0
    foreach (values[i])
      values[i] = 8'($urandom());
    image = stimulus::unbalanced_diagram(0, 1'b1, values);
    scratch.build_load(image, 1'b1, beats);
    foreach (beats[i])
      scratch.apply_config(beats[i]);
    load = scratch.worst_bank_load();
    if (scratch.bank_rule_kept() || load != 14)
      fail($sformatf("bench: unbalanced path reads %0d nodes from one bank", load));

    limit_overtaking(20);
    push_load(image);
    header = stimulus::random_beat();
    for (int i = 0; i < 19; i++)
      header = set_header_byte(header, 8 + i, values[i]);
    for (int i = 0; i < 6000; i++)
      push_header(stimulus::unbalanced_header(header));
    wait_accepted(1);
    measure_rate(1500, 4000, accepted, idle);
    if (idle != 0)
      fail("bench: hdr_tvalid was low in the window");
    rate  = (1000 * accepted + 2000) / 4000;
    bound = (1000 * PARTITIONS + load / 2) / (load > 8 ? load : 8);
    figure("unbalanced_packets_per_kilocycle", rate);
    figure("unbalanced_bound_per_kilocycle", bound);

    // packets finishing in the window read all their nodes in it; the rest are in flight
    if (accepted > (4000 * PARTITIONS) / load + PARTITIONS * 17)
      fail($sformatf("%0d headers in 4000 cycles exceed the lane bound for %0d reads", accepted, load));
    wait_quiet();

    // mixed exits from the same path
    for (int i = 0; i < 300; i++)
      push_header(stimulus::random_beat(), pick(2));
    wait_quiet();

    // 19 of 20 nodes on each of the other lanes at full rate, then the same
    // with walkers 0 to 12 held on the ring, which keeps off that lane
    for (int heavy = 1; heavy < 4; heavy++) begin
      foreach (values[i])
        values[i] = 8'($urandom());
      push_load(stimulus::unbalanced_diagram(heavy, 1'b0, values));
      header = stimulus::random_beat();
      for (int i = 0; i < 19; i++)
        header = set_header_byte(header, 8 + i, values[i]);
      for (int i = 0; i < 1500; i++)
        push_header(stimulus::unbalanced_header(header));
      wait_quiet();

      limit_overtaking(0);
      for (int i = 0; i < 13 * PARTITIONS; i++)
        push_header(set_header_byte(header, 8, ~values[0]), 0, TAG_CYCLIC);
      for (int i = 0; i < 1200; i++)
        push_header(stimulus::unbalanced_header(header));
      wait_quiet();
      limit_overtaking(20);
    end

    test_lane_order();
  endtask

  // ---------------------------------------------------------------- walkers 13 and 14 on one lane after walker 15
  // Round-robin arbitration bounds the wait of a meeting walk. It reads at
  // most 8 + MEET_CHAIN nodes and so ends within 8 + 19 x 72 + 6 = 1382
  // cycles of dispatch (a lane grants each of 16 walkers within 15 cycles,
  // and a step takes 4). At most 21 records of its own partition go ahead
  // of it (15 other walkers, a full queue of 4 and the 2 that the merge
  // holds for the queue), and the merge serves the queue at least once in
  // every 8 records, so the record leaves within 8 x 22 + 2 = 178 more
  // cycles, counting the two port registers.
  localparam int MEETING_BOUND = 8 + 19 * (8 + MEET_CHAIN) + 6 + 178;

  // Once the last filler record has left, only the chain records remain,
  // two in each partition, and the merge serves a queue at least once in
  // every 8 records. A chain record already finished by then would follow
  // within 24 cycles, so a larger gap shows that every chain walk ended
  // with its queue empty and no other walker finished.
  localparam int MEETING_CLEARANCE = 32;

  // Walkers are taken lowest first. With the verdict port closed, 50 short
  // walks fill the result queues and the merge (6 records per partition and
  // 2 in the port registers), and 104 more leave walkers 0 to 12 of every
  // partition finished and off the lanes. The next three headers of each
  // partition go to walkers 13, 14 and 15, 8 cycles apart, and header k of
  // each role goes to the same partition because dispatch takes the
  // partitions in turn.
  //
  // Walker 15 is the last to be granted the lane before 13 and 14 meet on
  // it, so round-robin order wraps to the lowest requester and walker 13 is
  // granted first. Both then run the chain one cycle apart and never meet
  // again, so walker 13's record enters the empty queue and leaves the
  // port ahead of walker 14's.
  task automatic meet_on_lane(int lane);
    bit [7:0]  roles [3] = '{MEET_FIRST, MEET_SECOND, MEET_THIRD};
    bit [15:0] handles [3][PARTITIONS];
    longint    opened;
    longint    last_other = 0;
    longint    first_chain = -1;

    push_load(stimulus::meeting_diagram(lane));
    wait_quiet();
    arrival.delete();
    keep_arrivals = 1'b1;
    ready_mode    = READY_CLOSED;
    for (int i = 0; i < 8 * 6 + 2; i++)
      push_header(set_header_byte(stimulus::random_beat(), 0, MEET_FILLER));
    wait_stream_empty();
    wait_cycles(40);
    for (int i = 0; i < 13 * PARTITIONS; i++)
      push_header(set_header_byte(stimulus::random_beat(), 0, MEET_FILLER));
    wait_stream_empty();
    wait_cycles(40);
    foreach (roles[r])
      for (int p = 0; p < PARTITIONS; p++) begin
        handles[r][p] = 16'(next_handle);
        push_header(set_header_byte(stimulus::random_beat(), 0, roles[r]), 0, TAG_PROBE);
      end
    wait_stream_empty();

    // A walk lost on a lane holds its walker and credit for good, and the
    // next configuration beat would wait for it at the barrier.
    ready_mode = READY_OPEN;
    opened = cycle;
    while (probes_outstanding > 0 && cycle < opened + MEETING_BOUND)
      @(posedge core_clk);
    if (probes_outstanding > 0) begin
      fail($sformatf("lane %0d meeting: %0d walks without a verdict %0d cycles after the verdict port opened",
                     lane, probes_outstanding, MEETING_BOUND));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
      return;
    end
    keep_arrivals = 1'b0;

    // grant order at the meeting
    foreach (arrival[handle]) begin
      bit chain = 1'b0;
      for (int p = 0; p < PARTITIONS; p++)
        chain |= handle == handles[0][p] || handle == handles[1][p];
      if (!chain && arrival[handle] > last_other)
        last_other = arrival[handle];
      if (chain && (first_chain < 0 || arrival[handle] < first_chain))
        first_chain = arrival[handle];
    end
    $display("lane %0d meeting: last record %0d cycles after the verdict port opened, chain records from %0d cycles after the others",
             lane, cycle - opened, first_chain - last_other);
    if (first_chain - last_other < MEETING_CLEARANCE)
      fail($sformatf("bench: lane %0d meeting: first chain record %0d cycles after the last other one",
                     lane, first_chain - last_other));
    for (int p = 0; p < PARTITIONS; p++)
      if (arrival[handles[1][p]] < arrival[handles[0][p]])
        fail($sformatf("lane %0d meeting: walker 14 (handle %0d) left at edge %0d, ahead of walker 13 (handle %0d) at edge %0d",
                       lane, handles[1][p], arrival[handles[1][p]], handles[0][p], arrival[handles[0][p]]));
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- lane meetings alone
  task automatic test_lane_order();
    limit_overtaking(0);
    for (int lane = 0; lane < 4; lane++)
      meet_on_lane(lane);
  endtask

  // ---------------------------------------------------------------- field compare and leaf records
  task automatic test_fields();
    int        widths [$];
    bit [15:0] masks [$];
    int        ignores [$];
    bit        high_values [$];
    image_t    image;
    longint    breaks_before;

    // masks and ignore counts, then value bits above the width, which never match
    widths = '{1, 1, 2, 2};
    masks  = '{16'h00FF, 16'($urandom()), 16'hFFFF, 16'($urandom())};
    for (int ignore = 0; ignore < 8; ignore++) begin
      widths.push_back(3);
      widths.push_back(4);
      masks.push_back(16'h0000);
      masks.push_back(16'h0000);
    end
    foreach (widths[s]) begin
      ignores.push_back(widths[s] > 2 ? s / 2 - 2 : 0);
      high_values.push_back(1'b0);
    end
    widths.push_back(1);
    masks.push_back(16'hFFFF);
    ignores.push_back(0);
    high_values.push_back(1'b1);
    widths.push_back(3);
    masks.push_back(16'h0000);
    ignores.push_back(pick(8));
    high_values.push_back(1'b1);

    // Every bit of each field is flipped on all four levels at once, in
    // eight headers for the eight partitions, and on a random set of levels.
    limit_overtaking(5);
    foreach (widths[s]) begin
      int    width = widths[s];
      node_t compares [4];
      beat_t base = stimulus::random_beat();
      for (int level = 0; level < 4; level++) begin
        int        offset = 8 * ((s + 2 * level) % 8) + (s + level) % (9 - width);
        bit [31:0] value  = $urandom();
        if (width < 4)
          value &= (32'd1 << (8 * width)) - 1;
        base = set_header_field(base, offset, width, value);
        if (width <= 2) begin
          if (high_values[s])
            value[15:8] = 8'(1 + pick(255));
          compares[level] = inner_masked(0, 0, 6'(offset), width, masks[s], value[15:0]);
          compares[level][34:32] = 3'($urandom());
        end else begin
          if (high_values[s])
            value[31:24] = 8'(1 + pick(255));
          compares[level] = inner_prefix(0, 0, 6'(offset), width, 3'(ignores[s]), value);
        end
      end
      push_load(check_diagram(stimulus::pattern_tree(compares, s), 1'b1));
      repeat (PARTITIONS)
        push_header(base);
      for (int bit_index = 0; bit_index < 8 * width; bit_index++) begin
        beat_t flipped = base;
        for (int level = 0; level < 4; level++)
          flipped = stimulus::flip_field_bit(flipped, compares[level], bit_index);
        repeat (PARTITIONS)
          push_header(flipped);
        repeat (2) begin
          beat_t mixed = base;
          for (int level = 0; level < 4; level++)
            if (chance(50))
              mixed = stimulus::flip_field_bit(mixed, compares[level], bit_index);
          push_header(mixed);
        end
      end
    end
    wait_quiet();

    // The word rule broken on each lane with every width that can break it,
    // and the same compares ending on byte 7 of the word, which keeps it.
    // Levels above the lane under test pick a copy by one header bit, so
    // that the error rule names a different node from walk to walk.
    breaks_before = cause_records[CAUSE_WORD_RULE];
    limit_overtaking(5);
    for (int lane = 0; lane < 4; lane++) begin
      for (int width = 2; width <= 4; width++) begin
        for (int kept = 0; kept < 2; kept++) begin
          node_t compares [4];
          for (int level = 0; level < 4; level++)
            compares[level] = inner_masked(0, 0, 6'(8 * level + pick(8)), 1, 16'h0001, 16'($urandom()));
          compares[lane] = word_breaker(0, 0, width);
          if (kept)
            compares[lane][39:37] = 3'(8 - width);
          push_load(check_diagram(stimulus::pattern_tree(compares, 4 * lane + width), 1'b1));
          for (int i = 0; i < PARTITIONS; i++)
            push_header(stimulus::random_beat(), pick(2));
        end
      end
    end
    wait_quiet();
    require_cause(CAUSE_WORD_RULE, breaks_before, "word-rule diagrams");

    // Walks end on all four lanes with random rules while backpressure keeps
    // every walker busy.
    image = check_diagram(stimulus::exit_diagram(24, 8), 1'b1);
    limit_overtaking(24);
    push_load(image);
    feed_kind     = FEED_TRAFFIC;
    ready_mode    = READY_RANDOM;
    ready_percent = 75;
    feeding       = 1'b1;
    wait_accepted(2500);
    ready_mode = READY_OPEN;
    wait_accepted(1500);
    feeding = 1'b0;
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- long chain and cyclic walk
  task automatic test_long_walks();
    image_t   image;
    bit [15:0] ports [70];
    address_t chain_start = 8;
    address_t cycle_nodes [5] = '{10'd900, 10'd901, 10'd906, 10'd911, 10'd1021};
    address_t ring_nodes [5] = '{10'd920, 10'd925, 10'd930, 10'd935, 10'd940};
    beat_t    base = stimulus::traffic_header();
    pfe_model scratch = new();
    beat_t    beats [$];
    walk_result_t result;
    longint   limits_before;

    // root: tag byte 0xCC enters the cycle, anything else the port chain
    image[0] = inner_masked(cycle_nodes[0], chain_start, 0, 1, 16'h00FF, 16'h00CC);
    for (int rule = 0; rule < 70; rule++) begin
      address_t node = 10'(chain_start + 2 * rule);
      ports[rule] = 16'(1000 + 7 * rule);
      image[node]          = inner_masked(10'(node + 1), 10'(node + 2), DEST_PORT, 2, 16'hFFFF, ports[rule]);
      image[10'(node + 1)] = leaf(4'(1 + rule % 14), 12'(rule + 1));
    end
    image[10'(chain_start + 140)] = leaf(4'h0, 12'd4095);
    // byte 1 = 0x55 enters a ring of five, which ends the walk at another
    // node whenever the step count is off by other than a multiple of 5
    image[cycle_nodes[0]] = inner_masked(ring_nodes[0], cycle_nodes[1], 1, 1, 16'h00FF, 16'h0055);
    foreach (ring_nodes[i])
      image[ring_nodes[i]] = pass_through(ring_nodes[(i + 1) % 5]);
    image[cycle_nodes[1]] = pass_through(cycle_nodes[2]);
    image[cycle_nodes[2]] = pass_through(cycle_nodes[3]);
    image[cycle_nodes[3]] = pass_through(cycle_nodes[4]);
    image[cycle_nodes[4]] = pass_through(cycle_nodes[1]);

    scratch.build_load(image, 1'b1, beats);
    foreach (beats[i])
      scratch.apply_config(beats[i]);
    base = set_header_byte(base, 0, 8'h00);
    result = scratch.walk(set_header_field(base, DEST_PORT, 2, ports[69]));
    if (result.verdict != 4'(1 + 69 % 14) || result.rule != 70 || result.steps != 72)
      fail("bench: 70-rule chain not built as intended");
    // Reads 1 and 2 are the root and node 900, and the loop starts at read 3,
    // so read 1,024 is loop entry 1021 mod 4 (node 906), or ring entry 1021
    // mod 5 (node 925).
    result = scratch.walk(set_header_byte(base, 0, 8'hCC));
    figure("cyclic_rule", result.rule);
    if (result.verdict != ERROR || result.rule != error_rule(CAUSE_STEP_LIMIT, cycle_nodes[1 + (STEP_LIMIT - 3) % 4]))
      fail($sformatf("bench: cyclic walk ends with rule %h", result.rule));
    result = scratch.walk(set_header_byte(set_header_byte(base, 0, 8'hCC), 1, 8'h55));
    if (result.verdict != ERROR || result.rule != error_rule(CAUSE_STEP_LIMIT, ring_nodes[(STEP_LIMIT - 3) % 5]))
      fail($sformatf("bench: ring walk ends with rule %h", result.rule));
    limits_before = cause_records[CAUSE_STEP_LIMIT];

    push_load(image);
    for (int i = 0; i < 40; i++)
      push_header(set_header_field(base, DEST_PORT, 2, ports[69]), pick(3));
    wait_quiet();

    // cyclic walks among chain packets
    for (int round = 0; round < 3; round++) begin
      longint passed_before = passed_cyclic;
      for (int i = 0; i < 4; i++)
        push_header(set_header_byte(base, 0, 8'hCC), 0, TAG_CYCLIC);
      for (int i = 0; i < 600; i++) begin
        beat_t header = set_header_byte(stimulus::traffic_header(), 0, 8'h00);
        header = set_header_field(header, DEST_PORT, 2, ports[chance(30) ? 69 : pick(70)]);
        push_header(header, pick(4));
      end
      wait_quiet();
      if (passed_cyclic - passed_before < 200)
        fail($sformatf("only %0d packets finished during cyclic walks", passed_cyclic - passed_before));
    end
    figure("cyclic_latency_worst_cycles", tag_latency_worst[TAG_CYCLIC]);

    // one ring walk on every walker of every partition at once
    for (int i = 0; i < 16 * PARTITIONS; i++)
      push_header(set_header_byte(set_header_byte(base, 0, 8'hCC), 1, 8'h55), 0, TAG_CYCLIC);
    wait_quiet();
    require_cause(CAUSE_STEP_LIMIT, limits_before, "cyclic walks");

    chain_walks();
  endtask

  // ---------------------------------------------------------------- every node read once
  // A chain through all 1,024 addresses is the only path on which the
  // 1,024th read is a node's first, so it alone can end a walk at a node
  // that breaks the word rule there. Node k leads to node k + 1 on both
  // pointers, except that one beat turns the last four nodes round so that
  // the last read lies in the bank under test. That node breaks the word
  // rule (cause 1, which wins over the step limit), keeps it (cause 2) or
  // is a leaf.
  localparam int CHAIN_BREAK = 0;
  localparam int CHAIN_KEEP  = 1;
  localparam int CHAIN_LEAF  = 2;

  task automatic chain_walks();
    image_t   image;
    int       banks [5] = '{3, 3, 0, 0, 1};
    int       kinds [5] = '{CHAIN_BREAK, CHAIN_KEEP, CHAIN_BREAK, CHAIN_LEAF, CHAIN_BREAK};
    longint   breaks_before = cause_records[CAUSE_WORD_RULE];
    longint   limits_before = cause_records[CAUSE_STEP_LIMIT];
    longint   leaves_before = leaf_records;

    for (int address = 0; address < NODES; address++)
      image[address] = stimulus::traffic_compare(10'(address + 1), 10'(address + 1));
    push_load(image);
    limit_overtaking(0);

    foreach (banks[phase]) begin
      node_t    chunk [BEAT_NODES];
      address_t tail [4];
      address_t last = 10'(NODES - 4 + banks[phase]);
      int       count = 0;
      pfe_model scratch = new();
      beat_t    beats [$];
      walk_result_t result;

      for (int address = NODES - 4; address < NODES; address++)
        if (10'(address) != last)
          tail[count++] = 10'(address);
      tail[3] = last;
      chunk[0] = stimulus::traffic_compare(tail[0], tail[0]);
      for (int i = 0; i < 3; i++)
        chunk[tail[i] - (NODES - 5)] = stimulus::traffic_compare(tail[i + 1], tail[i + 1]);
      case (kinds[phase])
        CHAIN_BREAK: chunk[last - (NODES - 5)] = word_breaker(10'(pick(NODES)), 10'(pick(NODES)), 2 + pick(3));
        CHAIN_KEEP:  chunk[last - (NODES - 5)] = stimulus::traffic_compare(10'(pick(NODES)), 10'(pick(NODES)));
        default:     chunk[last - (NODES - 5)] = stimulus::random_leaf(1'b1);
      endcase
      push_config(config_beat(10'(NODES - 5), 5, 1'b1, chunk, stimulus::random_beat()));

      // the bench's own walk must read every address once
      for (int address = 0; address < NODES; address++)
        image[address] = (address < NODES - 5) ? image[address] : chunk[address - (NODES - 5)];
      scratch.build_load(image, 1'b1, beats);
      foreach (beats[i])
        scratch.apply_config(beats[i]);
      result = scratch.walk(stimulus::traffic_header());
      if (result.steps != STEP_LIMIT || result.at_leaf != (kinds[phase] == CHAIN_LEAF) ||
          (kinds[phase] == CHAIN_BREAK && result.rule != error_rule(CAUSE_WORD_RULE, last)) ||
          (kinds[phase] == CHAIN_KEEP && result.rule != error_rule(CAUSE_STEP_LIMIT, last)))
        fail($sformatf("bench: chain of phase %0d ends after %0d reads with rule %h", phase, result.steps, result.rule));

      for (int i = 0; i < 2 * PARTITIONS; i++)
        push_header(stimulus::traffic_header(), pick(3), TAG_CYCLIC);
    end
    wait_quiet();

    require_cause(CAUSE_WORD_RULE, breaks_before, "walks that break the word rule at the 1,024th read");
    require_cause(CAUSE_STEP_LIMIT, limits_before, "walks to the step limit through every node");
    if (leaf_records == leaves_before)
      fail("bench: no walk ended at a leaf as the 1,024th read");
  endtask

  // ---------------------------------------------------------------- engine reset in mid-traffic
  task automatic test_engine_reset();
    image_t image = check_diagram(stimulus::layered_diagram(20, 8), 1'b1, 5);
    image_t single;
    longint capacity_before;
    longint capacity_after;
    node_t  empty [BEAT_NODES];

    push_load(image);
    wait_quiet();
    measure_capacity(capacity_before);
    figure("capacity_headers", capacity_before);

    feeding          = 1'b1;
    feed_gap_percent = 10;
    feed_gap_max     = 2;
    for (int trial = 0; trial < 30; trial++) begin
      int length = trial < 24 ? 1 : (trial == 24 ? 2 : (trial == 25 ? 3 : 5 + 6 * (trial - 26)));
      int offset = trial < 24 ? trial : pick(8);
      longint target = headers_accepted + 1;
      wait_cycles(100 + pick(200));

      // one offset of the reset for each cycle after a header transfer
      while (headers_accepted < target)
        @(posedge core_clk);
      repeat (offset) @(negedge core_clk);
      engine_reset(length);

      // Node banks keep their contents, so an empty beat marks the diagram
      // valid again. Every other time a few headers go first and must read
      // the diagram as not valid.
      wait_cycles(2);
      push_config(config_beat(0, 0, 1'b1, empty, stimulus::random_beat()), 0, trial % 2 == 0);
    end

    // reset while a reload waits at the barrier
    for (int trial = 0; trial < 4; trial++) begin
      longint target;
      wait_cycles(200);
      target = configs_accepted + 1;
      push_load(image, 0, 1'b1);
      while (configs_accepted < target)
        @(posedge core_clk);
      repeat (trial * 3) @(negedge core_clk);
      engine_reset(1);
      push_load(image, 0, 1'b1);
    end
    wait_cycles(300);
    feeding = 1'b0;
    wait_quiet();

    // a header offered first at E+N+3 or E+N+4 is taken at E+N+4
    for (int trial = 0; trial < 6; trial++) begin
      int     length = 1 + 2 * (trial / 2);
      longint first_offer;
      longint target = headers_accepted + 1;
      driver_enable = 1'b0;
      push_header(stimulus::traffic_header());
      engine_reset(length);
      first_offer = reset_edge + length + 3 + trial % 2;
      offer_at(first_offer);
      while (headers_accepted < target && cycle < first_offer + 20)
        @(posedge core_clk);
      if (headers_accepted < target || last_accept_cycle != reset_edge + length + 4)
        fail($sformatf("header offered from edge E+%0d of a reset of %0d edges taken at E+%0d, not E+%0d",
                       first_offer - reset_edge, length, last_accept_cycle - reset_edge, length + 4));
      wait_quiet();
    end

    // A beat that rewrites the root leaf is offered first at E or E+1. If it
    // is taken there it must write nothing, and the old leaf answers.
    single[0] = leaf(4'h3, 12'd300);
    push_load(single);
    for (int i = 0; i < 8; i++)
      push_header(stimulus::traffic_header());
    wait_quiet();
    for (int trial = 0; trial < 8; trial++) begin
      node_t  chunk [BEAT_NODES];
      longint dropped = beats_dropped;
      chunk[0] = leaf(4'(5 + trial), 12'(310 + trial));
      push_config(config_beat(0, 1, 1'b1, chunk, stimulus::random_beat()));
      reset_offering(1 + trial / 4, trial % 2);
      wait_cycles(8);
      push_config(config_beat(0, 0, 1'b1, empty, stimulus::random_beat()));
      for (int i = 0; i < 16; i++)
        push_header(stimulus::traffic_header(), pick(2));
      wait_quiet();
      if (beats_dropped == dropped)
        $display("rewrite of the root offered at E+%0d was taken after the reset", trial % 2);
    end
    $display("beats dropped at E or E+1: %0d", beats_dropped);

    push_load(image);
    wait_quiet();
    measure_capacity(capacity_after);
    if (capacity_after != capacity_before)
      fail($sformatf("%0d headers held after resets, %0d before", capacity_after, capacity_before));
  endtask

  // ---------------------------------------------------------------- TAP reset and both resets
  task automatic test_tap_reset();
    image_t        image = check_diagram(stimulus::layered_diagram(12, 6), 1'b1);
    mbist_status_t status;
    realtime       run_time;
    realtime       done_low;
    realtime       done_high;

    push_load(image);
    feeding          = 1'b1;
    feed_gap_percent = 30;
    feed_gap_max     = 3;

    // TAP reset alone does not touch traffic, and selects IDCODE
    for (int trial = 0; trial < 4; trial++) begin
      bit [127:0] captured;
      wait_cycles(200 + pick(300));
      tap_reset_pulse();
      tap_dr('0, 32, captured);
      if (captured[31:0] !== IDCODE)
        fail($sformatf("IDCODE after trst_n reads %h, expected %h", captured[31:0], IDCODE));
    end
    wait_cycles(200);

    // Both resets at their minimum lengths in mid-traffic. In even trials
    // trst_n falls within the edges of the engine reset, in odd ones the
    // engine reset falls within trst_n.
    for (int trial = 0; trial < 8; trial++) begin
      node_t empty [BEAT_NODES];
      wait_cycles(100 + pick(200));
      fork
        begin
          if (trial % 2 == 1)
            #(0.3 + 2.5 * trial);
          engine_reset(1);
        end
        begin
          if (trial % 2 == 0) begin
            @(negedge core_clk);
            #(0.3 + 0.6 * trial);
          end
          tap_reset_pulse();
        end
      join
      wait_cycles(2);
      push_config(config_beat(0, 0, 1'b1, empty, stimulus::random_beat()), 0, 1'b1);
    end
    wait_cycles(200);

    // each cycle of the run crossing
    for (int offset = 0; offset < 10; offset++) begin
      tap_ir(IR_MBIST);
      allow_cleared    = 1'b1;
      forget_at_config = 1'b1;
      tck_stretch      = 0.137 * offset;
      mbist_access(1'b1, status);
      #(offset * period_ns + 0.3);
      tap_reset_pulse();
      wait_cycles(40);
      tap_ir(IR_MBIST);
      mbist_access(1'b0, status);
      expect_status(status, 1'b0, 1'b0, '1, $sformatf("TAP reset %0d cycles after run", offset));
      push_load(image);
    end

    // mid-test
    feeding = 1'b0;
    wait_quiet();
    for (int trial = 0; trial < 3; trial++) begin
      tap_ir(IR_MBIST);
      mbist_access(1'b1, status);
      wait_cycles(400 + 700 * trial);
      tap_reset_pulse();
      model.forget_all();
      for (int i = 0; i < 20; i++)
        push_header(stimulus::traffic_header(), pick(3));
      wait_quiet();
      tap_ir(IR_MBIST);
      mbist_access(1'b0, status);
      expect_status(status, 1'b0, 1'b0, '1, "TAP reset in mid-test");
      push_load(image);
      wait_quiet();
    end

    // the done crossing: find when done reaches the TAP, then step the reset across it
    tap_ir(IR_MBIST);
    mbist_access(1'b1, status);
    run_time = update_time;
    mbist_wait_done(status);
    expect_status(status, 1'b1, 1'b1, march_result, "first memory test");
    done_high = capture_time - run_time;
    done_low  = done_high - 72.0 * TCK_PERIOD;
    for (int probe = 0; probe < 7; probe++) begin
      realtime middle = (done_low + done_high) / 2;
      realtime started;
      mbist_access(1'b0, status);
      mbist_access(1'b1, status);
      started = update_time;
      // Select-DR, Capture-DR and the capture edge follow the idle cycles
      mbist_access(1'b1, status, middle > 3.5 * TCK_PERIOD ? int'($floor((middle - 3.5 * TCK_PERIOD) / TCK_PERIOD)) : 0);
      if (status.done)
        done_high = capture_time - started;
      else
        done_low = capture_time - started;
    end
    figure("mbist_done_ns", longint'(done_high));

    // From an idle engine done reaches the TAP within the budget of the
    // specification's memory-test table, counted from the Update-DR edge
    // half a tck after update_time. The search resolves one tck.
    begin
      realtime budget = TCK_PERIOD / 2 + (3 + 4 + 2560 + 4 + 64) * period_ns + 3 * TCK_PERIOD;
      if (done_high > budget + TCK_PERIOD)
        fail($sformatf("done read 1 only %0.1f ns after run = 1, budget %0.1f ns", done_high, budget));
    end
    for (int step = -3; step <= 3; step++) begin
      mbist_access(1'b0, status);
      mbist_access(1'b1, status);
      #(done_high + step * 10.0);
      tap_reset_pulse();
      wait_cycles(40);
      tap_ir(IR_MBIST);
      mbist_access(1'b0, status);
      if (status.run !== 1'b0 || status.done !== 1'b0)
        fail($sformatf("TAP reset %0d ns from done: run %b done %b", step * 10, status.run, status.done));
    end

    // both resets at their minimum lengths, across the run crossing and in mid-test
    for (int trial = 0; trial < 10; trial++) begin
      int      core_offset = trial < 8 ? trial : 900 * (trial - 7);
      realtime tap_delay   = trial < 8 ? 9.0 - 1.2 * trial : core_offset * period_ns;
      tap_ir(IR_MBIST);
      mbist_access(1'b1, status);
      fork
        begin
          repeat (core_offset) @(negedge core_clk);
          engine_reset(1);
        end
        begin
          #(tap_delay + 0.2);
          tap_reset_pulse();
        end
      join
      model.forget_all();
      wait_cycles(40);
      tap_ir(IR_MBIST);
      mbist_access(1'b0, status);
      expect_status(status, 1'b0, 1'b0, '1, $sformatf("both resets, trial %0d", trial));
      for (int i = 0; i < 16; i++)
        push_header(stimulus::traffic_header(), pick(2));
      wait_quiet();
      push_load(image);
      for (int i = 0; i < 16; i++)
        push_header(stimulus::traffic_header(), pick(2));
      wait_quiet();
    end
  endtask

  // ---------------------------------------------------------------- memory test through the TAP
  task automatic test_mbist();
    image_t        image = check_diagram(stimulus::layered_diagram(12, 6), 1'b1);
    mbist_status_t status;
    bit [127:0]    captured;
    node_t         chunk [BEAT_NODES];
    longint        target;
    longint        beat_cycle;
    longint        mbist_cycles;
    bit [3:0]      codes [4] = '{IR_BYPASS, 4'b0000, 4'b0110, IR_IDCODE};

    // state diagram, then identification and bypass
    tap_reset_by_tms();
    tap_walk(400);
    tap_reset_by_tms();
    tap_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE after reset reads %h, expected %h", captured[31:0], IDCODE));
    foreach (codes[i]) begin
      bit [3:0]   code = codes[i];
      bit [127:0] pattern = {$urandom(), $urandom(), $urandom(), $urandom()};
      tap_ir(code);
      tap_dr(pattern, 40, captured);
      if (code == IR_IDCODE) begin
        if (captured[31:0] !== IDCODE)
          fail($sformatf("IDCODE reads %h", captured[31:0]));
      end else if (captured[39:0] !== {pattern[38:0], 1'b0})
        fail($sformatf("bypass with code %b: shifted %h, read %h", code, pattern[39:0], captured[39:0]));
    end
    tap_ir(IR_MBIST);
    mbist_access(1'b0, status);
    expect_status(status, 1'b0, 1'b0, '1, "memory test register after reset");

    // the intake follows run from the falling tck edge that sets or clears it
    begin
      realtime trst_time;
      mbist_access(1'b1, status);
      expect_ready_change(1'b0, update_time, "run = 1 at Update-DR");
      mbist_access(1'b0, status);
      expect_ready_change(1'b1, update_time, "run = 0 at Update-DR");
      mbist_access(1'b1, status);
      expect_ready_change(1'b0, update_time, "run = 1 at Update-DR");
      tap_reset_by_tms();
      expect_ready_change(1'b1, reset_fall_time, "Test-Logic-Reset by tms");
      tap_ir(IR_MBIST);
      mbist_access(1'b1, status);
      expect_ready_change(1'b0, update_time, "run = 1 at Update-DR");
      #(period_ns / 4);
      trst_time = $realtime;
      tap_reset_pulse();
      expect_ready_change(1'b1, trst_time, "trst_n");
      model.forget_all();
      tap_ir(IR_MBIST);
    end

    // run = 1 right after a beat that marks the diagram valid
    push_load(image);
    feeding = 1'b1;
    wait_accepted(300);
    fork
      mbist_access(1'b1, status, 0, 1'b1);
      begin
        // the beat is timed to enter about ten cycles ahead of Update-DR
        wait (tap_in_pause);
        pause_release = 1'b1;
        wait (tap_state == EXIT2_DR);
        #(1.5 * TCK_PERIOD - 10 * period_ns);
        chunk[0] = leaf(4'h6, 12'd66);
        target = configs_accepted + 1;
        push_config(config_beat(1023, 1, 1'b1, chunk), 0, 1'b1);
        while (configs_accepted < target)
          @(posedge core_clk);
        beat_cycle = cycle;
      end
    join
    figure("mbist_run_after_beat_cycles", update_cycle - beat_cycle);
    if (beat_cycle > update_cycle)
      fail("bench: the valid-marking beat was taken after Update-DR");
    begin
      longint run_cycle = update_cycle;
      mbist_wait_done(status);
      mbist_cycles = capture_cycle - run_cycle;
      expect_status(status, 1'b1, 1'b1, march_result, "memory test");
      figure("mbist_cycles", mbist_cycles);
      if (mbist_cycles > 40000)
        fail($sformatf("memory test took %0d cycles", mbist_cycles));
      if (last_accept_cycle > run_cycle + 6)
        fail($sformatf("header taken at edge %0d during the memory test requested at edge %0d", last_accept_cycle, run_cycle));
    end
    model.memory_test();

    // stop: walks start with the diagram invalid and end at once
    feeding = 1'b0;
    mbist_access(1'b0, status);
    tag_latency_worst[TAG_NORMAL] = 0;
    for (int i = 0; i < 30; i++)
      push_header(stimulus::traffic_header(), pick(2));
    wait_quiet();
    if (tag_latency_worst[TAG_NORMAL] > 1000)
      fail($sformatf("a header waited %0d cycles for its verdict", tag_latency_worst[TAG_NORMAL]));
    mbist_access(1'b0, status);
    if (status.run !== 1'b0 || status.done !== 1'b0)
      fail($sformatf("memory test stopped: read run %b done %b", status.run, status.done));

    // reload and check normal verdicts
    push_load(image);
    for (int i = 0; i < 300; i++)
      push_header(stimulus::traffic_header(), pick(2));
    wait_quiet();

    // test_mode blocks the run request, and without scan_en the macros work
    @(negedge core_clk);
    test_mode = 1'b1;
    mbist_access(1'b1, status);
    for (int i = 0; i < 300; i++)
      push_header(stimulus::traffic_header(), pick(2));
    wait_quiet();
    mbist_access(1'b0, status);
    expect_status(status, 1'b1, 1'b0, '1, "run = 1 with test_mode = 1");
    wait_cycles(10);
    @(negedge core_clk);
    test_mode = 1'b0;
    for (int i = 0; i < 100; i++)
      push_header(stimulus::traffic_header(), pick(2));
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- engine reset during the result read
  task automatic test_mbist_reset();
    image_t        image = check_diagram(stimulus::layered_diagram(12, 6), 1'b1);
    mbist_status_t status;

    push_load(image);
    for (int i = 0; i < 100; i++)
      push_header(stimulus::traffic_header(), pick(2));
    wait_quiet();

    tap_ir(IR_MBIST);
    mbist_access(1'b1, status);
    mbist_wait_done(status);
    expect_status(status, 1'b1, 1'b1, march_result, "memory test");
    model.memory_test();

    // the reset reaches the registers from 6 cycles after the capture to 64 before it
    for (int lead = -6; lead <= 64; lead += 5) begin
      realtime capture_due;
      realtime effect;
      @(posedge tck);
      capture_due = $realtime + 7 * TCK_PERIOD;
      fork
        mbist_access(1'b1, status, 4);
        begin
          #(capture_due - (lead + 3) * period_ns - $realtime - 0.5 * period_ns);
          engine_reset(1);
        end
      join
      effect = reset_edge_time + 3 * period_ns;
      if (capture_time != capture_due)
        fail("bench: capture edge not where planned");
      if (status.done && status.fail_bits == march_result && effect < capture_time)
        fail($sformatf("capture %0.3f ns after the reset reached the registers read done with the fail bits of a finished test",
                       capture_time - effect));
      if (effect < capture_time - 0.01 && status.fail_bits !== '1)
        fail($sformatf("fail bits %h read after an engine reset", status.fail_bits));
      if (effect > capture_time + 0.01)
        expect_status(status, 1'b1, 1'b1, march_result, "capture ahead of the reset");
      mbist_wait_done(status);
      expect_status(status, 1'b1, 1'b1, march_result, "memory test restarted by the reset");
    end

    mbist_access(1'b0, status);
    push_load(image);
    for (int i = 0; i < 100; i++)
      push_header(stimulus::traffic_header(), pick(2));
    wait_quiet();
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================
  longint cycle_limit = 400000;

  initial begin
    int    seed;
    string fault;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("ram_fault=%s", fault)) begin
      int partition;
      int bank;
      if ($sscanf(fault, "u_partition_%d.g_lane[%d].u_node_bank", partition, bank) == 2)
        march_result[8 * partition + bank] = 1'b1;
      else
        fail($sformatf("bench: +ram_fault=%s names no node bank", fault));
    end
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    foreach (tag_latency_worst[i])
      tag_latency_worst[i] = 0;
    foreach (cause_records[i])
      cause_records[i] = 0;

    // power-up: both resets
    repeat (3) @(negedge core_clk);
    #(TCK_PERIOD);
    trst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    checking     = 1'b1;
    tap_checking = 1'b1;
    $display("test %s, core_clk %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "backpressure": test_backpressure();
      "config":      test_config();
      "unbalanced":  test_unbalanced();
      "lane_order":  test_lane_order();
      "fields":      test_fields();
      "long_walks":  test_long_walks();
      "engine_reset": test_engine_reset();
      "tap_reset":   test_tap_reset();
      "mbist":       test_mbist();
      "mbist_reset": test_mbist_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    feeding = 1'b0;
    wait_quiet();
    wait_cycles(50);
    figure("cycles", cycle);
    figure("headers", headers_accepted);
    $display("records expected: %0d at a leaf, error causes 0 %0d, 1 %0d, 2 %0d",
             leaf_records, cause_records[0], cause_records[1], cause_records[2]);
    if (cause_records[3] != 0)
      fail($sformatf("bench: the model gave cause 3 in %0d records", cause_records[3]));
    if (overtaken_worst > 0)
      figure("overtaken_worst", overtaken_worst);
    errors += u_hdr_check.errors + u_vrd_check.errors;
    if (pending.size() != 0)
      fail($sformatf("%0d headers without a verdict", pending.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: %0d cycles, %0d headers pending", cycle, pending.size());
      $finish;
    end
  end

endmodule
