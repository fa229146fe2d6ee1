// ===========================================================================
// btm_dispatch.sv : window lookup and dispatch to a free engine
// ===========================================================================

module btm_dispatch
  import btm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  input  logic                        track_valid,
  input  logic signed [14:0]          track_x,
  input  logic signed [14:0]          track_y,
  input  logic signed [9:0]           track_tx,
  input  logic signed [9:0]           track_ty,
  input  logic [7:0]                  track_bin,
  input  logic [3:0]                  track_fine,
  input  logic [7:0]                  track_id,
  input  logic                        track_lost,
  output logic                        lookup_ready,
  output logic                        lookup_full,

  input  logic [7:0][15:0]            bank_start,
  input  logic [7:0]                  bank_recent,
  input  logic [7:0]                  newest_bin,
  input  logic                        table_started,
  input  logic [15:0]                 write_seq,

  input  logic [7:0]                  w_d,
  input  logic [7:0]                  w_t,
  input  logic [23:0]                 threshold,
  input  logic [4:0]                  score_shift,
  input  logic [15:0]                 n_floor,
  input  logic [ENGINES-1:0]          engine_off,

  output logic [ENGINES-1:0]          disp_valid,
  output track_t                      disp_data,
  input  logic [ENGINES-1:0]          disp_take,
  input  logic [ENGINES-1:0]          record_done,

  output logic                        idle
);

  localparam int WINDOW_EDGES = 6;
  localparam int TABLE_BANKS  = 8;

  // Window overwritten by the ring, or close enough to be during its fetch
  function automatic logic ring_overrun(input logic [15:0] current_seq, input logic [15:0] first_seq);
    logic [15:0] behind;
    behind = current_seq - first_seq;
    return ({1'b0, behind} + 17'(LOST_MARGIN)) >= 17'(RING_SLOTS);
  endfunction

  function automatic logic [5:0] saturate(input logic [15:0] value);
    return (value > 16'd63) ? 6'd63 : value[5:0];
  endfunction

  function automatic logic [ENGINES-1:0] lowest(input logic [ENGINES-1:0] request);
    return request & (~request + ENGINES'(1));
  endfunction

  // -------------------------------------------------------------------------
  // Window lookup
  // -------------------------------------------------------------------------

  // Start k is the first sequence of bin t - 2 + k, and the beam writer
  // returns its table entry from bank (t - 2 + k) mod 8. A bin after the
  // newest has no entry yet and starts at the current write sequence.
  logic [7:0]                    lag;
  logic                          incomplete;
  logic [2:0]                    first_bank;
  logic [TABLE_BANKS-1:0][15:0]  rotate_1;
  logic [TABLE_BANKS-1:0][15:0]  rotate_2;
  logic [TABLE_BANKS-1:0][15:0]  rotate_4;
  logic [WINDOW_EDGES-1:0]       after_newest;
  logic [WINDOW_EDGES-1:0][15:0] start;
  logic                          first_passed;

  assign lag        = newest_bin - track_bin;
  assign incomplete = $signed(lag) <= 8'sd2;
  assign first_bank = track_bin[2:0] - 3'd2;

  // Rotation by the first bank, so that start k comes from bank first_bank + k
  assign rotate_1 = first_bank[0] ? {bank_start[0], bank_start[7:1]} : bank_start;
  assign rotate_2 = first_bank[1] ? {rotate_1[1:0], rotate_1[7:2]}   : rotate_1;
  assign rotate_4 = first_bank[2] ? {rotate_2[3:0], rotate_2[7:4]}   : rotate_2;

  for (genvar k = 0; k < WINDOW_EDGES; k++) begin : g_start
    localparam logic signed [7:0] OFFSET = 8'(k - 2);

    assign after_newest[k] = $signed(lag) < OFFSET;
    assign start[k]        = after_newest[k] ? write_seq : rotate_4[k];
  end

  // A window whose first bin is at or before the newest and no longer recent
  // is lost. The ring check on the 16-bit start wraps, so it is exact only
  // for younger windows.
  assign first_passed = ~after_newest[0] & ~bank_recent[first_bank];

  // -------------------------------------------------------------------------
  // Lookup register
  // -------------------------------------------------------------------------

  logic                          lookup_valid_q;
  logic                          lookup_lost_q;
  logic [WINDOW_EDGES-1:0][15:0] lookup_start_q;
  logic signed [14:0]            lookup_x_q;
  logic signed [14:0]            lookup_y_q;
  logic signed [9:0]             lookup_tx_q;
  logic signed [9:0]             lookup_ty_q;
  logic [3:0]                    lookup_fine_q;
  logic [7:0]                    lookup_id_q;
  logic                          lookup_incomplete_q;
  logic [7:0]                    lookup_w_d_q;
  logic [7:0]                    lookup_w_t_q;
  logic [23:0]                   lookup_threshold_q;
  logic [4:0]                    lookup_score_shift_q;
  logic [15:0]                   lookup_n_floor_q;

  logic                          lookup_load;
  logic                          lookup_advance;
  logic                          lookup_valid_next;
  logic                          lookup_lost;
  logic                          lookup_clk;

  assign lookup_load       = track_valid & lookup_ready;
  assign lookup_valid_next = lookup_load | (lookup_valid_q & ~lookup_advance);
  assign lookup_lost       = lookup_lost_q | (lookup_valid_q & ring_overrun(write_seq, lookup_start_q[0]));

  btm_clock_gate u_lookup_gate (
    .clk       (core_clk),
    .enable    (lookup_load),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_start_q       <= start;
    lookup_x_q           <= track_x;
    lookup_y_q           <= track_y;
    lookup_tx_q          <= track_tx;
    lookup_ty_q          <= track_ty;
    lookup_fine_q        <= track_fine;
    lookup_id_q          <= track_id;
    lookup_incomplete_q  <= incomplete;
    lookup_w_d_q         <= w_d;
    lookup_w_t_q         <= w_t;
    lookup_threshold_q   <= threshold;
    lookup_score_shift_q <= score_shift;
    lookup_n_floor_q     <= n_floor;
  end

  // The ring check of the lookup cycle itself is made one cycle later, on
  // the registered start. The write sequence only grows, so nothing is
  // missed.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_lost_q  <= 1'b0;
    end else if (lookup_load) begin
      lookup_valid_q <= 1'b1;
      lookup_lost_q  <= track_lost | ~table_started | first_passed;
    end else begin
      lookup_valid_q <= lookup_valid_next;
      lookup_lost_q  <= lookup_lost & ~lookup_advance;
    end
  end

  // -------------------------------------------------------------------------
  // Window fields
  // -------------------------------------------------------------------------

  logic [4:1][5:0] bound;
  logic [5:0]      count;

  for (genvar k = 1; k <= 4; k++) begin : g_bound
    assign bound[k] = saturate(lookup_start_q[k] - lookup_start_q[0]);
  end

  assign count = lookup_lost ? 6'd0 : saturate(lookup_start_q[5] - lookup_start_q[0]);

  // -------------------------------------------------------------------------
  // Dispatch register
  // -------------------------------------------------------------------------

  logic               hold_q;
  logic               dispatch_lost_q;
  logic [ENGINES-1:0] disp_valid_q;
  logic               sending;
  logic               hold_next;

  logic signed [14:0] dispatch_x_q;
  logic signed [14:0] dispatch_y_q;
  logic signed [9:0]  dispatch_tx_q;
  logic signed [9:0]  dispatch_ty_q;
  logic [3:0]         dispatch_fine_q;
  logic [7:0]         dispatch_id_q;
  logic [15:0]        dispatch_first_q;
  logic [4:1][5:0]    dispatch_bound_q;
  logic [5:0]         dispatch_count_q;
  logic               dispatch_incomplete_q;
  logic [7:0]         dispatch_w_d_q;
  logic [7:0]         dispatch_w_t_q;
  logic [23:0]        dispatch_threshold_q;
  logic [4:0]         dispatch_score_shift_q;
  logic [15:0]        dispatch_n_floor_q;
  logic               dispatch_clk;

  assign sending        = |disp_valid_q;
  assign lookup_advance = lookup_valid_q & (~hold_q | sending);
  assign lookup_ready   = ~lookup_valid_q | lookup_advance;
  assign hold_next      = lookup_advance | (hold_q & ~sending);

  btm_clock_gate u_dispatch_gate (
    .clk       (core_clk),
    .enable    (lookup_advance),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_x_q           <= lookup_x_q;
    dispatch_y_q           <= lookup_y_q;
    dispatch_tx_q          <= lookup_tx_q;
    dispatch_ty_q          <= lookup_ty_q;
    dispatch_fine_q        <= lookup_fine_q;
    dispatch_id_q          <= lookup_id_q;
    dispatch_first_q       <= lookup_start_q[0];
    dispatch_bound_q       <= bound;
    dispatch_count_q       <= count;
    dispatch_incomplete_q  <= lookup_incomplete_q;
    dispatch_w_d_q         <= lookup_w_d_q;
    dispatch_w_t_q         <= lookup_w_t_q;
    dispatch_threshold_q   <= lookup_threshold_q;
    dispatch_score_shift_q <= lookup_score_shift_q;
    dispatch_n_floor_q     <= lookup_n_floor_q;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dispatch_lost_q <= 1'b0;
    end else if (lookup_advance) begin
      dispatch_lost_q <= lookup_lost;
    end else begin
      dispatch_lost_q <= hold_q & ~sending & (dispatch_lost_q | ring_overrun(write_seq, dispatch_first_q));
    end
  end

  // -------------------------------------------------------------------------
  // Engine choice
  // -------------------------------------------------------------------------

  logic [ENGINES-1:0]      take_q;
  logic [ENGINES-1:0]      waiting_q;
  logic [ENGINES-1:0][2:0] in_flight_q;
  logic [ENGINES-1:0]      free;
  logic [ENGINES-1:0]      unused;
  logic [ENGINES-1:0]      choice;
  logic [ENGINES-1:0]      disp_valid_next;

  // Engines out of service are masked in the choice only. A track already
  // latched in disp_valid_q still goes out to its engine.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign free[e]   = ~waiting_q[e] & ~engine_off[e];
    assign unused[e] = free[e] & (in_flight_q[e] == 3'd0);
  end

  assign choice          = (|unused) ? lowest(unused) : lowest(free);
  assign disp_valid_next = hold_next ? choice : '0;
  assign lookup_full     = lookup_valid_next & hold_next & ~|disp_valid_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_q       <= 1'b0;
      disp_valid_q <= '0;
      take_q       <= '0;
      waiting_q    <= '0;
    end else begin
      hold_q       <= hold_next;
      disp_valid_q <= disp_valid_next;
      take_q       <= disp_take;
      waiting_q    <= disp_valid_next | (waiting_q & ~take_q);
    end
  end

  // Tracks in flight per engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_in_flight
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        in_flight_q[e] <= '0;
      end else begin
        in_flight_q[e] <= in_flight_q[e] + 3'(disp_valid_q[e]) - 3'(record_done[e]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  always_comb begin
    disp_data.x           = dispatch_x_q;
    disp_data.y           = dispatch_y_q;
    disp_data.tx          = dispatch_tx_q;
    disp_data.ty          = dispatch_ty_q;
    disp_data.fine        = dispatch_fine_q;
    disp_data.id          = dispatch_id_q;
    disp_data.first_seq   = dispatch_first_q;
    disp_data.bound1      = dispatch_bound_q[1];
    disp_data.bound2      = dispatch_bound_q[2];
    disp_data.bound3      = dispatch_bound_q[3];
    disp_data.bound4      = dispatch_bound_q[4];
    disp_data.count       = dispatch_count_q;
    disp_data.lost        = dispatch_lost_q;
    disp_data.incomplete  = dispatch_incomplete_q;
    disp_data.w_d         = dispatch_w_d_q;
    disp_data.w_t         = dispatch_w_t_q;
    disp_data.threshold   = dispatch_threshold_q;
    disp_data.score_shift = dispatch_score_shift_q;
    disp_data.n_floor     = dispatch_n_floor_q;
  end

  assign disp_valid = disp_valid_q;
  assign idle       = ~lookup_valid_q & ~hold_q & ~|in_flight_q;

endmodule
