// ===========================================================================
// btm_beam_writer.sv : beam input, bin table and ring write bus
// ===========================================================================

module btm_beam_writer
  import btm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  input  logic                        beam_valid,
  input  logic [39:0]                 beam_data,

  input  logic [15:0]                 gap_limit,
  input  logic                        beam_drop,
  input  logic                        bist_clear,

  output logic                        ring_wen,
  output logic [9:0]                  ring_slot,
  output logic [31:0]                 ring_word,

  input  logic [5:0]                  lookup_bin,
  output logic [7:0][15:0]            bank_start,
  output logic [7:0]                  bank_recent,
  output logic [7:0]                  newest_bin,
  output logic [5:0]                  table_depth,
  output logic                        table_started,
  output logic                        table_cleared,
  output logic [15:0]                 write_seq,
  output logic [31:0]                 beam_dropped
);

  // -------------------------------------------------------------------------
  // Beam input register
  // -------------------------------------------------------------------------

  logic        beam_valid_q;
  logic [39:0] beam_data_q;
  logic        beam_clk;

  btm_clock_gate u_beam_gate (
    .clk       (core_clk),
    .enable    (beam_valid),
    .scan_en   (scan_en),
    .gated_clk (beam_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beam_valid_q <= 1'b0;
    end else begin
      beam_valid_q <= beam_valid;
    end
  end

  always_ff @(posedge beam_clk) begin
    beam_data_q <= beam_data;
  end

  // -------------------------------------------------------------------------
  // Step to the new bin
  // -------------------------------------------------------------------------

  logic        started_q;
  logic [7:0]  newest_q;
  logic [5:0]  depth_q;
  logic [15:0] write_seq_q;
  logic        cleared_q;

  logic        write;
  logic [7:0]  bin;
  logic [7:0]  step;
  logic        restart;
  logic [5:0]  span;
  logic [6:0]  depth_sum;
  logic [5:0]  depth_next;

  assign write      = beam_valid_q & ~beam_drop;
  assign bin        = beam_data_q[39:32];
  assign step       = bin - newest_q;
  assign restart    = ~started_q | (step >= 8'(TABLE_BINS));
  assign span       = restart ? 6'd1 : step[5:0];
  assign depth_sum  = {1'b0, depth_q} + {1'b0, step[5:0]};
  assign depth_next = (depth_sum > 7'(KEPT_BINS)) ? 6'(KEPT_BINS) : depth_sum[5:0];

  // -------------------------------------------------------------------------
  // Gap timer
  // -------------------------------------------------------------------------

  logic [15:0] gap_count_q;
  logic [16:0] gap_count_next;
  logic [16:0] gap_cycles;
  logic        gap_expired;

  // Expire at or above the limit, so that a limit lowered below the idle
  // time already counted clears the table at once. A limit of 0 stands for
  // 65,536 cycles.
  assign gap_count_next = {1'b0, gap_count_q} + 17'd1;
  assign gap_cycles     = {gap_limit == 16'd0, gap_limit};
  assign gap_expired    = started_q & ~write & (gap_count_next >= gap_cycles);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gap_count_q <= '0;
    end else if (bist_clear | write | gap_expired | ~started_q) begin
      gap_count_q <= '0;
    end else begin
      gap_count_q <= gap_count_next[15:0];
    end
  end

  // -------------------------------------------------------------------------
  // Table state and write sequence
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started_q   <= 1'b0;
      newest_q    <= '0;
      depth_q     <= '0;
      write_seq_q <= '0;
      cleared_q   <= 1'b0;
    end else if (bist_clear) begin
      started_q   <= 1'b0;
      write_seq_q <= '0;
      cleared_q   <= 1'b1;
    end else if (write) begin
      started_q   <= 1'b1;
      newest_q    <= bin;
      depth_q     <= restart ? 6'd1 : depth_next;
      write_seq_q <= write_seq_q + 16'd1;
      cleared_q   <= started_q & restart;
    end else if (gap_expired) begin
      started_q   <= 1'b0;
      cleared_q   <= 1'b1;
    end else begin
      cleared_q   <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Bin table entries
  // -------------------------------------------------------------------------

  localparam int TABLE_BANKS = 8;
  localparam int TABLE_ROWS  = TABLE_BINS / TABLE_BANKS;

  logic [TABLE_BINS-1:0][15:0] entry_start;
  logic [TABLE_BINS-1:0]       entry_recent;

  // Every bin from the one after the newest up to the word's own bin gets
  // the word's sequence, so skipped bins read as empty.
  for (genvar i = 0; i < TABLE_BINS; i++) begin : g_entry
    logic [15:0] entry_q;
    logic        recent_q;
    logic [5:0]  distance;
    logic        enter;
    logic [1:0]  lead;
    logic        entry_clk;

    assign distance = bin[5:0] - 6'(i);
    assign enter    = write & (distance < span);

    btm_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (enter),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_seq_q;
    end

    // The recent flag falls once the write sequence leads the entry by two
    // blocks of 1,024 words, 1,025 to 2,048 words after its start. The lead
    // stays there for 1,024 writes, so the flag falls long before the 16-bit
    // distance to the entry can wrap.
    assign lead = write_seq_q[11:10] - entry_q[11:10];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        recent_q <= 1'b0;
      end else if (enter) begin
        recent_q <= 1'b1;
      end else if (lead >= 2'd2) begin
        recent_q <= 1'b0;
      end
    end

    assign entry_start[i]  = entry_q;
    assign entry_recent[i] = recent_q;
  end

  // -------------------------------------------------------------------------
  // Bank reads
  // -------------------------------------------------------------------------

  // Entry i lies in bank i mod 8, row i / 8. The lookup of bin t reads the
  // entries of t - 2 to t + 3 (mod 64), one in each of six banks, and each
  // lies in the row of t, the previous row or the next. The three row
  // selects are rotations of one decode, which keeps adders off the path.
  logic [3:0]            lookup_bank;
  logic [TABLE_ROWS-1:0] row_here;
  logic [TABLE_ROWS-1:0] row_previous;
  logic [TABLE_ROWS-1:0] row_next;

  assign lookup_bank  = {1'b0, lookup_bin[2:0]};
  assign row_here     = TABLE_ROWS'(1) << lookup_bin[5:3];
  assign row_previous = {row_here[0], row_here[TABLE_ROWS-1:1]};
  assign row_next     = {row_here[TABLE_ROWS-2:0], row_here[TABLE_ROWS-1]};

  for (genvar b = 0; b < TABLE_BANKS; b++) begin : g_bank
    logic                  use_previous;
    logic                  use_next;
    logic [TABLE_ROWS-1:0] row_select;

    // Bins t - 2 and t - 1 fall in the previous row when t's bank is 0 or
    // 1, and bins t + 1 to t + 3 in the next row when it is 5 to 7.
    assign use_previous = 4'(b) >= lookup_bank + 4'd6;
    assign use_next     = 4'(b) + 4'd5 <= lookup_bank;
    assign row_select   = ({TABLE_ROWS{use_previous}} & row_previous)
                        | ({TABLE_ROWS{use_next}} & row_next)
                        | ({TABLE_ROWS{~use_previous & ~use_next}} & row_here);

    always_comb begin
      bank_start[b]  = '0;
      bank_recent[b] = 1'b0;
      for (int r = 0; r < TABLE_ROWS; r++) begin
        bank_start[b]  = bank_start[b] | (entry_start[r * TABLE_BANKS + b] & {16{row_select[r]}});
        bank_recent[b] = bank_recent[b] | (entry_recent[r * TABLE_BANKS + b] & row_select[r]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ring write bus register
  // -------------------------------------------------------------------------

  logic        ring_wen_q;
  logic [9:0]  ring_slot_q;
  logic [31:0] ring_word_q;
  logic        ring_clk;

  btm_clock_gate u_ring_gate (
    .clk       (core_clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_wen_q <= 1'b0;
    end else begin
      ring_wen_q <= write;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_slot_q <= write_seq_q[9:0];
    ring_word_q <= beam_data_q[31:0];
  end

  // -------------------------------------------------------------------------
  // Words dropped during BIST
  // -------------------------------------------------------------------------

  logic [31:0] dropped_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_q <= '0;
    end else if (beam_valid_q & beam_drop & ~&dropped_q) begin
      dropped_q <= dropped_q + 32'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  assign ring_wen      = ring_wen_q;
  assign ring_slot     = ring_slot_q;
  assign ring_word     = ring_word_q;
  assign newest_bin    = newest_q;
  assign table_depth   = depth_q;
  assign table_started = started_q;
  assign table_cleared = cleared_q;
  assign write_seq     = write_seq_q;
  assign beam_dropped  = dropped_q;

endmodule
