// ============================================================================
// pfe_reset.sv : engine reset pipeline
// ============================================================================
module pfe_reset
  import pfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic                  rst_n,
  output logic                  reset_active
);

  logic pin_rst_n;
  logic spine_rst_n;

  // ---------------------------------------------------------------- stage 1
  // sole load of core_rst_n
  always_ff @(posedge core_clk) begin
    pin_rst_n <= core_rst_n;
  end

  // ---------------------------------------------------------------- stage 2
  // One copy per partition and one for the top, so that each can sit near
  // its loads. The partitions add the third stage at their pins.
  always_ff @(posedge core_clk) begin
    partition_rst_n <= {PARTITIONS{pin_rst_n}};
    spine_rst_n     <= pin_rst_n;
  end

  // ---------------------------------------------------------------- stage 3
  always_ff @(posedge core_clk) begin
    rst_n <= spine_rst_n;
  end

  // ---------------------------------------------------------------- intake hold
  assign reset_active = ~pin_rst_n | ~spine_rst_n | ~rst_n;

endmodule
