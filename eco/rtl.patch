diff -ruN a/rtl/favg_ctrl.sv b/rtl/favg_ctrl.sv
--- a/rtl/favg_ctrl.sv	2026-12-25 00:25:21.384911779 +0000
+++ b/rtl/favg_ctrl.sv	2026-12-25 00:25:42.775729159 +0000
@@ -5,6 +5,7 @@
   input  logic        rst_n,
   input  logic        cmd_start,
   input  logic        cmd_stop,
+  input  logic [2:0]  cfg_min_strips,
   input  logic        stop_req,
   output logic        accept_frames,
   input  logic        frame_start,
@@ -60,6 +61,7 @@
   localparam logic [2:0] SkipNoReference = 3'd4;
   localparam logic [2:0] SkipStopping    = 3'd5;
   localparam logic [2:0] SkipFull        = 3'd6;
+  localparam logic [2:0] SkipFewStrips   = 3'd7;
 
   logic [1:0]  state;
   logic [1:0]  next_state;
@@ -83,6 +85,9 @@
   logic        head_complete;
   logic        head_lost;
   logic        head_error;
+  logic [3:0]  head_strips;
+  logic [2:0]  head_strip_count;
+  logic        too_few_strips;
   logic        decision_valid;
   logic [2:0]  decision_reason;
   logic [1:0]  decision_slot;
@@ -290,6 +295,11 @@
     end
   end
 
