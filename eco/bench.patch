diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 00:25:24.660477649 +0000
+++ b/design.json	2026-12-25 00:30:42.484249310 +0000
@@ -69,7 +69,7 @@
       "+test=wstall +seed=7",
       "+test=axi_error +seed=8",
       "+test=corners +seed=9",
-      "+test=strip_rules +seed=10",
+      "+test=strip_rules +seed=10 +then=min_strips",
       "+test=commands +seed=11",
       "+test=partial_burst +seed=12"
     ],
diff -ruN a/tb/favg_model.sv b/tb/favg_model.sv
--- a/tb/favg_model.sv	2026-12-25 00:25:24.656484420 +0000
+++ b/tb/favg_model.sv	2026-12-25 00:26:34.829662609 +0000
@@ -27,6 +27,7 @@
   localparam int ReasonNoRef      = 4;
   localparam int ReasonStopping   = 5;
   localparam int ReasonFull       = 6;
+  localparam int ReasonFewStrips  = 7;
 
   // Strip states, for messages
   localparam int StripValid      = 0;
@@ -110,6 +111,7 @@
     bit [31:0]   raw_base;
     bit [31:0]   acc_base;
     bit [3:0]    strip_en;
+    int          min_strips;
     int          x0[4];
     int          y0[4];
 
@@ -120,6 +122,7 @@
       raw_base = 0;
       acc_base = 0;
       strip_en = 4'hf;
+      min_strips = 0;
       for (int k = 0; k < 4; k++) begin
         x0[k] = 0;
         y0[k] = 0;
@@ -135,6 +138,7 @@
       c.raw_base = raw_base;
       c.acc_base = acc_base;
       c.strip_en = strip_en;
+      c.min_strips = min_strips;
       for (int k = 0; k < 4; k++) begin
         c.x0[k] = x0[k];
         c.y0[k] = y0[k];
@@ -578,11 +582,16 @@
       // A frame with a strip still open at its end declares only after it
       res.decl_after_end = pending_at_end;
 
-      // Merge
+      // Merge. A frame with fewer valid strips than MIN_STRIPS keeps the
+      // previous frame shift, as a frame without a valid strip does.
       if (xs.size() == 0) begin
         d.no_valid = 1;
         d.sx = shift_x;
         d.sy = shift_y;
+      end else if (xs.size() < cfg.min_strips) begin
+        d.no_valid = 0;
+        d.sx = shift_x;
+        d.sy = shift_y;
       end else begin
         d.no_valid = 0;
         d.sx = saturate_shift(merge_median(xs));
@@ -616,6 +625,8 @@
         last.reason = ReasonNoRef;
       else if (count >= MaxFrames)
         last.reason = ReasonFull;
+      else if (ref_loaded && $countones(d.strip_valid) < cfg.min_strips)
+        last.reason = ReasonFewStrips;
       else
         last.reason = ReasonNone;
       last.registered = (last.reason == ReasonNone);
diff -ruN a/tb/favg_tb_pkg.sv b/tb/favg_tb_pkg.sv
--- a/tb/favg_tb_pkg.sv	2026-12-25 00:25:24.656741973 +0000
+++ b/tb/favg_tb_pkg.sv	2026-12-25 00:30:09.152113259 +0000
@@ -132,6 +132,7 @@
     int     flat_value;
     int     noise;
     int     slope;
+    int     blank_lines;
     // Stream
     int     width;
     int     height;
@@ -159,6 +160,7 @@
       flat_value = 16'h8080;
       noise = 384;
       slope = 0;
+      blank_lines = 0;
       width = 128;
       height = 32;
       dwell = 4;
@@ -184,6 +186,8 @@
     // Noise-free pixel value at (x, y)
     function int target(int x, int y);
       int v;
+      if (y < blank_lines)
+        return flat_value;
       case (kind)
         SceneFlat:
           v = flat_value;
