// Dwell and strip capture unit testbench

module tb_front;

  // stimulus kinds of a frame
  localparam int NORMAL = 0;
  localparam int SHORT  = 1;
  localparam int EARLY  = 2;
  localparam int EXTRA  = 3;

  // capture model modes
  localparam int IDLE    = 0;
  localparam int WAITING = 1;
  localparam int FILLING = 2;

  class token_t;
    int   strip;
    bit   ok;
    int   buffer;
    int   mean;
    int   px;
    int   py;
    int   frame;
    byte unsigned pixels[1792];
  endclass

  typedef struct {
    int kind;
    int x;
    int y;
    int data;
    bit complete;
  } dwell_event_t;

  // event kinds at the dwell outputs
  localparam int EV_START = 0;
  localparam int EV_PIXEL = 1;
  localparam int EV_END   = 2;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [15:0] adc_data;
  logic        adc_valid;
  logic        adc_line;
  logic        adc_frame;
  logic        accept_frames;
  logic        run_start;
  logic        stop_frames;
  logic        dwell_idle;
  logic [6:0]  cfg_dwell;
  logic [9:0]  cfg_width;
  logic [9:0]  cfg_height;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic [8:0]  pix_x;
  logic [8:0]  pix_y;
  logic        frame_start;
  logic        frame_end;
  logic        frame_complete;
  logic [15:0] frame_num;
  logic        carry_strips;
  logic [3:0]  cfg_strip_en;
  logic [39:0] cfg_strip_x;
  logic [39:0] cfg_strip_y;
  logic [11:0] shift_x;
  logic [11:0] shift_y;
  logic [1:0]  sbuf_wr_cs;
  logic [8:0]  sbuf_wr_addr;
  logic [31:0] sbuf_wr_data;
  logic [1:0]  buf_release;
  logic        tok_valid;
  logic        tok_ready;
  logic [1:0]  tok_strip;
  logic        tok_ok;
  logic        tok_buf;
  logic [7:0]  tok_mean;
  logic [9:0]  tok_px;
  logic [9:0]  tok_py;
  logic [15:0] tok_frame;
  logic        tok_last;

  always #5 clk = ~clk;

  favg_dwell u_dwell (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_line       (adc_line),
    .adc_frame      (adc_frame),
    .accept_frames  (accept_frames),
    .run_start      (run_start),
    .stop_frames    (stop_frames),
    .buffer_held    (2'b00),
    .cfg_dwell      (cfg_dwell),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .frame_start    (frame_start),
    .frame_busy     (),
    .mark_capture   (),
    .mark_parity    (),
    .dwell_idle     (dwell_idle),
    .frame_end      (frame_end),
    .frame_complete (frame_complete)
  );

  favg_strip_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .frame_complete (frame_complete),
    .frame_num      (frame_num),
    .carry_strips   (carry_strips),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_strip_en   (cfg_strip_en),
    .cfg_strip_x    (cfg_strip_x),
    .cfg_strip_y    (cfg_strip_y),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .sbuf_wr_cs     (sbuf_wr_cs),
    .sbuf_wr_addr   (sbuf_wr_addr),
    .sbuf_wr_data   (sbuf_wr_data),
    .buf_release    (buf_release),
    .tok_valid      (tok_valid),
    .tok_ready      (tok_ready),
    .tok_strip      (tok_strip),
    .tok_ok         (tok_ok),
    .tok_buf        (tok_buf),
    .tok_mean       (tok_mean),
    .tok_px         (tok_px),
    .tok_py         (tok_py),
    .tok_frame      (tok_frame),
    .tok_last       (tok_last)
  );

  int errors;
  int pixels_checked;
  int frames_checked;
  int tokens_checked;
  int words_checked;
  int count_ok;
  int count_placement;
  int count_passed;
  int count_no_buffer;
  int count_cut;
  int count_complete;
  int count_incomplete;

  // report a mismatch, stopping after a few
  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $fatal(1);
    end
  endfunction

  // ---------------------------------------------------------------
  // dwell model, fed with every sample as it is driven

  dwell_event_t expected_dwell[$];
  bit  dm_active;
  bit  dm_line_done;
  bit  dm_incomplete;
  int  dm_x;
  int  dm_y;
  int  dm_count;
  int  dm_sum;

  // take one sample as the interface describes
  function automatic void dwell_model(bit line, bit frame, int data);
    int dwell;
    int width;
    int height;
    dwell_event_t ev;
    dwell  = int'(cfg_dwell);
    width  = int'(cfg_width);
    height = int'(cfg_height);
    if (frame) begin
      if (dm_active) begin
        ev = '{EV_END, 0, 0, 0, 1'b0};
        expected_dwell.push_back(ev);
        count_incomplete++;
      end
      dm_active = accept_frames;
      if (!accept_frames) begin
        return;
      end
      ev = '{EV_START, 0, 0, 0, 1'b0};
      expected_dwell.push_back(ev);
      dm_x          = 0;
      dm_y          = 0;
      dm_count      = 0;
      dm_sum        = 0;
      dm_line_done  = 1'b0;
      dm_incomplete = 1'b0;
    end else if (line) begin
      if (!dm_active) begin
        return;
      end
      if (!dm_line_done) begin
        dm_incomplete = 1'b1;
      end
      if (dm_y == height - 1) begin
        ev = '{EV_END, 0, 0, 0, 1'b0};
        expected_dwell.push_back(ev);
        count_incomplete++;
        dm_active = 1'b0;
        return;
      end
      dm_y++;
      dm_x         = 0;
      dm_count     = 0;
      dm_sum       = 0;
      dm_line_done = 1'b0;
    end
    if (!dm_active || dm_line_done) begin
      return;
    end
    dm_sum += data;
    dm_count++;
    if (dm_count == dwell) begin
      ev = '{EV_PIXEL, dm_x, dm_y, (2 * dm_sum + dwell) / (2 * dwell), 1'b0};
      expected_dwell.push_back(ev);
      dm_x++;
      dm_count = 0;
      dm_sum   = 0;
      if (dm_x == width) begin
        dm_line_done = 1'b1;
        if (dm_y == height - 1) begin
          ev = '{EV_END, 0, 0, 0, !dm_incomplete};
          expected_dwell.push_back(ev);
          if (dm_incomplete) begin
            count_incomplete++;
          end else begin
            count_complete++;
          end
          dm_active = 1'b0;
        end
      end
    end
  endfunction

  // A stop ends the open frame as incomplete. A frame whose frame_start is
  // still on its way may instead be dropped whole, so its start and end
  // become optional.
  bit  stop_pending;

  function automatic void dwell_stop();
    dwell_event_t ev;
    if (dm_active) begin
      if (expected_dwell.size() != 0 && expected_dwell[$].kind == EV_START) begin
        void'(expected_dwell.pop_back());
        stop_pending = 1'b1;
      end else begin
        ev = '{EV_END, 0, 0, 0, 1'b0};
        expected_dwell.push_back(ev);
      end
      count_incomplete++;
    end
    dm_active = 1'b0;
  endfunction

  // ---------------------------------------------------------------
  // strip capture model, fed with the checked dwell outputs

  token_t expected_tokens[$];
  int  cm_mode;
  int  cm_strip;
  int  cm_px;
  int  cm_py;
  int  cm_frame;
  bit  cm_usable[4];
  int  cm_first_x[4];
  int  cm_first_y[4];
  bit  cm_seen;
  int  cm_last_x;
  int  cm_last_y;
  int  cm_row;
  int  cm_column;
  int  cm_sum;
  int  cm_buffer;
  byte unsigned cm_pixels[1792];
  bit  cm_busy[2];

  // frame numbering as the controller gives it
  int  tb_frame_number;
  bit  tb_run_first;

  function automatic bit raster_le(int ax, int ay, int bx, int by);
    return (ay < by) || (ay == by && ax <= bx);
  endfunction

  function automatic void push_token(bit ok);
    token_t t;
    t = new;
    t.strip  = cm_strip;
    t.ok     = ok;
    t.buffer = cm_buffer;
    t.mean   = (cm_sum + 896) / 1792;
    t.px     = cm_px;
    t.py     = cm_py;
    t.frame  = cm_frame;
    if (ok) begin
      t.pixels = cm_pixels;
      count_ok++;
    end
    expected_tokens.push_back(t);
  endfunction

  // consider strips from the current one until one waits for its first pixel
  function automatic void consider();
    while (cm_strip < 4) begin
      if (!cm_usable[cm_strip]) begin
        push_token(1'b0);
        count_placement++;
        cm_strip++;
      end else if (cm_seen && raster_le(cm_first_x[cm_strip], cm_first_y[cm_strip], cm_last_x, cm_last_y)) begin
        push_token(1'b0);
        count_passed++;
        cm_strip++;
      end else begin
        cm_mode = WAITING;
        return;
      end
    end
    cm_mode = IDLE;
  endfunction

  function automatic void capture_frame_start(int frame, bit carry);
    int width;
    int height;
    width     = int'(cfg_width);
    height    = int'(cfg_height);
    cm_px     = int'($signed(shift_x)) >>> 4;
    cm_py     = int'($signed(shift_y)) >>> 4;
    cm_frame  = frame;
    cm_seen   = 1'b0;
    cm_strip  = 0;
    for (int k = 0; k < 4; k++) begin
      int x0;
      int y0;
      x0 = int'(cfg_strip_x[10*k +: 10]);
      y0 = int'(cfg_strip_y[10*k +: 10]);
      cm_first_x[k] = x0 + cm_px;
      cm_first_y[k] = y0 + cm_py;
      cm_usable[k]  = carry && cfg_strip_en[k]
                   && x0 >= 8 && x0 + 120 <= width && y0 >= 8 && y0 + 24 <= height
                   && cm_first_x[k] >= 0 && cm_first_x[k] + 112 <= width
                   && cm_first_y[k] >= 0 && cm_first_y[k] + 16 <= height;
    end
    consider();
  endfunction

  function automatic void capture_pixel(int x, int y, int pixel);
    int ex;
    int ey;
    cm_seen   = 1'b1;
    cm_last_x = x;
    cm_last_y = y;
    if (cm_mode == WAITING) begin
      ex = cm_first_x[cm_strip];
      ey = cm_first_y[cm_strip];
      if (x == ex && y == ey) begin
        if (!cm_busy[0] || !cm_busy[1]) begin
          cm_buffer          = cm_busy[0] ? 1 : 0;
          cm_busy[cm_buffer] = 1'b1;
          cm_mode            = FILLING;
          cm_pixels[0]       = byte'(pixel >> 8);
          cm_sum             = pixel >> 8;
          cm_row             = 0;
          cm_column          = 1;
        end else begin
          push_token(1'b0);
          count_no_buffer++;
          cm_strip++;
          consider();
        end
      end else if (!raster_le(x, y, ex, ey)) begin
        push_token(1'b0);
        count_passed++;
        cm_strip++;
        consider();
      end
    end else if (cm_mode == FILLING) begin
      ex = cm_first_x[cm_strip] + cm_column;
      ey = cm_first_y[cm_strip] + cm_row;
      if (x == ex && y == ey) begin
        cm_pixels[cm_row * 112 + cm_column] = byte'(pixel >> 8);
        cm_sum += pixel >> 8;
        cm_column++;
        if (cm_column == 112) begin
          cm_column = 0;
          cm_row++;
        end
        if (cm_row == 16) begin
          push_token(1'b1);
          cm_strip++;
          consider();
        end
      end else if (!raster_le(x, y, ex, ey)) begin
        cm_busy[cm_buffer] = 1'b0;
        push_token(1'b0);
        count_cut++;
        cm_strip++;
        consider();
      end
    end
  endfunction

  function automatic void capture_frame_end();
    if (cm_mode == FILLING) begin
      cm_busy[cm_buffer] = 1'b0;
    end
    while (cm_mode != IDLE && cm_strip < 4) begin
      push_token(1'b0);
      count_cut++;
      cm_strip++;
    end
    cm_mode = IDLE;
  endfunction

  // ---------------------------------------------------------------
  // correlator side: take tokens, check buffers, release later

  logic [31:0] buffer_memory [2][448];
  bit          corr_owns[2];
  int          release_wait[2];
  bit          hold_release;
  int          ready_percent;
  int          release_max;

  // ---------------------------------------------------------------
  // checks at every clock edge, on the values of the ending cycle

  always @(posedge clk) begin
    if (rst_n) begin
      dwell_event_t ev;
      int marks;

      // apply releases first: the capture sees them before a pixel of this cycle
      for (int b = 0; b < 2; b++) begin
        if (buf_release[b]) begin
          cm_busy[b] = 1'b0;
        end
      end

      // dwell outputs, one event a cycle, in the model's order
      marks = int'(frame_start) + int'(frame_end) + int'(pix_valid);
      if (frame_start && frame_end) begin
        fail("frame_end in the cycle of frame_start");
      end else if (marks > 1) begin
        fail("several dwell events in one cycle");
      end
      if (frame_end) begin
        if (expected_dwell.size() == 0) begin
          fail("unexpected frame_end");
        end else begin
          ev = expected_dwell.pop_front();
          if (ev.kind != EV_END || ev.complete != frame_complete) begin
            fail($sformatf("frame_end complete=%0d, expected kind %0d complete %0d", frame_complete, ev.kind, ev.complete));
          end
        end
        frames_checked++;
        capture_frame_end();
      end else if (frame_complete) begin
        fail("frame_complete without frame_end");
      end
      if (frame_start) begin
        if (stop_pending) begin
          stop_pending = 1'b0;
          ev = '{EV_END, 0, 0, 0, 1'b0};
          expected_dwell.push_front(ev);
        end else if (expected_dwell.size() == 0) begin
          fail("unexpected frame_start");
        end else begin
          ev = expected_dwell.pop_front();
          if (ev.kind != EV_START) begin
            fail($sformatf("frame_start, expected kind %0d", ev.kind));
          end
        end
        capture_frame_start(tb_frame_number, !tb_run_first);
        frame_num       <= 16'(tb_frame_number);
        carry_strips    <= !tb_run_first;
        tb_frame_number = tb_frame_number + 1;
        tb_run_first    = 1'b0;
      end
      if (pix_valid) begin
        if (expected_dwell.size() == 0) begin
          fail("unexpected pixel");
        end else begin
          ev = expected_dwell.pop_front();
          if (ev.kind != EV_PIXEL || ev.x != int'(pix_x) || ev.y != int'(pix_y) || ev.data != int'(pix_data)) begin
            fail($sformatf("pixel (%0d,%0d)=%0d, expected kind %0d (%0d,%0d)=%0d",
                           pix_x, pix_y, pix_data, ev.kind, ev.x, ev.y, ev.data));
          end
        end
        pixels_checked++;
        capture_pixel(int'(pix_x), int'(pix_y), int'(pix_data));
      end

      // strip buffer writes
      if (sbuf_wr_cs != 2'b00) begin
        if (sbuf_wr_cs == 2'b11) begin
          fail("both strip buffers written at once");
        end else begin
          int b;
          b = sbuf_wr_cs[1] ? 1 : 0;
          if (corr_owns[b]) begin
            fail($sformatf("write to buffer %0d while the correlator owns it", b));
          end
          if (sbuf_wr_addr >= 9'd448) begin
            fail($sformatf("write address %0d out of the strip", sbuf_wr_addr));
          end else begin
            buffer_memory[b][sbuf_wr_addr] = sbuf_wr_data;
          end
        end
      end

      // tokens
      if (tok_valid && tok_ready) begin
        token_t t;
        if (expected_tokens.size() == 0) begin
          fail("unexpected token");
        end else begin
          t = expected_tokens.pop_front();
          if (int'(tok_strip) != t.strip || tok_ok != t.ok || tok_last != (t.strip == 3)
              || int'($signed(tok_px)) != t.px || int'($signed(tok_py)) != t.py || int'(tok_frame) != (t.frame & 32'hffff)
              || (t.ok && (int'(tok_buf) != t.buffer || int'(tok_mean) != t.mean))) begin
            fail($sformatf("token strip %0d ok %0d buf %0d mean %0d P (%0d,%0d) frame %0d last %0d, expected strip %0d ok %0d buf %0d mean %0d P (%0d,%0d) frame %0d",
                           tok_strip, tok_ok, tok_buf, tok_mean, $signed(tok_px), $signed(tok_py), tok_frame, tok_last,
                           t.strip, t.ok, t.buffer, t.mean, t.px, t.py, t.frame));
          end
          if (t.ok) begin
            for (int w = 0; w < 448; w++) begin
              logic [31:0] word;
              int i;
              int j;
              i = w / 28;
              j = (w % 28) * 4;
              word = {t.pixels[i*112 + j + 3], t.pixels[i*112 + j + 2], t.pixels[i*112 + j + 1], t.pixels[i*112 + j]};
              if (buffer_memory[t.buffer][w] !== word) begin
                fail($sformatf("buffer %0d word %0d is %h, expected %h", t.buffer, w, buffer_memory[t.buffer][w], word));
                break;
              end
              words_checked++;
            end
            corr_owns[t.buffer]    = 1'b1;
            release_wait[t.buffer] = 4 + $urandom_range(release_max);
          end
        end
        tokens_checked++;
      end
    end
  end

  // correlator stand-in: random ready, releases after a random wait unless held
  always @(posedge clk) begin
    if (!rst_n) begin
      tok_ready   <= 1'b0;
      buf_release <= 2'b00;
    end else begin
      logic [1:0] release_now;
      tok_ready   <= ($urandom_range(99) < ready_percent);
      release_now = 2'b00;
      for (int b = 0; b < 2; b++) begin
        if (corr_owns[b]) begin
          if (release_wait[b] > 0) begin
            release_wait[b]--;
          end else if (!hold_release) begin
            release_now[b] = 1'b1;
            corr_owns[b]   = 1'b0;
          end
        end
      end
      buf_release <= release_now;
    end
  end

  // ---------------------------------------------------------------
  // stimulus

  int idle_percent;
  int lone_delays[2] = '{2, 25};

  // Drive one cycle at the ports, with junk on the marks when not valid.
  // Inputs change on the falling edge, so the checks never race them.
  task automatic drive(bit valid, bit line, bit frame, int data);
    @(negedge clk);
    adc_valid = valid;
    adc_line  = valid ? line : 1'($urandom);
    adc_frame = valid ? frame : 1'($urandom);
    adc_data  = 16'(data);
    if (valid) begin
      dwell_model(line, frame, data);
    end
  endtask

  task automatic idle(int cycles);
    for (int c = 0; c < cycles; c++) begin
      drive(1'b0, 1'b0, 1'b0, $urandom);
    end
  endtask

  task automatic sample(bit line, bit frame, int data);
    while ($urandom_range(99) < idle_percent) begin
      drive(1'b0, 1'b0, 1'b0, $urandom);
    end
    drive(1'b1, line, frame, data);
  endtask

  // random data with a little structure, so strip means differ
  function automatic int pixel_value(int x, int y, int s);
    int base;
    base = ((x * 37 + y * 101 + tb_frame_number * 13) & 255) << 8;
    return (base + $urandom_range(4095) + s) & 32'hffff;
  endfunction

  // send one frame: kind picks short lines, an early end or extra samples and lines;
  // with mark_sent, its first sample is already on its way
  task automatic send_frame(int kind, int early_line = -1, bit mark_sent = 1'b0);
    int width;
    int height;
    int dwell;
    int lines;
    int cut_line;
    int cut_sample;
    width    = int'(cfg_width);
    height   = int'(cfg_height);
    dwell    = int'(cfg_dwell);
    lines    = (kind == EXTRA) ? height + 1 + $urandom_range(2) : height;
    cut_line = (kind != EARLY) ? height : (early_line >= 0) ? early_line : $urandom_range(height - 1);
    for (int y = 0; y < lines; y++) begin
      int samples;
      samples = width * dwell;
      if (kind == SHORT && (y == 1 || $urandom_range(9) == 0) && y != height - 1) begin
        samples = 1 + $urandom_range(width * dwell - 2);
      end
      if (kind == EXTRA && $urandom_range(3) == 0) begin
        samples = samples + 1 + $urandom_range(3 * dwell);
      end
      if (kind == EXTRA && y == height - 1 && $urandom_range(1) == 0) begin
        samples = 1 + $urandom_range(width * dwell - 2);
      end
      if (y == cut_line) begin
        cut_sample = 2 + $urandom_range(samples - 2);
        samples    = cut_sample;
      end
      for (int s = 0; s < samples; s++) begin
        if (mark_sent && y == 0 && s == 0) begin
          continue;
        end
        sample(s == 0 && y != 0, s == 0 && y == 0, pixel_value(s / dwell, y, s));
      end
      if (y == cut_line) begin
        break;
      end
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(20));
      end
    end
  endtask

  task automatic configure(int dwell, int width, int height);
    cfg_dwell  = 7'(dwell);
    cfg_width  = 10'(width);
    cfg_height = 10'(height);
  endtask

  task automatic set_strip(int k, bit enable, int x0, int y0);
    cfg_strip_en[k]         = enable;
    cfg_strip_x[10*k +: 10] = 10'(x0);
    cfg_strip_y[10*k +: 10] = 10'(y0);
  endtask

  task automatic set_shift(int sx, int sy);
    shift_x = 12'(sx);
    shift_y = 12'(sy);
  endtask

  // wait until both models are drained
  task automatic settle();
    int guard;
    guard = 0;
    idle(40);
    while ((expected_dwell.size() != 0 || expected_tokens.size() != 0) && guard < 200000) begin
      idle(1);
      guard++;
    end
    if (expected_dwell.size() != 0 || expected_tokens.size() != 0) begin
      fail($sformatf("%0d dwell events and %0d tokens still expected", expected_dwell.size(), expected_tokens.size()));
    end
  endtask

  // end a pending incomplete frame with a mark that starts nothing
  task automatic close_frame();
    idle(3);
    accept_frames = 1'b0;
    idle(3);
    drive(1'b1, 1'b0, 1'b1, 0);
    idle(3);
    accept_frames = 1'b1;
  endtask

  // Send a frame mark and stop delay cycles after the dwell samples it:
  // stop_frames rises and accept_frames falls, as when the core stops.
  // Samples go on for 12 cycles, and the stop is held until the dwell is
  // idle. No pixel is complete before the stop at dwell 8.
  task automatic stop_after_mark(int delay);
    int guard;
    drive(1'b1, 1'b0, 1'b1, pixel_value(0, 0, 0));
    for (int c = 1; c <= delay + 12; c++) begin
      drive(1'b1, 1'b0, 1'b0, pixel_value(0, 0, c));
      if (c == delay) begin
        stop_frames   = 1'b1;
        accept_frames = 1'b0;
        dwell_stop();
      end
    end
    guard = 0;
    while (dwell_idle !== 1'b1 && guard < 1000) begin
      idle(1);
      guard++;
    end
    if (dwell_idle !== 1'b1) begin
      fail("dwell not idle 1000 cycles after the stop");
    end
    idle(40);
    stop_frames = 1'b0;
    if (expected_dwell.size() != 0) begin
      fail("stopped frame started but never ended");
      expected_dwell.delete();
    end
    stop_pending = 1'b0;
  endtask

  // start a new run: START pulse, then frames are accepted again
  task automatic restart_run();
    @(negedge clk);
    run_start = 1'b1;
    @(negedge clk);
    run_start     = 1'b0;
    accept_frames = 1'b1;
    tb_run_first  = 1'b1;
  endtask

  // Send a frame mark that no sample follows, as when the scan stops after
  // it, and stop delay cycles after the dwell samples it. The stop is held
  // until the next run starts, as the controller holds it. The mark must
  // start a frame, so that the dwell is left with an accepted mark.
  task automatic stop_after_lone_mark(int delay);
    int frames;
    int guard;
    frames = tb_frame_number;
    drive(1'b1, 1'b0, 1'b1, pixel_value(0, 0, 0));
    for (int c = 1; c <= delay; c++) begin
      idle(1);
    end
    stop_frames   = 1'b1;
    accept_frames = 1'b0;
    dwell_stop();
    guard = 0;
    while (dwell_idle !== 1'b1 && guard < 1000) begin
      idle(1);
      guard++;
    end
    if (dwell_idle !== 1'b1) begin
      fail("dwell not idle 1000 cycles after the stop");
    end
    idle(40);
    if (tb_frame_number == frames) begin
      fail("plan: the lone frame mark started no frame");
    end
    if (expected_dwell.size() != 0) begin
      fail("frame of the lone mark started but never ended");
      expected_dwell.delete();
    end
    stop_pending = 1'b0;
  endtask

  // Start a run as the controller does: run_start for one cycle, in which
  // accept_frames rises and the stop falls. With mark_first the next frame's
  // first sample is driven the cycle before, so that the dwell sees its mark
  // in the run_start cycle.
  task automatic start_run_with(bit mark_first, int data);
    @(negedge clk);
    adc_valid = mark_first;
    adc_line  = mark_first ? 1'b0 : 1'($urandom);
    adc_frame = mark_first ? 1'b1 : 1'($urandom);
    adc_data  = 16'(data);
    @(negedge clk);
    run_start     = 1'b1;
    accept_frames = 1'b1;
    stop_frames   = 1'b0;
    tb_run_first  = 1'b1;
    adc_valid     = 1'b0;
    adc_line      = 1'($urandom);
    adc_frame     = 1'($urandom);
    if (mark_first) begin
      dwell_model(1'b0, 1'b1, data);
    end
    @(negedge clk);
    run_start = 1'b0;
  endtask

  function automatic void progress(string name);
    $display("[%0t] %s: %0d pixels, %0d frames, %0d tokens, %0d words checked, %0d errors",
             $time, name, pixels_checked, frames_checked, tokens_checked, words_checked, errors);
  endfunction

  initial begin
    rst_n         = 1'b0;
    adc_valid     = 1'b0;
    adc_line      = 1'b0;
    adc_frame     = 1'b0;
    adc_data      = 16'd0;
    accept_frames = 1'b1;
    run_start     = 1'b0;
    stop_frames   = 1'b0;
    stop_pending  = 1'b0;
    frame_num     = 16'd0;
    carry_strips  = 1'b0;
    cfg_strip_en  = 4'd0;
    cfg_strip_x   = 40'd0;
    cfg_strip_y   = 40'd0;
    shift_x       = 12'd0;
    shift_y       = 12'd0;
    hold_release  = 1'b0;
    ready_percent = 70;
    release_max   = 3000;
    idle_percent  = 0;
    tb_run_first  = 1'b1;
    configure(4, 128, 48);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // dwell 4, width 128: strips at the only legal x0, shifts near the edges
    configure(4, 128, 48);
    set_strip(0, 1'b1, 8, 8);
    set_strip(1, 1'b1, 8, 24);
    set_strip(2, 1'b1, 8, 40);
    set_strip(3, 1'b1, 7, 8);
    tb_run_first = 1'b1;
    set_shift(0, 0);
    send_frame(NORMAL);
    set_shift(-128, -128);
    send_frame(NORMAL);
    set_shift(128, 127);
    send_frame(NORMAL);
    set_shift(-129, 0);
    send_frame(NORMAL);
    set_shift(0, 144);
    send_frame(NORMAL);
    set_shift(-7, 5);
    idle_percent = 20;
    send_frame(NORMAL);
    idle_percent = 0;
    set_strip(0, 1'b0, 8, 8);
    set_strip(1, 1'b0, 8, 8);
    set_strip(2, 1'b1, 8, 30);
    set_strip(3, 1'b1, 8, 8);
    set_shift(-128, -128);
    send_frame(NORMAL);
    settle();
    progress("dwell 4, width 128");

    // dwell 7, width 512, short lines, early marks and extra samples
    configure(7, 512, 40);
    set_strip(0, 1'b1, 8, 8);
    set_strip(1, 1'b1, 300, 8);
    set_strip(2, 1'b1, 120, 16);
    set_strip(3, 1'b0, 200, 8);
    tb_run_first = 1'b1;
    set_shift(0, 0);
    send_frame(NORMAL);
    set_shift(16 * 20, -16 * 3);
    send_frame(SHORT);
    set_shift(-16 * 9, 16 * 4);
    send_frame(EXTRA);
    send_frame(EARLY);
    set_shift(1024, 0);
    send_frame(NORMAL);
    set_shift(-1024, -1024);
    send_frame(EXTRA);
    close_frame();
    settle();
    progress("dwell 7, width 512");

    // dwell 64, width 128, smallest height
    configure(64, 128, 32);
    set_strip(0, 1'b1, 8, 8);
    set_strip(1, 1'b1, 8, 9);
    set_strip(2, 1'b0, 8, 8);
    set_strip(3, 1'b1, 8, 8);
    tb_run_first = 1'b1;
    set_shift(0, 0);
    send_frame(NORMAL);
    set_shift(5, -9);
    send_frame(EXTRA);
    set_shift(-100, 100);
    send_frame(NORMAL);
    settle();
    progress("dwell 64, width 128");

    // both buffers held: later strips find no buffer until release
    configure(4, 256, 96);
    set_strip(0, 1'b1, 8, 8);
    set_strip(1, 1'b1, 100, 26);
    set_strip(2, 1'b1, 40, 44);
    set_strip(3, 1'b1, 128, 62);
    tb_run_first = 1'b1;
    set_shift(0, 0);
    send_frame(NORMAL);
    hold_release = 1'b1;
    set_shift(33, -20);
    send_frame(NORMAL);
    send_frame(NORMAL);
    hold_release = 1'b0;
    release_max  = 200;
    send_frame(NORMAL);
    ready_percent = 5;
    send_frame(NORMAL);
    ready_percent = 70;
    release_max   = 3000;
    settle();
    progress("held buffers, width 256");

    // a passed strip between two captured ones, the last starting right after
    configure(4, 256, 64);
    set_strip(0, 1'b1, 8, 8);
    set_strip(1, 1'b1, 8, 9);
    set_strip(2, 1'b1, 120, 23);
    set_strip(3, 1'b1, 8, 8);
    tb_run_first = 1'b1;
    set_shift(0, 0);
    send_frame(NORMAL);
    set_shift(-16, 16);
    send_frame(NORMAL);
    send_frame(EARLY, 12);
    close_frame();
    settle();
    progress("strip right after a passed one");

    // windows on the last and first legal origin for a large offset
    configure(4, 256, 64);
    set_strip(0, 1'b1, 124, 38);
    set_strip(1, 1'b1, 125, 8);
    set_strip(2, 1'b1, 8, 39);
    set_strip(3, 1'b1, 20, 20);
    tb_run_first = 1'b1;
    set_shift(0, 0);
    send_frame(NORMAL);
    set_shift(320, 160);
    send_frame(NORMAL);
    set_strip(0, 1'b1, 20, 10);
    set_strip(1, 1'b1, 19, 30);
    set_strip(2, 1'b1, 40, 9);
    set_strip(3, 1'b1, 60, 36);
    set_shift(-320, -160);
    send_frame(EXTRA);
    close_frame();
    settle();
    progress("window bounds at large offsets");

    // frames refused while accept_frames is low, and random strips
    configure(5, 192, 64);
    tb_run_first = 1'b1;
    for (int f = 0; f < 10; f++) begin
      for (int k = 0; k < 4; k++) begin
        set_strip(k, $urandom_range(5) != 0, $urandom_range(90), $urandom_range(64));
      end
      set_shift(int'($signed(12'($urandom))) >>> $urandom_range(6), int'($signed(12'($urandom))) >>> $urandom_range(6));
      idle_percent  = $urandom_range(30);
      hold_release  = ($urandom_range(3) == 0);
      if (f == 4) begin
        accept_frames = 1'b0;
        idle(3);
        send_frame(NORMAL);
        idle(3);
        accept_frames = 1'b1;
      end
      send_frame($urandom_range(3));
    end
    hold_release = 1'b0;
    close_frame();
    settle();
    progress("random strips, width 192");

    // a stop one to three cycles after the dwell samples a mark, the second
    // being the cycle after mark_capture, then a new run whose frames must
    // start cleanly and capture their strips
    configure(8, 128, 64);
    set_strip(0, 1'b1, 8, 8);
    set_strip(1, 1'b1, 8, 27);
    set_strip(2, 1'b0, 8, 8);
    set_strip(3, 1'b0, 8, 8);
    set_shift(0, 0);
    for (int delay = 1; delay <= 3; delay++) begin
      restart_run();
      send_frame(NORMAL);
      idle(200);
      stop_after_mark(delay);
      restart_run();
      send_frame(NORMAL);
      send_frame(NORMAL);
      settle();
      progress($sformatf("stop %0d cycles after a mark", delay));
    end

    // A lone frame mark, a stop 2 or 25 cycles after it, then a new run: its
    // first mark starts a frame whether the dwell sees it in the run_start
    // cycle or a few cycles later
    configure(4, 128, 64);
    foreach (lone_delays[i]) begin
      for (int mark_first = 1; mark_first >= 0; mark_first--) begin
        start_run_with(1'b0, 0);
        idle(10);
        stop_after_lone_mark(lone_delays[i]);
        start_run_with(1'(mark_first), pixel_value(0, 0, 0));
        if (mark_first == 0) begin
          idle(5);
        end
        send_frame(NORMAL, -1, 1'(mark_first));
        send_frame(NORMAL);
        settle();
        if (mark_first != 0) begin
          progress($sformatf("stop %0d cycles after a lone mark, next mark in the run_start cycle", lone_delays[i]));
        end else begin
          progress($sformatf("stop %0d cycles after a lone mark, next mark after run_start", lone_delays[i]));
        end
      end
    end

    // every strip reason seen at least once
    $display("strips: %0d captured, %0d placement or carry, %0d passed, %0d without buffer, %0d cut",
             count_ok, count_placement, count_passed, count_no_buffer, count_cut);
    $display("frames: %0d complete, %0d incomplete", count_complete, count_incomplete);
    if (count_ok == 0 || count_placement == 0 || count_passed == 0 || count_no_buffer == 0 || count_cut == 0
        || count_complete == 0 || count_incomplete == 0) begin
      fail("a strip or frame case was never exercised");
    end
    if (pixels_checked == 0 || tokens_checked == 0) begin
      fail("nothing was checked");
    end
    if (errors == 0) begin
      $display("PASS: %0d pixels, %0d frames, %0d tokens, %0d buffer words", pixels_checked, frames_checked, tokens_checked, words_checked);
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200ms;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
