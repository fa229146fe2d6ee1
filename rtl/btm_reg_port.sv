// ===========================================================================
// btm_reg_port.sv : register port handshake on reg_clk
// ===========================================================================

module btm_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [23:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        pending,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [23:0] access_wdata,
  input  logic        done,
  input  logic [31:0] core_rdata
);

  logic        pending_q;
  logic        acked_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [23:0] wdata_q;

  logic        done_sync;
  logic        core_ready;
  logic        accept;
  logic        complete;
  logic        acked_next;

  // -------------------------------------------------------------------------
  // Done and core reset from the core
  // -------------------------------------------------------------------------

  btm_sync u_done_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (done),
    .data_out (done_sync)
  );

  // core_rst_n falls asynchronously and is held low until reg_clk releases
  // it, so it passes two more stages before any reg_clk logic sees it.
  btm_sync u_core_ready_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  // No capture while the port's own reset is asserted, so that a core access
  // already under way keeps its address and data.
  assign accept     = reg_rst_n & reg_req & ~pending_q & ~acked_q & ~done_sync;

  // An access completes only while the core is out of reset. A done seen
  // from before a core reset is discarded, and the access is made again.
  assign complete   = core_ready & pending_q & done_sync;
  assign acked_next = complete | (acked_q & reg_req);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pending_q <= 1'b0;
      acked_q   <= 1'b0;
    end else begin
      pending_q <= accept | (pending_q & ~complete);
      acked_q   <= acked_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // Acknowledge and read data
  // -------------------------------------------------------------------------

  // The acknowledge is low while the core reset is seen. The acknowledged
  // state survives it, so the access is not repeated and the acknowledge
  // returns if the request is still held.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= core_ready & acked_next;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata_q <= '0;
    end else if (complete) begin
      reg_rdata_q <= core_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  assign reg_ack      = reg_ack_q;
  assign reg_rdata    = reg_rdata_q;
  assign pending      = pending_q;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

endmodule
