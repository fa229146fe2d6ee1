// ===========================================================================
// btm_mbist.sv : March C- controller and collars of both macros
// ===========================================================================

module btm_mbist (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             bist_sel,

  // Ring write
  input  logic             write_enable,
  input  logic [9:0]       write_slot,
  input  logic [31:0]      write_word,

  // Candidate fetch
  input  logic [1:0]       read_enable,
  input  logic [1:0][8:0]  read_address,

  // Macro pins
  output logic [1:0]       csb0,
  output logic [1:0]       web0,
  output logic [1:0][8:0]  addr0,
  output logic [1:0][31:0] din0,
  output logic [1:0]       csb1,
  output logic [1:0][8:0]  addr1,

  // Captured read data
  output logic             capture0_enable,
  input  logic [1:0][31:0] capture0,
  input  logic [1:0][31:0] capture1,

  // Result
  output logic             bist_done,
  output logic [1:0]       bist_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] TOP_ADDRESS  = 9'd511;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  // =========================================================================
  // Controller clock
  // =========================================================================

  logic bist_clk;
  logic select_delayed;
  logic controller_enable;

  // The clock runs for one edge after bist_sel falls, so that the state, done
  // and fail registers clear before it stops.
  assign controller_enable = bist_sel || select_delayed || !core_rst_n;

  btm_clock_gate u_controller_gate (
    .clk       (core_clk),
    .enable    (controller_enable),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  // =========================================================================
  // March C- sequence
  // =========================================================================

  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic       start;
  logic       running;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic [1:0] drain;

  logic       descending;
  logic       address_done;
  logic       last_address;
  logic       finish;
  logic       read_now;
  logic       write_now;
  logic       value_now;

  assign start        = bist_sel && !select_delayed;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign address_done = second || element == 3'd0 || element == LAST_ELEMENT;
  assign last_address = descending ? address == '0 : address == TOP_ADDRESS;
  assign finish       = running && address_done && last_address && element == LAST_ELEMENT;

  // Reads come first at an address, writes second (or alone in element 0)
  assign read_now  = running && !second && element != 3'd0;
  assign write_now = running && (second || element == 3'd0);
  assign value_now = second ? element[0] : (element == 3'd2 || element == 3'd4);

  always_ff @(posedge bist_clk) begin
    if (!core_rst_n || !bist_sel) begin
      select_delayed <= 1'b0;
      running        <= 1'b0;
      drain          <= '0;
      bist_done      <= 1'b0;
    end else begin
      select_delayed <= 1'b1;

      if (start) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end

      if (finish) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != '0) begin
        drain <= drain - 2'd1;
      end

      if (drain == 2'd1) begin
        bist_done <= 1'b1;
      end
    end
  end

  // Element, address and step
  always_ff @(posedge bist_clk) begin
    if (start) begin
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (running) begin
      second <= !address_done;

      if (address_done && !last_address) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end

      if (address_done && last_address) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : '0;
      end
    end
  end

  // =========================================================================
  // Operation registers
  // =========================================================================

  logic       op_read;
  logic       op_write;
  logic [8:0] op_address;
  logic       op_value;

  always_ff @(posedge bist_clk) begin
    if (!core_rst_n || !bist_sel) begin
      op_read  <= 1'b0;
      op_write <= 1'b0;
    end else begin
      op_read  <= read_now;
      op_write <= write_now;
    end
  end

  always_ff @(posedge bist_clk) begin
    op_address <= address;
    op_value   <= value_now;
  end

  // =========================================================================
  // Compare
  // =========================================================================

  // Read data reach the capture flops two edges after the operation register
  logic compare_latched;
  logic compare_captured;
  logic expect_latched;
  logic expect_captured;

  always_ff @(posedge bist_clk) begin
    if (!core_rst_n || !bist_sel) begin
      compare_latched  <= 1'b0;
      compare_captured <= 1'b0;
    end else begin
      compare_latched  <= op_read;
      compare_captured <= compare_latched;
    end
  end

  always_ff @(posedge bist_clk) begin
    expect_latched  <= op_value;
    expect_captured <= expect_latched;
  end

  logic [1:0] mismatch;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mismatch[m] = capture0[m] != {32{expect_captured}} || capture1[m] != {32{expect_captured}};
    end
  end

  always_ff @(posedge bist_clk) begin
    if (!core_rst_n || !bist_sel) begin
      bist_fail <= '0;
    end else if (compare_captured) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  // =========================================================================
  // Collars
  // =========================================================================

  assign capture0_enable = bist_sel;

  for (genvar m = 0; m < 2; m++) begin : g_collar
    logic write_here;

    assign write_here = write_enable && write_slot[0] == 1'(m);

    assign csb0[m]  = bist_sel ? !(op_read || op_write) : !write_here;
    assign web0[m]  = bist_sel && !op_write;
    assign addr0[m] = bist_sel ? op_address : write_slot[9:1];
    assign din0[m]  = bist_sel ? {32{op_value}} : write_word;

    assign csb1[m]  = bist_sel ? !op_read : !read_enable[m];
    assign addr1[m] = bist_sel ? op_address : read_address[m];
  end

endmodule
