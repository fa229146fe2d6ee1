// ===========================================================================
// btm_engine.sv : matching engine partition with its time ring
// ===========================================================================

module btm_engine
  import btm_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,

  // Dispatch
  input  logic                     disp_valid,
  input  logic [TRACK_W-1:0]       disp_data,
  output logic                     disp_take,

  // Ring write
  input  logic                     ring_wen,
  input  logic [9:0]               ring_slot,
  input  logic [31:0]              ring_word,

  // Records
  output logic                     rec_valid,
  output logic [31:0]              rec_data,
  input  logic                     rec_credit,

  // Memory BIST
  input  logic                     bist_sel,
  output logic                     bist_done,
  output logic [1:0]               bist_fail
);

  localparam logic [2:0] PIPE_STAGES = 3'd7;

  // =========================================================================
  // Port registers
  // =========================================================================

  logic reset_n;
  logic dispatch;
  logic ring_write;
  logic credit;
  logic bist_select;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      dispatch    <= 1'b0;
      ring_write  <= 1'b0;
      credit      <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      dispatch    <= disp_valid;
      ring_write  <= ring_wen;
      credit      <= rec_credit;
      bist_select <= bist_sel;
    end
  end

  // Waiting register, which is also the dispatch port register
  logic   waiting_clk;
  track_t waiting;

  btm_clock_gate u_waiting_gate (
    .clk       (core_clk),
    .enable    (disp_valid),
    .scan_en   (scan_en),
    .gated_clk (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting <= track_t'(disp_data);
  end

  // Ring write bus
  logic        write_clk;
  logic [9:0]  write_slot;
  logic [31:0] write_word;

  btm_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (ring_wen),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= ring_slot;
    write_word <= ring_word;
  end

  // =========================================================================
  // Candidate fetch
  // =========================================================================

  logic             entry_free;
  logic             entry_tag;
  logic             start;
  logic             start_lost;
  logic [1:0]       read_enable;
  logic [1:0][8:0]  read_address;
  logic [1:0]       cand_valid;
  logic [1:0][2:0]  cand_offset;
  logic [1:0][9:0]  cand_slot;
  logic [1:0][4:0]  cand_index;
  logic             cand_last;
  logic             cand_tag;

  btm_cand_fetch u_fetch (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .bist_sel     (bist_select),
    .ring_write   (ring_write),
    .dispatch     (dispatch),
    .waiting      (waiting),
    .entry_free   (entry_free),
    .entry_tag    (entry_tag),
    .start        (start),
    .start_lost   (start_lost),
    .read_enable  (read_enable),
    .read_address (read_address),
    .cand_valid   (cand_valid),
    .cand_offset  (cand_offset),
    .cand_slot    (cand_slot),
    .cand_index   (cand_index),
    .cand_last    (cand_last),
    .cand_tag     (cand_tag)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      disp_take <= 1'b0;
    end else begin
      disp_take <= start;
    end
  end

  // =========================================================================
  // Track contexts
  // =========================================================================

  // A context is indexed by the result-queue entry that its track reserved
  track_t       start_track;
  track_t [1:0] contexts;

  always_comb begin
    start_track      = waiting;
    start_track.lost = start_lost;
  end

  for (genvar k = 0; k < 2; k++) begin : g_context
    logic context_clk;

    btm_clock_gate u_context_gate (
      .clk       (core_clk),
      .enable    (start && entry_tag == 1'(k)),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      contexts[k] <= start_track;
    end
  end

  // =========================================================================
  // Time ring
  // =========================================================================

  logic [1:0]       csb0;
  logic [1:0]       web0;
  logic [1:0][8:0]  addr0;
  logic [1:0][31:0] din0;
  logic [1:0]       csb1;
  logic [1:0][8:0]  addr1;
  logic             capture0_enable;
  logic [1:0][31:0] capture0;
  logic [1:0][31:0] capture1;

  btm_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst_n      (reset_n),
    .scan_en         (scan_en),
    .bist_sel        (bist_select),
    .write_enable    (ring_write),
    .write_slot      (write_slot),
    .write_word      (write_word),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .csb0            (csb0),
    .web0            (web0),
    .addr0           (addr0),
    .din0            (din0),
    .csb1            (csb1),
    .addr1           (addr1),
    .capture0_enable (capture0_enable),
    .capture0        (capture0),
    .capture1        (capture1),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  btm_ring_sram u_ring_even (
    .core_clk        (core_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .csb0            (csb0[0]),
    .web0            (web0[0]),
    .addr0           (addr0[0]),
    .din0            (din0[0]),
    .csb1            (csb1[0]),
    .addr1           (addr1[0]),
    .capture0_enable (capture0_enable),
    .capture0        (capture0[0]),
    .capture1        (capture1[0])
  );

  btm_ring_sram u_ring_odd (
    .core_clk        (core_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .csb0            (csb0[1]),
    .web0            (web0[1]),
    .addr0           (addr0[1]),
    .din0            (din0[1]),
    .csb1            (csb1[1]),
    .addr1           (addr1[1]),
    .capture0_enable (capture0_enable),
    .capture0        (capture0[1]),
    .capture1        (capture1[1])
  );

  // =========================================================================
  // Pair pipes
  // =========================================================================

  logic [PAIR_PIPES-1:0]        score_valid;
  logic [PAIR_PIPES-1:0]        score_last;
  logic [PAIR_PIPES-1:0]        score_tag;
  logic [PAIR_PIPES-1:0][23:0]  score;
  logic [PAIR_PIPES-1:0][9:0]   score_slot;
  logic [PAIR_PIPES-1:0][4:0]   score_index;

  for (genvar p = 0; p < PAIR_PIPES; p++) begin : g_pipe
    logic       source;
    logic       feed;
    logic [2:0] flight;
    logic       pipe_enable;
    logic       pipe_clk;

    // Two pipes take one macro each; a single pipe takes the macro read
    assign source = (PAIR_PIPES == 2) ? 1'(p) : cand_valid[1];
    assign feed   = cand_valid[source] || cand_last;

    // The clock runs until the last candidate has left the final stage
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        flight <= '0;
      end else if (feed) begin
        flight <= PIPE_STAGES;
      end else if (flight != '0) begin
        flight <= flight - 3'd1;
      end
    end

    assign pipe_enable = feed || flight != '0 || !reset_n;

    btm_clock_gate u_pipe_gate (
      .clk       (core_clk),
      .enable    (pipe_enable),
      .scan_en   (scan_en),
      .gated_clk (pipe_clk)
    );

    btm_pair_pipe u_pipe (
      .core_clk    (pipe_clk),
      .core_rst_n  (reset_n),
      .cand_valid  (cand_valid[source]),
      .cand_last   (cand_last),
      .cand_tag    (cand_tag),
      .cand_word   (capture1[source]),
      .cand_offset (cand_offset[source]),
      .cand_slot   (cand_slot[source]),
      .cand_index  (cand_index[source]),
      .ctx0        (contexts[0]),
      .ctx1        (contexts[1]),
      .score_valid (score_valid[p]),
      .score_last  (score_last[p]),
      .score_tag   (score_tag[p]),
      .score       (score[p]),
      .score_slot  (score_slot[p]),
      .score_index (score_index[p])
    );
  end

  // =========================================================================
  // Best select and result queue
  // =========================================================================

  logic    record_write;
  logic    record_tag;
  record_t record;
  record_t record_out;

  btm_best_select u_best (
    .core_clk    (core_clk),
    .core_rst_n  (reset_n),
    .score_valid (score_valid),
    .score_last  (score_last[0]),
    .score_tag   (score_tag[0]),
    .score       (score),
    .score_slot  (score_slot),
    .score_index (score_index),
    .ctx0        (contexts[0]),
    .ctx1        (contexts[1]),
    .rec_write   (record_write),
    .rec_tag     (record_tag),
    .rec         (record)
  );

  btm_result_queue u_queue (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .reserve      (start),
    .entry_free   (entry_free),
    .entry_tag    (entry_tag),
    .record_write (record_write),
    .record_tag   (record_tag),
    .record       (record),
    .credit       (credit),
    .rec_valid    (rec_valid),
    .rec_data     (record_out)
  );

  assign rec_data = record_out;

  // =========================================================================
  // Scan
  // =========================================================================

  // Chains are stitched by the flow onto these pins
  assign scan_out = '0;

endmodule
