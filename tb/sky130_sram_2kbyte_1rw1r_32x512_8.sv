// ===========================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv : quiet model of the ring macro
// ===========================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  // =========================================================================
  // Timing of the read data
  // =========================================================================

  localparam real HOLD_NS   = 1.0;
  localparam real ACCESS_NS = 3.0;

  logic [31:0] memory [0:511];

  // =========================================================================
  // Injected fault
  // =========================================================================

  // A run with +ram_fault=MASK gives one cell stuck at one to every macro
  // whose bit 2e + m is set in MASK (engine e, macro m, with 0 even and 1
  // odd). Each macro finds its own e and m in its instance path.
  localparam logic [8:0] FAULT_WORD = 9'd421;
  localparam int         FAULT_BIT  = 19;

  logic [31:0] stuck;
  logic [7:0]  fault_mask;
  string       fault_path;
  int          fault_number;

  function automatic bit path_has(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int macro_number(string path);
    int macro;

    if (path_has(path, "ring_even")) begin
      macro = 0;
    end else if (path_has(path, "ring_odd")) begin
      macro = 1;
    end else begin
      return -1;
    end
    for (int e = 0; e < 4; e++) begin
      if (path_has(path, $sformatf("engine%0d", e))) begin
        return 2 * e + macro;
      end
    end
    return -1;
  endfunction

  initial begin
    stuck = '0;
    if ($value$plusargs("ram_fault=%h", fault_mask)) begin
      fault_path   = $sformatf("%m");
      fault_number = macro_number(fault_path);
      if (fault_number >= 0 && fault_mask[fault_number]) begin
        stuck[FAULT_BIT] = 1'b1;
        $display("%s: bit %0d of word %0d stuck at one", fault_path, FAULT_BIT, FAULT_WORD);
      end
    end
  end

  function automatic logic [31:0] stored(logic [8:0] address);
    return memory[address] | ((address == FAULT_WORD) ? stuck : '0);
  endfunction

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // =========================================================================
  // Input registers
  // =========================================================================

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // =========================================================================
  // Port 0
  // =========================================================================

  always @(posedge clk0) begin
    dout0 <= #(HOLD_NS) 'x;
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_q[b]) begin
          memory[addr0_q][8 * b +: 8] <= din0_q[8 * b +: 8];
        end
      end
    end

    if (!csb0_q && web0_q) begin
      dout0 <= #(ACCESS_NS) stored(addr0_q);
    end
  end

  // =========================================================================
  // Port 1
  // =========================================================================

  always @(posedge clk1) begin
    dout1 <= #(HOLD_NS) 'x;
  end

  // A read of the word that port 0 writes in the same cycle is undefined.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        dout1 <= #(ACCESS_NS) 'x;
      end else begin
        dout1 <= #(ACCESS_NS) stored(addr1_q);
      end
    end
  end

  // =========================================================================
  // Use of port 0
  // =========================================================================

  // The ring writes through port 0 and reads it only in BIST, where every
  // read of an address goes through both ports at the same edge. A port 0
  // read alone is therefore an access that the design must never make.
  always @(posedge clk0) begin
    if (!csb0 && web0) begin
      port0_read_paired : assert (!csb1 && addr1 == addr0)
        else $error("%m: port 0 reads word %0d without a port 1 read of the same word", addr0);
    end
  end

endmodule
