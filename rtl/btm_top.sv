// ===========================================================================
// btm_top.sv : Volans-BTM top level
// ===========================================================================

module btm_top
  import btm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   beam_valid,
  input  logic [39:0]            beam_data,

  input  logic                   down_valid,
  input  logic [63:0]            down_data,
  output logic                   down_ready,

  output logic                   match_valid,
  output logic [31:0]            match_data,
  input  logic                   match_ready,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   bist_run,
  output logic                   bist_done,
  output logic                   bist_pass,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic core_rst_reg_sync_n;

  btm_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  btm_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // Core reset seen on reg_clk, to hold the acknowledge low
  btm_reset_sync u_core_reset_reg (
    .clk        (reg_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_reg_sync_n)
  );

  // Registered synchronous reset of each engine
  logic [ENGINES-1:0] engine_rst_n_q;

  always_ff @(posedge core_clk) begin
    engine_rst_n_q <= {ENGINES{core_rst_sync_n}};
  end

  // -------------------------------------------------------------------------
  // Signals between units
  // -------------------------------------------------------------------------

  logic                        ring_wen;
  logic [9:0]                  ring_slot;
  logic [31:0]                 ring_word;
  logic [7:0][15:0]            bank_start;
  logic [7:0]                  bank_recent;
  logic [7:0]                  newest_bin;
  logic [5:0]                  table_depth;
  logic                        table_started;
  logic                        table_cleared;
  logic [15:0]                 write_seq;
  logic [31:0]                 beam_dropped;

  logic                        track_valid;
  logic signed [14:0]          track_x;
  logic signed [14:0]          track_y;
  logic signed [9:0]           track_tx;
  logic signed [9:0]           track_ty;
  logic [7:0]                  track_bin;
  logic [3:0]                  track_fine;
  logic [7:0]                  track_id;
  logic                        track_lost;
  logic                        lookup_ready;
  logic                        lookup_full;

  logic [ENGINES-1:0]          disp_valid;
  track_t                      disp_data;
  logic [ENGINES-1:0]          disp_take;
  logic [ENGINES-1:0]          rec_valid;
  logic [ENGINES-1:0][31:0]    rec_data;
  logic [ENGINES-1:0]          rec_credit;
  logic [ENGINES-1:0]          bist_sel;
  logic [ENGINES-1:0]          engine_bist_done;
  logic [ENGINES-1:0][1:0]     engine_bist_fail;

  logic [11:0]                 dz;
  logic [7:0]                  w_d;
  logic [7:0]                  w_t;
  logic [23:0]                 threshold;
  logic [4:0]                  score_shift;
  logic [15:0]                 n_floor;
  logic [15:0]                 gap_limit;
  logic [ENGINES-1:0]          engine_off;

  logic                        pending;
  logic                        access_write;
  logic [15:0]                 access_addr;
  logic [23:0]                 access_wdata;
  logic                        done;
  logic [31:0]                 core_rdata;

  logic                        intake_hold;
  logic                        beam_drop;
  logic                        bist_clear;
  logic                        status_done;
  logic                        status_pass;
  logic                        status_running;
  logic [2*ENGINES-1:0]        status_fail;
  logic [15:0]                 bist_cycles;

  logic                        extrap_idle;
  logic                        dispatch_idle;

  // -------------------------------------------------------------------------
  // Beam stream
  // -------------------------------------------------------------------------

  btm_beam_writer u_beam_writer (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .beam_valid    (beam_valid),
    .beam_data     (beam_data),
    .gap_limit     (gap_limit),
    .beam_drop     (beam_drop),
    .bist_clear    (bist_clear),
    .ring_wen      (ring_wen),
    .ring_slot     (ring_slot),
    .ring_word     (ring_word),
    .lookup_bin    (track_bin[5:0]),
    .bank_start    (bank_start),
    .bank_recent   (bank_recent),
    .newest_bin    (newest_bin),
    .table_depth   (table_depth),
    .table_started (table_started),
    .table_cleared (table_cleared),
    .write_seq     (write_seq),
    .beam_dropped  (beam_dropped)
  );

  // -------------------------------------------------------------------------
  // Downstream tracks
  // -------------------------------------------------------------------------

  btm_extrap u_extrap (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .down_valid    (down_valid),
    .down_data     (down_data),
    .down_ready    (down_ready),
    .dz            (dz),
    .intake_hold   (intake_hold),
    .newest_bin    (newest_bin),
    .table_depth   (table_depth),
    .table_started (table_started),
    .table_cleared (table_cleared),
    .track_valid   (track_valid),
    .track_x       (track_x),
    .track_y       (track_y),
    .track_tx      (track_tx),
    .track_ty      (track_ty),
    .track_bin     (track_bin),
    .track_fine    (track_fine),
    .track_id      (track_id),
    .track_lost    (track_lost),
    .lookup_ready  (lookup_ready),
    .lookup_full   (lookup_full),
    .idle          (extrap_idle)
  );

  btm_dispatch u_dispatch (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .track_valid   (track_valid),
    .track_x       (track_x),
    .track_y       (track_y),
    .track_tx      (track_tx),
    .track_ty      (track_ty),
    .track_bin     (track_bin),
    .track_fine    (track_fine),
    .track_id      (track_id),
    .track_lost    (track_lost),
    .lookup_ready  (lookup_ready),
    .lookup_full   (lookup_full),
    .bank_start    (bank_start),
    .bank_recent   (bank_recent),
    .newest_bin    (newest_bin),
    .table_started (table_started),
    .write_seq     (write_seq),
    .w_d           (w_d),
    .w_t           (w_t),
    .threshold     (threshold),
    .score_shift   (score_shift),
    .n_floor       (n_floor),
    .engine_off    (engine_off),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_take     (disp_take),
    .record_done   (rec_credit),
    .idle          (dispatch_idle)
  );

  // -------------------------------------------------------------------------
  // Engines
  // -------------------------------------------------------------------------

  btm_engine u_engine0 (
    .core_clk   (core_clk),
    .core_rst_n (engine_rst_n_q[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS+0*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS+0*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .disp_valid (disp_valid[0]),
    .disp_data  (disp_data),
    .disp_take  (disp_take[0]),
    .ring_wen   (ring_wen),
    .ring_slot  (ring_slot),
    .ring_word  (ring_word),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[0]),
    .rec_credit (rec_credit[0]),
    .bist_sel   (bist_sel[0]),
    .bist_done  (engine_bist_done[0]),
    .bist_fail  (engine_bist_fail[0])
  );

  btm_engine u_engine1 (
    .core_clk   (core_clk),
    .core_rst_n (engine_rst_n_q[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS+1*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS+1*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .disp_valid (disp_valid[1]),
    .disp_data  (disp_data),
    .disp_take  (disp_take[1]),
    .ring_wen   (ring_wen),
    .ring_slot  (ring_slot),
    .ring_word  (ring_word),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[1]),
    .rec_credit (rec_credit[1]),
    .bist_sel   (bist_sel[1]),
    .bist_done  (engine_bist_done[1]),
    .bist_fail  (engine_bist_fail[1])
  );

  btm_engine u_engine2 (
    .core_clk   (core_clk),
    .core_rst_n (engine_rst_n_q[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS+2*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS+2*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .disp_valid (disp_valid[2]),
    .disp_data  (disp_data),
    .disp_take  (disp_take[2]),
    .ring_wen   (ring_wen),
    .ring_slot  (ring_slot),
    .ring_word  (ring_word),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[2]),
    .rec_credit (rec_credit[2]),
    .bist_sel   (bist_sel[2]),
    .bist_done  (engine_bist_done[2]),
    .bist_fail  (engine_bist_fail[2])
  );

  btm_engine u_engine3 (
    .core_clk   (core_clk),
    .core_rst_n (engine_rst_n_q[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS+3*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS+3*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .disp_valid (disp_valid[3]),
    .disp_data  (disp_data),
    .disp_take  (disp_take[3]),
    .ring_wen   (ring_wen),
    .ring_slot  (ring_slot),
    .ring_word  (ring_word),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[3]),
    .rec_credit (rec_credit[3]),
    .bist_sel   (bist_sel[3]),
    .bist_done  (engine_bist_done[3]),
    .bist_fail  (engine_bist_fail[3])
  );

  // Top chains are stitched at scan insertion
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // -------------------------------------------------------------------------
  // Match records
  // -------------------------------------------------------------------------

  btm_merge u_merge (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .match_valid (match_valid),
    .match_data  (match_data),
    .match_ready (match_ready)
  );

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------

  // No register holds a writable bit above 23

  btm_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n),
    .core_rst_n   (core_rst_reg_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata[23:0]),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pending      (pending),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .done         (done),
    .core_rdata   (core_rdata)
  );

  btm_regs u_regs (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .pending             (pending),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .done                (done),
    .core_rdata          (core_rdata),
    .dz                  (dz),
    .w_d                 (w_d),
    .w_t                 (w_t),
    .threshold           (threshold),
    .score_shift         (score_shift),
    .n_floor             (n_floor),
    .gap_limit           (gap_limit),
    .engine_off          (engine_off),
    .beam_dropped        (beam_dropped),
    .bist_status_done    (status_done),
    .bist_status_pass    (status_pass),
    .bist_status_running (status_running),
    .bist_status_fail    (status_fail),
    .bist_cycles         (bist_cycles)
  );

  // -------------------------------------------------------------------------
  // BIST
  // -------------------------------------------------------------------------

  btm_bist_seq u_bist_seq (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .bist_run       (bist_run),
    .pipeline_idle  (extrap_idle & dispatch_idle & ~match_valid),
    .intake_hold    (intake_hold),
    .beam_drop      (beam_drop),
    .bist_clear     (bist_clear),
    .bist_sel       (bist_sel),
    .engine_done    (engine_bist_done),
    .engine_fail    (engine_bist_fail),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .status_done    (status_done),
    .status_pass    (status_pass),
    .status_running (status_running),
    .status_fail    (status_fail),
    .bist_cycles    (bist_cycles)
  );

endmodule
