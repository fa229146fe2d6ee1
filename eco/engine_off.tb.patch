diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-28 04:14:26.736646263 +0000
+++ b/design.json	2026-12-28 04:14:26.741821679 +0000
@@ -63,11 +63,11 @@
       "+test=windows",
       "+test=stall_alias",
       "+test=long_wait",
-      "+test=regs",
+      "+test=regs +ram_fault=09",
       "+test=bist",
       "+test=resets",
       "+test=resets +seed=2 +verilator+rand+reset+2",
-      "+test=regs +seed=3",
+      "+test=regs +seed=3 +ram_fault=90",
       "+test=bist_fault +ram_fault=96",
       "+test=bist_fault +ram_fault=69"
     ]
diff -ruN a/tb/btm_tb.sv b/tb/btm_tb.sv
--- a/tb/btm_tb.sv	2026-12-28 04:14:26.733966122 +0000
+++ b/tb/btm_tb.sv	2026-12-28 04:14:26.739282783 +0000
@@ -40,7 +40,7 @@
   localparam int  RESET_ENTRIES     = 1024;
 
   // Register map
-  localparam int  REGISTERS         = 10;
+  localparam int  REGISTERS         = 11;
   localparam int  REG_ID            = 0;
   localparam int  REG_DZ            = 1;
   localparam int  REG_WEIGHTS       = 2;
@@ -51,8 +51,7 @@
   localparam int  REG_BEAM_DROPPED  = 7;
   localparam int  REG_BIST_STATUS   = 8;
   localparam int  REG_BIST_CYCLES   = 9;
-  localparam int  FIRST_CONFIG      = REG_DZ;
-  localparam int  LAST_CONFIG       = REG_GAP_LIMIT;
+  localparam int  REG_ENGINE_OFF    = 10;
 
   // Every beam word of the own traffic has these slopes, so every pair
   // is parallel and scored at the reference plane.
@@ -247,6 +246,7 @@
       REG_SCORE_SHIFT : return 32'h0000_001F;
       REG_N_FLOOR     : return 32'h0000_FFFF;
       REG_GAP_LIMIT   : return 32'h0000_FFFF;
+      REG_ENGINE_OFF  : return 32'h0000_000F;
       default         : return 32'h0000_0000;
     endcase
   endfunction
@@ -263,13 +263,19 @@
       16'h001C : return "BEAM_DROPPED";
       16'h0020 : return "BIST_STATUS";
       16'h0024 : return "BIST_CYCLES";
+      16'h0028 : return "ENGINE_OFF";
       default  : return $sformatf("address 0x%04h", address);
     endcase
   endfunction
 
+  // Configuration registers are the writable ones
+  function automatic bit is_config(int index);
+    return register_mask(index) != 32'd0;
+  endfunction
+
   function automatic int config_index(logic [15:0] address);
-    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++) begin
-      if (address == register_address(index)) begin
+    for (int index = 0; index < REGISTERS; index++) begin
+      if (is_config(index) && address == register_address(index)) begin
         return index;
       end
     end
@@ -280,7 +286,7 @@
   logic [31:0] config_shadow [REGISTERS];
 
   function automatic void reset_shadow();
-    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++) begin
+    for (int index = 0; index < REGISTERS; index++) begin
       config_shadow[index] = register_reset(index);
     end
   endfunction
@@ -304,6 +310,7 @@
   int           accept_edge   [256];
   int           accept_order  [256];
   bit           accept_idle   [256];
+  int           track_phase   [256];
 
   int held_count;
   int accepted_total;
@@ -315,6 +322,49 @@
   int order_chains;
   bit order_failed;
 
