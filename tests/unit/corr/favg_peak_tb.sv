// Peak unit testbench

`timescale 1ns / 1ps

module favg_peak_tb;

  import corr_model::*;

  localparam int FRAMES = 400;
  localparam int LIMIT  = (1 << 26) - 1;

  logic clk = 1'b0;
  logic rst_n;

  // Release 1.1 minimum valid strips, held at 0: the release 1.0 checks
  // stand, and the top-level bench covers the field
  logic [2:0] cfg_min_strips = 3'd0;

  always #5 clk = ~clk;

  initial begin
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
  end

  logic        run_start;
  logic        pk_sum_valid;
  logic [26:0] pk_sum;
  logic        pk_tok_valid;
  logic [1:0]  pk_tok_strip;
  logic        pk_tok_ok;
  logic [9:0]  pk_tok_px;
  logic [9:0]  pk_tok_py;
  logic        pk_tok_last;
  logic        shift_valid;
  logic [11:0] shift_x;
  logic [11:0] shift_y;
  logic [3:0]  strip_valid;
  logic [95:0] strip_shift;
  logic [9:0]  offset_x;
  logic [9:0]  offset_y;
  logic        no_valid;

  favg_peak u_peak (
    .scan_en     (1'b0),
    .shift_stale (1'b0),
    .*
  );

  int       errors = 0;
  int       cycle = 0;
  int       last_tok_cycle = 0;
  int       shifts_seen = 0;
  int       latency_max = 0;
  int       gated_edges = 0;
  int       kind_count[7];
  int       valid_strips = 0;
  int       saturated = 0;
  bit       inject_error = 1'b0;
  int       frames = FRAMES;
  int       strips = 4;
  sum_map_t map;

  int       expect_x;
  int       expect_y;
  bit [3:0] expect_valid;
  int       expect_strip_x[4];
  int       expect_strip_y[4];
  int       expect_px;
  int       expect_py;
  bit       expect_none;
  bit       expect_pending = 1'b0;
  int       model_x = 0;
  int       model_y = 0;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic longint clip(input longint v);
    if (v > LIMIT) begin
      return LIMIT;
    end
    if (v < -LIMIT) begin
      return -LIMIT;
    end
    return v;
  endfunction

  function automatic longint random_sum();
    return longint'($urandom_range(0, 2 * LIMIT)) - LIMIT;
  endfunction

  // lag sum maps of several shapes
  task automatic make_map(input int kind);
    real    cx;
    real    cy;
    real    kx;
    real    ky;
    longint top;
    int     px0;
    int     py0;
    cx  = real'($urandom_range(0, 1600)) / 100.0 - 8.0;
    cy  = real'($urandom_range(0, 1600)) / 100.0 - 8.0;
    kx  = real'($urandom_range(1, 100000));
    ky  = real'($urandom_range(1, 100000));
    top = longint'($urandom_range(0, 1 << 25)) + (1 << 24);
    px0 = $urandom_range(1, 15);
    py0 = $urandom_range(1, 15);
    for (int n = 0; n < 289; n++) begin
      real    dx;
      real    dy;
      longint v;
      dx = real'(n % 17 - 8) - cx;
      dy = real'(n / 17 - 8) - cy;
      case (kind)
        0: v = random_sum();
        1: v = top - longint'(kx * dx * dx + ky * dy * dy) + $urandom_range(0, 20);
        2: v = 1000;
        3: v = (n % 17 == px0 && n / 17 == py0) || n == 288 - 17 * py0 - px0 ? top : top / 2 + $urandom_range(0, 1000);
        4: v = (n % 17 == px0 && (n / 17 == py0 || n / 17 == py0 + 1)) || (n / 17 == py0 && n % 17 == px0 + 1) ? top : top - 1 - $urandom_range(0, 100000);
        5: v = (n % 17 == 0 || n % 17 == 16 || n / 17 == 0 || n / 17 == 16) && n == 17 * py0 ? top : -top + $urandom_range(0, 1000);
        default: v = (n % 17 == px0 && n / 17 == py0) ? LIMIT : (n % 2 == 0 ? -LIMIT : LIMIT - 1 - $urandom_range(0, 3));
      endcase
      map[n / 17][n % 17] = clip(v);
    end
  endtask

  // send the sums of one strip in bursts
  task automatic send_sums();
    for (int n = 0; n < 289; n++) begin
      if ($urandom_range(0, 9) == 0) begin
        repeat ($urandom_range(1, 30)) tick();
      end
      pk_sum_valid = 1'b1;
      pk_sum       = 27'(map[n / 17][n % 17]);
      tick();
      pk_sum_valid = 1'b0;
    end
  endtask

  task automatic send_token(input int strip, input bit ok, input int px, input int py, input bit last);
    repeat ($urandom_range(1, 5)) tick();
    while (cycle - last_tok_cycle < 64) begin
      tick();
    end
    pk_tok_valid = 1'b1;
    pk_tok_strip = 2'(strip);
    pk_tok_ok    = ok;
    pk_tok_px    = 10'(px);
    pk_tok_py    = 10'(py);
    pk_tok_last  = last;
    tick();
    last_tok_cycle = cycle - 1;
    pk_tok_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge u_peak.gclk) begin
    gated_edges++;
  end

  // compare each declared frame shift with the model
  always @(posedge clk) begin
    if (rst_n && shift_valid) begin
      int latency;
      latency = cycle - last_tok_cycle;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > 50) begin
        $display("ERROR: frame shift %0d cycles after the last token", latency);
        errors++;
      end
      if (!expect_pending) begin
        $display("ERROR: unexpected frame shift");
        errors++;
      end
      if (field12(shift_x) != expect_x + (inject_error ? 1 : 0) || field12(shift_y) != expect_y || strip_valid != expect_valid ||
          no_valid != expect_none || $signed(offset_x) != expect_px || $signed(offset_y) != expect_py) begin
        $display("ERROR: shift %0d %0d valid %b none %0d offset %0d %0d, expected %0d %0d %b %0d %0d %0d",
                 field12(shift_x), field12(shift_y), strip_valid, no_valid, $signed(offset_x), $signed(offset_y),
                 expect_x, expect_y, expect_valid, expect_none, expect_px, expect_py);
        errors++;
      end
      for (int s = 0; s < 4; s++) begin
        if (field12(strip_shift[24 * s +: 12]) != expect_strip_x[s] || field12(strip_shift[24 * s + 12 +: 12]) != expect_strip_y[s]) begin
          $display("ERROR: strip %0d shift %0d %0d, expected %0d %0d", s, field12(strip_shift[24 * s +: 12]),
                   field12(strip_shift[24 * s + 12 +: 12]), expect_strip_x[s], expect_strip_y[s]);
          errors++;
        end
      end
      expect_pending = 1'b0;
      shifts_seen++;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    inject_error = $test$plusargs("inject_error");
    $display("peak test, %0d frames, seed %0d", FRAMES, seed);

    run_start    = 1'b0;
    pk_sum_valid = 1'b0;
    pk_sum       = 27'd0;
    pk_tok_valid = 1'b0;
    pk_tok_strip = 2'd0;
    pk_tok_ok    = 1'b0;
    pk_tok_px    = 10'd0;
    pk_tok_py    = 10'd0;
    pk_tok_last  = 1'b0;
    for (int k = 0; k < 7; k++) begin
      kind_count[k] = 0;
    end

    repeat (5) tick();
    rst_n = 1'b1;
    repeat (5) tick();
    if (shift_valid || shift_x != 12'd0 || shift_y != 12'd0) begin
      $display("ERROR: outputs active after reset");
      errors++;
    end

    for (int f = 0; f < frames; f++) begin
      int px;
      int py;
      int xs[$];
      int ys[$];

      // wait for the previous frame's shift before its expected values change
      xs.delete();
      ys.delete();
      while (expect_pending) begin
        tick();
      end

      // clear the shift now and then, as at START
      if ($urandom_range(0, 19) == 0) begin
        repeat (60) tick();
        run_start = 1'b1;
        tick();
        run_start = 1'b0;
        model_x = 0;
        model_y = 0;
        tick();
        if (shift_x != 12'd0 || shift_y != 12'd0) begin
          $display("ERROR: run_start left the shift at %0d %0d", field12(shift_x), field12(shift_y));
          errors++;
        end
      end

      // predicted offset, at times at the limit of the tracking range
      px = ($urandom_range(0, 3) == 0) ? (($urandom_range(0, 1) == 1) ? 64 : -64) : model_x >>> 4;
      py = ($urandom_range(0, 3) == 0) ? (($urandom_range(0, 1) == 1) ? 64 : -64) : model_y >>> 4;

      for (int k = 0; k < strips; k++) begin
        bit ok;
        bit valid;
        int sx;
        int sy;
        int peak_x;
        int peak_y;
        int kind;
        ok = ($urandom_range(0, 9) != 0);
        valid = 1'b0;
        sx = 0;
        sy = 0;
        if (ok) begin
          kind = $urandom_range(0, 6);
          kind_count[kind]++;
          make_map(kind);
          strip_result(map, px, py, valid, sx, sy, peak_x, peak_y);
          repeat ($urandom_range(0, 3)) tick();
          while (cycle - last_tok_cycle < 64) begin
            tick();
          end
          send_sums();
        end
        expect_valid[k]   = valid;
        expect_strip_x[k] = valid ? sx : 0;
        expect_strip_y[k] = valid ? sy : 0;
        if (valid) begin
          xs.push_back(sx);
          ys.push_back(sy);
          valid_strips++;
        end
        if (k == 3) begin
          if (expect_pending) begin
            $display("ERROR: frame shift of the previous frame missing");
            errors++;
          end
          expect_none = (xs.size() == 0);
          if (!expect_none) begin
            if (median(xs) != saturate(median(xs)) || median(ys) != saturate(median(ys))) begin
              saturated++;
            end
            model_x = saturate(median(xs));
            model_y = saturate(median(ys));
          end
          expect_x = model_x;
          expect_y = model_y;
          expect_px = px;
          expect_py = py;
          expect_pending = 1'b1;
        end
        send_token(k, ok, px, py, k == 3);
      end
    end

    repeat (100) tick();
    if (expect_pending) begin
      $display("ERROR: last frame shift missing");
      errors++;
    end
    $display("maps by kind: %0d %0d %0d %0d %0d %0d %0d, %0d valid strips, %0d saturated frames",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5], kind_count[6],
             valid_strips, saturated);
    $display("frames: %0d, shift declared at most %0d cycles after the last token", shifts_seen, latency_max);
    $display("peak clock ran %0d of %0d cycles", gated_edges, cycle);
    if (errors == 0 && shifts_seen == frames) begin
      $display("PASS: favg_peak");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
