// Correlator and peak unit testbench

`timescale 1ns / 1ps

`define REF_MACRO(m) \
  favg_sram_512x32 u_ref``m ( \
    .clk      (clk), \
    .rst_n    (rst_n), \
    .p0_cs    (ref_cs[m]), \
    .p0_we    (ref_we[m]), \
    .p0_wmask (4'hF), \
    .p0_addr  (ref_addr[9*m +: 9]), \
    .p0_wdata (ref_wdata[32*(m%2) +: 32]), \
    .p0_rdata (macro_rdata[32*m +: 32]), \
    .p1_cs    (1'b0), \
    .p1_addr  (9'd0), \
    .p1_rdata () \
  );

module favg_corr_tb;

  import corr_model::*;

  parameter int ROWS = 6;

  localparam int PASSES    = (17 + ROWS - 1) / ROWS;
  localparam int LAST_ROWS = 17 - (PASSES - 1) * ROWS;
  localparam int BUDGET    = PASSES * 1792 + 400;
  localparam int REF_WORDS = (ROWS > 6) ? 2 : 1;

  localparam int NOT_CAPTURED = 0;
  localparam int SEARCHED     = 1;
  localparam int NO_REFERENCE = 2;

  localparam int GEN_RANDOM  = 0;
  localparam int GEN_COPY    = 1;
  localparam int GEN_DRIFT   = 2;
  localparam int GEN_EXTREME = 3;

  logic clk = 1'b0;
  logic rst_n;

  // Release 1.1 minimum valid strips, held at 0: the release 1.0 checks
  // stand, and the top-level bench covers the field
  logic [2:0] cfg_min_strips = 3'd0;

  // give the asynchronous resets an edge
  initial begin
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
  end

  always #5 clk = ~clk;

  logic         tok_valid;
  logic         tok_ready;
  logic [1:0]   tok_strip;
  logic         tok_ok;
  logic         tok_buf;
  logic [7:0]   tok_mean;
  logic [9:0]   tok_px;
  logic [9:0]   tok_py;
  logic [15:0]  tok_frame;
  logic         tok_last;
  logic [1:0]   buf_release;
  logic [1:0]   sbuf_rd_cs;
  logic [8:0]   sbuf_rd_addr;
  logic [31:0]  sbuf0_rdata;
  logic [31:0]  sbuf1_rdata;
  logic         ref_req;
  logic [15:0]  ref_req_frame;
  logic [1:0]   ref_req_strip;
  logic         ref_grant;
  logic         ref_absent;
  logic         rf_valid;
  logic         rf_ready;
  logic [2:0]   rf_macro;
  logic [8:0]   rf_addr;
  logic [31:0]  rf_data;
  logic [7:0]   ref_cs;
  logic [7:0]   ref_we;
  logic [71:0]  ref_addr;
  logic [63:0]  ref_wdata;
  logic [4*REF_WORDS-1:0]  ref_sel;
  logic [64*REF_WORDS-1:0] ref_rdata;
  logic [255:0] macro_rdata;
  logic         pk_sum_valid;
  logic [26:0]  pk_sum;
  logic         pk_tok_valid;
  logic [1:0]   pk_tok_strip;
  logic         pk_tok_ok;
  logic [9:0]   pk_tok_px;
  logic [9:0]   pk_tok_py;
  logic         pk_tok_last;
  logic         run_start;
  logic         shift_valid;
  logic [11:0]  shift_x;
  logic [11:0]  shift_y;
  logic [3:0]   strip_valid;
  logic [95:0]  strip_shift;
  logic [9:0]   offset_x;
  logic [9:0]   offset_y;
  logic         no_valid;

  favg_corr #(
    .CORR_ROWS (ROWS)
  ) u_corr (
    .scan_en (1'b0),
    .*
  );

  favg_peak u_peak (
    .scan_en     (1'b0),
    .shift_stale (1'b0),
    .*
  );

  `REF_MACRO(0)
  `REF_MACRO(1)
  `REF_MACRO(2)
  `REF_MACRO(3)
  `REF_MACRO(4)
  `REF_MACRO(5)
  `REF_MACRO(6)
  `REF_MACRO(7)

  favg_ref_wall #(
    .WORDS (REF_WORDS)
  ) u_ref_wall_west (
    .clk         (clk),
    .macro_rdata ({macro_rdata[223:192], macro_rdata[159:128], macro_rdata[95:64], macro_rdata[31:0]}),
    .select      (ref_sel[2*REF_WORDS-1:0]),
    .word        (ref_rdata[32*REF_WORDS-1:0])
  );

  favg_ref_wall #(
    .WORDS (REF_WORDS)
  ) u_ref_wall_east (
    .clk         (clk),
    .macro_rdata ({macro_rdata[255:224], macro_rdata[191:160], macro_rdata[127:96], macro_rdata[63:32]}),
    .select      (ref_sel[4*REF_WORDS-1:2*REF_WORDS]),
    .word        (ref_rdata[64*REF_WORDS-1:32*REF_WORDS])
  );

  favg_sram_512x32 u_strip0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .p0_cs    (sbuf_rd_cs[0]),
    .p0_we    (1'b0),
    .p0_wmask (4'h0),
    .p0_addr  (sbuf_rd_addr),
    .p0_wdata (32'd0),
    .p0_rdata (sbuf0_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 u_strip1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .p0_cs    (sbuf_rd_cs[1]),
    .p0_we    (1'b0),
    .p0_wmask (4'h0),
    .p0_addr  (sbuf_rd_addr),
    .p0_wdata (32'd0),
    .p0_rdata (sbuf1_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  // expected results of one strip token
  class strip_expect;
    int     strip;
    bit     ok;
    int     px;
    int     py;
    bit     last;
    longint sums[289];
  endclass

  // expected frame shift
  class frame_expect;
    int       shift_x;
    int       shift_y;
    bit [3:0] valid;
    int       strip_x[4];
    int       strip_y[4];
    int       px;
    int       py;
    bit       none;
  endclass

  strip_expect   strip_queue[$];
  frame_expect   frame_queue[$];
  longint        got_sums[$];

  logic [31:0]   ref_expect[8][512];
  byte unsigned  strip_data[2][16][112];

  int            errors = 0;
  int            cycle = 0;
  int            grant_cycle = 0;
  int            last_tok_cycle = -1000;
  int            last_frame_tok_cycle = 0;
  int            searches = 0;
  int            search_max = 0;
  int            search_min = 1 << 30;
  int            shift_latency_max = 0;
  int            frames_checked = 0;
  int            strips_checked = 0;
  int            search_strip = 0;
  bit            owned[2];
  int            releases = 0;
  int            next_buffer = 0;
  bit            refresh_on = 1'b0;
  int            refresh_avoid = 0;
  int            refresh_force = -1;
  int            late_refreshes = 0;
  int            refresh_writes = 0;
  int            refresh_stalls = 0;
  int            refresh_wall = 0;
  int            row_edges[ROWS];
  int            idle_edges = 0;
  int            model_shift_x = 0;
  int            model_shift_y = 0;
  int            drift_errors_max = 0;
  int            strip_valid_count[4];
  int            strip_shift_x[4];
  int            strip_shift_y[4];
  real           wave_amp[10];
  real           wave_fx[10];
  real           wave_fy[10];
  real           wave_phase[10];
  int            origin_x[4] = '{16, 40, 150, 260};
  int            origin_y[4] = '{16, 60, 110, 170};
  bit            inject_error = 1'b0;
  int            strips = 4;
  int            frames = 9;

  // backdoor access to the macros
  task automatic ref_poke(input int m, input int a, input logic [31:0] d);
    case (m)
      0: u_ref0.u_macro.mem[a] = d;
      1: u_ref1.u_macro.mem[a] = d;
      2: u_ref2.u_macro.mem[a] = d;
      3: u_ref3.u_macro.mem[a] = d;
      4: u_ref4.u_macro.mem[a] = d;
      5: u_ref5.u_macro.mem[a] = d;
      6: u_ref6.u_macro.mem[a] = d;
      default: u_ref7.u_macro.mem[a] = d;
    endcase
  endtask

  function automatic logic [31:0] ref_peek(input int m, input int a);
    case (m)
      0: return u_ref0.u_macro.mem[a];
      1: return u_ref1.u_macro.mem[a];
      2: return u_ref2.u_macro.mem[a];
      3: return u_ref3.u_macro.mem[a];
      4: return u_ref4.u_macro.mem[a];
      5: return u_ref5.u_macro.mem[a];
      6: return u_ref6.u_macro.mem[a];
      default: return u_ref7.u_macro.mem[a];
    endcase
  endfunction

  task automatic strip_poke(input int b, input int a, input logic [31:0] d);
    if (b == 0) begin
      u_strip0.u_macro.mem[a] = d;
    end else begin
      u_strip1.u_macro.mem[a] = d;
    end
  endtask

  function automatic int ref_pixel(input int k, input int l, input int c);
    logic [31:0] word;
    word = ref_expect[l % 8][k * 128 + (l / 8) * 32 + c / 4];
    return int'(word[8 * (c % 4) +: 8]);
  endfunction

  task automatic set_ref_pixel(input int k, input int l, input int c, input int v);
    int m;
    int a;
    m = l % 8;
    a = k * 128 + (l / 8) * 32 + c / 4;
    ref_expect[m][a][8 * (c % 4) +: 8] = 8'(v);
    ref_poke(m, a, ref_expect[m][a]);
  endtask

  // Loops in this file run over a flat index, because the simulator
  // would unroll short nested loops into very large code.
  task automatic load_strip_buffer(input int b);
    for (int a = 0; a < 448; a++) begin
      logic [31:0] word;
      for (int p = 0; p < 4; p++) begin
        word[8 * p +: 8] = strip_data[b][a / 28][4 * (a % 28) + p];
      end
      strip_poke(b, a, word);
    end
  endtask

  function automatic int strip_mean(input int b);
    int total;
    total = 0;
    for (int n = 0; n < 1792; n++) begin
      total += strip_data[b][n / 112][n % 112];
    end
    return int'(floor_div(total + 896, 1792));
  endfunction

  // lag sums straight from the definition
  function automatic void model_sums(input int k, input int b, input int mean, output sum_map_t c);
    for (int lag = 0; lag < 289; lag++) begin
      longint total;
      int     lx;
      int     ly;
      lx = lag % 17 - 8;
      ly = lag / 17 - 8;
      total = 0;
      for (int n = 0; n < 1792; n++) begin
        total += longint'(int'(strip_data[b][n / 112][n % 112]) - mean) * ref_pixel(k, 8 + n / 112 - ly, 8 + n % 112 - lx);
      end
      c[ly + 8][lx + 8] = total;
    end
  endfunction

  // smooth test image made of ten plane waves
  function automatic real image(input real x, input real y);
    real v;
    v = 128.0;
    for (int w = 0; w < 10; w++) begin
      v += wave_amp[w] * $cos(6.283185307 * (wave_fx[w] * x + wave_fy[w] * y) + wave_phase[w]);
    end
    return v;
  endfunction

  function automatic int quantize(input real v);
    int q;
    q = int'($floor(v + 0.5));
    if (q < 0) begin
      q = 0;
    end
    if (q > 255) begin
      q = 255;
    end
    return q;
  endfunction

  task automatic new_image();
    for (int w = 0; w < 10; w++) begin
      real period;
      real angle;
      period        = 6.0 + real'($urandom_range(0, 100)) / 10.0;
      angle         = real'($urandom_range(0, 6283)) / 1000.0;
      wave_amp[w]   = 8.0 + real'($urandom_range(0, 40)) / 10.0;
      wave_fx[w]    = $cos(angle) / period;
      wave_fy[w]    = $sin(angle) / period;
      wave_phase[w] = real'($urandom_range(0, 6283)) / 1000.0;
    end
  endtask

  // fill one strip's reference and the strip buffer
  task automatic prepare(input int gen, input int k, input int b, input int px, input int py,
                         input real dx, input real dy, input int lag_x, input int lag_y);
    case (gen)
      GEN_DRIFT: begin
        for (int n = 0; n < 4096; n++) begin
          set_ref_pixel(k, n / 128, n % 128, quantize(image(real'(origin_x[k] - 8 + n % 128), real'(origin_y[k] - 8 + n / 128))));
        end
        for (int n = 0; n < 1792; n++) begin
          strip_data[b][n / 112][n % 112] = 8'(quantize(image(real'(origin_x[k] + px + n % 112) - dx, real'(origin_y[k] + py + n / 112) - dy)));
        end
      end
      GEN_COPY: begin
        for (int n = 0; n < 4096; n++) begin
          set_ref_pixel(k, n / 128, n % 128, $urandom_range(0, 255));
        end
        for (int n = 0; n < 1792; n++) begin
          strip_data[b][n / 112][n % 112] = 8'(ref_pixel(k, 8 + n / 112 - lag_y, 8 + n % 112 - lag_x));
        end
      end
      GEN_EXTREME: begin
        for (int n = 0; n < 4096; n++) begin
          set_ref_pixel(k, n / 128, n % 128, (n % 128 < 64) ? 255 : 0);
        end
        for (int n = 0; n < 1792; n++) begin
          strip_data[b][n / 112][n % 112] = (n % 112 < 56) ? 8'd255 : 8'd0;
        end
      end
      default: begin
        for (int n = 0; n < 1792; n++) begin
          strip_data[b][n / 112][n % 112] = 8'($urandom_range(0, 255));
        end
      end
    endcase
    load_strip_buffer(b);
  endtask

  // Test sequence steps just after the clock edge, so its reads see the
  // registered outputs of the new cycle and its writes reach the next edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // send one strip token and answer its reference request
  task automatic send_strip(input int frame, input int k, input int kind, input int gen, input bit last,
                            input real dx, input real dy, input int lag_x, input int lag_y, input bit refresh);
    strip_expect e;
    int          b;
    int          mean;
    int          px;
    int          py;
    int          delay;
    sum_map_t    c;
    bit          valid;
    int          sx;
    int          sy;
    int          peak_x;
    int          peak_y;

    px = model_shift_x >>> 4;
    py = model_shift_y >>> 4;
    e = new();
    e.strip = k;
    e.px = px;
    e.py = py;
    e.last = last;
    e.ok = (kind == SEARCHED);
    b = 0;
    mean = 0;
    strip_valid_count[k] = 0;
    strip_shift_x[k] = 0;
    strip_shift_y[k] = 0;

    if (kind != NOT_CAPTURED) begin
      // prepare data only while the correlator is idle
      while (!tok_ready || owned[next_buffer]) begin
        tick();
      end
      repeat (12) tick();
      b = next_buffer;
      next_buffer = 1 - next_buffer;
      prepare(gen, k, b, px, py, dx, dy, lag_x, lag_y);
      mean = strip_mean(b);
    end
    strip_queue.push_back(e);

    tok_valid = 1'b1;
    tok_strip = 2'(k);
    tok_ok    = (kind != NOT_CAPTURED);
    tok_buf   = 1'(b);
    tok_mean  = 8'(mean);
    tok_px    = 10'(px);
    tok_py    = 10'(py);
    tok_frame = 16'(frame);
    tok_last  = last;
    while (!tok_ready) begin
      tick();
    end
    tick();
    tok_valid = 1'b0;
    if (kind != NOT_CAPTURED) begin
      owned[b] = 1'b1;
    end

    if (kind != NOT_CAPTURED) begin
      do begin
        tick();
      end while (!ref_req);
      if (ref_req_frame != 16'(frame) || ref_req_strip != 2'(k)) begin
        $display("ERROR: reference request for frame %0d strip %0d, expected %0d %0d", ref_req_frame, ref_req_strip, frame, k);
        errors++;
      end
      delay = $urandom_range(0, 40);
      repeat (delay) begin
        tick();
        if (!ref_req) begin
          $display("ERROR: reference request dropped before an answer");
          errors++;
        end
      end

      // Refresh the strip itself up to the grant, into the words read
      // first. Drift frames are left alone to keep their image.
      if (kind == SEARCHED && refresh && gen != GEN_DRIFT && $urandom_range(0, 1) == 1) begin
        int target;
        target = refresh_writes + $urandom_range(4, 12);
        refresh_force = k;
        refresh_on    = 1'b1;
        while (refresh_writes < target) begin
          tick();
        end
        // the last write may complete in the cycle of the grant
        refresh_on = 1'b0;
        while (rf_valid && !rf_ready) begin
          tick();
        end
        late_refreshes++;
      end
      if (kind == SEARCHED) begin
        refresh_force = -1;
        ref_grant     = 1'b1;
        search_strip  = k;
        refresh_avoid = k;
        refresh_on    = refresh;
      end else begin
        ref_absent = 1'b1;
      end
      tick();
      if (kind == SEARCHED) begin
        grant_cycle = cycle;
      end
      ref_grant  = 1'b0;
      ref_absent = 1'b0;
      tick();
      if (ref_req) begin
        $display("ERROR: reference request still high after the answer");
        errors++;
      end
    end

    // expected sums from the reference as the search reads it
    if (kind == SEARCHED) begin
      model_sums(k, b, mean, c);
      for (int n = 0; n < 289; n++) begin
        e.sums[n] = c[n / 17][n % 17];
      end
      strip_result(c, px, py, valid, sx, sy, peak_x, peak_y);
      strip_valid_count[k] = valid ? 1 : 0;
      strip_shift_x[k] = sx;
      strip_shift_y[k] = sy;
      if (gen == GEN_COPY && lag_x > -8 && lag_x < 8 && lag_y > -8 && lag_y < 8 && (peak_x != lag_x || peak_y != lag_y)) begin
        $display("ERROR: copied strip %0d peaks at (%0d, %0d), not at its lag (%0d, %0d)", k, peak_x, peak_y, lag_x, lag_y);
        errors++;
      end
      if (gen == GEN_DRIFT && valid) begin
        int ex;
        int ey;
        ex = sx - int'($floor(16.0 * dx + 0.5));
        ey = sy - int'($floor(16.0 * dy + 0.5));
        if (ex < 0) begin
          ex = -ex;
        end
        if (ey < 0) begin
          ey = -ey;
        end
        if (ex > drift_errors_max) begin
          drift_errors_max = ex;
        end
        if (ey > drift_errors_max) begin
          drift_errors_max = ey;
        end
        if (ex > 12 || ey > 12) begin
          $display("ERROR: strip %0d measures (%0d, %0d) for a drift of (%0.2f, %0.2f) pixels", k, sx, sy, dx, dy);
          errors++;
        end
      end
      if (gen == GEN_DRIFT && !valid) begin
        $display("ERROR: strip %0d of the drift image is invalid (peak %0d, %0d)", k, peak_x, peak_y);
        errors++;
      end
    end

    if (last) begin
      frame_expect f;
      int xs[$];
      int ys[$];
      f = new();
      f.px = px;
      f.py = py;
      for (int s = 0; s < 4; s++) begin
        f.valid[s]   = strip_valid_count[s][0];
        f.strip_x[s] = strip_valid_count[s] != 0 ? strip_shift_x[s] : 0;
        f.strip_y[s] = strip_valid_count[s] != 0 ? strip_shift_y[s] : 0;
        if (strip_valid_count[s] != 0) begin
          xs.push_back(strip_shift_x[s]);
          ys.push_back(strip_shift_y[s]);
        end
      end
      f.none = (xs.size() == 0);
      if (!f.none) begin
        model_shift_x = saturate(median(xs));
        model_shift_y = saturate(median(ys));
      end
      f.shift_x = model_shift_x;
      f.shift_y = model_shift_y;
      frame_queue.push_back(f);
    end
  endtask

  task automatic send_frame(input int frame, input int kinds[4], input int gen, input real dx, input real dy,
                            input int lags_x[4], input int lags_y[4], input bit refresh);
    $display("[%0d] frame %0d: kinds %0d %0d %0d %0d, data %0d", cycle, frame, kinds[0], kinds[1], kinds[2], kinds[3], gen);
    for (int k = 0; k < strips; k++) begin
      send_strip(frame, k, kinds[k], gen, k == 3, dx, dy, lags_x[k], lags_y[k], refresh);
    end
  endtask

  task automatic wait_idle();
    while (strip_queue.size() != 0 || frame_queue.size() != 0) begin
      tick();
    end
    repeat (20) tick();
  endtask

  task automatic pulse_run_start();
    wait_idle();
    run_start = 1'b1;
    tick();
    run_start = 1'b0;
    tick();
    model_shift_x = 0;
    model_shift_y = 0;
    if (shift_x != 12'd0 || shift_y != 12'd0) begin
      $display("ERROR: run_start left the shift at %0d, %0d", field12(shift_x), field12(shift_y));
      errors++;
    end
  endtask

  // count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check sums and tokens at the peak interface
  always @(posedge clk) begin
    if (rst_n && pk_sum_valid) begin
      if (got_sums.size() == 0 && cycle - last_tok_cycle < 64) begin
        $display("ERROR: first sum %0d cycles after a token", cycle - last_tok_cycle);
        errors++;
      end
      got_sums.push_back(longint'($signed(pk_sum)));
    end
    if (rst_n && pk_tok_valid) begin
      strip_expect e;
      if (cycle - last_tok_cycle < 64) begin
        $display("ERROR: tokens %0d cycles apart", cycle - last_tok_cycle);
        errors++;
      end
      last_tok_cycle = cycle;
      if (strip_queue.size() == 0) begin
        $display("ERROR: unexpected token");
        errors++;
      end else begin
        e = strip_queue.pop_front();
        if (pk_tok_strip != 2'(e.strip) || pk_tok_ok != e.ok || pk_tok_px != 10'(e.px) ||
            pk_tok_py != 10'(e.py) || pk_tok_last != e.last) begin
          $display("ERROR: token strip %0d ok %0d P %0d %0d last %0d, expected %0d %0d %0d %0d %0d",
                   pk_tok_strip, pk_tok_ok, $signed(pk_tok_px), $signed(pk_tok_py), pk_tok_last,
                   e.strip, e.ok, e.px, e.py, e.last);
          errors++;
        end
        if (e.ok) begin
          int bad;
          int length;
          bad = 0;
          if (got_sums.size() != 289) begin
            $display("ERROR: %0d sums for strip %0d, expected 289", got_sums.size(), e.strip);
            errors++;
          end
          for (int n = 0; n < 289 && n < got_sums.size(); n++) begin
            longint expected;
            expected = e.sums[n];
            if (inject_error && n == 144) begin
              expected = expected + 1;
            end
            if (got_sums[n] != expected) begin
              if (bad < 5) begin
                $display("ERROR: strip %0d sum lx %0d ly %0d is %0d, expected %0d", e.strip, n % 17 - 8, n / 17 - 8, got_sums[n], expected);
              end
              bad++;
            end
          end
          if (bad != 0) begin
            $display("ERROR: %0d of 289 sums differ", bad);
            errors++;
          end
          length = cycle - grant_cycle;
          searches++;
          if (length > search_max) begin
            search_max = length;
          end
          if (length < search_min) begin
            search_min = length;
          end
          if (length > BUDGET) begin
            $display("ERROR: search took %0d cycles, budget %0d", length, BUDGET);
            errors++;
          end
          strips_checked++;
          refresh_on = 1'b0;
        end else if (got_sums.size() != 0) begin
          $display("ERROR: %0d sums before an invalid token", got_sums.size());
          errors++;
        end
        if (e.last) begin
          last_frame_tok_cycle = cycle;
        end
      end
      got_sums.delete();
    end
  end

  // check each declared frame shift
  always @(posedge clk) begin
    if (rst_n && shift_valid) begin
      frame_expect f;
      int latency;
      latency = cycle - last_frame_tok_cycle;
      if (latency > shift_latency_max) begin
        shift_latency_max = latency;
      end
      if (latency > 50) begin
        $display("ERROR: frame shift %0d cycles after the last token", latency);
        errors++;
      end
      if (frame_queue.size() == 0) begin
        $display("ERROR: unexpected frame shift");
        errors++;
      end else begin
        f = frame_queue.pop_front();
        if (field12(shift_x) != f.shift_x || field12(shift_y) != f.shift_y || strip_valid != f.valid ||
            no_valid != f.none || $signed(offset_x) != f.px || $signed(offset_y) != f.py) begin
          $display("ERROR: shift %0d %0d valid %b none %0d offset %0d %0d, expected %0d %0d %b %0d %0d %0d",
                   field12(shift_x), field12(shift_y), strip_valid, no_valid, $signed(offset_x), $signed(offset_y),
                   f.shift_x, f.shift_y, f.valid, f.none, f.px, f.py);
          errors++;
        end
        for (int s = 0; s < 4; s++) begin
          if (field12(strip_shift[24 * s +: 12]) != f.strip_x[s] || field12(strip_shift[24 * s + 12 +: 12]) != f.strip_y[s]) begin
            $display("ERROR: strip %0d shift %0d %0d, expected %0d %0d", s, field12(strip_shift[24 * s +: 12]),
                     field12(strip_shift[24 * s + 12 +: 12]), f.strip_x[s], f.strip_y[s]);
            errors++;
          end
        end
        $display("[%0d] frame shift %0d %0d, strips valid %b, %0d cycles after the last token",
                 cycle, field12(shift_x), field12(shift_y), strip_valid, latency);
        frames_checked++;
      end
    end
  end

  // strip buffers belong to the correlator from the token to the release
  always @(posedge clk) begin
    for (int b = 0; b < 2 && rst_n; b++) begin
      if (sbuf_rd_cs[b] && !owned[b]) begin
        $display("ERROR: read of strip buffer %0d after its release", b);
        errors++;
      end
      if (buf_release[b]) begin
        if (!owned[b]) begin
          $display("ERROR: release of strip buffer %0d that was not in use", b);
          errors++;
        end
        owned[b] = 1'b0;
        releases++;
      end
    end
  end

  // reads stay in the searched strip
  always @(posedge clk) begin
    for (int m = 0; m < 8 && rst_n; m++) begin
      if (ref_cs[m] && !ref_we[m] && int'(ref_addr[9 * m + 7 +: 2]) != search_strip) begin
        $display("ERROR: macro %0d read in strip %0d during a search of strip %0d", m, ref_addr[9 * m + 7 +: 2], search_strip);
        errors++;
      end
    end
  end

  // each wall returns at most REF_WORDS words and takes one write a cycle
  always @(posedge clk) begin
    for (int w = 0; w < 2 && rst_n; w++) begin
      int reads;
      int writes;
      reads  = 0;
      writes = 0;
      for (int m = w; m < 8; m += 2) begin
        if (ref_cs[m] && !ref_we[m]) begin
          reads++;
        end
        if (ref_cs[m] && ref_we[m]) begin
          writes++;
        end
      end
      if (reads > REF_WORDS || writes > 1) begin
        $display("ERROR: wall %0d has %0d reads and %0d writes in one cycle", w, reads, writes);
        errors++;
      end
    end
  end

  // refresh writes into the other strips
  always @(posedge clk) begin
    if (rf_valid && rf_ready) begin
      ref_expect[rf_macro][rf_addr] = rf_data;
      refresh_writes++;
    end
    if (rf_valid && !rf_ready) begin
      refresh_stalls++;
    end
    if (!rf_valid || rf_ready) begin
      if (refresh_on && $urandom_range(0, 99) < 70) begin
        int k;
        int m;
        do begin
          k = $urandom_range(0, 3);
        end while (k == refresh_avoid && refresh_force < 0);
        if ($urandom_range(0, 99) < 3) begin
          refresh_wall = 1 - refresh_wall;
        end
        m = ($urandom_range(0, 99) < 80) ? refresh_wall + 2 * $urandom_range(0, 3) : $urandom_range(0, 7);
        rf_valid <= 1'b1;
        rf_macro <= 3'(m);
        if (refresh_force >= 0) begin
          k = refresh_force;
          rf_addr <= {2'(k), 2'($urandom_range(1, 2)), 5'($urandom_range(0, 1))};
        end else begin
          rf_addr <= {2'(k), 7'($urandom_range(0, 127))};
        end
        rf_data  <= $urandom;
      end else begin
        rf_valid <= 1'b0;
      end
    end
  end

  // rows left out of the last pass see no clock
  for (genvar r = 0; r < ROWS; r++) begin : g_watch
    always @(posedge u_corr.g_row[r].u_row.gclk) begin
      if (u_corr.pass_run && u_corr.last_pass && !u_corr.readout_run && u_corr.readout_tail == 2'd0) begin
        row_edges[r]++;
      end
      if (u_corr.state == 2'd0 && !u_corr.readout_run && u_corr.readout_tail == 2'd0) begin
        idle_edges++;
      end
    end
  end

  initial begin
    int seed;
    int none[4] = '{0, 0, 0, 0};
    int lags_x[4];
    int lags_y[4];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    inject_error = $test$plusargs("inject_error");
    $display("correlator test, CORR_ROWS %0d, %0d passes, budget %0d cycles, seed %0d", ROWS, PASSES, BUDGET, seed);

    tok_valid  = 1'b0;
    tok_strip  = 2'd0;
    tok_ok     = 1'b0;
    tok_buf    = 1'b0;
    tok_mean   = 8'd0;
    tok_px     = 10'd0;
    tok_py     = 10'd0;
    tok_frame  = 16'd0;
    tok_last   = 1'b0;
    ref_grant  = 1'b0;
    ref_absent = 1'b0;
    rf_valid   = 1'b0;
    rf_macro   = 3'd0;
    rf_addr    = 9'd0;
    rf_data    = 32'd0;
    run_start  = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      row_edges[r] = 0;
    end

    // random references in every strip
    for (int n = 0; n < 4096; n++) begin
      ref_expect[n / 512][n % 512] = $urandom;
      ref_poke(n / 512, n % 512, ref_expect[n / 512][n % 512]);
    end

    repeat (5) tick();
    rst_n = 1'b1;
    if (shift_valid || pk_tok_valid || pk_sum_valid || ref_req || buf_release != 2'd0 || ref_cs != 8'd0 || sbuf_rd_cs != 2'd0) begin
      $display("ERROR: outputs active after reset");
      errors++;
    end
    repeat (5) tick();
    pulse_run_start();

    // Frame 0 carries no strips. Frame 1 copies the reference at known
    // lags, frame 2 is random with a strip without reference. Frames 3 to 6
    // drift a smooth image by whole and fractional pixels, frame 7 makes
    // large sums, frame 8 puts peaks on the search edge.
    for (int f = 0; f < frames; f++) begin
      int  kinds[4];
      int  gen;
      real dx;
      real dy;
      bit  refresh;
      gen     = GEN_RANDOM;
      dx      = 0.0;
      dy      = 0.0;
      refresh = 1'b0;
      lags_x  = none;
      lags_y  = none;
      case (f)
        0: kinds = '{NOT_CAPTURED, NOT_CAPTURED, NOT_CAPTURED, NOT_CAPTURED};
        1: begin
          kinds  = '{SEARCHED, SEARCHED, SEARCHED, SEARCHED};
          gen    = GEN_COPY;
          lags_x = '{2, -3, 7, 0};
          lags_y = '{-1, 4, -7, 0};
        end
        2: begin
          kinds   = '{SEARCHED, NO_REFERENCE, NOT_CAPTURED, SEARCHED};
          refresh = 1'b1;
        end
        3: begin
          pulse_run_start();
          new_image();
          kinds   = '{SEARCHED, SEARCHED, SEARCHED, SEARCHED};
          gen     = GEN_DRIFT;
          dx      = 3.0;
          dy      = -2.0;
          refresh = 1'b1;
        end
        4: begin
          kinds   = '{SEARCHED, SEARCHED, SEARCHED, SEARCHED};
          gen     = GEN_DRIFT;
          dx      = 5.5;
          dy      = -1.25;
          refresh = 1'b1;
        end
        5: kinds = '{NO_REFERENCE, NO_REFERENCE, NOT_CAPTURED, NO_REFERENCE};
        6: begin
          kinds   = '{NOT_CAPTURED, SEARCHED, SEARCHED, NOT_CAPTURED};
          gen     = GEN_DRIFT;
          dx      = 4.8125;
          dy      = -1.5625;
          refresh = 1'b1;
        end
        7: begin
          kinds = '{SEARCHED, SEARCHED, NOT_CAPTURED, NOT_CAPTURED};
          gen   = GEN_EXTREME;
        end
        default: begin
          kinds   = '{SEARCHED, SEARCHED, SEARCHED, SEARCHED};
          gen     = GEN_COPY;
          refresh = 1'b1;
          for (int k = 0; k < 4; k++) begin
            lags_x[k] = $urandom_range(0, 1) ? 8 : $urandom_range(0, 16) - 8;
            lags_y[k] = $urandom_range(0, 1) ? -8 : $urandom_range(0, 16) - 8;
          end
        end
      endcase
      send_frame(f, kinds, gen, dx, dy, lags_x, lags_y, refresh);
    end

    wait_idle();
    refresh_on = 1'b0;
    repeat (50) tick();

    // every refresh word landed where it was sent
    begin
      int bad;
      bad = 0;
      for (int n = 0; n < 4096; n++) begin
        if (ref_peek(n / 512, n % 512) != ref_expect[n / 512][n % 512]) begin
          if (bad < 5) begin
            $display("ERROR: macro %0d word %0d holds %h, expected %h", n / 512, n % 512, ref_peek(n / 512, n % 512), ref_expect[n / 512][n % 512]);
          end
          bad++;
        end
      end
      if (bad != 0) begin
        errors++;
      end
      $display("refresh: %0d writes, %0d cycles held back by a full queue, %0d words wrong, %0d strips refreshed up to the grant",
               refresh_writes, refresh_stalls, bad, late_refreshes);
      if (refresh_stalls == 0) begin
        $display("ERROR: the refresh queues never filled");
        errors++;
      end
    end

    for (int r = 0; r < ROWS; r++) begin
      if ((r < LAST_ROWS) != (row_edges[r] != 0)) begin
        $display("ERROR: row %0d saw %0d clock edges in the last pass", r, row_edges[r]);
        errors++;
      end
    end
    if (idle_edges != 0) begin
      $display("ERROR: %0d row clock edges while the correlator was idle", idle_edges);
      errors++;
    end
    if (owned[0] || owned[1]) begin
      $display("ERROR: strip buffer not released");
      errors++;
    end

    $display("searches: %0d, %0d to %0d cycles from grant to token, budget %0d", searches, search_min, search_max, BUDGET);
    $display("frames: %0d, shift declared at most %0d cycles after the last token", frames_checked, shift_latency_max);
    $display("drift measured within %0d/16 pixel", drift_errors_max);
    $display("buffer releases: %0d", releases);
    if (errors == 0 && frames_checked == frames && strips_checked > 0) begin
      $display("PASS: favg_corr and favg_peak, CORR_ROWS %0d", ROWS);
    end else begin
      $display("FAIL: %0d errors, CORR_ROWS %0d", errors, ROWS);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(400_000_000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