+  // Tracks accepted after an ENGINE_OFF write is acknowledged, and before
+  // the next one starts, form a phase. The engines left on take all of
+  // them, each engine in acceptance order.
+  localparam int OFF_PHASES = 16;
+
+  int         off_phase;
+  int         off_phase_count;
+  bit         latency_exempt;
+  logic [3:0] phase_value  [OFF_PHASES];
+  int         phase_bound  [OFF_PHASES];
+  int         phase_chains [OFF_PHASES];
+  bit         phase_failed [OFF_PHASES];
+  int         phase_tails  [OFF_PHASES][ENGINES + 1];
+
+  function automatic void check_phase_order(int phase, int order, logic [7:0] id);
+    int value;
+    int length;
+
+    if (phase_failed[phase]) begin
+      return;
+    end
+    if (phase_bound[phase] == 0) begin
+      fail($sformatf("record of track %0d, accepted while ENGINE_OFF was 0x%h, before any engine was switched on",
+                     id, phase_value[phase]));
+      phase_failed[phase] = 1'b1;
+      return;
+    end
+    value  = -order;
+    length = 0;
+    while (length < phase_chains[phase] && phase_tails[phase][length] < value) begin
+      length++;
+    end
+    phase_tails[phase][length] = value;
+    if (length == phase_chains[phase]) begin
+      phase_chains[phase]++;
+    end
+    if (phase_chains[phase] > phase_bound[phase]) begin
+      fail($sformatf("records of tracks accepted while ENGINE_OFF was 0x%h leave in an order that %0d engines keeping dispatch order cannot give",
+                     phase_value[phase], phase_bound[phase]));
+      phase_failed[phase] = 1'b1;
+    end
+  endfunction
+
   function automatic string record_text(logic [31:0] record);
     return $sformatf("0x%08h (id %0d slot %0d score %0d truncated %0b incomplete %0b code %0d)",
                      record, record[31:24], record[23:14], record[13:4], record[3], record[2],
@@ -330,6 +380,7 @@
       expect_known[id] = 1'b0;
       track_state[id]  = TRACK_OPEN;
       accept_idle[id]  = 1'b0;
+      track_phase[id]  = -1;
     end
     held_count         = 0;
     accepted_total     = 0;
@@ -395,7 +446,8 @@
     track_state[id]  = TRACK_HELD;
     accept_edge[id]  = edge_number;
     accept_order[id] = accepted_total;
-    accept_idle[id]  = held_count == 0;
+    accept_idle[id]  = held_count == 0 && !latency_exempt;
+    track_phase[id]  = off_phase;
     accepted_total++;
     held_count++;
     if (held_count > HELD_LIMIT) begin
@@ -450,6 +502,9 @@
     held_count--;
     last_record_edge = edge_number;
     check_order(accept_order[id]);
+    if (track_phase[id] >= 0) begin
+      check_phase_order(track_phase[id], accept_order[id], id);
+    end
 
     // Idle latency, counted while match_ready stayed high
     if (accept_idle[id] && ready_low_edge < accept_edge[id]) begin
@@ -1233,14 +1288,18 @@
   endtask
 
   task automatic check_config(string what);
-    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++) begin
-      check_register(register_address(index), config_shadow[index], what);
+    for (int index = 0; index < REGISTERS; index++) begin
+      if (is_config(index)) begin
+        check_register(register_address(index), config_shadow[index], what);
+      end
     end
   endtask
 
   task automatic write_defaults();
-    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++) begin
-      write_register(register_address(index), register_reset(index));
+    for (int index = 0; index < REGISTERS; index++) begin
+      if (is_config(index)) begin
+        write_register(register_address(index), register_reset(index));
+      end
     end
   endtask
 
@@ -1389,7 +1448,10 @@
     end
 
     // Walking ones and zeros
-    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++) begin
+    for (int index = 0; index < REGISTERS; index++) begin
+      if (!is_config(index)) begin
+        continue;
+      end
       for (int b = 0; b < 32; b++) begin
         pattern = 32'd1 << b;
         write_register(register_address(index), pattern);
@@ -1400,20 +1462,22 @@
     end
 
     // Decoding: distinct values everywhere, then unmapped addresses
-    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++) begin
-      pattern = 32'h9E37_79B9 * (index + 3);
-      write_register(register_address(index), pattern);
-      patterns[index] = pattern & register_mask(index);
+    for (int index = 0; index < REGISTERS; index++) begin
+      if (is_config(index)) begin
+        pattern = 32'h9E37_79B9 * (index + 3);
+        write_register(register_address(index), pattern);
+        patterns[index] = pattern & register_mask(index);
+      end
     end
     for (int index = 0; index < REGISTERS; index++) begin
       check_register(register_address(index), patterns[index], "after distinct writes");
     end
 
