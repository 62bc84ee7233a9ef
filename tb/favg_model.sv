// Sarlat-FAVG reference model

`timescale 1ns/1ps

package favg_model_pkg;

  localparam int MaxDim     = 512;
  localparam int MaxPixels  = MaxDim * MaxDim;
  localparam int StripRows  = 16;
  localparam int StripCols  = 112;
  localparam int RefRows    = 32;
  localparam int RefCols    = 128;
  localparam int Lags       = 17;
  localparam int MaxFrames  = 65535;

  // Search length bounds over CORR_ROWS 3 to 7, in clk cycles
  localparam longint SearchMin = 3 * 1792;
  localparam longint SearchMax = 6 * 1792 + 400;
  localparam longint TimeMargin = 64;
  localparam longint Never = 64'sh3fff_ffff_ffff_ffff;

  // Skip reasons in LAST_FRAME
  localparam int ReasonNone       = 0;
  localparam int ReasonIncomplete = 1;
  localparam int ReasonLost       = 2;
  localparam int ReasonAxiError   = 3;
  localparam int ReasonBusy       = 4;
  localparam int ReasonStopping   = 5;
  localparam int ReasonFull       = 6;
  localparam int ReasonFewStrips  = 7;

  // Strip states, for messages
  localparam int StripValid      = 0;
  localparam int StripNoStrips   = 1;
  localparam int StripDisabled   = 2;
  localparam int StripOutside    = 3;
  localparam int StripPassed     = 4;
  localparam int StripNoBuffer   = 5;
  localparam int StripUnfinished = 6;
  localparam int StripNoRef      = 7;
  localparam int StripEdgePeak   = 8;

  function automatic longint floor_div(longint num, longint den);
    longint quo;
    quo = num / den;
    if ((num % den) != 0 && ((num < 0) != (den < 0)))
      quo = quo - 1;
    return quo;
  endfunction

  function automatic int clamp_int(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int dwell_pixel(int sum, int dwell);
    return int'(floor_div(2 * longint'(sum) + dwell, 2 * dwell));
  endfunction

  function automatic int strip_mean(int sum);
    return int'(floor_div(sum + 896, 1792));
  endfunction

  // Sub-pixel offset of one axis, in 1/16 pixel
  function automatic int peak_fit(longint c_minus, longint c_zero, longint c_plus);
    longint a;
    longint b;
    longint f;
    a = c_plus - c_minus;
    b = 2 * c_zero - c_minus - c_plus;
    if (b == 0)
      return 0;
    f = floor_div(16 * a + b, 2 * b);
    if (f < -8)
      f = -8;
    if (f > 8)
      f = 8;
    return int'(f);
  endfunction

  function automatic int merge_median(int values[$]);
    int sorted[$];
    sorted = values;
    sorted.sort();
    case (sorted.size())
      1: return sorted[0];
      2: return int'(floor_div(sorted[0] + sorted[1], 2));
      3: return sorted[1];
      default: return int'(floor_div(sorted[1] + sorted[2], 2));
    endcase
  endfunction

  function automatic int saturate_shift(int shift);
    return clamp_int(shift, -1024, 1024);
  endfunction

  // Sign-extend a field of the given width
  function automatic int sext(int value, int width);
    int shifted;
    shifted = value << (32 - width);
    return shifted >>> (32 - width);
  endfunction

  class favg_config;
    int          dwell;
    int          width;
    int          height;
    bit [31:0]   raw_base;
    bit [31:0]   acc_base;
    bit [3:0]    strip_en;
    int          min_strips;
    int          x0[4];
    int          y0[4];

    function new();
      dwell = 4;
      width = 512;
      height = 512;
      raw_base = 0;
      acc_base = 0;
      strip_en = 4'hf;
      min_strips = 0;
      for (int k = 0; k < 4; k++) begin
        x0[k] = 0;
        y0[k] = 0;
      end
    endfunction

    function favg_config copy();
      favg_config c;
      c = new();
      c.dwell = dwell;
      c.width = width;
      c.height = height;
      c.raw_base = raw_base;
      c.acc_base = acc_base;
      c.strip_en = strip_en;
      c.min_strips = min_strips;
      for (int k = 0; k < 4; k++) begin
        c.x0[k] = x0[k];
        c.y0[k] = y0[k];
      end
      return c;
    endfunction

    function bit takes_part(int k);
      return strip_en[k] && x0[k] >= 8 && x0[k] + 120 <= width
             && y0[k] >= 8 && y0[k] + 24 <= height;
    endfunction
  endclass

  // One declared frame shift
  class favg_decl;
    int       frame;
    int       px;
    int       py;
    bit [3:0] strip_valid;
    int       strip_sx[4];
    int       strip_sy[4];
    int       state[4];
    int       lag_x[4];
    int       lag_y[4];
    int       fit_x[4];
    int       fit_y[4];
    int       sx;
    int       sy;
    bit       no_valid;

    function new();
      frame = 0;
      px = 0;
      py = 0;
      strip_valid = 0;
      sx = 0;
      sy = 0;
      no_valid = 0;
      for (int k = 0; k < 4; k++) begin
        strip_sx[k] = 0;
        strip_sy[k] = 0;
        state[k] = StripNoStrips;
        lag_x[k] = 0;
        lag_y[k] = 0;
        fit_x[k] = 0;
        fit_y[k] = 0;
      end
    endfunction

    function string describe();
      string s;
      s = $sformatf("frame %0d P=(%0d,%0d) S=(%0d,%0d)", frame, px, py, sx, sy);
      for (int k = 0; k < 4; k++)
        s = {s, $sformatf(" s%0d:%0d(%0d,%0d)", k, state[k], strip_sx[k], strip_sy[k])};
      return s;
    endfunction
  endclass

  // The LAST_FRAME and FRAME_COUNT values of one finished frame
  class favg_last;
    int       frame;
    bit [3:0] strip_valid;
    int       reason;
    bit       registered;
    int       count;
    // A busy frame is skipped at its mark, while earlier registrations may
    // still run, so its FRAME_COUNT lies between count_min and count
    int       count_min;
    bit       busy;
    longint   mark;
    bit       done;

    function new();
      frame = 0;
      strip_valid = 0;
      reason = 0;
      registered = 0;
      count = 0;
      count_min = -1;
      busy = 0;
      mark = 0;
      done = 0;
    endfunction

    function bit [31:0] last_frame_word();
      bit [31:0] w;
      w = 0;
      w[15:0] = frame[15:0];
      w[19:16] = strip_valid;
      w[22:20] = reason[2:0];
      w[23] = registered;
      return w;
    endfunction
  endclass

  // Accumulator image expected at the end of one registration
  class favg_reg;
    int            frame;
    int            buffer;
    bit            first;
    int            count;
    int            sx;
    int            sy;
    int unsigned   image[];
  endclass

  // What the testbench knows about a frame it has sent
  class favg_frame_info;
    bit     complete;
    bit     lost;
    bit     raw_error;
    bit     stopping;
    longint end_time;
    longint ref_block_until;

    function new();
      complete = 1;
      lost = 0;
      raw_error = 0;
      stopping = 0;
      end_time = 0;
      ref_block_until = 0;
    endfunction
  endclass

  class favg_result;
    int       frame;
    int       buffer;
    favg_decl decl;
    favg_last last;
    favg_reg  registration;
    bit       decl_after_end;
    bit       ambiguous;
    string    note;
  endclass

  class favg_model;
    favg_config    cfg;

    // Run state
    int            frame_num;
    int            captured;
    int            shift_x;
    int            shift_y;
    int            decl_sx[$];
    int            decl_sy[$];
    int            count;
    bit            first_done;
    bit            ref_loaded;
    bit            strips_loaded[4];

    // Frame being received
    int            cur_frame;
    int            cur_buffer;
    int            cur_px;
    int            cur_py;

    // Images
    int unsigned   raw[2][MaxPixels];
    bit            raw_ok[2][MaxPixels];
    longint        pixel_time[MaxPixels];
    int unsigned   acc[MaxPixels];
    byte unsigned  refs[4][RefRows * RefCols];

    // Correlator timing, as bounds in clk cycles
    longint        corr_end_min;
    longint        corr_end_max;
    longint        buf_free_min[2];
    longint        buf_free_max[2];

    // Scratch for one search
    int            q_pix[StripRows * StripCols];
    longint        lag_sum[Lags][Lags];

    // Loop bounds kept in variables so that simulators do not unroll the loops
    int            rows;
    int            cols;
    int            lag_max;
    int            strip_count;

    function new();
      cfg = new();
      rows = StripRows;
      cols = StripCols;
      lag_max = 8;
      strip_count = 4;
      frame_num = 0;
      captured = 0;
      cur_frame = -1;
      cur_buffer = 0;
      count = 0;
      first_done = 0;
      ref_loaded = 0;
      shift_x = 0;
      shift_y = 0;
      corr_end_min = 0;
      corr_end_max = 0;
      for (int b = 0; b < 2; b++) begin
        buf_free_min[b] = 0;
        buf_free_max[b] = 0;
      end
      for (int k = 0; k < 4; k++)
        strips_loaded[k] = 0;
    endfunction

    function void start_run(favg_config run_cfg);
      cfg = run_cfg.copy();
      frame_num = 0;
      captured = 0;
      cur_frame = -1;
      shift_x = 0;
      shift_y = 0;
      decl_sx.delete();
      decl_sy.delete();
      count = 0;
      first_done = 0;
      ref_loaded = 0;
      for (int k = 0; k < 4; k++)
        strips_loaded[k] = 0;
    endfunction

    // Called at the mark of a captured frame; decls is the number of frame
    // shifts declared before it
    function void begin_frame(int decls, longint now);
      int sx;
      int sy;
      cur_frame = frame_num;
      cur_buffer = frame_num % 2;
      frame_num++;
      sx = (decls == 0) ? 0 : decl_sx[decls - 1];
      sy = (decls == 0) ? 0 : decl_sy[decls - 1];
      cur_px = int'(floor_div(sx, 16));
      cur_py = int'(floor_div(sy, 16));

      // Every earlier captured frame has declared, so every search has ended
      if (decls >= captured) begin
        corr_end_min = now;
        corr_end_max = now;
        for (int b = 0; b < 2; b++) begin
          buf_free_min[b] = now;
          buf_free_max[b] = now;
        end
      end

      for (int y = 0; y < cfg.height; y++)
        for (int x = 0; x < cfg.width; x++) begin
          raw_ok[cur_buffer][y * MaxDim + x] = 0;
          pixel_time[y * MaxDim + x] = Never;
        end
      captured++;
    endfunction

    // A frame whose raw buffer still holds an unfinished earlier frame: it
    // takes a number, declares nothing and is skipped at its mark. Earlier
    // registrations may finish before or after that skip.
    function favg_result busy_frame(int finished, longint now);
      favg_result res;
      favg_last   last;
      res = new();
      last = new();
      res.frame = frame_num;
      res.buffer = frame_num % 2;
      res.decl = null;
      res.registration = null;
      res.ambiguous = 0;
      res.note = "";
      res.last = last;
      last.frame = frame_num;
      last.reason = ReasonBusy;
      last.busy = 1;
      last.mark = now;
      last.count = count;
      last.count_min = finished;
      frame_num++;
      return res;
    endfunction

    // A registration that the APB reset stopped before its last line: it is
    // skipped as stopping and not counted
    function favg_last cut_registration(favg_last registered);
      favg_last last;
      last = new();
      last.frame = registered.frame;
      last.strip_valid = registered.strip_valid;
      last.reason = ReasonStopping;
      last.registered = 0;
      count--;
      last.count = count;
      return last;
    endfunction

    function void set_pixel(int x, int y, int value, longint when);
      raw[cur_buffer][y * MaxDim + x] = value;
      raw_ok[cur_buffer][y * MaxDim + x] = 1;
      pixel_time[y * MaxDim + x] = when;
    endfunction

    function int pixel(int b, int x, int y);
      return int'(raw[b][y * MaxDim + x]);
    endfunction

    function bit window_received(int x, int y);
      for (int i = 0; i < rows; i++)
        for (int j = 0; j < cols; j++)
          if (!raw_ok[cur_buffer][(y + i) * MaxDim + x + j])
            return 0;
      return 1;
    endfunction

    // Lag sums of strip k captured at (x, y) against its reference
    function void search(int k, int x, int y);
      int sum;
      int mean;
      sum = 0;
      for (int i = 0; i < rows; i++)
        for (int j = 0; j < cols; j++) begin
          q_pix[i * StripCols + j] = pixel(cur_buffer, x + j, y + i) >> 8;
          sum += q_pix[i * StripCols + j];
        end
      mean = strip_mean(sum);
      for (int n = 0; n < rows * cols; n++)
        q_pix[n] = q_pix[n] - mean;
      for (int ly = -lag_max; ly <= lag_max; ly++)
        for (int lx = -lag_max; lx <= lag_max; lx++) begin
          longint total;
          total = 0;
          for (int i = 0; i < rows; i++) begin
            int row;
            row = (8 + i - ly) * RefCols + 8 - lx;
            for (int j = 0; j < cols; j++)
              total += q_pix[i * StripCols + j] * int'(refs[k][row + j]);
          end
          lag_sum[ly + 8][lx + 8] = total;
        end
    endfunction

    // Count strip buffers certainly and possibly held at time t
    function void buffers_held(longint t, output int certain, output int possible);
      certain = 0;
      possible = 0;
      for (int b = 0; b < 2; b++) begin
        if (t < buf_free_min[b] - TimeMargin)
          certain++;
        if (t < buf_free_max[b] + TimeMargin)
          possible++;
      end
    endfunction

    function favg_result process_frame(favg_frame_info info);
      favg_result res;
      res = declare_frame(info);
      decide_frame(info, res);
      return res;
    endfunction

    // Capture, search and merge of the strips received so far
    function favg_result declare_frame(favg_frame_info info);
      favg_result res;
      favg_decl   d;
      int         done_raster;
      bit         frame_ended;
      bit         pending_at_end;
      int         xs[$];
      int         ys[$];

      res = new();
      d = new();
      res.decl = d;
      res.frame = cur_frame;
      res.buffer = cur_buffer;
      res.ambiguous = 0;
      res.note = "";
      d.frame = cur_frame;
      d.px = cur_px;
      d.py = cur_py;
      done_raster = -1;
      frame_ended = 0;
      pending_at_end = 0;

      // Capture, one strip at a time in index order
      for (int k = 0; k < strip_count; k++) begin
        int x;
        int y;
        int first;
        int last_px;
        x = cfg.x0[k] + cur_px;
        y = cfg.y0[k] + cur_py;
        d.state[k] = StripValid;
        if (cur_frame == 0)
          d.state[k] = StripNoStrips;
        else if (!cfg.takes_part(k))
          d.state[k] = StripDisabled;
        else if (x < 0 || x + StripCols > cfg.width || y < 0 || y + StripRows > cfg.height)
          d.state[k] = StripOutside;
        if (d.state[k] != StripValid)
          continue;
        first = y * cfg.width + x;
        last_px = (y + StripRows - 1) * cfg.width + x + StripCols - 1;
        if (frame_ended || first <= done_raster) begin
          d.state[k] = frame_ended ? StripUnfinished : StripPassed;
          continue;
        end
        if (!raw_ok[cur_buffer][y * MaxDim + x]) begin
          // First pixel never arrived
          d.state[k] = StripUnfinished;
          frame_ended = 1;
          pending_at_end = 1;
          continue;
        end
        begin
          longint t_first;
          longint t_last;
          int certain;
          int possible;
          int slot;
          t_first = pixel_time[y * MaxDim + x];
          buffers_held(t_first, certain, possible);
          if (certain >= 2) begin
            d.state[k] = StripNoBuffer;
            done_raster = first;
            continue;
          end
          if (possible >= 2) begin
            res.ambiguous = 1;
            res.note = {res.note, $sformatf(" strip %0d buffer at %0d", k, t_first)};
          end
          if (!window_received(x, y)) begin
            d.state[k] = StripUnfinished;
            frame_ended = 1;
            pending_at_end = 1;
            continue;
          end
          t_last = pixel_time[(y + StripRows - 1) * MaxDim + x + StripCols - 1];
          slot = (buf_free_max[0] <= buf_free_max[1]) ? 0 : 1;
          done_raster = last_px;
          begin
            longint start_min;
            longint start_max;
            start_min = t_last;
            if (corr_end_min > start_min)
              start_min = corr_end_min;
            if (info.ref_block_until > start_min)
              start_min = info.ref_block_until;
            start_max = t_last;
            if (corr_end_max > start_max)
              start_max = corr_end_max;
            if (info.ref_block_until > start_max)
              start_max = info.ref_block_until + 200000;
            if (ref_loaded && strips_loaded[k]) begin
              corr_end_min = start_min + SearchMin;
              corr_end_max = start_max + SearchMax;
            end else begin
              corr_end_min = start_min;
              corr_end_max = start_max + 400;
            end
            buf_free_min[slot] = corr_end_min;
            buf_free_max[slot] = corr_end_max;
          end
          if (!(ref_loaded && strips_loaded[k])) begin
            d.state[k] = StripNoRef;
            continue;
          end
          search(k, x, y);
          begin
            longint best;
            int bx;
            int by;
            best = lag_sum[0][0];
            bx = -8;
            by = -8;
            for (int ly = -lag_max; ly <= lag_max; ly++)
              for (int lx = -lag_max; lx <= lag_max; lx++)
                if (lag_sum[ly + 8][lx + 8] > best) begin
                  best = lag_sum[ly + 8][lx + 8];
                  bx = lx;
                  by = ly;
                end
            d.lag_x[k] = bx;
            d.lag_y[k] = by;
            if (bx == -8 || bx == 8 || by == -8 || by == 8) begin
              d.state[k] = StripEdgePeak;
              continue;
            end
            d.fit_x[k] = peak_fit(lag_sum[by + 8][bx + 7], best, lag_sum[by + 8][bx + 9]);
            d.fit_y[k] = peak_fit(lag_sum[by + 7][bx + 8], best, lag_sum[by + 9][bx + 8]);
            d.strip_sx[k] = 16 * (cur_px + bx) + d.fit_x[k];
            d.strip_sy[k] = 16 * (cur_py + by) + d.fit_y[k];
            d.strip_valid[k] = 1;
            xs.push_back(d.strip_sx[k]);
            ys.push_back(d.strip_sy[k]);
          end
        end
      end

      // A frame with a strip still open at its end declares only after it
      res.decl_after_end = pending_at_end;

      // Merge. A frame with fewer valid strips than MIN_STRIPS keeps the
      // previous frame shift, as a frame without a valid strip does.
      if (xs.size() == 0) begin
        d.no_valid = 1;
        d.sx = shift_x;
        d.sy = shift_y;
      end else if (xs.size() < cfg.min_strips) begin
        d.no_valid = 0;
        d.sx = shift_x;
        d.sy = shift_y;
      end else begin
        d.no_valid = 0;
        d.sx = saturate_shift(merge_median(xs));
        d.sy = saturate_shift(merge_median(ys));
      end
      shift_x = d.sx;
      shift_y = d.sy;
      decl_sx.push_back(d.sx);
      decl_sy.push_back(d.sy);
      return res;
    endfunction

    // Registration or skip, once the frame has ended
    function void decide_frame(favg_frame_info info, favg_result res);
      favg_last last;
      favg_decl d;
      d = res.decl;
      last = new();
      res.last = last;
      last.frame = res.frame;
      last.strip_valid = d.strip_valid;
      if (!info.complete)
        last.reason = ReasonIncomplete;
      else if (info.lost)
        last.reason = ReasonLost;
      else if (info.raw_error)
        last.reason = ReasonAxiError;
      else if (info.stopping)
        last.reason = ReasonStopping;
      else if (count >= MaxFrames)
        last.reason = ReasonFull;
      else if (ref_loaded && $countones(d.strip_valid) < cfg.min_strips)
        last.reason = ReasonFewStrips;
      else
        last.reason = ReasonNone;
      last.registered = (last.reason == ReasonNone);
      if (last.registered) begin
        res.registration = register_frame(res.frame, res.buffer, first_done ? d.sx : 0, first_done ? d.sy : 0);
        last.count = count;
      end else begin
        res.registration = null;
        last.count = count;
      end
    endfunction

    function int source(int b, int x, int y);
      return pixel(b, clamp_int(x, 0, cfg.width - 1), clamp_int(y, 0, cfg.height - 1));
    endfunction

    function favg_reg register_frame(int frame, int b, int sx, int sy);
      favg_reg r;
      int ix;
      int iy;
      int fx;
      int fy;
      r = new();
      r.frame = frame;
      r.buffer = b;
      r.first = !first_done;
      r.sx = sx;
      r.sy = sy;
      ix = int'(floor_div(sx, 16));
      iy = int'(floor_div(sy, 16));
      fx = sx - 16 * ix;
      fy = sy - 16 * iy;
      for (int y = 0; y < cfg.height; y++)
        for (int x = 0; x < cfg.width; x++) begin
          int g;
          int u;
          int w;
          u = x + ix;
          w = y + iy;
          g = ((16 - fx) * (16 - fy) * source(b, u, w) + fx * (16 - fy) * source(b, u + 1, w)
               + (16 - fx) * fy * source(b, u, w + 1) + fx * fy * source(b, u + 1, w + 1) + 128) >> 8;
          if (first_done)
            acc[y * MaxDim + x] = acc[y * MaxDim + x] + g;
          else
            acc[y * MaxDim + x] = g;
        end
      first_done = 1;
      count++;
      r.count = count;

      // Refresh the references from the running average
      for (int k = 0; k < strip_count; k++) begin
        if (!cfg.takes_part(k))
          continue;
        for (int l = 0; l < RefRows; l++)
          for (int c = 0; c < RefCols; c++) begin
            longint unsigned a;
            longint unsigned v;
            a = acc[(cfg.y0[k] - 8 + l) * MaxDim + cfg.x0[k] - 8 + c];
            v = a / (256 * longint'(count));
            refs[k][l * RefCols + c] = (v > 255) ? 8'd255 : 8'(v);
          end
        strips_loaded[k] = 1;
      end
      ref_loaded = 1;

      r.image = new[MaxPixels];
      for (int n = 0; n < MaxPixels; n++)
        r.image[n] = acc[n];
      return r;
    endfunction
  endclass

endpackage
