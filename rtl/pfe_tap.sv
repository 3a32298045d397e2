// ============================================================================
// pfe_tap.sv : IEEE 1149.1 TAP with memory-test register
// ============================================================================
module pfe_tap
  import pfe_pkg::*;
#(
  parameter logic [3:0]  IDCODE_VERSION      = 4'h3,
  parameter logic [15:0] IDCODE_PART         = 16'h5046,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
)
(
  input  logic                          tck,
  input  logic                          trst_n,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,

  // memory test, tck side
  output logic                          mbist_run,
  input  logic                          mbist_done,
  input  logic [PARTITIONS*MACROS-1:0]  mbist_fail
);

  // --------------------------------------------------------------------------
  // Instructions and registers
  // --------------------------------------------------------------------------
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [3:0]  IR_IDCODE    = 4'b0010;
  localparam logic [3:0]  IR_MBIST     = 4'b1000;
  // The version field comes from the metal-programmable revision cells, so
  // that a metal-only change can move it.
  logic [3:0]  idcode_version;
  logic [31:0] idcode_value;

  pfe_revision #(
    .WIDTH (4),
    .VALUE (IDCODE_VERSION)
  ) u_revision (
    .revision (idcode_version)
  );

  assign idcode_value = {idcode_version, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};
  localparam int          MBIST_DR_W   = PARTITIONS * MACROS + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t            state;
  tap_state_t            next_state;
  logic [3:0]            instruction;
  logic [3:0]            ir_shift;
  logic [MBIST_DR_W-1:0] dr_shift;
  logic                  select_idcode;
  logic                  select_mbist;
  logic                  done_sync;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist  = (instruction == IR_MBIST);

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // falling edge, as IEEE 1149.1 places Update-IR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  pfe_sync_areset u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // IDCODE and BYPASS use the low bits of the MBIST shift register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_mbist) begin
        dr_shift <= {mbist_fail, done_sync, mbist_run};
      end else if (select_idcode) begin
        dr_shift[31:0] <= idcode_value;
      end else begin
        dr_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_mbist) begin
        dr_shift <= {tdi, dr_shift[MBIST_DR_W-1:1]};
      end else if (select_idcode) begin
        dr_shift[31:0] <= {tdi, dr_shift[31:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // falling edge, as IEEE 1149.1 places Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      mbist_run <= dr_shift[0];
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
