// ============================================================================
// pfe_lane.sv : bank lane, grant to step result
// ============================================================================
module pfe_lane
  import pfe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   stop,

  // walker table
  input  logic [WALKERS-1:0]     request,
  input  logic [BANK_ADDR_W-1:0] node_row [WALKERS],
  output logic [WALKERS-1:0]     grant,
  output logic                   step_valid,
  output logic [WALKER_W-1:0]    step_walker,
  output logic                   step_finish,
  output logic [VERDICT_W-1:0]   step_verdict,
  output logic [RULE_W-1:0]      step_rule,
  output logic [PTR_W-1:0]       step_next,

  // configuration write
  input  logic                   config_write,
  input  logic [BANK_ADDR_W-1:0] config_row,
  input  logic [WORD_W-1:0]      config_data,

  // node bank
  output logic                   bank_req,
  output logic                   bank_write,
  output logic [BANK_ADDR_W-1:0] bank_addr,
  output logic [WORD_W-1:0]      bank_wdata,
  input  logic [WORD_W-1:0]      bank_rdata,

  // header copy read port
  output logic                   copy_read,
  output logic [HDR_ADDR_W-1:0]  copy_read_addr,
  input  logic [WORD_W-1:0]      copy_read_data
);

  localparam logic [1:0] BANK = 2'(LANE);

  // ---------------------------------------------------------------- grant
  logic [BANK_ADDR_W-1:0] grant_row;
  logic [WALKER_W-1:0]    grant_walker;

  // A configuration write wins the bank, so the lane grants nobody in its cycle.
  pfe_rr_arbiter #(
    .REQUESTERS (WALKERS)
  ) u_arbiter (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .enable   (!config_write && !stop),
    .request  (request),
    .grant    (grant)
  );

  always_comb begin
    grant_row    = '0;
    grant_walker = '0;
    for (int w = 0; w < WALKERS; w++) begin
      grant_row    = grant_row | ({BANK_ADDR_W{grant[w]}} & node_row[w]);
      grant_walker = grant_walker | ({WALKER_W{grant[w]}} & WALKER_W'(w));
    end
  end

  assign bank_req   = config_write | (|grant);
  assign bank_write = config_write;
  assign bank_addr  = config_write ? config_row : grant_row;
  assign bank_wdata = config_data;

  // ---------------------------------------------------------------- node read
  logic                   read_valid;
  logic [WALKER_W-1:0]    read_walker;
  logic [BANK_ADDR_W-1:0] read_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |grant;
    end
  end

  always_ff @(posedge core_clk) begin
    read_walker <= grant_walker;
    read_row    <= grant_row;
  end

  assign copy_read      = read_valid;
  assign copy_read_addr = {read_walker, bank_rdata[NODE_OFFSET_HI -: WORD_SEL_W]};

  // Bit 3 of the last byte index is set when the field leaves its word.
  logic [WORD_SEL_W:0] field_end;

  assign field_end = {1'b0, bank_rdata[NODE_OFFSET_LO +: WORD_SEL_W]}
                   + {2'b00, bank_rdata[NODE_WIDTH_HI:NODE_WIDTH_LO]};

  // ---------------------------------------------------------------- header read and compare
  logic                   compare_valid;
  logic [WALKER_W-1:0]    compare_walker;
  logic [BANK_ADDR_W-1:0] compare_row;
  logic                   compare_leaf;
  logic                   compare_break;
  logic [PTR_W-1:0]       compare_match_next;
  logic [PTR_W-1:0]       compare_miss_next;
  logic [WORD_SEL_W-1:0]  compare_last_byte;
  logic [1:0]             compare_width;
  logic [2:0]             compare_ignore;
  logic [31:0]            compare_operand;
  logic                   match;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    compare_walker     <= read_walker;
    compare_row        <= read_row;
    compare_leaf       <= bank_rdata[NODE_LEAF];
    compare_break      <= field_end[WORD_SEL_W];
    compare_match_next <= bank_rdata[NODE_MATCH_HI:NODE_MATCH_LO];
    compare_miss_next  <= bank_rdata[NODE_MISS_HI:NODE_MISS_LO];
    compare_last_byte  <= field_end[WORD_SEL_W-1:0];
    compare_width      <= bank_rdata[NODE_WIDTH_HI:NODE_WIDTH_LO];
    compare_ignore     <= bank_rdata[NODE_IGNORE_HI:NODE_IGNORE_LO];
    compare_operand    <= bank_rdata[31:0];
  end

  pfe_field_compare u_compare (
    .word       (copy_read_data),
    .last_byte  (compare_last_byte),
    .width_code (compare_width),
    .ignore     (compare_ignore),
    .operand    (compare_operand),
    .match      (match)
  );

  // ---------------------------------------------------------------- step result
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= compare_valid;
    end
  end

  // The error rule is also used by the walker table for the step limit, so
  // an inner node that keeps the word rule carries the step-limit cause. A
  // node that breaks the word rule keeps its own cause at the 1,024th read.
  logic [1:0] error_cause;

  assign error_cause = compare_break ? CAUSE_WORD_RULE : CAUSE_STEP_LIMIT;

  always_ff @(posedge core_clk) begin
    step_walker <= compare_walker;
    step_finish <= compare_leaf | compare_break;
    step_next   <= match ? compare_match_next : compare_miss_next;
    if (compare_leaf) begin
      step_verdict <= compare_operand[15:12];
      step_rule    <= compare_operand[11:0];
    end else begin
      step_verdict <= VERDICT_ERROR;
      step_rule    <= {error_cause, compare_row, BANK};
    end
  end

endmodule
