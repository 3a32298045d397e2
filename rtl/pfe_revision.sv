// ============================================================================
// pfe_revision.sv : metal-programmable revision field
// ============================================================================
// Each bit of the field has a tie-high and a tie-low cell of its own, and
// the bit's net is wired to one of them by VALUE. Both cells stay through
// synthesis and layout, beside the TAP, so that a metal-only change moves a
// bit by wiring its net to the other cell, with no gate added.
module pfe_revision #(
  parameter int         WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] revision
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic tie_high;
    logic tie_low;

    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H (tie_high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
      .L (tie_low)
    );

    assign revision[b] = VALUE[b] ? tie_high : tie_low;
  end

endmodule
