// ===========================================================================
// btm_regs.sv : register file in the core domain
// ===========================================================================

module btm_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        pending,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [23:0] access_wdata,
  output logic        done,
  output logic [31:0] core_rdata,

  output logic [11:0] dz,
  output logic [7:0]  w_d,
  output logic [7:0]  w_t,
  output logic [23:0] threshold,
  output logic [4:0]  score_shift,
  output logic [15:0] n_floor,
  output logic [15:0] gap_limit,
  output logic [3:0]  engine_off,

  input  logic [31:0] beam_dropped,
  input  logic        bist_status_done,
  input  logic        bist_status_pass,
  input  logic        bist_status_running,
  input  logic [7:0]  bist_status_fail,
  input  logic [15:0] bist_cycles
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_DZ           = 16'h0004;
  localparam logic [15:0] ADDR_WEIGHTS      = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD    = 16'h000C;
  localparam logic [15:0] ADDR_SCORE_SHIFT  = 16'h0010;
  localparam logic [15:0] ADDR_N_FLOOR      = 16'h0014;
  localparam logic [15:0] ADDR_GAP_LIMIT    = 16'h0018;
  localparam logic [15:0] ADDR_BEAM_DROPPED = 16'h001C;
  localparam logic [15:0] ADDR_BIST_STATUS  = 16'h0020;
  localparam logic [15:0] ADDR_BIST_CYCLES  = 16'h0024;
  localparam logic [15:0] ADDR_ENGINE_OFF   = 16'h0028;

  localparam logic [31:0] BLOCK_ID          = 32'h4254_4D01;

  localparam logic [11:0] RESET_DZ          = 12'h100;
  localparam logic [7:0]  RESET_W_D         = 8'h01;
  localparam logic [7:0]  RESET_W_T         = 8'h01;
  localparam logic [23:0] RESET_THRESHOLD   = 24'hFF_FFFF;
  localparam logic [4:0]  RESET_SCORE_SHIFT = 5'h04;
  localparam logic [15:0] RESET_N_FLOOR     = 16'h0010;
  localparam logic [15:0] RESET_GAP_LIMIT   = 16'h0080;
  localparam logic [3:0]  RESET_ENGINE_OFF  = 4'h0;

  // -------------------------------------------------------------------------
  // Request from the register port
  // -------------------------------------------------------------------------

  logic pending_sync;
  logic done_q;
  logic access;
  logic write;

  btm_sync u_pending_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (pending),
    .data_out (pending_sync)
  );

  // Done follows pending one cycle later, so the access is made exactly once
  // on the rising edge of pending.
  assign access = pending_sync & ~done_q;
  assign write  = access & access_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= pending_sync;
    end
  end

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------

  logic [11:0] dz_q;
  logic [7:0]  w_d_q;
  logic [7:0]  w_t_q;
  logic [23:0] threshold_q;
  logic [4:0]  score_shift_q;
  logic [15:0] n_floor_q;
  logic [15:0] gap_limit_q;
  logic [3:0]  engine_off_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dz_q          <= RESET_DZ;
      w_d_q         <= RESET_W_D;
      w_t_q         <= RESET_W_T;
      threshold_q   <= RESET_THRESHOLD;
      score_shift_q <= RESET_SCORE_SHIFT;
      n_floor_q     <= RESET_N_FLOOR;
      gap_limit_q   <= RESET_GAP_LIMIT;
      engine_off_q  <= RESET_ENGINE_OFF;
    end else if (write) begin
      case (access_addr)
        ADDR_DZ: begin
          dz_q <= access_wdata[11:0];
        end
        ADDR_WEIGHTS: begin
          w_d_q <= access_wdata[7:0];
          w_t_q <= access_wdata[15:8];
        end
        ADDR_THRESHOLD: begin
          threshold_q <= access_wdata[23:0];
        end
        ADDR_SCORE_SHIFT: begin
          score_shift_q <= access_wdata[4:0];
        end
        ADDR_N_FLOOR: begin
          n_floor_q <= access_wdata[15:0];
        end
        ADDR_GAP_LIMIT: begin
          gap_limit_q <= access_wdata[15:0];
        end
        ADDR_ENGINE_OFF: begin
          engine_off_q <= access_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    case (access_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_DZ:           read_value = {20'b0, dz_q};
      ADDR_WEIGHTS:      read_value = {16'b0, w_t_q, w_d_q};
      ADDR_THRESHOLD:    read_value = {8'b0, threshold_q};
      ADDR_SCORE_SHIFT:  read_value = {27'b0, score_shift_q};
      ADDR_N_FLOOR:      read_value = {16'b0, n_floor_q};
      ADDR_GAP_LIMIT:    read_value = {16'b0, gap_limit_q};
      ADDR_BEAM_DROPPED: read_value = beam_dropped;
      ADDR_BIST_STATUS:  read_value = {16'b0, bist_status_fail, 5'b0, bist_status_running, bist_status_pass, bist_status_done};
      ADDR_BIST_CYCLES:  read_value = {16'b0, bist_cycles};
      ADDR_ENGINE_OFF:   read_value = {28'b0, engine_off_q};
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      rdata_q <= read_value;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  assign done        = done_q;
  assign core_rdata  = rdata_q;
  assign dz          = dz_q;
  assign w_d         = w_d_q;
  assign w_t         = w_t_q;
  assign threshold   = threshold_q;
  assign score_shift = score_shift_q;
  assign n_floor     = n_floor_q;
  assign gap_limit   = gap_limit_q;
  assign engine_off  = engine_off_q;

endmodule
