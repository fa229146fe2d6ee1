// ===========================================================================
// bank_read_tb.sv : window starts of the banked bin-table read
// ===========================================================================

`timescale 1ns/1ps

module bank_read_tb;

  import btm_pkg::*;

  localparam int ROUNDS = 4;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int REPORTED = 8;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #6.25 core_clk = ~core_clk;

  // -------------------------------------------------------------------------
  // Beam writer and dispatch
  // -------------------------------------------------------------------------

  logic               beam_valid = 1'b0;
  logic [39:0]        beam_data = '0;
  logic [15:0]        gap_limit = 16'd40;
  logic               beam_drop = 1'b0;
  logic               bist_clear = 1'b0;
  logic               track_valid = 1'b0;
  logic [7:0]         track_bin = '0;
  logic [ENGINES-1:0] disp_take = '0;
  logic [ENGINES-1:0] record_done = '0;

  logic               ring_wen;
  logic [9:0]         ring_slot;
  logic [31:0]        ring_word;
  logic [7:0][15:0]   bank_start;
  logic [7:0]         bank_recent;
  logic [7:0]         newest_bin;
  logic [5:0]         table_depth;
  logic               table_started;
  logic               table_cleared;
  logic [15:0]        write_seq;
  logic [31:0]        beam_dropped;
  logic               lookup_ready;
  logic               lookup_full;
  logic [ENGINES-1:0] disp_valid;
  track_t             disp_data;
  logic               idle;

  btm_beam_writer u_beam_writer (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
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

  btm_dispatch u_dispatch (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .track_valid   (track_valid),
    .track_x       (15'sd0),
    .track_y       (15'sd0),
    .track_tx      (10'sd0),
    .track_ty      (10'sd0),
    .track_bin     (track_bin),
    .track_fine    (4'd0),
    .track_id      (8'd0),
    .track_lost    (1'b0),
    .lookup_ready  (lookup_ready),
    .lookup_full   (lookup_full),
    .bank_start    (bank_start),
    .bank_recent   (bank_recent),
    .newest_bin    (newest_bin),
    .table_started (table_started),
    .write_seq     (write_seq),
    .w_d           (8'd1),
    .w_t           (8'd1),
    .threshold     (24'hFFFFFF),
    .score_shift   (5'd4),
    .n_floor       (16'd16),
    .engine_off    (4'h0),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_take     (disp_take),
    .record_done   (record_done),
    .idle          (idle)
  );

  // -------------------------------------------------------------------------
  // Table entries, read and loaded
  // -------------------------------------------------------------------------

  logic [15:0]                 entry [TABLE_BINS];
  logic [TABLE_BINS-1:0][15:0] loaded;
  event                        load_entries;

  for (genvar i = 0; i < TABLE_BINS; i++) begin : g_entry
    assign entry[i] = u_beam_writer.g_entry[i].entry_q;

    always @(load_entries) begin
      u_beam_writer.g_entry[i].entry_q = loaded[i];
    end
  end

  // Start k is entry (t - 2 + k) mod 64, or the write sequence after the newest bin
  function automatic logic [15:0] reference(input int k, input logic [7:0] bin);
    logic [7:0] lag;
    lag = newest_bin - bin;
    if ($signed(lag) < k - 2) begin
      return write_seq;
    end
    return entry[(int'(bin) - 2 + k) & (TABLE_BINS - 1)];
  endfunction

  // -------------------------------------------------------------------------
  // Tally
  // -------------------------------------------------------------------------

  int unsigned checks = 0;
  int unsigned faults = 0;
  int unsigned loads = 0;
  int unsigned loads_entering = 0;
  int unsigned after_newest = 0;
  bit          pair_seen [256][256];

  task automatic fault(input string phase, input int k, input logic [7:0] bin, input logic [15:0] got,
                       input logic [15:0] want);
    faults++;
    if (faults <= REPORTED) begin
      $display("FAULT %s bin %0d newest %0d edge %0d entry %0d got %h want %h", phase, bin, newest_bin,
               k, (int'(bin) - 2 + k) & (TABLE_BINS - 1), got, want);
    end
  endtask

  // Every track bin at the present table state
  task automatic sweep(input string phase);
    logic [7:0] saved;
    saved = track_bin;
    for (int bin = 0; bin < 256; bin++) begin
      track_bin = 8'(bin);
      #0.01;
      pair_seen[newest_bin][bin] = 1'b1;
      for (int k = 0; k < 6; k++) begin
        checks++;
        if ($signed(8'(newest_bin - track_bin)) < k - 2) begin
          after_newest++;
        end
        if (u_dispatch.start[k] !== reference(k, track_bin)) begin
          fault(phase, k, track_bin, u_dispatch.start[k], reference(k, track_bin));
        end
      end
    end
    track_bin = saved;
    #0.01;
  endtask

  // -------------------------------------------------------------------------
  // Lookup register against the starts of its load cycle
  // -------------------------------------------------------------------------

  logic             checking = 1'b0;
  logic             load;
  logic [5:0][15:0] expected;

  always @(posedge core_clk) begin
    load = checking & track_valid & lookup_ready;
    for (int k = 0; k < 6; k++) begin
      expected[k] = reference(k, track_bin);
    end
    if (load) begin
      loads++;
      if (u_beam_writer.write && u_beam_writer.span != 0) begin
        loads_entering++;
      end
    end
    #0.1;
    if (load) begin
      checks++;
      if (u_dispatch.lookup_start_q !== expected) begin
        faults++;
        if (faults <= REPORTED) begin
          $display("FAULT load bin %0d got %h want %h", u_dispatch.lookup_start_q[0], u_dispatch.lookup_start_q,
                   expected);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  logic [7:0] beam_bin = 8'd250;

  task automatic next_beam();
    int pick;
    pick = $urandom % 1000;
    if (pick >= 990) begin
      beam_bin = beam_bin + 8'(64 + $urandom % 192);
    end else if (pick >= 900) begin
      beam_bin = beam_bin + 8'($urandom % 64);
    end else if (pick >= 600) begin
      beam_bin = beam_bin + 8'($urandom % 4);
    end
    beam_data = {beam_bin, 32'($urandom)};
  endtask

  initial begin
    int seed;
    int pairs;
    int mode;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);

    // Random tables at every newest bin and write sequence
    for (int round = 0; round < ROUNDS; round++) begin
      for (int newest = 0; newest < 256; newest++) begin
        for (int i = 0; i < TABLE_BINS; i++) begin
          loaded[i] = 16'($urandom);
        end
        ->load_entries;
        u_beam_writer.newest_q = 8'(newest);
        u_beam_writer.write_seq_q = 16'($urandom);
        #0.01;
        sweep("table");
      end
    end

    // Beam traffic with lookups, table restarts and writes in the lookup cycle
    checking = 1'b1;
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle % 300 == 0) begin
        mode = $urandom % 3;
        gap_limit = 16'(3 + $urandom % 100);
      end
      case (mode)
        0: beam_valid = 1'b1;
        1: beam_valid = ($urandom % 2) == 0;
        default: beam_valid = ($urandom % 12) == 0;
      endcase
      if (beam_valid) begin
        next_beam();
      end
      beam_drop = ($urandom % 200) == 0;
      bist_clear = ($urandom % 500) == 0;
      track_valid = ($urandom % 3) != 0;
      track_bin = ($urandom % 4 == 0) ? 8'($urandom) : newest_bin + 8'd3 - 8'($urandom % 70);
      disp_take = u_dispatch.waiting_q & 4'($urandom);
      record_done = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (u_dispatch.in_flight_q[e] != 0 && ($urandom % 3) == 0) begin
          record_done[e] = 1'b1;
        end
      end
      #0.01;
      sweep("traffic");
    end
    checking = 1'b0;
    @(negedge core_clk);

    pairs = 0;
    for (int newest = 0; newest < 256; newest++) begin
      for (int bin = 0; bin < 256; bin++) begin
        pairs += pair_seen[newest][bin];
      end
    end
    $display("COVER pairs %0d", pairs);
    $display("COVER after_newest %0d", after_newest);
    $display("COVER loads %0d", loads);
    $display("COVER loads_entering %0d", loads_entering);
    $display("BANK_READ DONE checks %0d faults %0d", checks, faults);
    $finish;
  end

endmodule
