// ===========================================================================
// btm_ring_sram.sv : one ring macro, its capture flops and scan wrap
// ===========================================================================

module btm_ring_sram (
  input  logic        core_clk,
  input  logic        test_mode,
  input  logic        scan_en,

  // Port 0, read and write
  input  logic        csb0,
  input  logic        web0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,

  // Port 1, read
  input  logic        csb1,
  input  logic [8:0]  addr1,

  // Captured read data
  input  logic        capture0_enable,
  output logic [31:0] capture0,
  output logic [31:0] capture1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        capture0_clk;
  logic        macro_csb0;
  logic        macro_csb1;

  // Both ports stay idle in test mode
  assign macro_csb0 = csb0 || test_mode;
  assign macro_csb1 = csb1 || test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (core_clk),
    .csb0   (macro_csb0),
    .web0   (web0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (core_clk),
    .csb1   (macro_csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // =========================================================================
  // Read capture
  // =========================================================================

  // Read data arrive only after the falling edge, leaving half a period to
  // reach these flops, so nothing but wire may lie in front of them.
  always_ff @(posedge core_clk) begin
    capture1 <= dout1;
  end

  // Port 0 reads only in BIST
  btm_clock_gate u_capture0_gate (
    .clk       (core_clk),
    .enable    (capture0_enable),
    .scan_en   (scan_en),
    .gated_clk (capture0_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0 <= dout0;
  end

  // =========================================================================
  // Scan wrap
  // =========================================================================

  // These flops take every signal input of the macro in scan capture, the
  // chip selects ahead of their test-mode hold, so that scan observes the
  // collars and the logic behind them. They have no functional load and are
  // kept through synthesis.
  logic        observe_enable;
  logic        observe_clk;
  (* keep *)
  logic [52:0] observe;

  // The clock also runs in BIST, with port 0's capture. The func and bist
  // constraints hold test_mode at 0, and a gate opened by it alone would
  // leave these flops without a clock in the timing of both modes.
  assign observe_enable = test_mode || capture0_enable;

  btm_clock_gate u_observe_gate (
    .clk       (core_clk),
    .enable    (observe_enable),
    .scan_en   (scan_en),
    .gated_clk (observe_clk)
  );

  always_ff @(posedge observe_clk) begin
    observe <= {csb0, web0, addr0, din0, csb1, addr1};
  end

  // =========================================================================
  // Assertions
  // =========================================================================

  // The macro returns undefined data when port 1 reads the word that port 0
  // writes at the same edge.
  read_apart_from_write : assert property (
    @(posedge core_clk) !(!macro_csb0 && !web0 && !macro_csb1 && addr0 == addr1)
  );

endmodule