+  // count the valid strips of the next frame
+  assign head_strips      = rec_strips[slot];
+  assign head_strip_count = 3'(head_strips[0]) + 3'(head_strips[1]) + 3'(head_strips[2]) + 3'(head_strips[3]);
+  assign too_few_strips   = (head_strip_count < cfg_min_strips);
+
   assign decide = ~decision_valid & ~reg_active & ~reg_busy
                 & (forced_skip ? (waiting_frames != 4'd0) : frame_ready);
 
@@ -309,6 +319,8 @@
       skip_reason = SkipStopping;
     end else if (count_full) begin
       skip_reason = SkipFull;
+    end else if (ref_loaded & too_few_strips) begin
+      skip_reason = SkipFewStrips;
     end else begin
       skip_reason = SkipNone;
     end
diff -ruN a/rtl/favg_peak.sv b/rtl/favg_peak.sv
--- a/rtl/favg_peak.sv	2026-12-25 00:25:21.385108268 +0000
+++ b/rtl/favg_peak.sv	2026-12-25 00:25:50.908646463 +0000
@@ -5,6 +5,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        run_start,
+  input  logic [2:0]  cfg_min_strips,
   input  logic        pk_sum_valid,
   input  logic [26:0] pk_sum,
   input  logic        pk_tok_valid,
@@ -93,6 +94,7 @@
   logic [3:0]        sort_valid_x;
   logic [3:0]        sort_valid_y;
   logic [2:0]        count;
+  logic              steer;
   logic [1:0]        pair;
   logic [11:0]       median_x;
   logic [11:0]       median_y;
@@ -451,6 +453,11 @@
     end
   end
 
+  // Keep the previous shift for a frame with fewer valid strips than the
+  // minimum, as for one with none. Such a frame is skipped, and a false peak
+  // in it must not move the next frame's windows.
+  assign steer = (count != 3'd0) && (count >= cfg_min_strips);
+
   // declare the frame shift
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
@@ -465,7 +472,7 @@
       shift_x <= 12'd0;
       shift_y <= 12'd0;
     end else if (state == DECLARE) begin
-      if (count != 3'd0) begin
+      if (steer) begin
         shift_x <= saturate(median_x);
         shift_y <= saturate(median_y);
       end
diff -ruN a/rtl/favg_regs.sv b/rtl/favg_regs.sv
--- a/rtl/favg_regs.sv	2026-12-25 00:25:21.385388914 +0000
+++ b/rtl/favg_regs.sv	2026-12-25 00:25:32.156924682 +0000
@@ -31,6 +31,7 @@
   output logic [3:0]  cfg_strip_en,
   output logic [39:0] cfg_strip_x,
   output logic [39:0] cfg_strip_y,
+  output logic [2:0]  cfg_min_strips,
   input  logic        ev_valid,
   input  logic [5:0]  ev_bits,
   input  logic        st_running,
@@ -47,6 +48,7 @@
 );
 
   typedef struct packed {
+    logic [2:0]  min_strips;
     logic [39:0] strip_y;
     logic [39:0] strip_x;
     logic [3:0]  strip_en;
@@ -72,14 +74,15 @@
   } results_t;
 
   localparam config_t ConfigReset = '{
-    strip_y:  40'd0,
-    strip_x:  40'd0,
-    strip_en: 4'hF,
-    acc_base: 20'd0,
-    raw_base: 20'd0,
-    height:   10'd512,
-    width:    10'd512,
-    dwell:    7'd4
+    min_strips: 3'd0,
+    strip_y:    40'd0,
+    strip_x:    40'd0,
+    strip_en:   4'hF,
+    acc_base:   20'd0,
+    raw_base:   20'd0,
+    height:     10'd512,
+    width:      10'd512,
+    dwell:      7'd4
   };
 
   localparam logic [31:0] BlockId = 32'h4641_5647;
@@ -165,7 +168,7 @@
       AddrFrameSize:   read_value = {6'd0, config_regs.height, 6'd0, config_regs.width};
       AddrRawBase:     read_value = {config_regs.raw_base, 12'd0};
       AddrAccBase:     read_value = {config_regs.acc_base, 12'd0};
-      AddrStripEnable: read_value[3:0] = config_regs.strip_en;
+      AddrStripEnable: read_value[6:0] = {config_regs.min_strips, config_regs.strip_en};
       AddrIrqStatus:   read_value[5:0] = irq_status;
       AddrIrqEnable:   read_value[5:0] = irq_enable;
       AddrStatus:      read_value[3:0] = {results.ref_loaded, results.registering, cmd_busy, results.running};
@@ -233,7 +236,8 @@
           config_regs.acc_base <= write_value[31:12];
         end
         AddrStripEnable: begin
-          config_regs.strip_en <= write_value[3:0];
+          config_regs.strip_en   <= write_value[3:0];
+          config_regs.min_strips <= write_value[6:4];
         end
         AddrIrqEnable: begin
           irq_enable <= write_value[5:0];
@@ -322,14 +326,15 @@
     end
   end
 
-  assign cfg_dwell    = core_config.dwell;
-  assign cfg_width    = core_config.width;
-  assign cfg_height   = core_config.height;
-  assign cfg_raw_base = core_config.raw_base;
-  assign cfg_acc_base = core_config.acc_base;
-  assign cfg_strip_en = core_config.strip_en;
-  assign cfg_strip_x  = core_config.strip_x;
-  assign cfg_strip_y  = core_config.strip_y;
+  assign cfg_dwell      = core_config.dwell;
+  assign cfg_width      = core_config.width;
+  assign cfg_height     = core_config.height;
+  assign cfg_raw_base   = core_config.raw_base;
+  assign cfg_acc_base   = core_config.acc_base;
+  assign cfg_strip_en   = core_config.strip_en;
+  assign cfg_strip_x    = core_config.strip_x;
+  assign cfg_strip_y    = core_config.strip_y;
+  assign cfg_min_strips = core_config.min_strips;
 
   // collect the results, clk half
   assign live_results = '{
diff -ruN a/rtl/sarlat_favg.sv b/rtl/sarlat_favg.sv
--- a/rtl/sarlat_favg.sv	2026-12-25 00:25:21.385711018 +0000
+++ b/rtl/sarlat_favg.sv	2026-12-25 00:25:46.107197151 +0000
@@ -144,6 +144,7 @@
   logic [3:0]  cfg_strip_en;
   logic [39:0] cfg_strip_x;
   logic [39:0] cfg_strip_y;
+  logic [2:0]  cfg_min_strips;
 
   // Status and events
   logic        ev_valid;
@@ -324,6 +325,7 @@
     .cfg_strip_en    (cfg_strip_en),
     .cfg_strip_x     (cfg_strip_x),
     .cfg_strip_y     (cfg_strip_y),
+    .cfg_min_strips  (cfg_min_strips),
     .ev_valid        (ev_valid),
     .ev_bits         (ev_bits),
     .st_running      (st_running),
@@ -344,6 +346,7 @@
     .rst_n          (core_rst_n),
     .cmd_start      (cmd_start),
     .cmd_stop       (cmd_stop),
+    .cfg_min_strips (cfg_min_strips),
     .stop_req       (~stop_req_n),
     .accept_frames  (accept_frames),
     .frame_start    (frame_start),
@@ -661,26 +664,27 @@
   );
 
   favg_peak u_peak (
-    .clk          (clk),
-    .rst_n        (core_rst_n),
-    .scan_en      (scan_en),
-    .run_start    (run_start),
-    .pk_sum_valid (pk_sum_valid),
-    .pk_sum       (pk_sum),
-    .pk_tok_valid (pk_tok_valid),
-    .pk_tok_strip (pk_tok_strip),
-    .pk_tok_ok    (pk_tok_ok),
-    .pk_tok_px    (pk_tok_px),
-    .pk_tok_py    (pk_tok_py),
-    .pk_tok_last  (pk_tok_last),
-    .shift_valid  (shift_valid),
-    .shift_x      (shift_x),
-    .shift_y      (shift_y),
-    .strip_valid  (strip_valid),
-    .strip_shift  (strip_shift),
-    .offset_x     (offset_x),
-    .offset_y     (offset_y),
-    .no_valid     (no_valid)
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
+    .run_start      (run_start),
+    .cfg_min_strips (cfg_min_strips),
+    .pk_sum_valid   (pk_sum_valid),
+    .pk_sum         (pk_sum),
+    .pk_tok_valid   (pk_tok_valid),
+    .pk_tok_strip   (pk_tok_strip),
+    .pk_tok_ok      (pk_tok_ok),
+    .pk_tok_px      (pk_tok_px),
+    .pk_tok_py      (pk_tok_py),
+    .pk_tok_last    (pk_tok_last),
+    .shift_valid    (shift_valid),
+    .shift_x        (shift_x),
+    .shift_y        (shift_y),
+    .strip_valid    (strip_valid),
+    .strip_shift    (strip_shift),
+    .offset_x       (offset_x),
+    .offset_y       (offset_y),
+    .no_valid       (no_valid)
   );
 
   favg_register u_register (