diff -ruN a/tb/sarlat_favg_tb.sv b/tb/sarlat_favg_tb.sv
--- a/tb/sarlat_favg_tb.sv	2026-12-25 00:25:24.656811112 +0000
+++ b/tb/sarlat_favg_tb.sv	2026-12-25 00:51:35.393944277 +0000
@@ -408,7 +408,7 @@
     reg_write(RegFrameSize, {6'h0, 10'(c.height), 6'h0, 10'(c.width)});
     reg_write(RegRawBase, c.raw_base);
     reg_write(RegAccBase, c.acc_base);
-    reg_write(RegStripEnable, 32'(c.strip_en));
+    reg_write(RegStripEnable, {25'h0, 3'(c.min_strips), c.strip_en});
     for (int k = 0; k < 4; k++)
       reg_write(RegStripOrigin + 12'(4 * k), {6'h0, 10'(c.y0[k]), 6'h0, 10'(c.x0[k])});
     reg_write(RegIrqEnable, 32'(irq_enable_value));
@@ -600,10 +600,12 @@
     return p;
   endfunction
 
-  task automatic start_run(favg_config c);
+  // The configuration registers already hold c when write is 0
+  task automatic start_run(favg_config c, bit write = 1);
     bit [31:0] status;
     run_cfg = c.copy();
-    write_config(c);
+    if (write)
+      write_config(c);
     board.start_run(c);
     board.axi_error_seen = 0;
     board.overflow_seen = 0;
@@ -618,8 +620,8 @@
     if (status[StatusRefLoaded])
       board.fail("REF_LOADED set after START");
     expect_reg(RegFrameCount, 0, "FRAME_COUNT after START");
-    board.note($sformatf("run started: %0dx%0d dwell %0d raw %08h acc %08h strips %b",
-                         c.width, c.height, c.dwell, c.raw_base, c.acc_base, c.strip_en));
+    board.note($sformatf("run started: %0dx%0d dwell %0d raw %08h acc %08h strips %b min %0d",
+                         c.width, c.height, c.dwell, c.raw_base, c.acc_base, c.strip_en, c.min_strips));
   endtask
 
   // Waits end on monitor events, or fail at a deadline that allows a search
@@ -1251,6 +1253,161 @@
     expect_strip_state(3, 2, StripValid);
   endtask
 
+  // Skip reason and strip valid bits that the model gives frame n
+  task automatic expect_outcome(int n, int reason, bit [3:0] strips);
+    if (n >= board.exp_last.size() || board.exp_last[n].reason != reason
+        || board.exp_last[n].strip_valid != strips)
+      board.fail($sformatf("plan: frame %0d should end with reason %0d and strips %b", n, reason, strips));
+  endtask
+
+  // MIN_STRIPS: the register field, tracking and skips at 2, a value written
+  // while running, frame 0 cut short at 7, precedence at 5, 6, and 4 with
+  // one strip disabled
+  task automatic test_min_strips();
+    favg_config c;
+    favg_config d;
+    favg_frame_plan p;
+    int scene;
+    int step;
+    int target_frame;
+    bit err;
+    watchdog_limit = tb_cycle + 600000;
+    scene = rng.range(1, 1000000);
+
+    // Field, strobes and unused bits
+    board.note("MIN_STRIPS field of STRIP_ENABLE");
+    reg_write(RegStripEnable, 32'hffff_ffff);
+    expect_reg(RegStripEnable, 32'h0000_007f, "STRIP_ENABLE written with ones");
+    reg_write(RegStripEnable, 32'hffff_ff8f);
+    expect_reg(RegStripEnable, 32'h0000_000f, "MIN_STRIPS written with zeros");
+    apb.write(RegStripEnable, 32'h0000_0035, 4'b0001, err);
+    expect_reg(RegStripEnable, 32'h0000_0035, "STRIP_ENABLE byte 0");
+    apb.write(RegStripEnable, 32'hffff_ffff, 4'b1110, err);
+    expect_reg(RegStripEnable, 32'h0000_0035, "STRIP_ENABLE without byte 0 strobe");
+
+    // MIN_STRIPS 2 with strips 2 and 3 disabled, the scene moving 5.5 lines
+    // down a frame. Frame 0 is cut short, so frame 1 loads the reference.
+    // Frame 3 shows a blank band over strip 0 and the scene 5 pixels further
+    // right in strip 1, whose peak is then the only one. Frame 5 is predicted
+    // so far down that strip 1 leaves the frame.
+    board.note("MIN_STRIPS 2");
+    step = 1408;
+    c = new_config(128, 48, 4);
+    c.strip_en = 4'b0011;
+    c.min_strips = 2;
+    set_origins(c, 8, 8, 8, 24, 8, 8, 8, 8);
+    start_run(c);
+    mon_enable = 1;
+    p = new_plan(scene, 0, 0);
+    p.cut_line = 2;
+    frame(p);
+    frame(new_plan(scene, 0, 0));
+    frame(new_plan(scene, 0, step));
+    p = new_plan(scene, 1280, step);
+    p.noise = 0;
+    p.blank_lines = c.y0[1] + int'(floor_div(board.model.shift_y, 16));
+    frame(p);
+
+    // A value written while running waits for the next START
+    reg_write(RegStripEnable, 32'h0000_0073);
+    expect_reg(RegStripEnable, 32'h0000_0073, "MIN_STRIPS written while running");
+    frame(new_plan(scene, 0, 2 * step));
+    frame(new_plan(scene, 0, 3 * step));
+    finish_run(1);
+    expect_outcome(0, ReasonIncomplete, 4'b0000);
+    expect_outcome(1, ReasonNone, 4'b0000);
+    expect_outcome(2, ReasonNone, 4'b0011);
+    expect_outcome(3, ReasonFewStrips, 4'b0010);
+    expect_outcome(4, ReasonNone, 4'b0011);
+    expect_outcome(5, ReasonFewStrips, 4'b0001);
+    expect_strip_state(3, 0, StripEdgePeak);
+    expect_strip_state(5, 1, StripOutside);
+    if (decl_of(5) == null || decl_of(3).sx != decl_of(2).sx || decl_of(3).sy != decl_of(2).sy
+        || decl_of(4).px != decl_of(3).px || decl_of(4).py != decl_of(3).py
+        || (decl_of(3).strip_sx[1] - decl_of(2).sx) * (decl_of(3).strip_sx[1] - decl_of(2).sx) < 64 * 64)
+      board.fail("plan: frame 3 should keep the shift of frame 2 against a false peak 4 pixels away or more");
+
+    // The START takes MIN_STRIPS 7 as written above. Frame 0 is cut short,
+    // frame 1 loads the reference with no valid strip, and frame 2 is skipped.
+    board.note("MIN_STRIPS 7 from the value written while running");
+    reg_write(RegFrameSize, {6'h0, 10'd32, 6'h0, 10'd128});
+    d = c.copy();
+    d.height = 32;
+    d.min_strips = 7;
+    start_run(d, 0);
+    p = new_plan(scene + 1, 0, 0);
+    p.cut_line = 2;
+    frame(p);
+    frame(new_plan(scene + 1, 0, 0));
+    frame(new_plan(scene + 1, 300, 500));
+    finish_run(1);
+    expect_outcome(1, ReasonNone, 4'b0000);
+    expect_outcome(2, ReasonFewStrips, 4'b0001);
+
+    // MIN_STRIPS 5 against incomplete, lost, raw write error and stopping
+    board.note("MIN_STRIPS 5 against reasons 1, 2, 3 and 5");
+    c = new_config(128, 32, 4);
+    c.strip_en = 4'b0000;
+    c.min_strips = 5;
+    start_run(c);
+    frame(new_plan(scene + 2, 0, 0));
+    p = new_plan(scene + 2, 0, 0);
+    p.cut_line = 2;
+    frame(p);
+    u_dram.err_raw_burst = u_dram.raw_bursts + 10;
+    p = new_plan(scene + 2, 0, 0);
+    p.raw_error = 1;
+    frame(p);
+    p = new_plan(scene + 2, 0, 0);
+    p.lost = 1;
+    board.overflow_planned = 1;
+    target_overflow(u_adc.frames_sent + 1);
+    frame(p);
+    frame(new_plan(scene + 2, 0, 0));
+    p = new_plan(scene + 2, 0, 0);
+    p.stopping = 1;
+    target_frame = u_adc.frames_sent + 1;
+    fork
+      begin
+        while (!(u_adc.frames_sent == target_frame && u_adc.cur_line >= 16))
+          @(posedge clk);
+        command(2'b10);
+      end
+    join_none
+    frame(p);
+    finish_run(0);
+    expect_outcome(1, ReasonIncomplete, 4'b0000);
+    expect_outcome(2, ReasonAxiError, 4'b0000);
+    expect_outcome(3, ReasonLost, 4'b0000);
+    expect_outcome(4, ReasonFewStrips, 4'b0000);
+    expect_outcome(5, ReasonStopping, 4'b0000);
+
+    // MIN_STRIPS 6 with one strip
+    board.note("MIN_STRIPS 6");
+    c = new_config(128, 32, 4);
+    c.strip_en = 4'b0001;
+    c.min_strips = 6;
+    start_run(c);
+    frame(new_plan(scene + 4, 0, 0));
+    frame(new_plan(scene + 4, -200, 300));
+    finish_run(1);
+    expect_outcome(1, ReasonFewStrips, 4'b0001);
+
+    // MIN_STRIPS 4 with strip 3 disabled: no frame after the reference can
+    // be registered
+    board.note("MIN_STRIPS 4 with three strips");
+    c = new_config(128, 76, 4);
+    c.strip_en = 4'b0111;
+    c.min_strips = 4;
+    set_origins(c, 8, 8, 8, 30, 8, 52, 8, 8);
+    start_run(c);
+    frame(new_plan(scene + 3, 0, 0));
+    frame(new_plan(scene + 3, 400, -700));
+    finish_run(1);
+    expect_outcome(0, ReasonNone, 4'b0000);
+    expect_outcome(1, ReasonFewStrips, 4'b0111);
+  endtask
+
   // Commands: frames before START, START during a frame, START while running,
   // STOP in a frame, START with STOP, and a raw write buffer overflow
   task automatic test_commands();
@@ -1475,7 +1632,7 @@
     expect_reg(RegFrameSize, {6'h0, 10'(c.height), 6'h0, 10'(c.width)}, what);
     expect_reg(RegRawBase, c.raw_base, what);
     expect_reg(RegAccBase, c.acc_base, what);
-    expect_reg(RegStripEnable, 32'(c.strip_en), what);
+    expect_reg(RegStripEnable, {25'h0, 3'(c.min_strips), c.strip_en}, what);
     for (int k = 0; k < 4; k++)
       expect_reg(RegStripOrigin + 12'(4 * k), {6'h0, 10'(c.y0[k]), 6'h0, 10'(c.x0[k])}, what);
   endtask
@@ -1544,7 +1701,7 @@
     rw_addr[3] = RegAccBase;
     rw_mask[3] = 32'hffff_f000;
     rw_addr[4] = RegStripEnable;
-    rw_mask[4] = 32'h0000_000f;
+    rw_mask[4] = 32'h0000_007f;
     for (int k = 0; k < 4; k++) begin
       rw_addr[5 + k] = RegStripOrigin + 12'(4 * k);
       rw_mask[5 + k] = 32'h03ff_03ff;
@@ -2122,6 +2279,8 @@
     wait (test_go);
     if (test_name == "strip_rules") begin
       test_strip_rules();
+      if ($test$plusargs("then=min_strips"))
+        test_min_strips();
       test_done = 1;
     end
   end
diff -ruN a/tests/unit/ctrl/favg_ctrl_tb.sv b/tests/unit/ctrl/favg_ctrl_tb.sv
--- a/tests/unit/ctrl/favg_ctrl_tb.sv	2026-12-25 00:25:24.659476391 +0000
+++ b/tests/unit/ctrl/favg_ctrl_tb.sv	2026-12-25 00:54:53.622217956 +0000
@@ -89,6 +89,7 @@
   logic [3:0]  cfg_strip_en;
   logic [39:0] cfg_strip_x;
   logic [39:0] cfg_strip_y;
+  logic [2:0]  cfg_min_strips;
   logic        ev_valid;
   logic [5:0]  ev_bits;
   logic        st_running;
@@ -171,6 +172,7 @@
     .cfg_strip_en    (cfg_strip_en),
     .cfg_strip_x     (cfg_strip_x),
     .cfg_strip_y     (cfg_strip_y),
+    .cfg_min_strips  (cfg_min_strips),
     .ev_valid        (ev_valid),
     .ev_bits         (ev_bits),
     .st_running      (st_running),
@@ -191,6 +193,7 @@
     .rst_n          (core_rst_n),
     .cmd_start      (cmd_start),
     .cmd_stop       (cmd_stop),
+    .cfg_min_strips (cfg_min_strips),
     .stop_req       (stop_req),
     .accept_frames  (accept_frames),
     .frame_start    (frame_start),
@@ -795,6 +798,7 @@
   logic [19:0]      prog_raw;
   logic [19:0]      prog_acc;
   logic [3:0]       prog_strip_en;
+  logic [2:0]       prog_min_strips;
   logic [3:0][9:0]  prog_strip_x;
   logic [3:0][9:0]  prog_strip_y;
 
@@ -805,6 +809,7 @@
     prog_raw      = 20'($urandom);
     prog_acc      = 20'($urandom);
     prog_strip_en = 4'($urandom);
+    prog_min_strips = 3'($urandom);
     for (int k = 0; k < 4; k++) begin
       prog_strip_x[k] = 10'($urandom);
       prog_strip_y[k] = 10'($urandom);
@@ -813,7 +818,7 @@
     write_ok(AddrFrameSize, {6'd0, prog_height, 6'd0, prog_width});
     write_ok(AddrRawBase, {prog_raw, 12'd0});
     write_ok(AddrAccBase, {prog_acc, 12'd0});
-    write_ok(AddrStripEnable, {28'd0, prog_strip_en});
+    write_ok(AddrStripEnable, {25'd0, prog_min_strips, prog_strip_en});
     for (int k = 0; k < 4; k++) begin
       write_ok(AddrStripOrigin + 12'(4 * k), {6'd0, prog_strip_y[k], 6'd0, prog_strip_x[k]});
     end
@@ -822,11 +827,11 @@
   function automatic bit core_config_is_programmed();
     return cfg_dwell == prog_dwell && cfg_width == prog_width && cfg_height == prog_height
         && cfg_raw_base == prog_raw && cfg_acc_base == prog_acc && cfg_strip_en == prog_strip_en
-        && cfg_strip_x == prog_strip_x && cfg_strip_y == prog_strip_y;
+        && cfg_strip_x == prog_strip_x && cfg_strip_y == prog_strip_y && cfg_min_strips == prog_min_strips;
   endfunction
 
-  function automatic logic [170:0] core_config_word();
-    return {cfg_strip_y, cfg_strip_x, cfg_strip_en, cfg_acc_base, cfg_raw_base, cfg_height, cfg_width, cfg_dwell};
+  function automatic logic [153:0] core_config_word();
+    return {cfg_min_strips, cfg_strip_y, cfg_strip_x, cfg_strip_en, cfg_acc_base, cfg_raw_base, cfg_height, cfg_width, cfg_dwell};
   endfunction
 
   // reset pulses of the minimum length
@@ -896,7 +901,7 @@
     field_mask[AddrFrameSize]   = 32'h03FF_03FF;
     field_mask[AddrRawBase]     = 32'hFFFF_F000;
     field_mask[AddrAccBase]     = 32'hFFFF_F000;
-    field_mask[AddrStripEnable] = 32'h0000_000F;
+    field_mask[AddrStripEnable] = 32'h0000_007F;
     for (int k = 0; k < 4; k++) begin
       field_mask[AddrStripOrigin + 12'(4 * k)] = 32'h03FF_03FF;
     end
@@ -978,7 +983,7 @@
     logic [31:0] data;
     logic        err;
     int          starts_before;
-    logic [170:0] taken;
+    logic [153:0] taken;
 
     $display("ctrl_tb: command crossing");
     program_config();
@@ -1140,6 +1145,7 @@
     reg_queue    = {};
     reg_starts   = 0;
     write_ok(AddrIrqStatus, 32'h3F);
+    write_ok(AddrStripEnable, {28'd0, prog_strip_en});
 
     // frames are ignored while idle
     begin_frame(started);
@@ -1277,12 +1283,154 @@
     end
   endtask
 
+  // Strip valid bits with the given number of ones
+  function automatic logic [3:0] strips_of_count(input int ones);
+    logic [3:0] strips;
+    do begin
+      strips = 4'($urandom);
+    end while ($countones(strips) != ones);
+    return strips;
+  endfunction
+
+  // Decide one complete frame and check LAST_FRAME and FRAME_COUNT
+  task automatic decide_frame(input int frame, input logic [3:0] strips, input bit registered,
+                              input int reason, input int count);
+    bit started;
+    int x;
+    int y;
+    x = $urandom_range(0, 2048) - 1024;
+    y = $urandom_range(0, 2048) - 1024;
+    run_frame(1'b1, 20, started);
+    declare_shift(x, y, strips);
+    if (registered) begin
+      expect_registration(frame, 1'b0, count, x, y);
+    end
+    report_raw(1'b0, 1'b0);
+    clk_wait(10);
+    wait_idle_registration(200);
+    clk_wait(30);
+    check_read(AddrLastFrame, {8'd0, last_frame(registered, reason, strips, frame)});
+    check_read(AddrFrameCount, count);
+  endtask
+
+  // MIN_STRIPS against every count of valid strips, the frame that loads the
+  // reference, and the reasons that come first
+  task automatic test_min_strips();
+    bit          started;
+    int          count;
+    logic [31:0] data;
+
+    $display("ctrl_tb: minimum valid strips");
+    reg_queue  = {};
+    reg_starts = 0;
+    reg_length = 40;
+    ref_delay  = '{10, 20, 30, 35};
+
+    // every minimum against every count, after a reference frame with none
+    for (int minimum = 0; minimum < 8; minimum++) begin
+      write_ok(AddrStripEnable, {25'd0, 3'(minimum), prog_strip_en});
+      start_run();
+      if (cfg_min_strips != 3'(minimum)) begin
+        fail($sformatf("core MIN_STRIPS %0d after START with %0d", cfg_min_strips, minimum));
+      end
+      run_frame(1'b1, 20, started);
+      declare_shift(0, 0, 4'b0000);
+      expect_registration(0, 1'b1, 1, 0, 0);
+      report_raw(1'b0, 1'b0);
+      wait_registrations(reg_starts + 1, 50);
+      wait_idle_registration(200);
+      count = 1;
+      for (int ones = 0; ones <= 4; ones++) begin
+        if (ones >= minimum) begin
+          count++;
+          decide_frame(ones + 1, strips_of_count(ones), 1'b1, 0, count);
+        end else begin
+          decide_frame(ones + 1, strips_of_count(ones), 1'b0, 7, count);
+        end
+      end
+      stop_run();
+    end
+
+    // Frame 0 cut short at MIN_STRIPS 7: frame 1 loads the reference
+    // without a valid strip, and a write while running waits for START
+    write_ok(AddrStripEnable, {25'd0, 3'd7, prog_strip_en});
+    start_run();
+    write_ok(AddrStripEnable, {25'd0, 3'd1, prog_strip_en});
+    run_frame(1'b0, 20, started);
+    declare_shift(0, 0, 4'b0000);
+    report_raw(1'b0, 1'b0);
+    clk_wait(40);
+    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 1, 4'b0000, 0)});
+    run_frame(1'b1, 20, started);
+    declare_shift(0, 0, 4'b0000);
+    expect_registration(1, 1'b1, 1, 0, 0);
+    report_raw(1'b0, 1'b0);
+    clk_wait(10);
+    wait_idle_registration(200);
+    clk_wait(30);
+    check_read(AddrLastFrame, {8'd0, last_frame(1'b1, 0, 4'b0000, 1)});
+    check_read(AddrStatus, 32'b1001);
+    decide_frame(2, 4'b1011, 1'b0, 7, 1);
+
+    // incomplete, lost pixels and raw write error come first
+    run_frame(1'b0, 20, started);
+    declare_shift(3, 4, 4'b0110);
+    report_raw(1'b0, 1'b0);
+    clk_wait(40);
+    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 1, 4'b0110, 3)});
+    run_frame(1'b1, 20, started);
+    declare_shift(3, 4, 4'b0001);
+    report_raw(1'b1, 1'b0);
+    clk_wait(40);
+    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 2, 4'b0001, 4)});
+    run_frame(1'b1, 20, started);
+    declare_shift(3, 4, 4'b1100);
+    report_raw(1'b0, 1'b1);
+    clk_wait(40);
+    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 3, 4'b1100, 5)});
+
+    // stopping comes first
+    begin_frame(started);
+    axi_idle <= 1'b0;
+    write_ok(AddrCmd, 32'd2);
+    end_frame(1'b1);
+    declare_shift(3, 4, 4'b0111);
+    report_raw(1'b0, 1'b0);
+    clk_wait(40);
+    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 5, 4'b0111, 6)});
+    axi_idle <= 1'b1;
+    wait_status(32'h1, 32'h0, 20);
+    read_value(AddrStripEnable, data);
+    if (data[6:4] != 3'd1) begin
+      fail($sformatf("STRIP_ENABLE 0x%08h after a MIN_STRIPS write while running", data));
+    end
+    if (cfg_min_strips != 3'd7) begin
+      fail("MIN_STRIPS written while running reached the core before START");
+    end
+
+    // the value written while running takes effect at the next START
+    start_run();
+    run_frame(1'b1, 20, started);
+    declare_shift(0, 0, 4'b0000);
+    expect_registration(0, 1'b1, 1, 0, 0);
+    report_raw(1'b0, 1'b0);
+    clk_wait(10);
+    wait_idle_registration(200);
+    decide_frame(1, 4'b0000, 1'b0, 7, 1);
+    decide_frame(2, 4'b0100, 1'b1, 0, 2);
+    stop_run();
+    if (reg_queue.size() != 0) begin
+      fail("expected registrations did not start");
+    end
+    write_ok(AddrIrqStatus, 32'h3F);
+  endtask
+
   // APB reset during a run, then late events of the stopped run
   task automatic test_abort();
     bit           started;
     int           answer;
     longint       answer_cycle;
-    logic [170:0] taken;
+    logic [153:0] taken;
     logic [31:0]  first_data;
     logic         first_err;
 
@@ -1509,7 +1657,7 @@
   task automatic test_reset_sweep();
     logic [31:0] data;
     logic        err;
-    logic [170:0] previous_config;
+    logic [153:0] previous_config;
 
     $display("ctrl_tb: resets across a command crossing");
     for (int n = 0; n < 36; n++) begin
@@ -1559,6 +1707,7 @@
     reg_length = 2;
     ref_delay  = '{1, 1, 1, 1};
     reg_check  = 1'b0;
+    write_ok(AddrStripEnable, 32'h0000_001F);
     start_run();
     frames = 0;
     while (frames < 65536) begin
@@ -1579,6 +1728,14 @@
     end
     check_read(AddrFrameCount, 32'd65535);
     check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 6, 4'b0001, 65535)});
+
+    // FULL comes before too few valid strips
+    run_frame(1'b1, 1, started);
+    declare_shift(0, 0, 4'b0000);
+    report_raw(1'b0, 1'b0);
+    clk_wait(40);
+    check_read(AddrFrameCount, 32'd65535);
+    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 6, 4'b0000, 65536)});
     stop_run();
     reg_check = 1'b1;
     write_ok(AddrIrqStatus, 32'h3F);
@@ -1614,6 +1771,7 @@
     test_commands();
     test_interrupts();
     test_decisions();
+    test_min_strips();
     test_abort();
     test_core_reset();
 
