// ============================================================================
// pfe_mbist_fault_tb.sv : memory test through the TAP, faulty or clean
// ============================================================================
`timescale 1ns/1ps
module pfe_mbist_fault_tb;
  import pfe_model_pkg::*;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------- clocks
  localparam realtime     TCK_PERIOD   = 20.0;
  localparam logic [63:0] ARM_MARKER   = 64'h5AFE_0000_0000_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h3504_6001;

  realtime period_ns = 1.111;
  int      errors = 0;
  longint  cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2) core_clk = 1'b1;
      #(period_ns / 2) core_clk = 1'b0;
    end
  end

  always #(TCK_PERIOD / 2) tck = ~tck;

  longint  tck_cycle = 0;

  always @(posedge core_clk)
    cycle++;

  always @(posedge tck)
    tck_cycle++;

  // ---------------------------------------------------------------- TAP
  // Inputs change on the falling edge of tck and tdo is sampled on the rising
  // edge, so the bench holds whichever edge the TAP updates on.
  task automatic tap_clock(bit mode, bit data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_scan(bit ir, bit [127:0] data, int length, output logic [127:0] captured);
    logic ignored;
    tap_clock(1'b1, 1'b0, ignored);
    if (ir)
      tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    captured = '0;
    for (int i = 0; i < length; i++)
      tap_clock(i == length - 1, data[i], captured[i]);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================
  // With +fault=none the macros are clean and every fail bit must read 0.
  // Otherwise exactly the armed node bank must fail.
  initial begin
    int           partition;
    int           bank;
    string        mode;
    longint       limit;
    logic [63:0]  expected;
    logic [127:0] captured;
    node_t        markers [BEAT_NODES];
    logic         ignored;
    longint       start;
    longint       start_tck;
    int           reads;

    if (!$value$plusargs("fault_partition=%d", partition))
      partition = 3;
    if (!$value$plusargs("fault_bank=%d", bank))
      bank = 2;
    if (!$value$plusargs("fault=%s", mode))
      mode = "early";
    if (!$value$plusargs("cycle_limit=%d", limit))
      limit = 40_000;
    expected = (mode == "none") ? 64'd0 : 64'd1 << (8 * partition + bank);

    // resets
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    tap_clock(1'b0, 1'b0, ignored);

    // IDCODE, selected by the TAP reset
    tap_scan(1'b0, 128'd0, 32, captured);
    $display("FIGURE idcode %h", captured[31:0]);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $display("BENCH FAIL IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE);
      errors++;
    end

    // arm the fault in one bank through row 0 of each bank
    for (int b = 0; b < 4; b++)
      markers[b] = (b == bank) ? ARM_MARKER : ARM_MARKER ^ 64'(16 * (b + 1));
    @(negedge core_clk);
    hdr_tdata  = config_beat(0, 4, 1'b0, markers);
    hdr_tuser  = {1'b1, 16'd0};
    hdr_tvalid = 1'b1;
    do @(posedge core_clk); while (hdr_tready !== 1'b1);
    @(negedge core_clk);
    hdr_tvalid = 1'b0;
    repeat (50) @(posedge core_clk);

    // Run the test and read the register until done reads 1. The count runs
    // from the instruction scan to the end of the read that shows done.
    start     = cycle;
    start_tck = tck_cycle;
    tap_scan(1'b1, 128'b1000, 4, captured);
    tap_scan(1'b0, 128'd1, 66, captured);
    reads = 0;
    do begin
      tap_scan(1'b0, 128'd1, 66, captured);
      reads++;
    end while (captured[1] !== 1'b1 && cycle - start < limit);

    $display("FIGURE mbist_cycles %0d core_clk, %0d tck, %0d reads, limit %0d core_clk",
             cycle - start, tck_cycle - start_tck, reads, limit);
    $display("FIGURE fail_bits %h", captured[65:2]);
    if (captured[1] !== 1'b1) begin
      $display("BENCH FAIL done reads %b", captured[1]);
      errors++;
    end
    if (cycle - start > limit) begin
      $display("BENCH FAIL %0d core_clk cycles, over the limit of %0d", cycle - start, limit);
      errors++;
    end
    if (captured[65:2] !== expected) begin
      $display("BENCH FAIL fail bits %h, expected %h (fault %s, partition %0d, macro %0d)",
               captured[65:2], expected, mode, partition, bank);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
