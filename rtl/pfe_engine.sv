// ============================================================================
// pfe_engine.sv : packet-filter engine top level
// ============================================================================
module pfe_engine
  import pfe_pkg::*;
#(
  // IDCODE fields, manufacturer identity set at chip integration
  parameter logic [3:0]  IDCODE_VERSION      = 4'h3,
  parameter logic [15:0] IDCODE_PART         = 16'h5046,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
)
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // header intake
  input  logic                  hdr_tvalid,
  output logic                  hdr_tready,
  input  logic [BEAT_W-1:0]     hdr_tdata,
  input  logic [HANDLE_W:0]     hdr_tuser,

  // verdicts
  output logic                  vrd_tvalid,
  input  logic                  vrd_tready,
  output logic [RECORD_W-1:0]   vrd_tdata,

  // TAP
  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  trst_n,

  // scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  logic [PARTITIONS-1:0]        partition_rst_n;
  logic                         rst_n;
  logic                         reset_active;

  logic                         head_offer;
  logic                         head_config;
  logic [HANDLE_W-1:0]          head_handle;
  logic [BEAT_W-1:0]            head_data;
  logic                         head_take;
  logic                         intake_closed_empty;

  logic [PARTITIONS-1:0]        send;
  logic                         credits_full;
  logic                         config_busy;

  logic [PARTITIONS-1:0]        bc_valid;
  logic                         bc_config;
  logic [HANDLE_W-1:0]          bc_handle;
  logic [BEAT_W-1:0]            bc_data;
  logic                         spine_empty;

  logic [PARTITIONS-1:0]        cr_release;
  logic [PARTITIONS-1:0]        res_valid;
  logic [PARTITIONS-1:0]        res_ready;
  logic [RECORD_W-1:0]          res_data [PARTITIONS];
  logic                         merge_empty;

  logic                         mbist_run;
  logic                         mbist_done;
  logic [PARTITIONS*MACROS-1:0] mbist_fail;
  logic                         engine_idle;
  logic                         intake_stop;
  logic                         bist_run;
  logic [PARTITIONS-1:0]        bist_done;

  logic [CHAINS-1:0]            scan_link [PARTITIONS+1];

  // ---------------------------------------------------------------- reset
  pfe_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .rst_n           (rst_n),
    .reset_active    (reset_active)
  );

  // ---------------------------------------------------------------- intake
  pfe_intake u_intake (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .reset_active        (reset_active),
    .intake_stop         (intake_stop),
    .hdr_tvalid          (hdr_tvalid),
    .hdr_tready          (hdr_tready),
    .hdr_tdata           (hdr_tdata),
    .hdr_tuser           (hdr_tuser),
    .head_offer          (head_offer),
    .head_config         (head_config),
    .head_handle         (head_handle),
    .head_data           (head_data),
    .head_take           (head_take),
    .intake_closed_empty (intake_closed_empty)
  );

  // ---------------------------------------------------------------- dispatch
  pfe_dispatch u_dispatch (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .head_valid   (head_offer),
    .head_config  (head_config),
    .head_take    (head_take),
    .send         (send),
    .cr_release   (cr_release),
    .credits_full (credits_full),
    .config_busy  (config_busy)
  );

  // ---------------------------------------------------------------- spine
  pfe_spine u_spine (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .send        (send),
    .head_config (head_config),
    .head_handle (head_handle),
    .head_data   (head_data),
    .bc_valid    (bc_valid),
    .bc_config   (bc_config),
    .bc_handle   (bc_handle),
    .bc_data     (bc_data),
    .spine_empty (spine_empty)
  );

  // ---------------------------------------------------------------- partitions
  // Partitions 0 to 3 stand in the west column from south to north and 4 to 7
  // in the east column from north to south, so the scan order climbs one
  // column and descends the other.
  assign scan_link[0] = scan_in;

  pfe_partition u_partition_0 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[0]),
    .bc_valid   (bc_valid[0]),
    .bc_config  (bc_config),
    .bc_handle  (bc_handle),
    .bc_data    (bc_data),
    .cr_release (cr_release[0]),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_data   (res_data[0]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[0]),
    .bist_fail  (mbist_fail[0*MACROS +: MACROS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[0]),
    .scan_out   (scan_link[1])
  );

  pfe_partition u_partition_1 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[1]),
    .bc_valid   (bc_valid[1]),
    .bc_config  (bc_config),
    .bc_handle  (bc_handle),
    .bc_data    (bc_data),
    .cr_release (cr_release[1]),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_data   (res_data[1]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[1]),
    .bist_fail  (mbist_fail[1*MACROS +: MACROS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[1]),
    .scan_out   (scan_link[2])
  );

  pfe_partition u_partition_2 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[2]),
    .bc_valid   (bc_valid[2]),
    .bc_config  (bc_config),
    .bc_handle  (bc_handle),
    .bc_data    (bc_data),
    .cr_release (cr_release[2]),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_data   (res_data[2]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[2]),
    .bist_fail  (mbist_fail[2*MACROS +: MACROS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[2]),
    .scan_out   (scan_link[3])
  );

  pfe_partition u_partition_3 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[3]),
    .bc_valid   (bc_valid[3]),
    .bc_config  (bc_config),
    .bc_handle  (bc_handle),
    .bc_data    (bc_data),
    .cr_release (cr_release[3]),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_data   (res_data[3]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[3]),
    .bist_fail  (mbist_fail[3*MACROS +: MACROS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[3]),
    .scan_out   (scan_link[4])
  );

  pfe_partition u_partition_4 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[4]),
    .bc_valid   (bc_valid[4]),
    .bc_config  (bc_config),
    .bc_handle  (bc_handle),
    .bc_data    (bc_data),
    .cr_release (cr_release[4]),
    .res_valid  (res_valid[4]),
    .res_ready  (res_ready[4]),
    .res_data   (res_data[4]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[4]),
    .bist_fail  (mbist_fail[4*MACROS +: MACROS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[4]),
    .scan_out   (scan_link[5])
  );

  pfe_partition u_partition_5 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[5]),
    .bc_valid   (bc_valid[5]),
    .bc_config  (bc_config),
    .bc_handle  (bc_handle),
    .bc_data    (bc_data),
    .cr_release (cr_release[5]),
    .res_valid  (res_valid[5]),
    .res_ready  (res_ready[5]),
    .res_data   (res_data[5]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[5]),
    .bist_fail  (mbist_fail[5*MACROS +: MACROS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[5]),
    .scan_out   (scan_link[6])
  );

  pfe_partition u_partition_6 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[6]),
    .bc_valid   (bc_valid[6]),
    .bc_config  (bc_config),
    .bc_handle  (bc_handle),
    .bc_data    (bc_data),
    .cr_release (cr_release[6]),
    .res_valid  (res_valid[6]),
    .res_ready  (res_ready[6]),
    .res_data   (res_data[6]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[6]),
    .bist_fail  (mbist_fail[6*MACROS +: MACROS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[6]),
    .scan_out   (scan_link[7])
  );

  pfe_partition u_partition_7 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[7]),
    .bc_valid   (bc_valid[7]),
    .bc_config  (bc_config),
    .bc_handle  (bc_handle),
    .bc_data    (bc_data),
    .cr_release (cr_release[7]),
    .res_valid  (res_valid[7]),
    .res_ready  (res_ready[7]),
    .res_data   (res_data[7]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[7]),
    .bist_fail  (mbist_fail[7*MACROS +: MACROS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[7]),
    .scan_out   (scan_link[8])
  );

  assign scan_out = scan_link[PARTITIONS];

  // ---------------------------------------------------------------- merge
  pfe_merge u_merge (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .vrd_tvalid  (vrd_tvalid),
    .vrd_tready  (vrd_tready),
    .vrd_tdata   (vrd_tdata),
    .merge_empty (merge_empty)
  );

  // ---------------------------------------------------------------- idle
  // Registered, so it reports the previous cycle. That is safe only because
  // the intake term also requires hdr_tready to be closed: once closed and
  // drained, nothing new can enter the engine.
  always_ff @(posedge core_clk) begin
    engine_idle <= intake_closed_empty & credits_full & ~config_busy & spine_empty & merge_empty;
  end

  // ---------------------------------------------------------------- memory test
  pfe_tap #(
    .IDCODE_VERSION      (IDCODE_VERSION),
    .IDCODE_PART         (IDCODE_PART),
    .IDCODE_MANUFACTURER (IDCODE_MANUFACTURER)
  ) u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .mbist_run  (mbist_run),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  pfe_test_ctrl u_test_ctrl (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .engine_idle    (engine_idle),
    .intake_stop    (intake_stop),
    .bist_run       (bist_run),
    .partition_done (bist_done)
  );

endmodule
