// ============================================================================
// scan_tb.sv : chain flush and capture testbench
// ============================================================================
`timescale 1ns / 1ps

module scan_tb;

  `include "scan_params.svh"

  localparam int MARGIN = 16;

  logic                core_clk = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic [STIMULUS-1:0] stimulus = '0;

  `include "scan_dut.svh"
  `include "scan_cells.svh"

  // shift clock
  realtime period = 0.0;

  initial begin
    if (!$value$plusargs("shift_period_ns=%f", period) || period <= 0.0) begin
      $fatal(1, "scan_tb: no +shift_period_ns=PERIOD");
    end
    forever #(period / 2) core_clk = ~core_clk;
  end

  int          trace;
  string       phase;
  logic [31:0] lfsr = 32'h1d87_2b41;

  // One clock. Inputs change on the falling edge and scan_out is recorded a
  // quarter period before the rising edge, which shifts or, with enable low,
  // captures.
  task automatic step(input logic [CHAINS-1:0] bits, input logic enable = 1'b1,
                      input logic [STIMULUS-1:0] inputs = '0);
    @(negedge core_clk);
    scan_in  = bits;
    scan_en  = enable;
    stimulus = inputs;
    #(period / 4);
    $fdisplay(trace, "%s %b %b", phase, scan_in, scan_out);
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      bits[i] = lfsr[0];
    end
    return bits;
  endfunction

  initial begin
    string               path;
    int                  chain;
    int                  fill;
    int                  patterns = PATTERNS;
    int                  captures = 1;
    logic [CHAINS-1:0]   bits;
    logic [STIMULUS-1:0] inputs;
    string               load_file;

    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "scan_tb: no +trace=FILE");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "scan_tb: cannot write %s", path);
    end

    // shift period as run, between two rising edges
    begin
      realtime first;
      @(posedge core_clk);
      first = $realtime;
      @(posedge core_clk);
      $fdisplay(trace, "# shift_period_ns %.3f", $realtime - first);
    end

    // flush tests
    phase = "zeros";
    repeat (LONGEST + MARGIN) step('0);
    phase = "lone_one";
    step('1);
    phase = "zeros";
    repeat (LONGEST + MARGIN) step('0);
    phase = "ones";
    repeat (LONGEST + MARGIN) step('1);
    phase = "lone_zero";
    step('0);
    phase = "ones";
    repeat (LONGEST + MARGIN) step('1);

    // Order load: random bits fill every chain, and each cell is read after
    // the last shift, so that the check can compare it with the order file.
    phase = "order";
    repeat (LONGEST) step(random_bits());
    @(posedge core_clk);
    #(period / 4);
    dump_cells(trace);

    // Diagnosis loads: the failing chain is filled with the flush value
    // that matches its stuck cell, so the cells behind the fault hold the
    // same values with and without the fault, and the other chains get
    // random values. Each unload shifts in the next load. Runs that compare
    // candidate cells take several capture cycles a load, each with new
    // inputs, so that the registers behind an enable can change.
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("captures=%d", captures));
    if ($value$plusargs("load_file=%s", load_file)) begin
      // Loads from a file (pattern lines, then load rows of scan_in bits and
      // capture rows of inputs), for loads generated to tell candidate
      // cells apart. The last unload shifts in the diagnosis fill.
      int    fd;
      string line;
      int    rows = 0;
      if (!$value$plusargs("diagnose_chain=%d", chain) || !$value$plusargs("diagnose_fill=%d", fill)) begin
        $fatal(1, "scan_tb: +load_file needs +diagnose_chain and +diagnose_fill");
      end
      fd = $fopen(load_file, "r");
      if (fd == 0) begin
        $fatal(1, "scan_tb: cannot read %s", load_file);
      end
      phase = "load";
      bits = '0;
      while ($fgets(line, fd) != 0) begin
        int count;
        if (line.len() < 2 || line[0] == "#") begin
          continue;
        end
        if (line.substr(0, 7) == "pattern ") begin
          continue;
        end
        if (line.substr(0, 4) == "load ") begin
          count = $sscanf(line.substr(5, line.len() - 1), "%b", bits);
          if (count != 1) begin
            $fatal(1, "scan_tb: bad load row in %s: %s", load_file, line);
          end
          step(bits);
          rows++;
        end else if (line.substr(0, 7) == "capture ") begin
          count = $sscanf(line.substr(8, line.len() - 1), "%b", inputs);
          if (count != 1) begin
            $fatal(1, "scan_tb: bad capture row in %s: %s", load_file, line);
          end
          phase = "capture";
          step(bits, 1'b0, inputs);
          phase = "unload";
          rows++;
        end else begin
          $fatal(1, "scan_tb: unknown row in %s: %s", load_file, line);
        end
      end
      $fclose(fd);
      if (rows == 0) begin
        $fatal(1, "scan_tb: no rows in %s", load_file);
      end
      phase = "unload";
      for (int i = 0; i < LONGEST; i++) begin
        bits = '0;
        bits[chain] = fill[0];
        step(bits);
      end
    end else if ($value$plusargs("diagnose_chain=%d", chain) && $value$plusargs("diagnose_fill=%d", fill)) begin
      for (int pattern = 0; pattern <= patterns; pattern++) begin
        phase = (pattern == 0) ? "load" : "unload";
        for (int i = 0; i < LONGEST; i++) begin
          bits = random_bits();
          bits[chain] = fill[0];
          step(bits);
        end
        if (pattern < patterns) begin
          phase = "capture";
          repeat (captures) begin
            for (int i = 0; i < STIMULUS; i += CHAINS) begin
              inputs = {inputs, random_bits()};
            end
            step(bits, 1'b0, inputs);
          end
        end
      end
    end

    $fclose(trace);
    $finish;
  end

endmodule
