// ============================================================================
// pfe_intake.sv : two-entry header intake buffer
// ============================================================================
module pfe_intake
  import pfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  reset_active,
  input  logic                  intake_stop,

  // stream port
  input  logic                  hdr_tvalid,
  output logic                  hdr_tready,
  input  logic [BEAT_W-1:0]     hdr_tdata,
  input  logic [HANDLE_W:0]     hdr_tuser,

  // head of the buffer
  output logic                  head_offer,
  output logic                  head_config,
  output logic [HANDLE_W-1:0]   head_handle,
  output logic [BEAT_W-1:0]     head_data,
  input  logic                  head_take,

  output logic                  intake_closed_empty
);

  logic                  ready;
  logic                  head_valid;
  logic                  accept;
  logic                  load_head;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic [HANDLE_W:0]     skid_user;
  logic [BEAT_W-1:0]     skid_data;

  // ---------------------------------------------------------------- handshake
  assign hdr_tready = ready;
  assign accept     = hdr_tvalid & hdr_tready;
  assign load_head  = head_take | ~head_valid;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~load_head;
    end else begin
      skid_valid_next = accept & ~load_head;
    end
  end

  always_ff @(posedge core_clk) begin
    ready <= ~reset_active & ~intake_stop & ~skid_valid_next;
  end

  // ---------------------------------------------------------------- occupancy
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (load_head) begin
        head_valid <= skid_valid | accept;
      end
    end
  end

  // ---------------------------------------------------------------- skid entry
  // Captures the port in every cycle in which it is open, so that its enable
  // is a register and not the dispatch decision.
  always_ff @(posedge core_clk) begin
    if (ready) begin
      skid_user <= hdr_tuser;
      skid_data <= hdr_tdata;
    end
  end

  // ---------------------------------------------------------------- head entry
  // The configuration flag is reset with the valid bit, so that the dispatch
  // decision is known from reset on in a four-state netlist simulation.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_config <= 1'b0;
    end else if (load_head) begin
      if (skid_valid) begin
        head_config <= skid_user[HANDLE_W];
      end else begin
        head_config <= hdr_tuser[HANDLE_W];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_head) begin
      if (skid_valid) begin
        head_handle <= skid_user[HANDLE_W-1:0];
        head_data   <= skid_data;
      end else begin
        head_handle <= hdr_tuser[HANDLE_W-1:0];
        head_data   <= hdr_tdata;
      end
    end
  end

  // ---------------------------------------------------------------- head offer
  // The head is hidden from dispatch while the reset travels down the
  // pipeline. A configuration beat taken on the edge at which the pin first
  // reads low would otherwise reach its first node bank write on the first
  // reset edge, which the banks, having no reset, would still take.
  assign head_offer = head_valid & ~reset_active;

  // ---------------------------------------------------------------- status
  assign intake_closed_empty = ~ready & ~head_valid & ~skid_valid;

endmodule
