diff -ruN a/rtl/btm_dispatch.sv b/rtl/btm_dispatch.sv
--- a/rtl/btm_dispatch.sv	2026-12-28 03:34:00.987003363 +0000
+++ b/rtl/btm_dispatch.sv	2026-12-28 03:35:07.759435645 +0000
@@ -31,6 +31,7 @@
   input  logic [23:0]                 threshold,
   input  logic [4:0]                  score_shift,
   input  logic [15:0]                 n_floor,
+  input  logic [ENGINES-1:0]          engine_off,
 
   output logic [ENGINES-1:0]          disp_valid,
   output track_t                      disp_data,
@@ -252,8 +253,10 @@
   logic [ENGINES-1:0]      choice;
   logic [ENGINES-1:0]      disp_valid_next;
 
+  // Engines out of service are masked in the choice only. A track already
+  // latched in disp_valid_q still goes out to its engine.
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine
-    assign free[e]   = ~waiting_q[e];
+    assign free[e]   = ~waiting_q[e] & ~engine_off[e];
     assign unused[e] = free[e] & (in_flight_q[e] == 3'd0);
   end
 
diff -ruN a/rtl/btm_regs.sv b/rtl/btm_regs.sv
--- a/rtl/btm_regs.sv	2026-12-28 03:34:00.987534348 +0000
+++ b/rtl/btm_regs.sv	2026-12-28 03:35:07.760040037 +0000
@@ -20,6 +20,7 @@
   output logic [4:0]  score_shift,
   output logic [15:0] n_floor,
   output logic [15:0] gap_limit,
+  output logic [3:0]  engine_off,
 
   input  logic [31:0] beam_dropped,
   input  logic        bist_status_done,
@@ -43,6 +44,7 @@
   localparam logic [15:0] ADDR_BEAM_DROPPED = 16'h001C;
   localparam logic [15:0] ADDR_BIST_STATUS  = 16'h0020;
   localparam logic [15:0] ADDR_BIST_CYCLES  = 16'h0024;
+  localparam logic [15:0] ADDR_ENGINE_OFF   = 16'h0028;
 
   localparam logic [31:0] BLOCK_ID          = 32'h4254_4D01;
 
@@ -53,6 +55,7 @@
   localparam logic [4:0]  RESET_SCORE_SHIFT = 5'h04;
   localparam logic [15:0] RESET_N_FLOOR     = 16'h0010;
   localparam logic [15:0] RESET_GAP_LIMIT   = 16'h0080;
+  localparam logic [3:0]  RESET_ENGINE_OFF  = 4'h0;
 
   // -------------------------------------------------------------------------
   // Request from the register port
@@ -94,6 +97,7 @@
   logic [4:0]  score_shift_q;
   logic [15:0] n_floor_q;
   logic [15:0] gap_limit_q;
+  logic [3:0]  engine_off_q;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -104,6 +108,7 @@
       score_shift_q <= RESET_SCORE_SHIFT;
       n_floor_q     <= RESET_N_FLOOR;
       gap_limit_q   <= RESET_GAP_LIMIT;
+      engine_off_q  <= RESET_ENGINE_OFF;
     end else if (write) begin
       case (access_addr)
         ADDR_DZ: begin
@@ -125,6 +130,9 @@
         ADDR_GAP_LIMIT: begin
           gap_limit_q <= access_wdata[15:0];
         end
+        ADDR_ENGINE_OFF: begin
+          engine_off_q <= access_wdata[3:0];
+        end
         default: begin
         end
       endcase
@@ -150,6 +158,7 @@
       ADDR_BEAM_DROPPED: read_value = beam_dropped;
       ADDR_BIST_STATUS:  read_value = {16'b0, bist_status_fail, 5'b0, bist_status_running, bist_status_pass, bist_status_done};
       ADDR_BIST_CYCLES:  read_value = {16'b0, bist_cycles};
+      ADDR_ENGINE_OFF:   read_value = {28'b0, engine_off_q};
       default:           read_value = '0;
     endcase
   end
@@ -173,5 +182,6 @@
   assign score_shift = score_shift_q;
   assign n_floor     = n_floor_q;
   assign gap_limit   = gap_limit_q;
+  assign engine_off  = engine_off_q;
 
 endmodule
diff -ruN a/rtl/btm_top.sv b/rtl/btm_top.sv
--- a/rtl/btm_top.sv	2026-12-28 03:34:00.987876799 +0000
+++ b/rtl/btm_top.sv	2026-12-28 03:35:07.760384843 +0000
@@ -119,6 +119,7 @@
   logic [4:0]                  score_shift;
   logic [15:0]                 n_floor;
   logic [15:0]                 gap_limit;
+  logic [ENGINES-1:0]          engine_off;
 
   logic                        pending;
   logic                        access_write;
@@ -220,6 +221,7 @@
     .threshold     (threshold),
     .score_shift   (score_shift),
     .n_floor       (n_floor),
+    .engine_off    (engine_off),
     .disp_valid    (disp_valid),
     .disp_data     (disp_data),
     .disp_take     (disp_take),
@@ -374,6 +376,7 @@
     .score_shift         (score_shift),
     .n_floor             (n_floor),
     .gap_limit           (gap_limit),
+    .engine_off          (engine_off),
     .beam_dropped        (beam_dropped),
     .bist_status_done    (status_done),
     .bist_status_pass    (status_pass),
