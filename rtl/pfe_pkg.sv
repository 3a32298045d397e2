// ============================================================================
// pfe_pkg.sv : shared sizes and node format
// ============================================================================
package pfe_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int WALKERS     = 16;
  localparam int WALKER_W    = 4;
  localparam int BANKS       = 4;
  localparam int PARTITIONS  = 8;
  localparam int CHAINS      = 16;
  localparam int PTR_W       = 10;
  localparam int BANK_ADDR_W = 8;
  localparam int HDR_ADDR_W  = 7;
  localparam int HANDLE_W    = 16;
  localparam int BEAT_W      = 512;
  localparam int WORD_W      = 64;
  localparam int RECORD_W    = 32;
  localparam int STEP_LIMIT  = 1024;
  localparam int MACROS      = 8;

  // ---------------------------------------------------------------- verdicts
  localparam logic [3:0] VERDICT_ERROR = 4'hF;

  // ---------------------------------------------------------------- error causes, rule bits 11:10
  localparam logic [1:0] CAUSE_NO_DIAGRAM = 2'd0;
  localparam logic [1:0] CAUSE_WORD_RULE  = 2'd1;
  localparam logic [1:0] CAUSE_STEP_LIMIT = 2'd2;

  // ---------------------------------------------------------------- node fields
  localparam int NODE_LEAF      = 63;
  localparam int NODE_MATCH_HI  = 62;
  localparam int NODE_MATCH_LO  = 53;
  localparam int NODE_MISS_HI   = 52;
  localparam int NODE_MISS_LO   = 43;
  localparam int NODE_OFFSET_HI = 42;
  localparam int NODE_OFFSET_LO = 37;
  localparam int NODE_WIDTH_HI  = 36;
  localparam int NODE_WIDTH_LO  = 35;
  localparam int NODE_IGNORE_HI = 34;
  localparam int NODE_IGNORE_LO = 32;

  // ---------------------------------------------------------------- control word
  localparam int CTRL_START_HI = 9;
  localparam int CTRL_START_LO = 0;
  localparam int CTRL_COUNT_HI = 18;
  localparam int CTRL_COUNT_LO = 16;
  localparam int CTRL_VALID    = 24;

  // ---------------------------------------------------------------- partition
  localparam int STEP_W      = 10;
  localparam int VERDICT_W   = 4;
  localparam int RULE_W      = 12;
  localparam int BEAT_WORDS  = 8;
  localparam int WORD_SEL_W  = 3;
  localparam int COUNT_W     = 3;
  localparam int QUEUE_DEPTH = 4;

endpackage