-    for (int offset = 16'h0028; offset < 16'h0040; offset += 4) begin
+    for (int offset = 16'h002C; offset < 16'h0040; offset += 4) begin
       unmapped.push_back(16'(offset));
     end
     for (int index = 0; index < REGISTERS; index++) begin
-      unmapped.push_back(register_address(index) | 16'(1 << (6 + index)));
+      unmapped.push_back(register_address(index) | 16'(1 << (6 + index % 10)));
     end
     unmapped.push_back(16'hFFFC);
     unmapped.push_back(16'h8000);
@@ -1727,6 +1791,473 @@
   endtask
 
   // =========================================================================
+  // Engines switched off
+  // =========================================================================
+
+  // The run's +ram_fault mask gives a stuck cell to word 421 of some
+  // macros, which holds ring slot 842 in the even macro and 843 in the odd
+  // one. The beam words placed there have the stuck bit at 0, so a track
+  // whose best word lies there gets a wrong record exactly when an engine
+  // with that fault takes it. Such tracks are offered only while every
+  // engine with the fault is switched off.
+  localparam int OFF_FIRST_BIN   = 10;
+  localparam int OFF_BIN_WORDS   = 4;
+  localparam int OFF_IMAGE_WORDS = 856;
+  localparam int OFF_WINDOW      = 5 * OFF_BIN_WORDS;
+  localparam int OFF_FETCH       = (OFF_WINDOW + PAIR_PIPES - 1) / PAIR_PIPES;
+  localparam int OFF_LOST_LAG    = 80;
+  localparam int OFF_RATE_TRACKS = 20;
+  localparam int OFF_SETTLE      = 400;
+
+  localparam int OFF_PLAIN_SLOT  = 800;
+  localparam int OFF_EVEN_SLOT   = 842;
+  localparam int OFF_ODD_SLOT    = 843;
+
+  // Bits above the field must read back as 0
+  localparam logic [31:0] OFF_UPPER_BITS = 32'hA5C3_5A30;
+
+  typedef enum logic [1:0] {
+    CLASS_PLAIN,
+    CLASS_EVEN,
+    CLASS_ODD,
+    CLASS_LOST
+  } track_class_t;
+
+  logic [3:0] even_faulty;
+  logic [3:0] odd_faulty;
+
+  function automatic int off_bin(int seq);
+    return OFF_FIRST_BIN + seq / OFF_BIN_WORDS;
+  endfunction
+
+  function automatic int class_slot(track_class_t kind);
+    case (kind)
+      CLASS_EVEN : return OFF_EVEN_SLOT;
+      CLASS_ODD  : return OFF_ODD_SLOT;
+      default    : return OFF_PLAIN_SLOT;
+    endcase
+  endfunction
+
+  function automatic int class_x(track_class_t kind);
+    case (kind)
+      CLASS_EVEN : return -80;
+      CLASS_ODD  : return 80;
+      default    : return 40;
+    endcase
+  endfunction
+
+  function automatic int class_y(track_class_t kind);
+    case (kind)
+      CLASS_EVEN : return 8;
+      CLASS_ODD  : return -120;
+      default    : return -64;
+    endcase
+  endfunction
+
+  function automatic int class_fine(track_class_t kind);
+    case (kind)
+      CLASS_EVEN : return 5;
+      CLASS_ODD  : return 9;
+      default    : return 3;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] off_beam_word(int seq);
+    track_class_t kind;
+
+    for (int k = CLASS_PLAIN; k <= CLASS_ODD; k++) begin
+      kind = track_class_t'(k);
+      if (seq == class_slot(kind)) begin
+        return {9'(class_x(kind)), 9'(class_y(kind)), 5'(OWN_TX), 5'(OWN_TY), 4'(class_fine(kind))};
+      end
+    end
+    return {9'(FILLER_X), 9'sd0, 5'(OWN_TX), 5'(OWN_TY), 4'(seq % 16)};
+  endfunction
+
+  function automatic bit class_allowed(track_class_t kind, logic [3:0] off);
+    case (kind)
+      CLASS_EVEN : return (even_faulty & ~off) == 4'd0;
+      CLASS_ODD  : return (odd_faulty & ~off) == 4'd0;
+      default    : return 1'b1;
+    endcase
+  endfunction
+
+  function automatic int engines_on(logic [3:0] off);
+    return ENGINES - $countones(off);
+  endfunction
+
+  // Four tracks in the top's pipeline and one in the dispatch register,
+  // five for each engine left on and the output register
+  function automatic int off_capacity(logic [3:0] off);
+    if (off == 4'hF) begin
+      return HELD_LIMIT - 5 * ENGINES - 1;
+    end
+    return HELD_LIMIT - 5 * (ENGINES - engines_on(off));
+  endfunction
+
+  // Every beam word goes once into all rings, and the beam then stops. The
+  // gap timer is set to its longest, so the windows stay valid.
+  task automatic write_off_image();
+    for (int seq = 0; seq < OFF_IMAGE_WORDS; seq++) begin
+      beam_entry[seq + 1] = {32'(seq), 8'(off_bin(seq)), off_beam_word(seq)};
+    end
+    beam_count = OFF_IMAGE_WORDS;
+    beam_next  = 1;
+    @(posedge core_clk);
+    traffic_start_edge = core_edge + 3;
+    file_beam          = 1'b1;
+    while (beam_next <= beam_count) begin
+      @(posedge core_clk);
+    end
+    file_beam = 1'b0;
+    repeat (8) @(posedge core_clk);
+  endtask
+
+  function automatic logic [63:0] class_track_word(track_class_t kind, logic [7:0] id);
+    if (kind == CLASS_LOST) begin
+      return own_track_word(id, off_bin(OFF_IMAGE_WORDS - 1) - OFF_LOST_LAG, 0, 0, 0);
+    end
+    return own_track_word(id, off_bin(class_slot(kind)), class_x(kind), class_y(kind), class_fine(kind));
+  endfunction
+
+  function automatic logic [31:0] class_record(track_class_t kind, logic [7:0] id);
+    if (kind == CLASS_LOST) begin
+      return lost_record(id);
+    end
+    return {id, 10'(class_slot(kind)), 10'd0, 1'b0, 1'b0, CODE_MATCH};
+  endfunction
+
+  // A track id is taken again only once its last track has its record
+  task automatic push_off_track(track_class_t kind, logic [7:0] flags, output int index);
+    logic [7:0] id;
+
+    index = 0;
+    id = 8'(own_id);
+    own_id++;
+    if (expect_known[id] && track_state[id] != TRACK_DONE) begin
+      fail($sformatf("track id %0d is needed again while its last track is open", id));
+    end
+    expect_known[id] = 1'b0;
+    track_state[id]  = TRACK_OPEN;
+    track_phase[id]  = -1;
+
+    if (track_next > track_count && !offering) begin
+      track_count = 0;
+      track_next  = 1;
+    end
+    if (track_count >= TRACK_ENTRIES) begin
+      fail("track list overflow in the ENGINE_OFF run");
+      return;
+    end
+
+    push_track(class_track_word(kind, id), flags, class_record(kind, id), 32'd0);
+    index = track_count;
+  endtask
+
+  // A mix of windows, the faulty slots only where allowed
+  function automatic track_class_t mix_class(int k, logic [3:0] allowed_off, bit plain_only);
+    track_class_t pattern [8];
+    track_class_t kind;
+
+    pattern = '{CLASS_PLAIN, CLASS_EVEN, CLASS_LOST, CLASS_ODD, CLASS_EVEN, CLASS_PLAIN, CLASS_ODD,
+                CLASS_EVEN};
+    kind = pattern[(k + $urandom_range(0, 1)) % 8];
+    if ((plain_only || !class_allowed(kind, allowed_off)) && kind != CLASS_LOST) begin
+      kind = CLASS_PLAIN;
+    end
+    return kind;
+  endfunction
+
+  task automatic push_off_mix(int count, logic [3:0] allowed_off, bit plain_only);
+    int index;
+
+    for (int k = 0; k < count; k++) begin
+      push_off_track(mix_class(k, allowed_off, plain_only), 8'd0, index);
+    end
+  endtask
+
+  // Tracks not yet offered when reg_ack rises are dispatched after it, so
+  // they are changed to windows that the new value allows.
+  function automatic void retarget_waiting(logic [3:0] allowed_off);
+    track_class_t kind;
+    logic [7:0]   id;
+    int           first;
+
+    first = offering ? track_next + 1 : track_next;
+    for (int k = first; k <= track_count; k++) begin
+      id   = track_entry[k][7:0];
+      kind = mix_class(k, allowed_off, 1'b0);
+      track_entry[k][63:0] = class_track_word(kind, id);
+      expect_record[id]    = class_record(kind, id);
+    end
+  endfunction
+
+  task automatic wait_accepted_with_stalls();
+    int waited;
+
+    waited = 0;
+    while (track_next <= track_count && waited < DRAIN_TIMEOUT) begin
+      @(posedge core_clk);
+      ready_level = $urandom_range(0, 3) != 0;
+      waited++;
+    end
+    ready_level = 1'b1;
+    wait_for_records();
+  endtask
+
+  // With match_ready high the engines left on set the rate: each fetches
+  // one window in OFF_FETCH cycles.
+  task automatic check_off_rate(logic [3:0] off);
+    int  first;
+    int  last;
+    int  from;
+    int  count;
+    int  enabled;
+    real interval;
+    real expected;
+
+    enabled = engines_on(off);
+    count   = off_capacity(off) + OFF_RATE_TRACKS + 1;
+    push_off_track(CLASS_PLAIN, 8'd0, first);
+    for (int k = 1; k < count; k++) begin
+      push_off_track(CLASS_PLAIN, 8'd0, last);
+    end
+    wait_for_records();
+
+    from = last - OFF_RATE_TRACKS;
+    for (int k = from + 1; k <= last; k++) begin
+      if (!offer_continuous[k]) begin
+        fail($sformatf("ENGINE_OFF 0x%h: rate tracks were not offered back to back", off));
+      end
+    end
+    interval = real'(offer_accept_edge[last] - offer_accept_edge[from]) / OFF_RATE_TRACKS;
+    expected = real'(OFF_FETCH) / enabled;
+    $display("ENGINE_OFF 0x%h: %0.2f cycles per track with %0d engines on, %0.2f expected", off, interval,
+             enabled, expected);
+    if (interval < OFF_FETCH / (enabled + 0.5) || interval > OFF_FETCH / (enabled - 0.5)) begin
+      fail($sformatf("ENGINE_OFF 0x%h: %0.2f cycles per track, not the rate of %0d engines (%0.2f)", off,
+                     interval, enabled, expected));
+    end
+  endtask
+
+  // With match_ready low the block fills exactly the buffering of the
+  // engines left on, and the rest wait at the port.
+  task automatic check_off_capacity(logic [3:0] off);
+    int capacity;
+
+    capacity    = off_capacity(off);
+    ready_level = 1'b0;
+    push_off_mix(capacity + 6, off, 1'b0);
+    repeat (OFF_SETTLE) @(posedge core_clk);
+    $display("ENGINE_OFF 0x%h: %0d tracks held with match_ready low, %0d expected", off, held_count,
+             capacity);
+    if (held_count != capacity) begin
+      fail($sformatf("ENGINE_OFF 0x%h: %0d tracks held with match_ready low, not the %0d that %0d engines leave room for",
+                     off, held_count, capacity, engines_on(off)));
+    end
+    ready_level = 1'b1;
+    wait_for_records();
+  endtask
+
+  // Every engine off: tracks already dispatched finish, later ones wait in
+  // the pipeline, and down_ready falls once it is full.
+  task automatic check_all_off(logic [3:0] allowed_off);
+    int low_cycles;
+
+    push_off_mix(12, allowed_off, 1'b0);
+    repeat (OFF_SETTLE / 2) @(posedge core_clk);
+    low_cycles = 0;
+    repeat (OFF_SETTLE / 2) begin
+      @(negedge core_clk);
+      if (down_ready === 1'b0) begin
+        low_cycles++;
+      end
+    end
+    $display("ENGINE_OFF 0xf: %0d tracks held, down_ready low for %0d of %0d cycles", held_count,
+             low_cycles, OFF_SETTLE / 2);
+    if (low_cycles != OFF_SETTLE / 2) begin
+      fail($sformatf("ENGINE_OFF 0xf: down_ready high in %0d cycles with every engine off",
+                     OFF_SETTLE / 2 - low_cycles));
+    end
+    if (held_count > off_capacity(4'hF) || held_count < off_capacity(4'hF) - 1) begin
+      fail($sformatf("ENGINE_OFF 0xf: %0d tracks held, not the %0d of the top's pipeline or %0d with the dispatch register",
+                     held_count, off_capacity(4'hF) - 1, off_capacity(4'hF)));
+    end
+    if (track_next > track_count) begin
+      fail("ENGINE_OFF 0xf: every offered track was accepted");
+    end
+  endtask
+
+  // A write that switches off an engine with a faulty macro is made with
+  // the block full and match_ready low. The last four tracks accepted then
+  // wait in the top's pipeline, where no engine has been chosen, and they
+  // use the faulty slot, so each must go to an engine left on. match_ready
+  // rises with reg_ack.
+  function automatic bit stalled_write(logic [3:0] previous, logic [3:0] off);
+    logic [3:0] newly_off;
+
+    newly_off = off & ~previous;
+    if (previous == 4'hF || off == 4'hF) begin
+      return 1'b0;
+    end
+    return (class_allowed(CLASS_EVEN, off) && (even_faulty & newly_off) != 4'd0)
+        || (class_allowed(CLASS_ODD, off) && (odd_faulty & newly_off) != 4'd0);
+  endfunction
+
+  task automatic fill_before_write(logic [3:0] previous, logic [3:0] off);
+    track_class_t kind;
+    int           index;
+
+    ready_level = 1'b0;
+    push_off_mix(off_capacity(previous) - 4, 4'h0, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      kind = k % 2 == 0 ? CLASS_EVEN : CLASS_ODD;
+      if (!class_allowed(kind, off)) begin
+        kind = kind == CLASS_EVEN ? CLASS_ODD : CLASS_EVEN;
+      end
+      push_off_track(kind, 8'd0, index);
+    end
+    push_off_mix(6, 4'h0, 1'b1);
+    repeat (OFF_SETTLE) @(posedge core_clk);
+    if (held_count != off_capacity(previous)) begin
+      fail($sformatf("ENGINE_OFF 0x%h: %0d tracks held with match_ready low and tracks waiting, not the %0d of the buffering left on",
+                     previous, held_count, off_capacity(previous)));
+    end
+  endtask
+
+  // Otherwise the write lands in traffic of plain windows with match_ready
+  // changing. After a phase with every engine off the tracks left waiting
+  // are dispatched under the new value only, so they stay in that phase.
+  task automatic set_engines_off(logic [3:0] off, logic [3:0] allowed_off);
+    logic [3:0] previous;
+    bit         carried;
+    bit         stalled;
+    bit         written;
+
+    previous = config_shadow[REG_ENGINE_OFF][3:0];
+    carried  = previous == 4'hF && off_phase >= 0;
+    stalled  = stalled_write(previous, off);
+    if (previous != 4'hF) begin
+      wait_for_records();
+    end
+    if (off == 4'hF) begin
+      latency_exempt = 1'b1;
+    end
+    if (carried) begin
+      phase_value[off_phase] = off;
+      phase_bound[off_phase] = engines_on(off);
+    end else begin
+      off_phase = -1;
+    end
+
+    if (stalled) begin
+      fill_before_write(previous, off);
+    end else begin
+      push_off_mix(24, 4'h0, 1'b1);
+    end
+    written = 1'b0;
+    fork
+      begin
+        repeat ($urandom_range(0, 24)) @(posedge core_clk);
+        write_register(register_address(REG_ENGINE_OFF), OFF_UPPER_BITS | 32'(off));
+        written = 1'b1;
+      end
+      begin
+        while (!written && !stalled) begin
+          @(posedge core_clk);
+          ready_level = $urandom_range(0, 3) != 0;
+        end
+      end
+      begin
+        @(posedge reg_ack);
+        if (!carried) begin
+          off_phase               = off_phase_count;
+          phase_value[off_phase]  = off;
+          phase_bound[off_phase]  = engines_on(off);
+          phase_chains[off_phase] = 0;
+          phase_failed[off_phase] = 1'b0;
+          off_phase_count++;
+        end
+        retarget_waiting(off == 4'hF ? allowed_off : off);
+        ready_level = 1'b1;
+      end
+    join
+    ready_level = 1'b1;
+
+    check_register(register_address(REG_ENGINE_OFF), 32'(off), "ENGINE_OFF read in traffic");
+    if (off != 4'hF) begin
+      latency_exempt = 1'b0;
+    end
+
+    if (off == 4'hF) begin
+      check_all_off(allowed_off);
+    end else begin
+      push_off_mix(32, allowed_off, 1'b0);
+      wait_accepted_with_stalls();
+      check_off_rate(off);
+      check_off_capacity(off);
+    end
+  endtask
+
+  task automatic test_engine_off();
+    logic [3:0] one_on;
+    int         spare;
+    int         index;
+
+    set_deadline(150000);
+    for (int e = 0; e < ENGINES; e++) begin
+      even_faulty[e] = fault_mask[2 * e];
+      odd_faulty[e]  = fault_mask[2 * e + 1];
+    end
+    spare = 0;
+    while (spare < ENGINES - 1 && (even_faulty[spare] || odd_faulty[spare])) begin
+      spare++;
+    end
+    one_on = 4'hF & ~(4'd1 << spare);
+    $display("ENGINE_OFF run: faulty even macros 0x%h, odd macros 0x%h, engine %0d left on alone",
+             even_faulty, odd_faulty, spare);
+
+    start_own_traffic();
+    @(posedge core_clk);
+    #(reset_skew_ns);
+    pulse_core_reset();
+    repeat (10) @(posedge core_clk);
+    write_defaults();
+    write_register(register_address(REG_GAP_LIMIT), 32'h0000_FFFF);
+    write_off_image();
+
+    // Each engine off in turn, then all, then one back on, then none
+    for (int e = 0; e < ENGINES; e++) begin
+      set_engines_off(4'd1 << e, 4'd1 << e);
+    end
+    set_engines_off(4'hF, one_on);
+    set_engines_off(one_on, one_on);
+    set_engines_off(4'h0, 4'h0);
+    check_config("after the ENGINE_OFF phases");
+
+    // A core reset with every engine off and tracks waiting clears
+    // ENGINE_OFF, so the waiting tracks then get lost records.
+    wait_for_records();
+    write_register(register_address(REG_ENGINE_OFF), 32'h0000_000F);
+    latency_exempt = 1'b1;
+    off_phase      = -1;
+    for (int k = 0; k < 10; k++) begin
+      push_off_track(CLASS_PLAIN, 8'd2, index);
+    end
+    repeat (OFF_SETTLE / 2) @(posedge core_clk);
+    open_tracks_lost = 1'b1;
+    @(posedge core_clk);
+    #(reset_skew_ns);
+    pulse_core_reset();
+    latency_exempt = 1'b0;
+    wait_for_records();
+    open_tracks_lost = 1'b0;
+    check_config("after a core reset with every engine off");
+    repeat (20) @(posedge core_clk);
+    check_all_records();
+  endtask
+
+  // =========================================================================
   // Directed resets
   // =========================================================================
 
@@ -2271,6 +2802,9 @@
     match_seq           = 0;
     match_bin           = 0;
     last_match_bin      = 0;
+    off_phase           = -1;
+    off_phase_count     = 0;
+    latency_exempt      = 1'b0;
     clear_scoreboard();
     reset_shadow();
   endfunction
@@ -2332,6 +2866,7 @@
              test_name, seed, core_period_ns, REG_PERIOD_NS, reg_phase_ns, PAIR_PIPES);
     if (test_name == "regs") begin
       test_regs();
+      test_engine_off();
     end else if (test_name == "bist") begin
       test_bist();
     end else if (test_name == "bist_fault") begin
