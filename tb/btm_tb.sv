// ===========================================================================
// btm_tb.sv : self-checking testbench of btm_top
// ===========================================================================

module btm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import btm_pkg::*;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real REG_PERIOD_NS     = 40.0;
  localparam real REG_DRIVE_NS      = 5.0;
  localparam real REG_RESET_SKEW_NS = 8.0;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  REG_RESET_CYCLES  = 4;
  localparam int  HELD_LIMIT        = 26;
  localparam int  LATENCY_BOUND     = (PAIR_PIPES == 1) ? 56 : 40;
  localparam int  BIST_LIMIT        = 12000;
  localparam int  MARCH_OPERATIONS  = 10 * 512;
  localparam int  RESET_SYNC_CYCLES = 2;

  // Cycles granted to bist_run's synchroniser, the sequencer state and the
  // down_ready register, and to the sequencer between its run and report.
  localparam int  SYNC_ALLOWANCE    = 5;
  localparam int  BIST_REPORT_SLACK = 16;
  localparam int  REG_TIMEOUT       = 64;
  localparam int  DRAIN_TIMEOUT     = 4000;
  localparam int  ERROR_PRINTS      = 40;
  localparam int  ERROR_LIMIT       = 200;

  localparam int  CFG_ENTRIES       = 256;
  localparam int  BEAM_ENTRIES      = 1 << 18;
  localparam int  TRACK_ENTRIES     = 512;
  localparam int  READY_ENTRIES     = 1 << 16;
  localparam int  RESET_ENTRIES     = 1024;

  // Register map
  localparam int  REGISTERS         = 11;
  localparam int  REG_ID            = 0;
  localparam int  REG_DZ            = 1;
  localparam int  REG_WEIGHTS       = 2;
  localparam int  REG_THRESHOLD     = 3;
  localparam int  REG_SCORE_SHIFT   = 4;
  localparam int  REG_N_FLOOR       = 5;
  localparam int  REG_GAP_LIMIT     = 6;
  localparam int  REG_BEAM_DROPPED  = 7;
  localparam int  REG_BIST_STATUS   = 8;
  localparam int  REG_BIST_CYCLES   = 9;
  localparam int  REG_ENGINE_OFF    = 10;

  // Every beam word of the own traffic has these slopes, so every pair
  // is parallel and scored at the reference plane.
  localparam int  OWN_TX            = 3;
  localparam int  OWN_TY            = -2;
  localparam int  FILLER_X          = 200;
  localparam int  BIST_DROPPED      = 1000;

  // Pass and fail bits of BIST_STATUS carry no meaning while a run lasts
  localparam logic [31:0] RUN_BITS  = 32'h0000_0005;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   reg_clk;
  logic                   reg_rst_n;
  logic                   beam_valid;
  logic [39:0]            beam_data;
  logic                   down_valid;
  logic [63:0]            down_data;
  logic                   down_ready;
  logic                   match_valid;
  logic [31:0]            match_data;
  logic                   match_ready;
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   bist_run;
  logic                   bist_done;
  logic                   bist_pass;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  btm_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .beam_valid  (beam_valid),
    .beam_data   (beam_data),
    .down_valid  (down_valid),
    .down_data   (down_data),
    .down_ready  (down_ready),
    .match_valid (match_valid),
    .match_data  (match_data),
    .match_ready (match_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .bist_run    (bist_run),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run options and clocks
  // =========================================================================

  string      test_name;
  int         seed;
  int         seed_state;
  logic [7:0] fault_mask;
  real        core_period_ns;
  real        reg_phase_ns;
  real        drive_ns;
  real        reset_skew_ns;
  real        deadline_ns;
  int         core_edge;
  int         error_count;
  bit         core_armed;
  bit         reg_armed;
  bit         checks_armed;

  task automatic read_options();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 12.5;
    end
    if (!$value$plusargs("ram_fault=%h", fault_mask)) begin
      fault_mask = '0;
    end
    seed_state = seed;
    void'($urandom(seed_state));

    // The register clock phase keeps a fraction that no core event time
    // has, so no input or reset of one clock changes on an edge of the other.
    reg_phase_ns  = 7.31 + 1.37 * (seed % 11);
    drive_ns      = 0.1 * core_period_ns;
    reset_skew_ns = 0.2 * core_period_ns;
  endtask

  task automatic run_core_clock();
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // The values that each rising edge of reg_clk acts on are taken here,
  // just before the edge, so no process has to race the design's flops.
  task automatic run_reg_clock();
    reg_clk = 1'b0;
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (reg_clk === 1'b0) begin
        reg_edge++;
        reg_rise_ns   = $realtime;
        ack_at_edge   = reg_ack;
        rdata_at_edge = reg_rdata;
      end
      reg_clk = ~reg_clk;
    end
  endtask

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  function automatic void set_deadline(int core_cycles);
    deadline_ns = $realtime + core_cycles * core_period_ns;
  endfunction

  // =========================================================================
  // Errors and verdict
  // =========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINTS) begin
      $display("ERROR at %0.2f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (error_count > ERROR_PRINTS) begin
      $display("%0d further errors not shown", error_count - ERROR_PRINTS);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  initial begin : error_stop
    wait (error_count >= ERROR_LIMIT);
    finish_run();
  end

  // =========================================================================
  // Register map
  // =========================================================================

  function automatic logic [15:0] register_address(int index);
    return 16'(4 * index);
  endfunction

  function automatic logic [31:0] register_reset(int index);
    case (index)
      REG_ID          : return 32'h4254_4D01;
      REG_DZ          : return 32'h0000_0100;
      REG_WEIGHTS     : return 32'h0000_0101;
      REG_THRESHOLD   : return 32'h00FF_FFFF;
      REG_SCORE_SHIFT : return 32'h0000_0004;
      REG_N_FLOOR     : return 32'h0000_0010;
      REG_GAP_LIMIT   : return 32'h0000_0080;
      default         : return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(int index);
    case (index)
      REG_DZ          : return 32'h0000_0FFF;
      REG_WEIGHTS     : return 32'h0000_FFFF;
      REG_THRESHOLD   : return 32'h00FF_FFFF;
      REG_SCORE_SHIFT : return 32'h0000_001F;
      REG_N_FLOOR     : return 32'h0000_FFFF;
      REG_GAP_LIMIT   : return 32'h0000_FFFF;
      REG_ENGINE_OFF  : return 32'h0000_000F;
      default         : return 32'h0000_0000;
    endcase
  endfunction

  function automatic string register_name(logic [15:0] address);
    case (address)
      16'h0000 : return "ID";
      16'h0004 : return "DZ";
      16'h0008 : return "WEIGHTS";
      16'h000C : return "THRESHOLD";
      16'h0010 : return "SCORE_SHIFT";
      16'h0014 : return "N_FLOOR";
      16'h0018 : return "GAP_LIMIT";
      16'h001C : return "BEAM_DROPPED";
      16'h0020 : return "BIST_STATUS";
      16'h0024 : return "BIST_CYCLES";
      16'h0028 : return "ENGINE_OFF";
      default  : return $sformatf("address 0x%04h", address);
    endcase
  endfunction

  // Configuration registers are the writable ones
  function automatic bit is_config(int index);
    return register_mask(index) != 32'd0;
  endfunction

  function automatic int config_index(logic [15:0] address);
    for (int index = 0; index < REGISTERS; index++) begin
      if (is_config(index) && address == register_address(index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Values the configuration registers must hold
  logic [31:0] config_shadow [REGISTERS];

  function automatic void reset_shadow();
    for (int index = 0; index < REGISTERS; index++) begin
      config_shadow[index] = register_reset(index);
    end
  endfunction

  // =========================================================================
  // Scoreboard
  // =========================================================================

  typedef enum logic [1:0] {
    TRACK_OPEN,
    TRACK_HELD,
    TRACK_DONE,
    TRACK_CLEARED
  } track_state_t;

  bit           expect_known  [256];
  logic [7:0]   expect_flags  [256];
  logic [31:0]  expect_record [256];
  logic [31:0]  expect_other  [256];
  track_state_t track_state   [256];
  int           accept_edge   [256];
  int           accept_order  [256];
  bit           accept_idle   [256];
  int           track_phase   [256];

  int held_count;
  int accepted_total;
  int ready_low_edge;
  int last_record_edge;
  int idle_latency_max;
  int idle_latency_count;
  int order_tails [ENGINES + 1];
  int order_chains;
  bit order_failed;

  // Tracks accepted after an ENGINE_OFF write is acknowledged, and before
  // the next one starts, form a phase. The engines left on take all of
  // them, each engine in acceptance order.
  localparam int OFF_PHASES = 16;

  int         off_phase;
  int         off_phase_count;
  bit         latency_exempt;
  logic [3:0] phase_value  [OFF_PHASES];
  int         phase_bound  [OFF_PHASES];
  int         phase_chains [OFF_PHASES];
  bit         phase_failed [OFF_PHASES];
  int         phase_tails  [OFF_PHASES][ENGINES + 1];

  function automatic void check_phase_order(int phase, int order, logic [7:0] id);
    int value;
    int length;

    if (phase_failed[phase]) begin
      return;
    end
    if (phase_bound[phase] == 0) begin
      fail($sformatf("record of track %0d, accepted while ENGINE_OFF was 0x%h, before any engine was switched on",
                     id, phase_value[phase]));
      phase_failed[phase] = 1'b1;
      return;
    end
    value  = -order;
    length = 0;
    while (length < phase_chains[phase] && phase_tails[phase][length] < value) begin
      length++;
    end
    phase_tails[phase][length] = value;
    if (length == phase_chains[phase]) begin
      phase_chains[phase]++;
    end
    if (phase_chains[phase] > phase_bound[phase]) begin
      fail($sformatf("records of tracks accepted while ENGINE_OFF was 0x%h leave in an order that %0d engines keeping dispatch order cannot give",
                     phase_value[phase], phase_bound[phase]));
      phase_failed[phase] = 1'b1;
    end
  endfunction

  function automatic string record_text(logic [31:0] record);
    return $sformatf("0x%08h (id %0d slot %0d score %0d truncated %0b incomplete %0b code %0d)",
                     record, record[31:24], record[23:14], record[13:4], record[3], record[2],
                     record[1:0]);
  endfunction

  function automatic logic [31:0] lost_record(logic [7:0] id);
    return {id, 10'd0, 10'd0, 1'b0, 1'b0, CODE_LOST};
  endfunction

  function automatic void clear_scoreboard();
    for (int id = 0; id < 256; id++) begin
      expect_known[id] = 1'b0;
      track_state[id]  = TRACK_OPEN;
      accept_idle[id]  = 1'b0;
      track_phase[id]  = -1;
    end
    held_count         = 0;
    accepted_total     = 0;
    idle_latency_max   = 0;
    idle_latency_count = 0;
    order_chains       = 0;
    order_failed       = 1'b0;
  endfunction

  function automatic void set_expect(logic [7:0] id, logic [7:0] flags, logic [31:0] record,
                                     logic [31:0] other);
    if (expect_known[id]) begin
      fail($sformatf("expected records: track id %0d appears twice", id));
    end
    if (record[31:24] != id) begin
      fail($sformatf("expected record %s does not carry its track id", record_text(record)));
    end
    expect_known[id]  = 1'b1;
    expect_flags[id]  = flags;
    expect_record[id] = record;
    expect_other[id]  = other;
  endfunction

  // The engine of a record is not visible at the ports, so dispatch order
  // is checked as a whole: records of one engine leave in acceptance order,
  // hence the output splits into at most ENGINES such chains, which holds
  // exactly when no decreasing run of acceptance numbers is longer.
  function automatic void check_order(int order);
    int value;
    int length;

    if (order_failed) begin
      return;
    end
    value  = -order;
    length = 0;
    while (length < order_chains && order_tails[length] < value) begin
      length++;
    end
    order_tails[length] = value;
    if (length == order_chains) begin
      order_chains++;
    end
    if (order_chains > ENGINES) begin
      fail($sformatf("records leave in an order that %0d engines keeping dispatch order cannot give",
                     ENGINES));
      order_failed = 1'b1;
    end
  endfunction

  function automatic void take_track(logic [63:0] data, int edge_number);
    logic [7:0] id;

    id = data[7:0];
    if (!expect_known[id]) begin
      fail($sformatf("track id %0d accepted without an expected record", id));
      return;
    end
    if (track_state[id] != TRACK_OPEN) begin
      fail($sformatf("track id %0d accepted a second time", id));
      return;
    end
    track_state[id]  = TRACK_HELD;
    accept_edge[id]  = edge_number;
    accept_order[id] = accepted_total;
    accept_idle[id]  = held_count == 0 && !latency_exempt;
    track_phase[id]  = off_phase;
    accepted_total++;
    held_count++;
    if (held_count > HELD_LIMIT) begin
      fail($sformatf("%0d accepted tracks without a record, above the limit of %0d", held_count,
                     HELD_LIMIT));
    end
  endfunction

  function automatic void take_record(logic [31:0] data, int edge_number);
    logic [7:0] id;
    bit         agrees;
    int         latency;

    id = data[31:24];
    if ($isunknown(data)) begin
      fail($sformatf("record with unknown bits: %h", data));
      return;
    end
    if (!expect_known[id]) begin
      fail($sformatf("record with unknown id: %s", record_text(data)));
      return;
    end
    case (track_state[id])
      TRACK_OPEN : begin
        fail($sformatf("record before its track was accepted: %s", record_text(data)));
        return;
      end
      TRACK_DONE : begin
        fail($sformatf("second record for track %0d: %s", id, record_text(data)));
        return;
      end
      TRACK_CLEARED : begin
        fail($sformatf("record of track %0d, which a core reset cleared: %s", id, record_text(data)));
        return;
      end
      default : begin
      end
    endcase

    agrees = data == expect_record[id] || (expect_flags[id][0] && data == expect_other[id]);
    if (!agrees) begin
      if (expect_flags[id][0]) begin
        fail($sformatf("track %0d: record %s, expected %s or %s", id, record_text(data),
                       record_text(expect_record[id]), record_text(expect_other[id])));
      end else begin
        fail($sformatf("track %0d: record %s, expected %s", id, record_text(data),
                       record_text(expect_record[id])));
      end
    end

    track_state[id]  = TRACK_DONE;
    held_count--;
    last_record_edge = edge_number;
    check_order(accept_order[id]);
    if (track_phase[id] >= 0) begin
      check_phase_order(track_phase[id], accept_order[id], id);
    end

    // Idle latency, counted while match_ready stayed high
    if (accept_idle[id] && ready_low_edge < accept_edge[id]) begin
      latency = edge_number - accept_edge[id];
      idle_latency_count++;
      if (latency > idle_latency_max) begin
        idle_latency_max = latency;
      end
      if (latency > LATENCY_BOUND) begin
        fail($sformatf("track %0d, accepted by an empty block, took %0d cycles, above %0d", id,
                       latency, LATENCY_BOUND));
      end
    end
  endfunction

  function automatic void clear_held_tracks();
    for (int id = 0; id < 256; id++) begin
      if (track_state[id] == TRACK_HELD) begin
        track_state[id] = TRACK_CLEARED;
      end
    end
    held_count   = 0;
    order_chains = 0;
    order_failed = 1'b0;
  endfunction

  function automatic void check_all_records();
    for (int id = 0; id < 256; id++) begin
      if (expect_known[id]) begin
        case (track_state[id])
          TRACK_OPEN : begin
            fail($sformatf("track %0d was never accepted", id));
          end
          TRACK_HELD : begin
            fail($sformatf("track %0d was accepted at edge %0d and got no record", id,
                           accept_edge[id]));
          end
          TRACK_CLEARED : begin
            if (!expect_flags[id][1]) begin
              fail($sformatf("track %0d: a core reset cleared its record, which the expected records do not allow",
                             id));
            end
          end
          default : begin
          end
        endcase
      end
    end
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  logic [47:0] cfg_entry    [0:CFG_ENTRIES];
  logic [71:0] beam_entry   [0:BEAM_ENTRIES];
  logic [95:0] track_entry  [0:TRACK_ENTRIES];
  logic [39:0] ready_entry  [0:READY_ENTRIES];
  logic [39:0] reset_entry  [0:RESET_ENTRIES];
  logic [71:0] expect_entry [0:TRACK_ENTRIES];

  int cfg_count;
  int beam_count;
  int track_count;
  int ready_count;
  int reset_count;
  int expect_count;

  // Word 0 of a case file is its entry count
  function automatic int case_file_count(string path, int limit);
    int          handle;
    int          fields;
    logic [95:0] count;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return -1;
    end
    fields = $fscanf(handle, "%h", count);
    $fclose(handle);
    if (fields != 1 || $isunknown(count) || count > 96'(limit)) begin
      fail($sformatf("%s: entry count is unreadable or above %0d", path, limit));
      return -1;
    end
    return int'(count);
  endfunction

  function automatic int beam_cycle(int index);
    return int'(beam_entry[index][71:40]);
  endfunction

  function automatic int track_cycle(int index);
    return int'(track_entry[index][95:64]);
  endfunction

  function automatic int ready_cycle(int index);
    return int'(ready_entry[index][39:8]);
  endfunction

  function automatic int reset_cycle(int index);
    return int'(reset_entry[index][39:8]);
  endfunction

  task automatic load_case(string name, output bit loaded);
    string prefix;
    bit    offered [256];

    prefix       = {"tests/cases/", name};
    loaded       = 1'b0;
    cfg_count    = case_file_count({prefix, ".cfg.hex"}, CFG_ENTRIES);
    beam_count   = case_file_count({prefix, ".beam.hex"}, BEAM_ENTRIES);
    track_count  = case_file_count({prefix, ".down.hex"}, TRACK_ENTRIES);
    ready_count  = case_file_count({prefix, ".ready.hex"}, READY_ENTRIES);
    reset_count  = case_file_count({prefix, ".rst.hex"}, RESET_ENTRIES);
    expect_count = case_file_count({prefix, ".exp.hex"}, TRACK_ENTRIES);
    if (cfg_count < 0 || beam_count < 0 || track_count < 0 || ready_count < 0 || reset_count < 0
        || expect_count < 0) begin
      return;
    end

    $readmemh({prefix, ".cfg.hex"}, cfg_entry, 0, cfg_count);
    $readmemh({prefix, ".beam.hex"}, beam_entry, 0, beam_count);
    $readmemh({prefix, ".down.hex"}, track_entry, 0, track_count);
    $readmemh({prefix, ".ready.hex"}, ready_entry, 0, ready_count);
    $readmemh({prefix, ".rst.hex"}, reset_entry, 0, reset_count);
    $readmemh({prefix, ".exp.hex"}, expect_entry, 0, expect_count);

    // Expected records by track id
    clear_scoreboard();
    for (int k = 1; k <= expect_count; k++) begin
      set_expect(expect_entry[k][63:56], expect_entry[k][71:64], expect_entry[k][63:32],
                 expect_entry[k][31:0]);
    end

    // Every offered track has an expected record
    for (int id = 0; id < 256; id++) begin
      offered[id] = 1'b0;
    end
    for (int k = 1; k <= track_count; k++) begin
      if (offered[track_entry[k][7:0]]) begin
        fail($sformatf("%s.down.hex: track id %0d appears twice", prefix, track_entry[k][7:0]));
      end
      offered[track_entry[k][7:0]] = 1'b1;
      if (!expect_known[track_entry[k][7:0]]) begin
        fail($sformatf("%s.exp.hex: no record for track id %0d", prefix, track_entry[k][7:0]));
      end
    end
    if (expect_count != track_count) begin
      fail($sformatf("%s: %0d tracks but %0d expected records", prefix, track_count, expect_count));
    end

    $display("case %s: %0d register writes, %0d beam words, %0d tracks, %0d ready changes, %0d resets",
             name, cfg_count, beam_count, track_count, ready_count, reset_count);
    loaded = 1'b1;
  endtask

  // =========================================================================
  // Core port monitor
  // =========================================================================

  // Outputs are sampled at the falling edge, where they hold the values
  // that the next rising edge acts on. Resets change only in the first
  // half of a core cycle.
  bit          track_taken;
  int          track_taken_edge;
  bit          bist_ready_check;
  int          bist_ready_edge;
  int          bist_done_edge;
  int          bist_run_low_cycles;
  logic        last_bist_done;
  logic        last_stalled;
  logic [31:0] last_match_data;

  always @(negedge core_clk) begin
    if (match_ready !== 1'b1) begin
      ready_low_edge = core_edge;
    end
    if (bist_run === 1'b1) begin
      bist_run_low_cycles = 0;
    end else begin
      bist_run_low_cycles++;
    end

    if (core_armed) begin
      check_core_ports();
    end

    if (bist_done === 1'b1 && last_bist_done !== 1'b1) begin
      bist_done_edge = core_edge;
    end
    last_stalled    = core_rst_n === 1'b1 && match_valid === 1'b1 && match_ready !== 1'b1;
    last_match_data = match_data;
    last_bist_done  = bist_done;
  end

  function automatic void check_core_ports();
    if ($isunknown(down_ready) || $isunknown(match_valid) || $isunknown(bist_done)) begin
      fail($sformatf("unknown control output: down_ready %b match_valid %b bist_done %b",
                     down_ready, match_valid, bist_done));
    end
    if (match_valid === 1'b1 && $isunknown(match_data)) begin
      fail($sformatf("match_data %h has unknown bits while match_valid is high", match_data));
    end
    if (bist_done === 1'b1 && $isunknown(bist_pass)) begin
      fail("bist_pass is unknown while bist_done is high");
    end

    // Core reset
    if (core_rst_n !== 1'b1) begin
      if (down_ready !== 1'b0) begin
        fail("down_ready is high during the core reset");
      end
      if (match_valid !== 1'b0) begin
        fail("match_valid is high during the core reset");
      end
    end

    // Records hold while stalled
    if (last_stalled && core_rst_n === 1'b1) begin
      if (match_valid !== 1'b1 || match_data !== last_match_data) begin
        fail($sformatf("record changed while match_ready was low: valid %b data %h, was %h",
                       match_valid, match_data, last_match_data));
      end
    end

    // Transfers at the next edge
    if (match_valid === 1'b1 && match_ready === 1'b1) begin
      take_record(match_data, core_edge);
    end
    if (down_valid === 1'b1 && down_ready === 1'b1) begin
      take_track(down_data, core_edge + 1);
      track_taken      = 1'b1;
      track_taken_edge = core_edge + 1;
    end

    // BIST
    if (bist_ready_check && core_edge >= bist_ready_edge && bist_done !== 1'b1 && down_ready !== 1'b0) begin
      fail("down_ready is high while BIST drains or runs");
    end
    if (last_bist_done === 1'b1 && bist_done === 1'b0 && bist_run === 1'b1 && core_rst_n === 1'b1) begin
      fail("bist_done fell while bist_run stayed high");
    end
    if (bist_run_low_cycles > 2 * SYNC_ALLOWANCE && (bist_done !== 1'b0 || bist_pass !== 1'b0)) begin
      fail($sformatf("bist_done %b and bist_pass %b while no run is requested", bist_done, bist_pass));
    end
  endfunction

  // A core reset drops every record in flight and the configuration
  bit own_beam;
  int own_seq;
  bit own_seq_unsure;
  bit first_beam_word;
  bit open_tracks_lost;

  always @(negedge core_rst_n) begin
    clear_held_tracks();
    reset_shadow();
    if (open_tracks_lost) begin
      expect_lost_if_open();
    end
    own_beam        = 1'b0;
    own_seq         = 0;
    own_seq_unsure  = 1'b0;
    first_beam_word = 1'b0;
    #(0.1);
    if (checks_armed && down_ready !== 1'b0) begin
      fail($sformatf("core reset asserted but down_ready %b", down_ready));
    end
  end

  always @(posedge down_ready) begin
    if (core_armed && core_rst_n === 1'b0) begin
      fail("down_ready rose during the core reset");
    end
  end

  // =========================================================================
  // Register port monitor
  // =========================================================================

  real         first_ack_ns;
  int          first_ack_edge;
  real         ack_fall_ns;
  real         request_ns;
  bit          reg_reset_seen;
  bit          reset_since_ack;
  bit          ack_given;
  bit          core_reset_mark;
  bit          reg_reset_mark;
  logic        last_req;
  logic        last_ack;
  logic [31:0] last_rdata;

  always @(posedge reg_req) begin
    first_ack_ns = -1.0;
    request_ns   = $realtime;
  end

  always @(posedge reg_ack) begin
    if (first_ack_ns < 0.0) begin
      first_ack_ns   = $realtime;
      first_ack_edge = reg_edge;
    end
  end

  always @(negedge reg_ack) begin
    ack_fall_ns = $realtime;
  end

  always @(negedge core_rst_n) begin
    core_reset_mark = 1'b1;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_mark = 1'b1;
    reg_reset_seen = 1'b1;
  end

  always @(negedge reg_clk) begin
    bit reset_hit;

    reset_hit       = core_reset_mark || reg_reset_mark || core_rst_n !== 1'b1 || reg_rst_n !== 1'b1
                   || core_reset_reaches_port();
    core_reset_mark = 1'b0;
    reg_reset_mark  = 1'b0;

    if (reg_armed) begin
      check_reg_port(reset_hit);
    end
    if (reset_hit) begin
      reset_since_ack = 1'b1;
    end

    last_req   = reg_req;
    last_ack   = reg_ack;
    last_rdata = reg_rdata;
  end

  function automatic void check_reg_port(bit reset_hit);
    if ($isunknown(reg_ack)) begin
      fail("reg_ack is unknown");
    end
    if (reg_ack === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata)) begin
      fail($sformatf("reg_rdata %h has unknown bits with reg_ack", reg_rdata));
    end
    if (reg_rst_n !== 1'b1 && reg_ack !== 1'b0) begin
      fail("reg_ack is high during the register reset");
    end

    // Four-phase handshake
    if (reg_req === 1'b1 && last_req !== 1'b1) begin
      ack_given = 1'b0;
    end
    if (reg_ack === 1'b1 && last_ack !== 1'b1) begin
      if (reg_req !== 1'b1) begin
        fail("reg_ack rose without reg_req");
      end else if (ack_given && !reset_since_ack) begin
        fail($sformatf("second reg_ack for one request to %s", register_name(reg_addr)));
      end
      ack_given       = 1'b1;
      reset_since_ack = 1'b0;
    end
    if (last_ack === 1'b1 && reg_ack === 1'b0 && last_req === 1'b1 && reg_req === 1'b1 && !reset_hit) begin
      fail("reg_ack fell while reg_req stayed high");
    end
    if (reg_ack === 1'b1 && reg_req !== 1'b1 && last_req !== 1'b1) begin
      fail("reg_ack still high a cycle after reg_req fell");
    end
    if (reg_ack === 1'b1 && last_ack === 1'b1 && reg_write === 1'b0 && reg_rdata !== last_rdata) begin
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack stayed high", last_rdata, reg_rdata));
    end
  endfunction

  // =========================================================================
  // Register acknowledge against the core reset
  // =========================================================================

  // Edges are the rising edges of reg_clk, numbered from the start of the
  // run. Edge n after a core_rst_n change is its number plus n.
  localparam int ACK_LOW_EDGE  = 5;
  localparam int ACK_BACK_EDGE = 6;

  int          reg_edge;
  real         reg_rise_ns;
  logic        ack_at_edge;
  logic [31:0] rdata_at_edge;
  int          core_fall_edge;
  int          core_rise_edge;
  bit          core_reset_open;
  bit          ack_window_failed;

  always @(negedge core_rst_n) begin
    core_fall_edge    = reg_edge;
    core_reset_open   = 1'b1;
    ack_window_failed = 1'b0;
  end

  always @(posedge core_rst_n) begin
    core_rise_edge  = reg_edge;
    core_reset_open = 1'b0;
  end

  // Only reg_rst_n may change reg_ack away from a rising edge of reg_clk
  always @(reg_ack) begin
    if (reg_armed && reg_rst_n === 1'b1 && (reg_clk !== 1'b1 || $realtime != reg_rise_ns)) begin
      fail($sformatf("reg_ack changed to %b %0.2f ns after a reg_clk rising edge", reg_ack,
                     $realtime - reg_rise_ns));
    end
  end

  // An acknowledge sampled at edge 1 to 4 after the fall may belong to an
  // access that the reset undid. One sampled later belongs to an access
  // made after the reset.
  typedef enum logic [1:0] {
    ACK_BEFORE,
    ACK_EARLY,
    ACK_LATE
  } ack_class_t;

  function automatic ack_class_t ack_class(int sampled_edge, int fall_edge);
    if (sampled_edge <= fall_edge) begin
      return ACK_BEFORE;
    end
    return sampled_edge - fall_edge < ACK_LOW_EDGE ? ACK_EARLY : ACK_LATE;
  endfunction

  function automatic string ack_class_name(ack_class_t kind);
    case (kind)
      ACK_BEFORE : return "before core_rst_n fell";
      ACK_EARLY  : return "at edges 1 to 4 after core_rst_n fell";
      default    : return "at edge 5 or later after core_rst_n fell";
    endcase
  endfunction

  // From edge 1 after the fall until the acknowledge may return, reg_ack
  // may fall under a held request and come back for it
  function automatic bit core_reset_reaches_port();
    return reg_edge > core_fall_edge && (core_reset_open || reg_edge < core_rise_edge + ACK_BACK_EDGE);
  endfunction

  function automatic bit ack_held_low(int edge_number);
    if (edge_number < core_fall_edge + ACK_LOW_EDGE) begin
      return 1'b0;
    end
    return core_reset_open || edge_number < core_rise_edge + ACK_BACK_EDGE;
  endfunction

  // One error for each core reset
  always @(posedge reg_clk) begin
    if (reg_armed && ack_held_low(reg_edge) && ack_at_edge !== 1'b0 && !ack_window_failed) begin
      ack_window_failed = 1'b1;
      if (core_reset_open) begin
        fail($sformatf("reg_ack sampled %b at reg_clk edge %0d after core_rst_n fell, with the core still in reset",
                       ack_at_edge, reg_edge - core_fall_edge));
      end else begin
        fail($sformatf("reg_ack sampled %b at reg_clk edge %0d after core_rst_n fell and %0d after it rose",
                       ack_at_edge, reg_edge - core_fall_edge, reg_edge - core_rise_edge));
      end
    end
  end

  // =========================================================================
  // Stimulus driver
  // =========================================================================

  bit   traffic_on;
  int   traffic_start_edge;
  bit   file_beam;
  bit   file_ready;
  bit   file_resets;
  logic ready_level;
  int   beam_next;
  int   track_next;
  int   ready_next;
  int   reset_next;
  bit   offering;
  bit   offer_continuous  [0:TRACK_ENTRIES];
  int   offer_accept_edge [0:TRACK_ENTRIES];
  int   resets_running;
  int   burst_left;

  // Own beam words and the one match word that a track asks for
  int   own_bin;
  int   own_first_bin;
  bit   own_half;
  bit   match_request;
  bit   match_placed;
  int   match_x;
  int   match_y;
  int   match_fine;
  int   match_seq;
  int   match_bin;
  int   last_match_bin;

  always @(posedge core_clk) begin
    #(drive_ns);
    if (traffic_on) begin
      drive_cycle(core_edge - traffic_start_edge);
    end
  end

  task automatic drive_cycle(int cycle);
    bit just_taken;

    // Downstream tracks
    just_taken = 1'b0;
    if (offering && track_taken) begin
      offer_accept_edge[track_next] = track_taken_edge;
      track_next++;
      offering   = 1'b0;
      just_taken = 1'b1;
    end
    track_taken = 1'b0;
    if (!offering && track_next <= track_count && track_cycle(track_next) <= cycle) begin
      offering                     = 1'b1;
      offer_continuous[track_next] = just_taken;
      down_data                    = track_entry[track_next][63:0];
    end
    down_valid = offering;
    if (!offering) begin
      down_data = {$urandom, $urandom};
    end

    // Beam words
    beam_valid = 1'b0;
    beam_data  = {8'($urandom), $urandom};
    if (file_beam) begin
      while (beam_next <= beam_count && beam_cycle(beam_next) < cycle) begin
        fail($sformatf("beam entry %0d at cycle %0d is out of order", beam_next, beam_cycle(beam_next)));
        beam_next++;
      end
      if (beam_next <= beam_count && beam_cycle(beam_next) == cycle) begin
        beam_valid = 1'b1;
        beam_data  = beam_entry[beam_next][39:0];
        beam_next++;
      end
    end else if (own_beam) begin
      own_beam_word();
    end else if (first_beam_word) begin
      beam_valid      = 1'b1;
      beam_data       = {8'(own_bin), 9'(FILLER_X), 9'sd0, 5'(OWN_TX), 5'(OWN_TY), 4'd0};
      first_beam_word = 1'b0;
      own_seq_unsure  = 1'b1;
    end else if (burst_left > 0) begin
      beam_valid = 1'b1;
      beam_data  = {8'((BIST_DROPPED - burst_left) / 2), 9'sd0, 9'sd0, 5'(OWN_TX), 5'(OWN_TY), 4'(burst_left)};
      burst_left--;
    end

    // Record stream back-pressure
    if (file_ready) begin
      while (ready_next <= ready_count && ready_cycle(ready_next) <= cycle) begin
        ready_level = ready_entry[ready_next][0];
        ready_next++;
      end
    end
    match_ready = ready_level;

    // Resets
    if (file_resets) begin
      while (reset_next <= reset_count && reset_cycle(reset_next) <= cycle) begin
        if (reset_cycle(reset_next) < cycle) begin
          fail($sformatf("reset entry %0d at cycle %0d is out of order", reset_next,
                         reset_cycle(reset_next)));
        end
        fork
          automatic logic [7:0] kind = reset_entry[reset_next][7:0];
          apply_reset(kind);
        join_none
        reset_next++;
      end
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic pulse_core_reset();
    resets_running++;
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
    resets_running--;
  endtask

  task automatic pulse_reg_reset();
    resets_running++;
    reg_rst_n = 1'b0;
    #(REG_RESET_CYCLES * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    resets_running--;
  endtask

  // Called just after a core edge; asserts in the first half of the cycle
  task automatic apply_reset(logic [7:0] kind);
    resets_running++;
    #(reset_skew_ns - drive_ns);
    case (kind)
      8'd1 : pulse_core_reset();
      8'd2 : pulse_reg_reset();
      8'd3 : begin
        fork
          pulse_core_reset();
          pulse_reg_reset();
        join
      end
      default : fail($sformatf("unknown reset kind %0d", kind));
    endcase
    resets_running--;
  endtask

  // =========================================================================
  // Own traffic
  // =========================================================================

  int own_id;

  task automatic start_own_traffic();
    clear_scoreboard();
    track_count = 0;
    track_next  = 1;
    offering    = 1'b0;
    file_beam   = 1'b0;
    file_ready  = 1'b0;
    file_resets = 1'b0;
    ready_level = 1'b1;
    own_id      = 0;
    traffic_on  = 1'b1;
  endtask

  // A step of 100 bins restarts the bin table, so every own epoch is fresh
  task automatic own_beam_start();
    @(posedge core_clk);
    own_bin       = own_bin + 100;
    own_first_bin = own_bin;
    own_half      = 1'b0;
    own_beam      = 1'b1;
  endtask

  task automatic own_beam_word();
    int x;
    int y;
    int fine;

    x    = FILLER_X;
    y    = 0;
    fine = own_seq % 16;
    if (match_request && !own_half) begin
      x             = match_x;
      y             = match_y;
      fine          = match_fine;
      match_seq     = own_seq;
      match_bin     = own_bin;
      match_placed  = 1'b1;
      match_request = 1'b0;
    end
    beam_valid = 1'b1;
    beam_data  = {8'(own_bin), 9'(x), 9'(y), 5'(OWN_TX), 5'(OWN_TY), 4'(fine)};
    own_seq++;
    own_half = !own_half;
    if (!own_half) begin
      own_bin++;
    end
  endtask

  // Extrapolation with the reset DZ of 256 removes exactly tx_d
  function automatic logic [63:0] own_track_word(logic [7:0] id, int bin, int x, int y, int fine);
    int tx_d;
    int ty_d;

    tx_d = 16 * OWN_TX;
    ty_d = 16 * OWN_TY;
    return {12'(4 * x + tx_d), 12'(4 * y + ty_d), 10'(tx_d), 10'(ty_d), 8'(bin), 4'(fine), id};
  endfunction

  // Entries of own tracks carry cycle 0, so each is offered at once
  task automatic push_track(logic [63:0] word, logic [7:0] flags, logic [31:0] record,
                            logic [31:0] other);
    track_count++;
    track_entry[track_count] = {32'd0, word};
    set_expect(word[7:0], flags, record, other);
  endtask

  // One beam word in the track's own bin matches it exactly (score 0).
  // Every other word of the window lies at least 400 U/4 away, and the
  // track is offered five bins later, so its window is closed and kept.
  task automatic own_track(logic [7:0] flags);
    logic [7:0] id;

    id = 8'(own_id);
    own_id++;
    while (own_bin < own_first_bin + 4 || own_bin < last_match_bin + 6) begin
      @(posedge core_clk);
    end
    match_x       = (int'(id) * 37) % 200 - 100;
    match_y       = (int'(id) * 53) % 200 - 100;
    match_fine    = int'(id) % 16;
    match_placed  = 1'b0;
    match_request = 1'b1;
    while (!match_placed) begin
      @(posedge core_clk);
    end
    last_match_bin = match_bin;
    while (own_bin < match_bin + 5) begin
      @(posedge core_clk);
    end

    // A beam word in the first cycle after a core reset may have been
    // written or dropped, which moves every later slot by one or not.
    if (own_seq_unsure) begin
      push_track(own_track_word(id, match_bin, match_x, match_y, match_fine), flags | 8'd1,
                 {id, 10'(match_seq), 10'd0, 1'b0, 1'b0, CODE_MATCH},
                 {id, 10'(match_seq + 1), 10'd0, 1'b0, 1'b0, CODE_MATCH});
    end else begin
      push_track(own_track_word(id, match_bin, match_x, match_y, match_fine), flags,
                 {id, 10'(match_seq), 10'd0, 1'b0, 1'b0, CODE_MATCH}, 32'd0);
    end
  endtask

  task automatic own_tracks(int count, logic [7:0] flags);
    for (int k = 0; k < count; k++) begin
      own_track(flags);
    end
  endtask

  // Track with a lost window
  task automatic push_lost_track(int bin);
    logic [7:0] id;

    id = 8'(own_id);
    own_id++;
    push_track(own_track_word(id, bin, 0, 0, 0), 8'd0, lost_record(id), 32'd0);
  endtask

  task automatic wait_all_accepted();
    int waited;

    waited = 0;
    while (track_next <= track_count) begin
      @(posedge core_clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("track entry %0d not accepted within %0d cycles (down_ready %b)", track_next,
                       DRAIN_TIMEOUT, down_ready));
        return;
      end
    end
  endtask

  task automatic wait_for_records();
    wait_all_accepted();
    wait_held_records();
  endtask

  task automatic wait_held_records();
    int waited;

    waited = 0;
    while (held_count > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%0d accepted tracks still without a record after %0d cycles (match_ready %b)",
                       held_count, DRAIN_TIMEOUT, match_ready));
        return;
      end
    end
  endtask

  // =========================================================================
  // Register requester
  // =========================================================================

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, bit aligned,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited;

    acknowledged = 1'b0;
    read_data    = '0;

    // A new request may start once reg_ack is low
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stayed high with no request");
        return;
      end
    end
    if (aligned) begin
      repeat ($urandom_range(0, 1)) @(posedge reg_clk);
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
    end

    reg_reset_seen = 1'b0;
    reg_write      = write;
    reg_addr       = address;
    reg_wdata      = data;
    reg_req        = 1'b1;

    waited = 0;
    while (!acknowledged && !reg_reset_seen && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1 && !reg_reset_seen) begin
        acknowledged = 1'b1;
        read_data    = reg_rdata;
      end
    end
    if (!acknowledged && !reg_reset_seen) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for an access (write %b) to %s", REG_TIMEOUT,
                     write, register_name(address)));
    end

    // Release, then scramble what the block must no longer use
    repeat ($urandom_range(0, 2)) @(posedge reg_clk);
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          acknowledged;
    int          index;

    reg_access(1'b1, address, data, 1'b1, unused, acknowledged);
    index = config_index(address);
    if (acknowledged && index >= 0) begin
      config_shadow[index] = data & register_mask(index);
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    bit acknowledged;

    reg_access(1'b0, address, 32'd0, 1'b1, value, acknowledged);
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;

    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", what, register_name(address), value,
                     expected));
    end
  endtask

  task automatic check_register_bits(logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                                     string what);
    logic [31:0] value;

    read_register(address, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h under mask 0x%08h", what,
                     register_name(address), value, expected, mask));
    end
  endtask

  task automatic check_config(string what);
    for (int index = 0; index < REGISTERS; index++) begin
      if (is_config(index)) begin
        check_register(register_address(index), config_shadow[index], what);
      end
    end
  endtask

  // The register holds its shadow value or the other one given
  task automatic accept_either(int index, logic [31:0] other, string what);
    logic [31:0] value;
    logic [31:0] masked;

    masked = other & register_mask(index);
    read_register(register_address(index), value);
    if (value !== config_shadow[index] && value !== masked) begin
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h or 0x%08h", what,
                     register_name(register_address(index)), value, config_shadow[index], masked));
    end
    config_shadow[index] = value;
  endtask

  task automatic write_defaults();
    for (int index = 0; index < REGISTERS; index++) begin
      if (is_config(index)) begin
        write_register(register_address(index), register_reset(index));
      end
    end
  endtask

  // =========================================================================
  // Case-file runs
  // =========================================================================

  function automatic bit stimulus_done();
    return beam_next > beam_count && track_next > track_count && !offering
        && ready_next > ready_count && reset_next > reset_count && resets_running == 0;
  endfunction

  task automatic run_case(string name);
    bit loaded;
    int last_cycle;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end

    // Configuration
    for (int k = 1; k <= cfg_count; k++) begin
      write_register(cfg_entry[k][47:32], cfg_entry[k][31:0]);
    end
    check_config("configuration before traffic");

    // Traffic
    last_cycle = 0;
    if (beam_count > 0) begin
      last_cycle = beam_cycle(beam_count);
    end
    if (track_count > 0 && track_cycle(track_count) > last_cycle) begin
      last_cycle = track_cycle(track_count);
    end
    if (ready_count > 0 && ready_cycle(ready_count) > last_cycle) begin
      last_cycle = ready_cycle(ready_count);
    end
    if (reset_count > 0 && reset_cycle(reset_count) > last_cycle) begin
      last_cycle = reset_cycle(reset_count);
    end
    set_deadline(last_cycle + 4 * DRAIN_TIMEOUT + 20 * track_count);

    beam_next   = 1;
    track_next  = 1;
    ready_next  = 1;
    reset_next  = 1;
    offering    = 1'b0;
    ready_level = 1'b1;
    file_beam   = 1'b1;
    file_ready  = 1'b1;
    file_resets = 1'b1;
    @(negedge core_clk);
    traffic_start_edge = core_edge + 1;
    traffic_on         = 1'b1;

    while (!stimulus_done()) begin
      @(posedge core_clk);
    end
    file_beam   = 1'b0;
    file_resets = 1'b0;

    // Drain, then look for stray records
    wait_for_records();
    repeat (64) @(posedge core_clk);
    check_all_records();
    check_config("configuration after traffic");

    if (name == "workload") begin
      report_workload();
    end
    file_ready  = 1'b0;
    ready_level = 1'b1;
  endtask

  // The first tracks of a stream fill the block's buffering faster than
  // the engines drain it, so the interval is taken once 26 are held.
  task automatic report_workload();
    int   run_first;
    int   best_first;
    int   best_last;
    int   start;
    real  interval;

    run_first  = 1;
    best_first = 1;
    best_last  = 1;
    for (int k = 2; k <= track_count; k++) begin
      if (!offer_continuous[k]) begin
        run_first = k;
      end
      if (k - run_first > best_last - best_first) begin
        best_first = run_first;
        best_last  = k;
      end
    end
    if (best_last - best_first < 2) begin
      fail("no stream of back-to-back tracks to measure the acceptance interval");
    end else begin
      start = best_first;
      if (best_last - best_first > 2 * HELD_LIMIT) begin
        start = best_first + HELD_LIMIT;
      end
      interval = real'(offer_accept_edge[best_last] - offer_accept_edge[start]) / (best_last - start);
      $display("sustained stream: tracks %0d to %0d, measured from track %0d", best_first, best_last,
               start);
      $display("FIGURE cycles_per_track %0.3f", interval);
    end

    if (idle_latency_count == 0) begin
      fail("no track was accepted by an empty block, so the idle latency was not measured");
    end else begin
      $display("FIGURE idle_latency_cycles %0d", idle_latency_max);
    end
    $display("FIGURE pair_pipes %0d", PAIR_PIPES);
  endtask

  // =========================================================================
  // Register run
  // =========================================================================

  task automatic test_regs();
    logic [31:0] pattern;
    logic [31:0] patterns [REGISTERS];
    logic [15:0] address;
    logic [15:0] unmapped [$];

    set_deadline(150000);

    // Reset values
    for (int index = 0; index < REGISTERS; index++) begin
      check_register(register_address(index), register_reset(index), "reset value");
    end

    // Read-only registers ignore writes
    foreach (patterns[index]) begin
      patterns[index] = register_reset(index);
    end
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_mask(index) == 32'd0) begin
        write_register(register_address(index), 32'hFFFF_FFFF);
        check_register(register_address(index), register_reset(index), "read-only after writing ones");
        write_register(register_address(index), 32'h5A5A_A5A5);
        check_register(register_address(index), register_reset(index), "read-only after writing a pattern");
      end
    end

    // Walking ones and zeros
    for (int index = 0; index < REGISTERS; index++) begin
      if (!is_config(index)) begin
        continue;
      end
      for (int b = 0; b < 32; b++) begin
        pattern = 32'd1 << b;
        write_register(register_address(index), pattern);
        check_register(register_address(index), pattern & register_mask(index), "walking one");
        write_register(register_address(index), ~pattern);
        check_register(register_address(index), ~pattern & register_mask(index), "walking zero");
      end
    end

    // Decoding: distinct values everywhere, then unmapped addresses
    for (int index = 0; index < REGISTERS; index++) begin
      if (is_config(index)) begin
        pattern = 32'h9E37_79B9 * (index + 3);
        write_register(register_address(index), pattern);
        patterns[index] = pattern & register_mask(index);
      end
    end
    for (int index = 0; index < REGISTERS; index++) begin
      check_register(register_address(index), patterns[index], "after distinct writes");
    end

    for (int offset = 16'h002C; offset < 16'h0040; offset += 4) begin
      unmapped.push_back(16'(offset));
    end
    for (int index = 0; index < REGISTERS; index++) begin
      unmapped.push_back(register_address(index) | 16'(1 << (6 + index % 10)));
    end
    unmapped.push_back(16'hFFFC);
    unmapped.push_back(16'h8000);
    foreach (unmapped[k]) begin
      address = unmapped[k];
      check_register(address, 32'd0, "unmapped address");
      write_register(address, 32'hFFFF_FFFF);
      check_register(address, 32'd0, "unmapped address after a write");
    end
    for (int index = 0; index < REGISTERS; index++) begin
      check_register(register_address(index), patterns[index], "after writes to unmapped addresses");
    end

    // A register reset keeps the configuration, a core reset clears it
    @(posedge reg_clk);
    #(REG_RESET_SKEW_NS);
    pulse_reg_reset();
    check_config("after a register reset");
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();
    check_config("after a core reset");

    check_first_cycle_capture();
  endtask

  // The core reset makes the access run again once it ends, long after the
  // inputs changed, so only the copies taken in the first cycle can give
  // the right result.
  task automatic check_first_cycle_capture();
    logic [31:0] first_data;
    int          waited;

    first_data = 32'h0000_6B2D;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_reset_seen = 1'b0;
    reg_write      = 1'b1;
    reg_addr       = register_address(REG_WEIGHTS);
    reg_wdata      = first_data;
    reg_req        = 1'b1;

    // Other inputs under the held request, then a core reset
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_addr  = register_address(REG_N_FLOOR);
    reg_wdata = 32'h0000_0BAD;
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();

    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail("no reg_ack for a write whose inputs changed after its first cycle");
    end
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;

    config_shadow[REG_WEIGHTS] = first_data & register_mask(REG_WEIGHTS);
    check_config("write whose inputs changed after its first cycle, across a core reset");
  endtask

  // =========================================================================
  // BIST run
  // =========================================================================

  task automatic wait_bist_done(int limit, output bit done);
    int waited;

    waited = 0;
    while (bist_done !== 1'b1 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    done = bist_done === 1'b1;
    if (!done) begin
      fail($sformatf("bist_done did not rise within %0d cycles", limit));
    end
  endtask

  task automatic wait_bist_idle();
    int waited;

    waited = 0;
    while ((bist_done !== 1'b0 || bist_pass !== 1'b0) && waited < 2 * SYNC_ALLOWANCE) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Tracks still waiting at the port when BIST ends find an empty table
  task automatic expect_lost_if_open();
    for (int id = 0; id < 256; id++) begin
      if (expect_known[id] && track_state[id] == TRACK_OPEN) begin
        expect_record[id] = lost_record(8'(id));
        expect_flags[id]  = 8'd0;
      end
    end
  endtask

  task automatic test_bist();
    logic [31:0] first_cycles;
    int          run_edge;
    int          start_edge;
    int          measured;
    int          old_bin;
    bit          done;

    set_deadline(40000);
    start_own_traffic();

    // Traffic before the run, the last track offered with the request. A
    // full ring of beam words goes first, so that an engine write count
    // left uncleared by the run would mark the windows after it lost.
    own_beam_start();
    repeat (RING_SLOTS) @(posedge core_clk);
    own_tracks(8, 8'd0);
    old_bin = last_match_bin;
    #(0.37 * core_period_ns);
    bist_run         = 1'b1;
    run_edge         = core_edge;
    own_beam         = 1'b0;
    ready_level      = 1'b0;
    bist_ready_edge  = run_edge + SYNC_ALLOWANCE;
    bist_ready_check = 1'b1;

    // Drain held back by match_ready, and a track waiting at the port
    repeat (2 * SYNC_ALLOWANCE) @(posedge core_clk);
    push_lost_track(old_bin);
    repeat (150) @(posedge core_clk);
    if (bist_done !== 1'b0) begin
      fail("bist_done rose while records were still held");
    end
    ready_level = 1'b1;
    wait_held_records();
    start_edge = last_record_edge > run_edge ? last_record_edge : run_edge;

    // Beam words inside the run are dropped and counted
    repeat (100) @(posedge core_clk);
    burst_left = BIST_DROPPED;
    check_register_bits(register_address(REG_BIST_STATUS), RUN_BITS, 32'h0000_0004,
                        "BIST_STATUS while running");

    wait_bist_done(BIST_LIMIT + 2000, done);
    expect_lost_if_open();
    if (!done) begin
      return;
    end
    bist_ready_check = 1'b0;
    if (bist_pass !== 1'b1) begin
      fail("bist_pass is low after the first run");
    end

    // Result
    check_register(register_address(REG_BIST_STATUS), 32'h0000_0003, "BIST_STATUS after the run");
    check_register(register_address(REG_BEAM_DROPPED), 32'(BIST_DROPPED), "BEAM_DROPPED after the run");
    read_register(register_address(REG_BIST_CYCLES), first_cycles);
    measured = bist_done_edge - start_edge;
    $display("BIST: %0d cycles reported, %0d from the end of the drain to bist_done", first_cycles,
             measured);
    if (first_cycles < MARCH_OPERATIONS || first_cycles > BIST_LIMIT) begin
      fail($sformatf("BIST_CYCLES %0d lies outside %0d to %0d", first_cycles, MARCH_OPERATIONS,
                     BIST_LIMIT));
    end
    if (measured < first_cycles || measured > first_cycles + BIST_REPORT_SLACK) begin
      fail($sformatf("BIST_CYCLES %0d disagrees with the %0d cycles seen from the drain to bist_done",
                     first_cycles, measured));
    end
    $display("FIGURE bist_cycles %0d", first_cycles);

    // Traffic after the run finds an empty ring
    wait_for_records();
    own_seq = 0;
    own_beam_start();
    push_lost_track(old_bin);
    own_tracks(4, 8'd0);
    wait_for_records();
    repeat (100) @(posedge core_clk);

    #(0.41 * core_period_ns);
    bist_run = 1'b0;
    wait_bist_idle();
    check_register(register_address(REG_BIST_STATUS), 32'h0000_0003, "BIST_STATUS once bist_run fell");

    // Second run cut by a core reset, after which a new one starts
    own_beam = 1'b0;
    #(0.29 * core_period_ns);
    bist_run         = 1'b1;
    run_edge         = core_edge;
    bist_ready_edge  = run_edge + SYNC_ALLOWANCE;
    bist_ready_check = 1'b1;
    repeat (1000) @(posedge core_clk);
    check_register_bits(register_address(REG_BIST_STATUS), RUN_BITS, 32'h0000_0004,
                        "BIST_STATUS in the second run");
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();
    bist_ready_edge = core_edge + RESET_SYNC_CYCLES + SYNC_ALLOWANCE;
    repeat (20) @(posedge core_clk);
    check_register_bits(register_address(REG_BIST_STATUS), RUN_BITS, 32'h0000_0004,
                        "BIST_STATUS in the run restarted by reset");
    check_register(register_address(REG_BEAM_DROPPED), 32'd0, "BEAM_DROPPED after a core reset");
    wait_bist_done(BIST_LIMIT + 2000, done);
    bist_ready_check = 1'b0;
    if (done && bist_pass !== 1'b1) begin
      fail("bist_pass is low after the restarted run");
    end
    check_register(register_address(REG_BIST_STATUS), 32'h0000_0003, "BIST_STATUS after the restarted run");
    check_register(register_address(REG_BIST_CYCLES), first_cycles, "BIST_CYCLES after the restarted run");
    #(0.23 * core_period_ns);
    bist_run = 1'b0;
    wait_bist_idle();

    repeat (20) @(posedge core_clk);
    check_all_records();
  endtask

  // =========================================================================
  // BIST behind a lone track, and on injected faults
  // =========================================================================

  // The run is cut by a core reset once it has started, with bist_run
  // already low, so no new run follows.
  task automatic bist_behind_track(int delay);
    @(posedge core_clk);
    own_beam_start();
    own_tracks(1, 8'd0);
    wait_all_accepted();
    repeat (delay) @(posedge core_clk);
    #(0.37 * core_period_ns);
    bist_run         = 1'b1;
    bist_ready_edge  = core_edge + SYNC_ALLOWANCE;
    bist_ready_check = 1'b1;

    repeat (LATENCY_BOUND + 2 * SYNC_ALLOWANCE) @(posedge core_clk);
    if (held_count != 0) begin
      fail($sformatf("track accepted %0d cycles before bist_run has no record once the run started",
                     delay));
    end
    check_register_bits(register_address(REG_BIST_STATUS), RUN_BITS, 32'h0000_0004,
                        $sformatf("BIST_STATUS in the run behind a track %0d cycles ahead", delay));

    bist_run = 1'b0;
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();
    bist_ready_check = 1'b0;
    repeat (10) @(posedge core_clk);
  endtask

  task automatic test_bist_fault();
    logic [31:0] expected_status;
    logic [31:0] cycles [2];
    bit          passing;
    bit          done;

    set_deadline(40000);
    start_own_traffic();

    // Drain with the track in each stage of the pipeline
    for (int delay = 0; delay <= LATENCY_BOUND - 8; delay += 4) begin
      bist_behind_track(delay);
    end
    check_all_records();

    // Two runs in a row, with no reset between them
    passing         = fault_mask == 8'd0;
    expected_status = {16'd0, fault_mask, 6'd0, passing, 1'b1};
    for (int run = 0; run < 2; run++) begin
      #(0.37 * core_period_ns);
      bist_run         = 1'b1;
      bist_ready_edge  = core_edge + SYNC_ALLOWANCE;
      bist_ready_check = 1'b1;
      wait_bist_done(BIST_LIMIT + 2000, done);
      bist_ready_check = 1'b0;
      if (!done) begin
        return;
      end
      if (bist_pass !== passing) begin
        fail($sformatf("bist_pass is %b after run %0d with faults 0x%02h", bist_pass, run + 1,
                       fault_mask));
      end
      check_register(register_address(REG_BIST_STATUS), expected_status,
                     $sformatf("BIST_STATUS after run %0d with faults 0x%02h", run + 1, fault_mask));
      read_register(register_address(REG_BIST_CYCLES), cycles[run]);
      if (cycles[run] < MARCH_OPERATIONS || cycles[run] > BIST_LIMIT) begin
        fail($sformatf("BIST_CYCLES %0d lies outside %0d to %0d", cycles[run], MARCH_OPERATIONS,
                       BIST_LIMIT));
      end

      #(0.41 * core_period_ns);
      bist_run = 1'b0;
      wait_bist_idle();
      check_register(register_address(REG_BIST_STATUS), expected_status,
                     $sformatf("BIST_STATUS once bist_run fell after run %0d", run + 1));
    end
    if (cycles[1] !== cycles[0]) begin
      fail($sformatf("BIST_CYCLES %0d in the second run, %0d in the first", cycles[1], cycles[0]));
    end
  endtask

  // =========================================================================
  // Engines switched off
  // =========================================================================

  // The run's +ram_fault mask gives a stuck cell to word 421 of some
  // macros, which holds ring slot 842 in the even macro and 843 in the odd
  // one. The beam words placed there have the stuck bit at 0, so a track
  // whose best word lies there gets a wrong record exactly when an engine
  // with that fault takes it. Such tracks are offered only while every
  // engine with the fault is switched off.
  localparam int OFF_FIRST_BIN   = 10;
  localparam int OFF_BIN_WORDS   = 4;
  localparam int OFF_IMAGE_WORDS = 856;
  localparam int OFF_WINDOW      = 5 * OFF_BIN_WORDS;
  localparam int OFF_FETCH       = (OFF_WINDOW + PAIR_PIPES - 1) / PAIR_PIPES;
  localparam int OFF_LOST_LAG    = 80;
  localparam int OFF_RATE_TRACKS = 20;
  localparam int OFF_SETTLE      = 400;

  localparam int OFF_PLAIN_SLOT  = 800;
  localparam int OFF_EVEN_SLOT   = 842;
  localparam int OFF_ODD_SLOT    = 843;

  // Bits above the field must read back as 0
  localparam logic [31:0] OFF_UPPER_BITS = 32'hA5C3_5A30;

  typedef enum logic [1:0] {
    CLASS_PLAIN,
    CLASS_EVEN,
    CLASS_ODD,
    CLASS_LOST
  } track_class_t;

  logic [3:0] even_faulty;
  logic [3:0] odd_faulty;

  function automatic int off_bin(int seq);
    return OFF_FIRST_BIN + seq / OFF_BIN_WORDS;
  endfunction

  function automatic int class_slot(track_class_t kind);
    case (kind)
      CLASS_EVEN : return OFF_EVEN_SLOT;
      CLASS_ODD  : return OFF_ODD_SLOT;
      default    : return OFF_PLAIN_SLOT;
    endcase
  endfunction

  function automatic int class_x(track_class_t kind);
    case (kind)
      CLASS_EVEN : return -80;
      CLASS_ODD  : return 80;
      default    : return 40;
    endcase
  endfunction

  function automatic int class_y(track_class_t kind);
    case (kind)
      CLASS_EVEN : return 8;
      CLASS_ODD  : return -120;
      default    : return -64;
    endcase
  endfunction

  function automatic int class_fine(track_class_t kind);
    case (kind)
      CLASS_EVEN : return 5;
      CLASS_ODD  : return 9;
      default    : return 3;
    endcase
  endfunction

  function automatic logic [31:0] off_beam_word(int seq);
    track_class_t kind;

    for (int k = CLASS_PLAIN; k <= CLASS_ODD; k++) begin
      kind = track_class_t'(k);
      if (seq == class_slot(kind)) begin
        return {9'(class_x(kind)), 9'(class_y(kind)), 5'(OWN_TX), 5'(OWN_TY), 4'(class_fine(kind))};
      end
    end
    return {9'(FILLER_X), 9'sd0, 5'(OWN_TX), 5'(OWN_TY), 4'(seq % 16)};
  endfunction

  function automatic bit class_allowed(track_class_t kind, logic [3:0] off);
    case (kind)
      CLASS_EVEN : return (even_faulty & ~off) == 4'd0;
      CLASS_ODD  : return (odd_faulty & ~off) == 4'd0;
      default    : return 1'b1;
    endcase
  endfunction

  function automatic int engines_on(logic [3:0] off);
    return ENGINES - $countones(off);
  endfunction

  // Four tracks in the top's pipeline and one in the dispatch register,
  // five for each engine left on and the output register
  function automatic int off_capacity(logic [3:0] off);
    if (off == 4'hF) begin
      return HELD_LIMIT - 5 * ENGINES - 1;
    end
    return HELD_LIMIT - 5 * (ENGINES - engines_on(off));
  endfunction

  // Every beam word goes once into all rings, and the beam then stops. The
  // gap timer is set to its longest, so the windows stay valid.
  task automatic write_off_image();
    for (int seq = 0; seq < OFF_IMAGE_WORDS; seq++) begin
      beam_entry[seq + 1] = {32'(seq), 8'(off_bin(seq)), off_beam_word(seq)};
    end
    beam_count = OFF_IMAGE_WORDS;
    beam_next  = 1;
    @(posedge core_clk);
    traffic_start_edge = core_edge + 3;
    file_beam          = 1'b1;
    while (beam_next <= beam_count) begin
      @(posedge core_clk);
    end
    file_beam = 1'b0;
    repeat (8) @(posedge core_clk);
  endtask

  function automatic logic [63:0] class_track_word(track_class_t kind, logic [7:0] id);
    if (kind == CLASS_LOST) begin
      return own_track_word(id, off_bin(OFF_IMAGE_WORDS - 1) - OFF_LOST_LAG, 0, 0, 0);
    end
    return own_track_word(id, off_bin(class_slot(kind)), class_x(kind), class_y(kind), class_fine(kind));
  endfunction

  function automatic logic [31:0] class_record(track_class_t kind, logic [7:0] id);
    if (kind == CLASS_LOST) begin
      return lost_record(id);
    end
    return {id, 10'(class_slot(kind)), 10'd0, 1'b0, 1'b0, CODE_MATCH};
  endfunction

  // A track id is taken again only once its last track has its record
  task automatic push_off_track(track_class_t kind, logic [7:0] flags, output int index);
    logic [7:0] id;

    index = 0;
    id = 8'(own_id);
    own_id++;
    if (expect_known[id] && track_state[id] != TRACK_DONE) begin
      fail($sformatf("track id %0d is needed again while its last track is open", id));
    end
    expect_known[id] = 1'b0;
    track_state[id]  = TRACK_OPEN;
    track_phase[id]  = -1;

    if (track_next > track_count && !offering) begin
      track_count = 0;
      track_next  = 1;
    end
    if (track_count >= TRACK_ENTRIES) begin
      fail("track list overflow in the ENGINE_OFF run");
      return;
    end

    push_track(class_track_word(kind, id), flags, class_record(kind, id), 32'd0);
    index = track_count;
  endtask

  // A mix of windows, the faulty slots only where allowed
  function automatic track_class_t mix_class(int k, logic [3:0] allowed_off, bit plain_only);
    track_class_t pattern [8];
    track_class_t kind;

    pattern = '{CLASS_PLAIN, CLASS_EVEN, CLASS_LOST, CLASS_ODD, CLASS_EVEN, CLASS_PLAIN, CLASS_ODD,
                CLASS_EVEN};
    kind = pattern[(k + $urandom_range(0, 1)) % 8];
    if ((plain_only || !class_allowed(kind, allowed_off)) && kind != CLASS_LOST) begin
      kind = CLASS_PLAIN;
    end
    return kind;
  endfunction

  task automatic push_off_mix(int count, logic [3:0] allowed_off, bit plain_only);
    int index;

    for (int k = 0; k < count; k++) begin
      push_off_track(mix_class(k, allowed_off, plain_only), 8'd0, index);
    end
  endtask

  // Tracks not yet offered when reg_ack rises are dispatched after it, so
  // they are changed to windows that the new value allows.
  function automatic void retarget_waiting(logic [3:0] allowed_off);
    track_class_t kind;
    logic [7:0]   id;
    int           first;

    first = offering ? track_next + 1 : track_next;
    for (int k = first; k <= track_count; k++) begin
      id   = track_entry[k][7:0];
      kind = mix_class(k, allowed_off, 1'b0);
      track_entry[k][63:0] = class_track_word(kind, id);
      expect_record[id]    = class_record(kind, id);
    end
  endfunction

  task automatic wait_accepted_with_stalls();
    int waited;

    waited = 0;
    while (track_next <= track_count && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      ready_level = $urandom_range(0, 3) != 0;
      waited++;
    end
    ready_level = 1'b1;
    wait_for_records();
  endtask

  // With match_ready high the engines left on set the rate: each fetches
  // one window in OFF_FETCH cycles.
  task automatic check_off_rate(logic [3:0] off);
    int  first;
    int  last;
    int  from;
    int  count;
    int  enabled;
    real interval;
    real expected;

    enabled = engines_on(off);
    count   = off_capacity(off) + OFF_RATE_TRACKS + 1;
    push_off_track(CLASS_PLAIN, 8'd0, first);
    for (int k = 1; k < count; k++) begin
      push_off_track(CLASS_PLAIN, 8'd0, last);
    end
    wait_for_records();

    from = last - OFF_RATE_TRACKS;
    for (int k = from + 1; k <= last; k++) begin
      if (!offer_continuous[k]) begin
        fail($sformatf("ENGINE_OFF 0x%h: rate tracks were not offered back to back", off));
      end
    end
    interval = real'(offer_accept_edge[last] - offer_accept_edge[from]) / OFF_RATE_TRACKS;
    expected = real'(OFF_FETCH) / enabled;
    $display("ENGINE_OFF 0x%h: %0.2f cycles per track with %0d engines on, %0.2f expected", off, interval,
             enabled, expected);
    if (interval < OFF_FETCH / (enabled + 0.5) || interval > OFF_FETCH / (enabled - 0.5)) begin
      fail($sformatf("ENGINE_OFF 0x%h: %0.2f cycles per track, not the rate of %0d engines (%0.2f)", off,
                     interval, enabled, expected));
    end
  endtask

  // With match_ready low the block fills exactly the buffering of the
  // engines left on, and the rest wait at the port.
  task automatic check_off_capacity(logic [3:0] off);
    int capacity;

    capacity    = off_capacity(off);
    ready_level = 1'b0;
    push_off_mix(capacity + 6, off, 1'b0);
    repeat (OFF_SETTLE) @(posedge core_clk);
    $display("ENGINE_OFF 0x%h: %0d tracks held with match_ready low, %0d expected", off, held_count,
             capacity);
    if (held_count != capacity) begin
      fail($sformatf("ENGINE_OFF 0x%h: %0d tracks held with match_ready low, not the %0d that %0d engines leave room for",
                     off, held_count, capacity, engines_on(off)));
    end
    ready_level = 1'b1;
    wait_for_records();
  endtask

  // Every engine off: tracks already dispatched finish, later ones wait in
  // the pipeline, and down_ready falls once it is full.
  task automatic check_all_off(logic [3:0] allowed_off);
    int low_cycles;

    push_off_mix(12, allowed_off, 1'b0);
    repeat (OFF_SETTLE / 2) @(posedge core_clk);
    low_cycles = 0;
    repeat (OFF_SETTLE / 2) begin
      @(negedge core_clk);
      if (down_ready === 1'b0) begin
        low_cycles++;
      end
    end
    $display("ENGINE_OFF 0xf: %0d tracks held, down_ready low for %0d of %0d cycles", held_count,
             low_cycles, OFF_SETTLE / 2);
    if (low_cycles != OFF_SETTLE / 2) begin
      fail($sformatf("ENGINE_OFF 0xf: down_ready high in %0d cycles with every engine off",
                     OFF_SETTLE / 2 - low_cycles));
    end
    if (held_count > off_capacity(4'hF) || held_count < off_capacity(4'hF) - 1) begin
      fail($sformatf("ENGINE_OFF 0xf: %0d tracks held, not the %0d of the top's pipeline or %0d with the dispatch register",
                     held_count, off_capacity(4'hF) - 1, off_capacity(4'hF)));
    end
    if (track_next > track_count) begin
      fail("ENGINE_OFF 0xf: every offered track was accepted");
    end
  endtask

  // A write that switches off an engine with a faulty macro is made with
  // the block full and match_ready low. The last four tracks accepted then
  // wait in the top's pipeline, where no engine has been chosen, and they
  // use the faulty slot, so each must go to an engine left on. match_ready
  // rises with reg_ack.
  function automatic bit stalled_write(logic [3:0] previous, logic [3:0] off);
    logic [3:0] newly_off;

    newly_off = off & ~previous;
    if (previous == 4'hF || off == 4'hF) begin
      return 1'b0;
    end
    return (class_allowed(CLASS_EVEN, off) && (even_faulty & newly_off) != 4'd0)
        || (class_allowed(CLASS_ODD, off) && (odd_faulty & newly_off) != 4'd0);
  endfunction

  task automatic fill_before_write(logic [3:0] previous, logic [3:0] off);
    track_class_t kind;
    int           index;

    ready_level = 1'b0;
    push_off_mix(off_capacity(previous) - 4, 4'h0, 1'b1);
    for (int k = 0; k < 4; k++) begin
      kind = k % 2 == 0 ? CLASS_EVEN : CLASS_ODD;
      if (!class_allowed(kind, off)) begin
        kind = kind == CLASS_EVEN ? CLASS_ODD : CLASS_EVEN;
      end
      push_off_track(kind, 8'd0, index);
    end
    push_off_mix(6, 4'h0, 1'b1);
    repeat (OFF_SETTLE) @(posedge core_clk);
    if (held_count != off_capacity(previous)) begin
      fail($sformatf("ENGINE_OFF 0x%h: %0d tracks held with match_ready low and tracks waiting, not the %0d of the buffering left on",
                     previous, held_count, off_capacity(previous)));
    end
  endtask

  // Otherwise the write lands in traffic of plain windows with match_ready
  // changing. After a phase with every engine off the tracks left waiting
  // are dispatched under the new value only, so they stay in that phase.
  task automatic set_engines_off(logic [3:0] off, logic [3:0] allowed_off);
    logic [3:0] previous;
    bit         carried;
    bit         stalled;
    bit         written;

    previous = config_shadow[REG_ENGINE_OFF][3:0];
    carried  = previous == 4'hF && off_phase >= 0;
    stalled  = stalled_write(previous, off);
    if (previous != 4'hF) begin
      wait_for_records();
    end
    if (off == 4'hF) begin
      latency_exempt = 1'b1;
    end
    if (carried) begin
      phase_value[off_phase] = off;
      phase_bound[off_phase] = engines_on(off);
    end else begin
      off_phase = -1;
    end

    if (stalled) begin
      fill_before_write(previous, off);
    end else begin
      push_off_mix(24, 4'h0, 1'b1);
    end
    written = 1'b0;
    fork
      begin
        repeat ($urandom_range(0, 24)) @(posedge core_clk);
        write_register(register_address(REG_ENGINE_OFF), OFF_UPPER_BITS | 32'(off));
        written = 1'b1;
      end
      begin
        while (!written && !stalled) begin
          @(posedge core_clk);
          ready_level = $urandom_range(0, 3) != 0;
        end
      end
      begin
        @(posedge reg_ack);
        if (!carried) begin
          off_phase               = off_phase_count;
          phase_value[off_phase]  = off;
          phase_bound[off_phase]  = engines_on(off);
          phase_chains[off_phase] = 0;
          phase_failed[off_phase] = 1'b0;
          off_phase_count++;
        end
        retarget_waiting(off == 4'hF ? allowed_off : off);
        ready_level = 1'b1;
      end
    join
    ready_level = 1'b1;

    check_register(register_address(REG_ENGINE_OFF), 32'(off), "ENGINE_OFF read in traffic");
    if (off != 4'hF) begin
      latency_exempt = 1'b0;
    end

    if (off == 4'hF) begin
      check_all_off(allowed_off);
    end else begin
      push_off_mix(32, allowed_off, 1'b0);
      wait_accepted_with_stalls();
      check_off_rate(off);
      check_off_capacity(off);
    end
  endtask

  task automatic test_engine_off();
    logic [3:0] one_on;
    int         spare;
    int         index;

    set_deadline(150000);
    for (int e = 0; e < ENGINES; e++) begin
      even_faulty[e] = fault_mask[2 * e];
      odd_faulty[e]  = fault_mask[2 * e + 1];
    end
    spare = 0;
    while (spare < ENGINES - 1 && (even_faulty[spare] || odd_faulty[spare])) begin
      spare++;
    end
    one_on = 4'hF & ~(4'd1 << spare);
    $display("ENGINE_OFF run: faulty even macros 0x%h, odd macros 0x%h, engine %0d left on alone",
             even_faulty, odd_faulty, spare);

    start_own_traffic();
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();
    repeat (10) @(posedge core_clk);
    write_defaults();
    write_register(register_address(REG_GAP_LIMIT), 32'h0000_FFFF);
    write_off_image();

    // Each engine off in turn, then all, then one back on, then none
    for (int e = 0; e < ENGINES; e++) begin
      set_engines_off(4'd1 << e, 4'd1 << e);
    end
    set_engines_off(4'hF, one_on);
    set_engines_off(one_on, one_on);
    set_engines_off(4'h0, 4'h0);
    check_config("after the ENGINE_OFF phases");

    // A core reset with every engine off and tracks waiting clears
    // ENGINE_OFF, so the waiting tracks then get lost records.
    wait_for_records();
    write_register(register_address(REG_ENGINE_OFF), 32'h0000_000F);
    latency_exempt = 1'b1;
    off_phase      = -1;
    for (int k = 0; k < 10; k++) begin
      push_off_track(CLASS_PLAIN, 8'd2, index);
    end
    repeat (OFF_SETTLE / 2) @(posedge core_clk);
    open_tracks_lost = 1'b1;
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();
    latency_exempt = 1'b0;
    wait_for_records();
    open_tracks_lost = 1'b0;
    check_config("after a core reset with every engine off");
    repeat (20) @(posedge core_clk);
    check_all_records();
  endtask

  // =========================================================================
  // Directed resets
  // =========================================================================

  // The first-cycle track and beam word are driven in the last cycle of
  // the reset, so the first edge after the release already samples them.
  task automatic core_reset_with_first_accesses(bit with_register_reset);
    logic [31:0] value;
    bit          acknowledged;

    @(posedge core_clk);
    #(reset_skew_ns);
    resets_running++;
    core_rst_n = 1'b0;
    if (with_register_reset) begin
      reg_rst_n = 1'b0;
    end
    #((CORE_RESET_CYCLES - 1) * core_period_ns);
    push_lost_track(own_bin);
    first_beam_word = 1'b1;
    #(core_period_ns);
    core_rst_n = 1'b1;

    if (with_register_reset) begin
      #(REG_RESET_CYCLES * REG_PERIOD_NS - CORE_RESET_CYCLES * core_period_ns);
      reg_rst_n = 1'b1;
    end
    resets_running--;
    reg_access(1'b0, register_address(REG_WEIGHTS), 32'd0, 1'b0, value, acknowledged);
    if (!acknowledged) begin
      fail("no reg_ack for the request made as the reset ended");
    end else if (value !== register_reset(REG_WEIGHTS)) begin
      fail($sformatf("request made as the reset ended: WEIGHTS read 0x%08h, expected 0x%08h", value,
                     register_reset(REG_WEIGHTS)));
    end
  endtask

  task automatic test_reset_directed();
    logic [31:0] value;
    logic [31:0] intended;
    logic [31:0] previous;
    logic [31:0] unused;
    bit          acknowledged;
    bit          acked_before;
    ack_class_t  ack_kind;
    real         reset_ns;
    int          span;
    int          resets_before_ack;

    set_deadline(200000);
    start_own_traffic();
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();
    repeat (10) @(posedge core_clk);
    check_config("after a core reset");

    // Register reset alone in mid-traffic
    own_beam_start();
    fork
      own_tracks(6, 8'd0);
      begin
        repeat ($urandom_range(20, 60)) @(posedge core_clk);
        @(posedge reg_clk);
        #(REG_RESET_SKEW_NS);
        pulse_reg_reset();
        reg_access(1'b0, register_address(REG_DZ), 32'd0, 1'b0, value, acknowledged);
        if (!acknowledged || value !== config_shadow[REG_DZ]) begin
          fail($sformatf("request made as the register reset ended: DZ read 0x%08h, ack %b", value,
                         acknowledged));
        end
      end
    join
    wait_for_records();
    check_config("after a register reset in traffic");

    // Core reset alone in mid-traffic
    own_tracks(6, 8'd2);
    wait_all_accepted();
    repeat ($urandom_range(0, 30)) @(posedge core_clk);
    core_reset_with_first_accesses(1'b0);
    wait_for_records();
    check_config("after a core reset in traffic");
    own_beam_start();
    own_tracks(4, 8'd0);
    wait_for_records();

    // Both resets together in mid-traffic
    own_tracks(6, 8'd2);
    wait_all_accepted();
    repeat ($urandom_range(0, 30)) @(posedge core_clk);
    core_reset_with_first_accesses(1'b1);
    wait_for_records();
    check_config("after both resets in traffic");
    own_beam_start();
    own_tracks(4, 8'd0);
    wait_for_records();
    own_beam = 1'b0;

    // Core reset in each core cycle of a register write and after it
    write_register(register_address(REG_WEIGHTS), 32'h0000_0202);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    span = int'((ack_fall_ns - request_ns + REG_RESET_CYCLES * REG_PERIOD_NS) / core_period_ns);
    $display("register write spans %0.1f ns, core reset swept over %0d cycles", ack_fall_ns - request_ns,
             span);
    resets_before_ack = 0;
    for (int step = 0; step <= span; step++) begin
      intended = 32'h0000_A500 | 32'(step);
      fork
        reg_access(1'b1, register_address(REG_WEIGHTS), intended, 1'b1, unused, acknowledged);
        begin
          @(posedge reg_req);
          repeat (step + 1) @(posedge core_clk);
          #(reset_skew_ns);
          reset_ns = $realtime;
          pulse_core_reset();
        end
      join
      acked_before = first_ack_ns >= 0.0 && first_ack_ns < reset_ns;
      ack_kind     = ack_class(first_ack_edge + 1, core_fall_edge);
      if (!acknowledged) begin
        fail($sformatf("write cut by a core reset %0d cycles in was never acknowledged", step));
      end
      if (!acked_before) begin
        resets_before_ack++;
        if (ack_kind == ACK_LATE) begin
          config_shadow[REG_WEIGHTS] = intended;
        end else begin
          accept_either(REG_WEIGHTS, intended,
                        $sformatf("core reset %0d cycles into a write of 0x%08h, reg_ack sampled %s",
                                  step, intended, ack_class_name(ack_kind)));
        end
      end
      check_config($sformatf("core reset %0d cycles into a write of 0x%08h (reset at +%0.1f ns, reg_ack at +%0.1f ns)",
                             step, intended, reset_ns - request_ns, first_ack_ns - request_ns));
    end

    $display("core reset sweep: %0d resets before the acknowledge, %0d after", resets_before_ack,
             span + 1 - resets_before_ack);

    // Register reset in each reg_clk cycle of a write, inputs changing
    for (int step = 0; step <= 8; step++) begin
      previous = 32'h0000_3C00 | 32'(step);
      intended = 32'h0000_C300 | 32'(step);
      write_register(register_address(REG_WEIGHTS), previous);
      while (reg_ack !== 1'b0) begin
        @(negedge reg_clk);
      end
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      reg_write = 1'b1;
      reg_addr  = register_address(REG_WEIGHTS);
      reg_wdata = intended;
      reg_req   = 1'b1;
      if (step == 0) begin
        #(REG_RESET_SKEW_NS - REG_DRIVE_NS);
      end else begin
        repeat (step) @(posedge reg_clk);
        #(REG_RESET_SKEW_NS);
      end
      reset_ns  = $realtime;
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      for (int c = 0; c < REG_RESET_CYCLES; c++) begin
        reg_write = 1'($urandom);
        reg_addr  = register_address(c % 2 == 0 ? REG_DZ : REG_N_FLOOR);
        reg_wdata = $urandom;
        @(posedge reg_clk);
        #(REG_RESET_SKEW_NS);
      end
      reg_rst_n    = 1'b1;
      acked_before = first_ack_ns >= 0.0 && first_ack_ns < reset_ns;
      reg_access(1'b0, register_address(REG_WEIGHTS), 32'd0, 1'b0, value, acknowledged);
      if (!acknowledged) begin
        fail($sformatf("no reg_ack for the read made as a register reset ended (step %0d)", step));
      end else if (acked_before ? value !== intended : value !== previous && value !== intended) begin
        fail($sformatf("register reset %0d cycles into a write: WEIGHTS read 0x%08h, expected 0x%08h%s",
                       step, value, intended, acked_before ? "" : $sformatf(" or 0x%08h", previous)));
      end
      config_shadow[REG_WEIGHTS] = value;
      check_config($sformatf("register reset %0d cycles into a write", step));
    end

    // Each reset kind in each core cycle of a read and of a write
    sweep_access_resets(8'd1, 1'b0);
    for (int kind = 2; kind <= 3; kind++) begin
      sweep_access_resets(8'(kind), 1'b1);
      sweep_access_resets(8'(kind), 1'b0);
    end

    // Resets from states that traffic leaves
    reset_from_traffic_states(6);

    // Traffic once more
    write_defaults();
    own_beam_start();
    own_tracks(4, 8'd0);
    wait_for_records();
    own_beam = 1'b0;
    repeat (20) @(posedge core_clk);
    check_all_records();
  endtask

  // =========================================================================
  // Resets that cut a register access
  // =========================================================================

  bit access_abandoned;

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string reset_name(logic [7:0] kind);
    case (kind)
      8'd1    : return "core reset";
      8'd2    : return "register reset";
      default : return "both resets";
    endcase
  endfunction

  // A reset of the given kind (1 core, 2 register, 3 both) asserts a number
  // of core cycles after a request to WEIGHTS. A register reset also drops
  // the request, because the requester's own logic is reset with the port.
  task automatic access_under_reset(logic [7:0] kind, bit write, logic [31:0] intended, int step,
                                    output bit acknowledged, output logic [31:0] read_data,
                                    output bit acked_before);
    real reset_ns;
    int  waited;

    acknowledged = 1'b0;
    read_data    = '0;
    reset_ns     = 0.0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    access_abandoned = 1'b0;
    reg_write        = write;
    reg_addr         = register_address(REG_WEIGHTS);
    reg_wdata        = intended;
    reg_req          = 1'b1;

    fork
      begin
        waited = 0;
        while (!acknowledged && !access_abandoned && waited < REG_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
          if (reg_ack === 1'b1 && !access_abandoned) begin
            acknowledged = 1'b1;
            read_data    = reg_rdata;
          end
        end
        if (!acknowledged && !access_abandoned) begin
          fail($sformatf("no reg_ack within %0d reg_clk cycles under a %s %0d cycles in", REG_TIMEOUT,
                         reset_name(kind), step));
        end
        if (acknowledged) begin
          @(posedge reg_clk);
          #(REG_DRIVE_NS);
        end
        if (!access_abandoned) begin
          reg_req = 1'b0;
        end
        reg_write = 1'($urandom);
        reg_addr  = 16'($urandom);
        reg_wdata = $urandom;

        // A core reset holds reg_ack low, so the port must see the request
        // low at an edge before the next one starts.
        @(posedge reg_clk);
      end
      begin
        repeat (step + 1) @(posedge core_clk);
        #(reset_skew_ns);
        reset_ns = $realtime;
        if (kind != 8'd1) begin
          access_abandoned = reg_req === 1'b1;
          reg_req          = 1'b0;
        end
        case (kind)
          8'd1 : pulse_core_reset();
          8'd2 : pulse_reg_reset();
          default : begin
            fork
              pulse_core_reset();
              pulse_reg_reset();
            join
          end
        endcase
      end
    join
    acked_before = first_ack_ns >= 0.0 && first_ack_ns < reset_ns;
  endtask

  // WEIGHTS held the value previous before the access. A read comes back
  // with it unless a core reset made the port repeat the access. A write
  // lands when a core reset arrives before its acknowledge, may land when a
  // register reset cuts it, and is lost to both resets. Under a core reset
  // an acknowledge sampled at edges 1 to 4 after the fall allows either
  // outcome. The register is then read as the reset ends and once more.
  task automatic check_access_outcome(logic [7:0] kind, bit write, logic [31:0] previous,
                                      logic [31:0] intended, bit acknowledged,
                                      logic [31:0] read_data, bit acked_before, string what);
    logic [31:0] expected;
    logic [31:0] value;
    ack_class_t  ack_kind;
    bit          read_acknowledged;
    bit          either;
    bit          early;

    ack_kind = ack_class(first_ack_edge + 1, core_fall_edge);
    early    = kind == 8'd1 && !acked_before && ack_kind != ACK_LATE;
    if (kind == 8'd1 && !acknowledged) begin
      fail($sformatf("%s: the access was never acknowledged", what));
    end
    if (!write && acknowledged) begin
      expected = (kind == 8'd1 && !acked_before) ? register_reset(REG_WEIGHTS) : previous;
      if (read_data !== expected && !(early && read_data === previous)) begin
        fail($sformatf("%s: read data 0x%08h, expected 0x%08h%s", what, read_data, expected,
                       early ? $sformatf(" or 0x%08h", previous) : ""));
      end
    end

    either = 1'b0;
    case (kind)
      8'd1    : begin
        expected = (write && !acked_before) ? intended : register_reset(REG_WEIGHTS);
        either   = write && early;
        if (either) begin
          expected = register_reset(REG_WEIGHTS);
        end
      end
      8'd2    : begin
        expected = (write && acked_before) ? intended : previous;
        either   = write && !acked_before;
      end
      default : expected = register_reset(REG_WEIGHTS);
    endcase

    reg_access(1'b0, register_address(REG_WEIGHTS), 32'd0, 1'b0, value, read_acknowledged);
    if (!read_acknowledged) begin
      fail($sformatf("%s: no reg_ack for the read made as the reset ended", what));
    end else if (value !== expected && !(either && value === intended)) begin
      fail($sformatf("%s: WEIGHTS read 0x%08h, expected 0x%08h%s", what, value, expected,
                     either ? $sformatf(" or 0x%08h", intended) : ""));
    end

    // Read again once the port is idle, which shows an access that
    // landed after the first read
    config_shadow[REG_WEIGHTS] = value;
    check_register(register_address(REG_WEIGHTS), value, $sformatf("%s, read again", what));
  endtask

  // Each reset kind in each core cycle of a register access, from the
  // request until the port is idle again
  task automatic sweep_access_resets(logic [7:0] kind, bit write);
    logic [31:0] previous;
    logic [31:0] intended;
    logic [31:0] read_data;
    bit          acknowledged;
    bit          acked_before;
    int          span;
    int          unacknowledged;

    write_register(register_address(REG_WEIGHTS), 32'h0000_1E1E);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    span           = int'((ack_fall_ns - request_ns + REG_RESET_CYCLES * REG_PERIOD_NS) / core_period_ns);
    unacknowledged = 0;
    for (int step = 0; step <= span; step++) begin
      previous = 32'h0000_1E00 | 32'(step);
      intended = 32'h0000_E100 | 32'(step);
      write_register(register_address(REG_WEIGHTS), previous);
      access_under_reset(kind, write, intended, step, acknowledged, read_data, acked_before);
      if (!acked_before) begin
        unacknowledged++;
      end
      check_access_outcome(kind, write, previous, intended, acknowledged, read_data, acked_before,
                           $sformatf("%s %0d core cycles into a %s of 0x%08h", reset_name(kind), step,
                                     access_name(write), intended));
    end
    check_config($sformatf("after a %s sweep over a %s", reset_name(kind), access_name(write)));
    $display("%s sweep over a %s: %0d steps, %0d before the acknowledge", reset_name(kind),
             access_name(write), span + 1, unacknowledged);
  endtask

  // Resets from states that traffic leaves: tracks at the port, in the
  // pipeline, the engines and the queues, match_ready high or low, and a
  // register access in flight. Tracks still at the port when a core reset
  // asserts find an empty table after it.
  task automatic reset_from_traffic_states(int count);
    logic [7:0]  kind;
    logic [31:0] previous;
    logic [31:0] intended;
    logic [31:0] read_data;
    bit          write;
    bit          acknowledged;
    bit          acked_before;
    int          step;

    open_tracks_lost = 1'b1;
    for (int k = 0; k < count; k++) begin
      kind     = 8'(1 + (k + seed) % 3);
      write    = 1'($urandom);
      step     = $urandom_range(0, 40);
      previous = 32'h0000_3C11 + 32'(k);
      intended = 32'h0000_C322 + 32'(k);

      write_register(register_address(REG_WEIGHTS), previous);
      own_beam_start();
      ready_level = 1'($urandom_range(0, 1));
      own_tracks($urandom_range(4, 10), kind == 8'd2 ? 8'd0 : 8'd2);
      repeat ($urandom_range(0, 40)) @(posedge core_clk);
      ready_level = 1'($urandom_range(0, 1));
      access_under_reset(kind, write, intended, step, acknowledged, read_data, acked_before);
      check_access_outcome(kind, write, previous, intended, acknowledged, read_data, acked_before,
                           $sformatf("%s in traffic, %0d core cycles into a %s of 0x%08h",
                                     reset_name(kind), step, access_name(write), intended));
      ready_level = 1'b1;
      wait_for_records();
      own_beam = 1'b0;
      check_config($sformatf("after a %s in traffic", reset_name(kind)));
    end
    open_tracks_lost = 1'b0;
    repeat (20) @(posedge core_clk);
    check_all_records();
  endtask

  // =========================================================================
  // Power-up at minimum reset length
  // =========================================================================

  // Each reset is released after exactly its minimum length, counted in
  // edges of its clock from time 0, so the core leaves reset first. The
  // checks of each side start as its own reset has lasted that long. A
  // track waits at the port through the core reset, and a register read is
  // requested as the register reset ends.
  task automatic power_up_minimum();
    logic [31:0] value;
    bit          acknowledged;

    start_own_traffic();
    push_lost_track(0);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_armed = 1'b1;
        $asserton(0, dut);
        #(reset_skew_ns);
        core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        reg_armed = 1'b1;
        #(REG_RESET_SKEW_NS);
        reg_rst_n = 1'b1;
      end
    join
    checks_armed = 1'b1;

    reg_access(1'b0, register_address(REG_WEIGHTS), 32'd0, 1'b0, value, acknowledged);
    if (!acknowledged) begin
      fail("no reg_ack for the request made as the power-up register reset ended");
    end else if (value !== register_reset(REG_WEIGHTS)) begin
      fail($sformatf("request made as the power-up register reset ended: WEIGHTS read 0x%08h, expected 0x%08h",
                     value, register_reset(REG_WEIGHTS)));
    end
    wait_for_records();
    traffic_on = 1'b0;
    check_all_records();
  endtask

  // =========================================================================
  // Core reset swept over a register access
  // =========================================================================

  // Five reg_clk cycles are exactly 16 core cycles at 12.5 ns, so every
  // access started on an edge of this phase meets the core alike.
  localparam int  PHASE_EDGES       = 5;
  localparam real SWEEP_CORE_NS     = 12.5;
  localparam real SWEEP_STEP_NS     = 1.5;
  localparam real SWEEP_FIRST_NS    = 0.75;
  localparam int  SWEEP_SETTLE      = 4;

  localparam logic [31:0] SHIFT_WRITTEN  = 32'h0000_0009;
  localparam logic [31:0] THRESHOLD_SET  = 32'h005A_3C96;

  // The requester samples reg_ack at rising edges of reg_clk and lowers
  // reg_req after the first edge that shows it high. A core reset of the
  // minimum length asserts fall_ns after the request's edge, when fall_ns
  // is not negative.
  task automatic edge_access(bit write, logic [15:0] address, logic [31:0] data, real fall_ns,
                             output int ack_edges, output ack_class_t kind,
                             output logic [31:0] read_data);
    int    request_edge;
    int    ack_edge;
    int    quiet_edge;
    int    fall_edge;
    logic  previous_ack;
    string reset_text;

    ack_edges = -1;
    kind      = ACK_BEFORE;
    read_data = '0;
    ack_edge  = -1;
    do begin
      @(posedge reg_clk);
    end while (reg_edge % PHASE_EDGES != 0 || ack_at_edge !== 1'b0);
    request_edge = reg_edge;
    fall_edge    = -1;
    reset_text   = "no core reset";
    if (fall_ns >= 0.0) begin
      reset_text = $sformatf("a core reset %0.2f ns after the request's edge", fall_ns);
    end

    fork
      begin
        if (fall_ns >= 0.0) begin
          #(fall_ns);
          fall_edge = reg_edge;
          pulse_core_reset();
        end
      end
      begin
        #(REG_DRIVE_NS);
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        while (ack_edge < 0 && reg_edge - request_edge < REG_TIMEOUT) begin
          @(posedge reg_clk);
          if (ack_at_edge === 1'b1) begin
            ack_edge  = reg_edge;
            read_data = rdata_at_edge;
          end
        end
        #(REG_DRIVE_NS);
        reg_req   = 1'b0;
        reg_write = 1'($urandom);
        reg_addr  = 16'($urandom);
        reg_wdata = $urandom;
      end
    join

    if (ack_edge < 0) begin
      fail($sformatf("no reg_ack within %0d reg_clk edges for a %s of %s with %0s", REG_TIMEOUT,
                     access_name(write), register_name(address), reset_text));
      return;
    end
    ack_edges = ack_edge - request_edge;
    if (fall_edge >= 0) begin
      kind = ack_class(ack_edge, fall_edge);
    end

    // One acknowledge for the request, also once the reset has passed
    quiet_edge = ack_edge + SWEEP_SETTLE;
    if (fall_edge >= 0 && core_rise_edge + ACK_BACK_EDGE + SWEEP_SETTLE > quiet_edge) begin
      quiet_edge = core_rise_edge + ACK_BACK_EDGE + SWEEP_SETTLE;
    end
    previous_ack = 1'b1;
    while (reg_edge < quiet_edge) begin
      @(posedge reg_clk);
      if (ack_at_edge === 1'b1 && previous_ack !== 1'b1) begin
        fail($sformatf("second reg_ack at edge %0d after the request for a %s of %s (first at edge %0d), with %0s",
                       reg_edge - request_edge, access_name(write), register_name(address), ack_edges,
                       reset_text));
      end
      previous_ack = ack_at_edge;
    end
  endtask

  // An access of the same phase with no reset, which sets the sweep
  task automatic edge_access_plain(bit write, logic [15:0] address, logic [31:0] data,
                                   output int ack_edges, output logic [31:0] read_data);
    ack_class_t kind;

    edge_access(write, address, data, -1.0, ack_edges, kind, read_data);
  endtask

  task automatic edge_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    int          ack_edges;

    edge_access_plain(1'b0, address, 32'd0, ack_edges, value);
    if (value !== expected) begin
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", what, register_name(address), value,
                     expected));
    end
  endtask

  // The reset is swept from the request's edge to one reg_clk cycle past
  // the acknowledge's, off every edge of either clock
  function automatic real sweep_fall_ns(int step);
    return SWEEP_FIRST_NS + step * SWEEP_STEP_NS;
  endfunction

  function automatic int sweep_steps(int ack_edges);
    return int'($floor(((ack_edges + 1) * REG_PERIOD_NS - SWEEP_FIRST_NS) / SWEEP_STEP_NS));
  endfunction

  // A write of 9 to SCORE_SHIFT, which holds its reset value of 4, with a
  // core reset over the write. Then a read of SCORE_SHIFT.
  task automatic sweep_write_reset();
    logic [31:0] value;
    logic [31:0] unused;
    ack_class_t  kind;
    int          ack_edges;
    int          reference;
    int          steps;
    int          counts [3];
    real         fall_ns;
    string       what;

    edge_access_plain(1'b1, register_address(REG_SCORE_SHIFT), SHIFT_WRITTEN, reference, unused);
    edge_check(register_address(REG_SCORE_SHIFT), SHIFT_WRITTEN, "write with no reset");
    edge_access_plain(1'b1, register_address(REG_SCORE_SHIFT), register_reset(REG_SCORE_SHIFT),
                      ack_edges, unused);
    edge_check(register_address(REG_SCORE_SHIFT), register_reset(REG_SCORE_SHIFT),
               "write of the reset value with no reset");

    counts = '{0, 0, 0};
    steps  = sweep_steps(reference);
    for (int step = 0; step <= steps; step++) begin
      fall_ns = sweep_fall_ns(step);
      edge_access(1'b1, register_address(REG_SCORE_SHIFT), SHIFT_WRITTEN, fall_ns, ack_edges, kind,
                  unused);
      if (ack_edges < 0) begin
        continue;
      end
      counts[kind]++;
      what = $sformatf("write of 9 to SCORE_SHIFT, core reset %0.2f ns after the request's edge, reg_ack sampled %s (edge %0d of the access)",
                       fall_ns, ack_class_name(kind), ack_edges);

      edge_access_plain(1'b0, register_address(REG_SCORE_SHIFT), 32'd0, ack_edges, value);
      case (kind)
        ACK_LATE : begin
          if (value !== SHIFT_WRITTEN) begin
            fail($sformatf("%s: SCORE_SHIFT read 0x%08h, expected 0x%08h", what, value, SHIFT_WRITTEN));
          end
        end
        ACK_EARLY : begin
          if (value !== SHIFT_WRITTEN && value !== register_reset(REG_SCORE_SHIFT)) begin
            fail($sformatf("%s: SCORE_SHIFT read 0x%08h, expected 0x%08h or 0x%08h", what, value,
                           SHIFT_WRITTEN, register_reset(REG_SCORE_SHIFT)));
          end
        end
        default : begin
          if (value !== register_reset(REG_SCORE_SHIFT)) begin
            fail($sformatf("%s: SCORE_SHIFT read 0x%08h, expected 0x%08h", what, value,
                           register_reset(REG_SCORE_SHIFT)));
          end
        end
      endcase

      // Back to the reset value for the next step
      config_shadow[REG_SCORE_SHIFT] = value;
      if (value !== register_reset(REG_SCORE_SHIFT)) begin
        edge_access_plain(1'b1, register_address(REG_SCORE_SHIFT), register_reset(REG_SCORE_SHIFT),
                          ack_edges, unused);
        edge_check(register_address(REG_SCORE_SHIFT), register_reset(REG_SCORE_SHIFT),
                   "SCORE_SHIFT written back to its reset value");
        config_shadow[REG_SCORE_SHIFT] = register_reset(REG_SCORE_SHIFT);
      end
    end
    $display("core reset over a write acknowledged at edge %0d: %0d steps, reg_ack sampled %0d times before the reset, %0d at edges 1 to 4, %0d later",
             reference, steps + 1, counts[ACK_BEFORE], counts[ACK_EARLY], counts[ACK_LATE]);
  endtask

  // A read of THRESHOLD, after a read of ID that leaves another word in the
  // port, with a core reset over the read
  task automatic sweep_read_reset();
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] reset_value;
    ack_class_t  kind;
    int          ack_edges;
    int          reference;
    int          steps;
    int          counts [3];
    real         fall_ns;
    string       what;
    bit          agrees;

    reset_value = register_reset(REG_THRESHOLD);
    edge_access_plain(1'b1, register_address(REG_THRESHOLD), THRESHOLD_SET, ack_edges, unused);
    edge_access_plain(1'b0, register_address(REG_THRESHOLD), 32'd0, reference, value);
    if (value !== THRESHOLD_SET) begin
      fail($sformatf("read with no reset: THRESHOLD read 0x%08h, expected 0x%08h", value, THRESHOLD_SET));
    end

    counts = '{0, 0, 0};
    steps  = sweep_steps(reference);
    for (int step = 0; step <= steps; step++) begin
      fall_ns = sweep_fall_ns(step);
      edge_access_plain(1'b1, register_address(REG_THRESHOLD), THRESHOLD_SET, ack_edges, unused);
      edge_check(register_address(REG_ID), register_reset(REG_ID), "read ahead of the swept read");
      edge_access(1'b0, register_address(REG_THRESHOLD), 32'd0, fall_ns, ack_edges, kind, value);
      config_shadow[REG_THRESHOLD] = reset_value;
      if (ack_edges < 0) begin
        continue;
      end
      counts[kind]++;
      what = $sformatf("read of THRESHOLD, core reset %0.2f ns after the request's edge, reg_ack sampled %s (edge %0d of the access)",
                       fall_ns, ack_class_name(kind), ack_edges);
      case (kind)
        ACK_LATE : agrees = value === reset_value;
        ACK_EARLY : agrees = value === THRESHOLD_SET || value === reset_value;
        default : agrees = value === THRESHOLD_SET;
      endcase
      if (!agrees) begin
        fail($sformatf("%s: read 0x%08h, expected %s", what, value,
                       kind == ACK_LATE ? $sformatf("0x%08h", reset_value)
                     : kind == ACK_EARLY ? $sformatf("0x%08h or 0x%08h", THRESHOLD_SET, reset_value)
                     : $sformatf("0x%08h", THRESHOLD_SET)));
      end
    end
    $display("core reset over a read acknowledged at edge %0d: %0d steps, reg_ack sampled %0d times before the reset, %0d at edges 1 to 4, %0d later",
             reference, steps + 1, counts[ACK_BEFORE], counts[ACK_EARLY], counts[ACK_LATE]);
  endtask

  task automatic test_reg_core_reset();
    set_deadline(400000);
    if (core_period_ns != SWEEP_CORE_NS) begin
      fail($sformatf("the register sweep needs core_clk at %0.1f ns, the run has %0.3f ns", SWEEP_CORE_NS,
                     core_period_ns));
      return;
    end
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();
    repeat (10) @(posedge core_clk);
    edge_check(register_address(REG_SCORE_SHIFT), register_reset(REG_SCORE_SHIFT),
               "reset value before the sweep");

    sweep_write_reset();
    sweep_read_reset();
    check_config("after the core reset sweeps");
  endtask

  // =========================================================================
  // Planned beam streams
  // =========================================================================

  // Words are planned cycle by cycle and then sent from the case-file
  // driver. plan_seq follows WSEQ, so a test must start from a core reset.
  localparam int MATCH_X = -60;
  localparam int MATCH_Y = 44;

  logic [71:0] beam_plan [$];
  int          plan_cycle;
  int          plan_seq;

  function automatic logic [31:0] filler_word(int seq);
    return {9'(FILLER_X), 9'sd0, 5'(OWN_TX), 5'(OWN_TY), 4'(seq % 16)};
  endfunction

  function automatic logic [31:0] match_word(int x, int y, int fine);
    return {9'(x), 9'(y), 5'(OWN_TX), 5'(OWN_TY), 4'(fine)};
  endfunction

  // Returns the sequence number that the word will be written with
  function automatic int plan_word(int bin, logic [31:0] word);
    beam_plan.push_back({32'(plan_cycle), 8'(bin), word});
    plan_cycle++;
    return plan_seq + beam_plan.size() - 1;
  endfunction

  function automatic void plan_fillers(int bin, int count);
    for (int k = 0; k < count; k++) begin
      void'(plan_word(bin, filler_word(plan_seq + beam_plan.size())));
    end
  endfunction

  function automatic void plan_idle(int cycles);
    plan_cycle += cycles;
  endfunction

  task automatic send_plan();
    foreach (beam_plan[k]) begin
      beam_entry[k + 1] = beam_plan[k];
    end
    beam_count = beam_plan.size();
    beam_next  = 1;
    @(posedge core_clk);
    traffic_start_edge = core_edge + 3;
    file_beam          = 1'b1;
    while (beam_next <= beam_count) begin
      @(posedge core_clk);
    end
    file_beam  = 1'b0;
    plan_seq  += beam_plan.size();
    plan_cycle = 0;
    beam_plan.delete();
  endtask

  // Every planned test starts from a core reset, with WSEQ at 0
  task automatic start_planned(int core_cycles);
    set_deadline(core_cycles);
    start_own_traffic();
    @(posedge core_clk);
    #(reset_skew_ns);
    pulse_core_reset();
    repeat (10) @(posedge core_clk);
    plan_seq   = 0;
    plan_cycle = 0;
    beam_plan.delete();
  endtask

  // A track whose window holds its exact match, or a lost one. The words
  // written last must reach the table before the track is offered.
  task automatic push_planned_track(int bin, int match_seq, bit lost);
    logic [7:0] id;

    id = 8'(own_id);
    own_id++;
    repeat (4) @(posedge core_clk);
    push_track(own_track_word(id, bin, MATCH_X, MATCH_Y, 0), 8'd0,
               lost ? lost_record(id) : {id, 10'(match_seq), 10'd0, 1'b0, 1'b0, CODE_MATCH}, 32'd0);
    wait_for_records();
  endtask

  // =========================================================================
  // Gap timer
  // =========================================================================

  // A step of 80 bins from the newest restarts the table
  localparam int GAP_BIN_STEP = 80;

  int gap_bin;

  // Words of bins b to b + 5, then idle cycles and a word of bin b + 6. A
  // track of bin b + 2 is then matched from the kept table or finds it
  // cleared.
  task automatic gap_boundary(int idle, bit cleared);
    int match_seq;

    gap_bin = (gap_bin + GAP_BIN_STEP) % 256;
    plan_fillers(gap_bin, 1);
    plan_fillers(gap_bin + 1, 1);
    match_seq = plan_word(gap_bin + 2, match_word(MATCH_X, MATCH_Y, 0));
    plan_fillers(gap_bin + 3, 1);
    plan_fillers(gap_bin + 4, 1);
    plan_fillers(gap_bin + 5, 1);
    plan_idle(idle);
    plan_fillers(gap_bin + 6, 1);
    send_plan();
    $display("GAP_LIMIT %0d: word after %0d idle cycles, table %0s", config_shadow[REG_GAP_LIMIT][15:0],
             idle, cleared ? "cleared" : "kept");
    push_planned_track(gap_bin + 2, match_seq, cleared);
  endtask

  // Words of 12 bins, 300 idle cycles and GAP_LIMIT lowered from 1,000 to
  // 100, then more idle cycles, two words of bin b + 12 and a track of
  // bin b + 8, which must find the table cleared.
  task automatic gap_lowered(int idle_after);
    int match_seq;

    write_register(register_address(REG_GAP_LIMIT), 32'd1000);
    gap_bin = (gap_bin + GAP_BIN_STEP) % 256;
    for (int bin = 0; bin < 12; bin++) begin
      if (bin == 8) begin
        match_seq = plan_word(gap_bin + bin, match_word(MATCH_X, MATCH_Y, 0));
      end else begin
        plan_fillers(gap_bin + bin, 1);
      end
    end
    send_plan();
    repeat (300) @(posedge core_clk);
    write_register(register_address(REG_GAP_LIMIT), 32'd100);
    repeat (idle_after) @(posedge core_clk);
    plan_fillers(gap_bin + 12, 2);
    send_plan();
    $display("GAP_LIMIT lowered to 100 after 300 idle cycles: words %0d cycles after the acknowledge",
             idle_after);
    push_planned_track(gap_bin + 8, match_seq, 1'b1);
  endtask

  task automatic test_gap_limit();
    start_planned(700000);
    gap_bin = 0;
    check_register(register_address(REG_GAP_LIMIT), register_reset(REG_GAP_LIMIT), "reset value");

    write_register(register_address(REG_GAP_LIMIT), 32'd100);
    gap_boundary(99, 1'b0);
    gap_boundary(100, 1'b1);
    // 0 stands for 65,536 cycles
    write_register(register_address(REG_GAP_LIMIT), 32'd0);
    gap_boundary(65535, 1'b0);
    gap_boundary(65536, 1'b1);

    gap_lowered(50);
    gap_lowered(500);
    gap_lowered(5000);

    check_config("after the gap timer runs");
    repeat (20) @(posedge core_clk);
    check_all_records();
  endtask

  // =========================================================================
  // Long windows
  // =========================================================================

  // A window that the ring has overwritten is lost, however its length
  // aliases in the 16-bit write sequence. Bin t - 2 is known while fewer
  // than AGE_LIMIT words have been written since its start.
  localparam int LONG_BIN_WORDS = 32767;
  localparam int AGE_LIMIT      = 976;

  task automatic long_window(int t, int newest_words, int words);
    plan_fillers(t, words);
    send_plan();
    $display("window of %0d words: bins of %0d, %0d and %0d words", 2 * LONG_BIN_WORDS + newest_words,
             LONG_BIN_WORDS, LONG_BIN_WORDS, newest_words);
    push_planned_track(t, 0, 1'b1);
  endtask

  // Bins t - 2, t - 1 and t with the given total, the first word the best
  // candidate. The stream stops before the track of bin t is offered, so
  // WSEQ has passed bin t - 2 by exactly that total at lookup. The track
  // lags by 0, so its window is incomplete.
  task automatic ring_boundary(int t, int words, bit lost);
    logic [7:0]  id;
    logic [31:0] record;
    int          first_seq;

    first_seq = plan_word(t - 2, match_word(MATCH_X, MATCH_Y, 15));
    plan_fillers(t - 2, words / 3 - 1);
    plan_fillers(t - 1, words / 3);
    plan_fillers(t, words - 2 * (words / 3));
    send_plan();
    $display("window of %0d words at lag 0: %0s", words, lost ? "lost" : "kept");

    // Best candidate at bin offset 0 with fine time 15 against 0: dt 17
    id = 8'(own_id);
    own_id++;
    record = {id, 10'(first_seq), 10'(17 >> register_reset(REG_SCORE_SHIFT)), 1'b1, 1'b1, CODE_MATCH};
    repeat (4) @(posedge core_clk);
    push_track(own_track_word(id, t, MATCH_X, MATCH_Y, 0), 8'd0, lost ? lost_record(id) : record, 32'd0);
    wait_for_records();
  endtask

  task automatic test_long_windows();
    int t;

    start_planned(300000);
    write_register(register_address(REG_GAP_LIMIT), 32'd65535);

    // 32,767 words of bins t - 2 and t - 1, then 5 and 40 of bin t
    t = 60;
    plan_fillers(t - 2, LONG_BIN_WORDS);
    plan_fillers(t - 1, LONG_BIN_WORDS);
    long_window(t, 5, 5);
    long_window(t, 40, 35);

    ring_boundary(t + 100, AGE_LIMIT - 1, 1'b0);
    ring_boundary(t + 200, AGE_LIMIT, 1'b1);

    check_config("after the long windows");
    repeat (20) @(posedge core_clk);
    check_all_records();
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  task automatic run_watchdog();
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run unfinished with track entry %0d of %0d offered %b, %0d held, beam entry %0d of %0d, down_ready %b match_ready %b",
                       track_next, track_count, offering, held_count, beam_next, beam_count,
                       down_ready, match_ready));
        finish_run();
      end
    end
  endtask

  // Gate-level runs fill uninitialised variables at random, so every piece
  // of bench state is set here before the clocks start.
  function automatic void initialise_bench();
    error_count         = 0;
    core_edge           = 0;
    reg_edge            = 0;
    reg_rise_ns         = 0.0;
    ack_at_edge         = 1'b0;
    rdata_at_edge       = '0;
    core_fall_edge      = 0;
    core_rise_edge      = 0;
    core_reset_open     = 1'b1;
    ack_window_failed   = 1'b0;
    core_armed          = 1'b0;
    reg_armed           = 1'b0;
    checks_armed        = 1'b0;
    deadline_ns         = 0.0;
    cfg_count           = 0;
    beam_count          = 0;
    track_count         = 0;
    ready_count         = 0;
    reset_count         = 0;
    expect_count        = 0;
    ready_low_edge      = 0;
    last_record_edge    = 0;
    track_taken         = 1'b0;
    track_taken_edge    = 0;
    bist_ready_check    = 1'b0;
    bist_ready_edge     = 0;
    bist_done_edge      = 0;
    bist_run_low_cycles = 0;
    last_bist_done      = 1'b0;
    last_stalled        = 1'b0;
    last_match_data     = '0;
    first_ack_ns        = -1.0;
    first_ack_edge      = 0;
    ack_fall_ns         = 0.0;
    request_ns          = 0.0;
    reg_reset_seen      = 1'b0;
    reset_since_ack     = 1'b0;
    ack_given           = 1'b0;
    core_reset_mark     = 1'b0;
    reg_reset_mark      = 1'b0;
    last_req            = 1'b0;
    last_ack            = 1'b0;
    last_rdata          = '0;
    traffic_on          = 1'b0;
    traffic_start_edge  = 0;
    file_beam           = 1'b0;
    file_ready          = 1'b0;
    file_resets         = 1'b0;
    ready_level         = 1'b1;
    beam_next           = 1;
    track_next          = 1;
    ready_next          = 1;
    reset_next          = 1;
    offering            = 1'b0;
    resets_running      = 0;
    burst_left          = 0;
    own_beam            = 1'b0;
    own_seq             = 0;
    own_seq_unsure      = 1'b0;
    first_beam_word     = 1'b0;
    open_tracks_lost    = 1'b0;
    access_abandoned    = 1'b0;
    own_bin             = 0;
    own_first_bin       = 0;
    own_half            = 1'b0;
    own_id              = 0;
    match_request       = 1'b0;
    match_placed        = 1'b0;
    match_x             = 0;
    match_y             = 0;
    match_fine          = 0;
    match_seq           = 0;
    match_bin           = 0;
    last_match_bin      = 0;
    off_phase           = -1;
    off_phase_count     = 0;
    latency_exempt      = 1'b0;
    clear_scoreboard();
    reset_shadow();
  endfunction

  task automatic run_test(string name);
    case (name)
      "regs" : begin
        test_regs();
        test_engine_off();
      end
      "bist"           : test_bist();
      "bist_fault"     : test_bist_fault();
      "reg_core_reset" : test_reg_core_reset();
      "gap_limit"      : test_gap_limit();
      "long_windows"   : test_long_windows();
      "resets" : begin
        run_case(name);
        test_reset_directed();
      end
      default : run_case(name);
    endcase
  endtask

  initial begin : main
    string tests [$];
    int    first;

    initialise_bench();
    read_options();
    core_rst_n  = 1'b0;
    reg_rst_n   = 1'b0;
    beam_valid  = 1'b0;
    beam_data   = '0;
    down_valid  = 1'b0;
    down_data   = '0;
    match_ready = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    bist_run    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    set_deadline(5000);

    // Gate-level runs start flops, macros and logic variables at random, and
    // the clocks can show an edge at time 0. The bench's own checks and the
    // design's assertions are therefore held off until each reset has been
    // held for its minimum length with its clock running, counted below in
    // edges of that clock.
    $assertoff(0, dut);
    fork
      run_core_clock();
      run_reg_clock();
      run_watchdog();
    join_none

    // Tests of one run, joined by "+"
    tests = {};
    first = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        tests.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    end

    // Both resets from the start, long enough for either clock
    if (tests[0] == "resets") begin
      power_up_minimum();
    end else begin
      fork
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
      join
      core_armed   = 1'b1;
      reg_armed    = 1'b1;
      checks_armed = 1'b1;
      $asserton(0, dut);
      repeat (2) @(posedge core_clk);
      #(reset_skew_ns);
      core_rst_n = 1'b1;
      @(posedge reg_clk);
      #(REG_RESET_SKEW_NS);
      reg_rst_n = 1'b1;
    end
    repeat (10) @(posedge core_clk);

    $display("run %s: seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns from %0.2f ns, %0d pair pipes",
             test_name, seed, core_period_ns, REG_PERIOD_NS, reg_phase_ns, PAIR_PIPES);
    foreach (tests[k]) begin
      run_test(tests[k]);
    end
    finish_run();
  end

endmodule
