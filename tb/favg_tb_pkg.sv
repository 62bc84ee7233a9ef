// Sarlat-FAVG testbench scoreboard and stimulus

`timescale 1ns/1ps

package favg_tb_pkg;
  import favg_model_pkg::*;

  // Register offsets
  localparam bit [11:0] RegId          = 12'h000;
  localparam bit [11:0] RegDwell       = 12'h004;
  localparam bit [11:0] RegFrameSize   = 12'h008;
  localparam bit [11:0] RegRawBase     = 12'h00c;
  localparam bit [11:0] RegAccBase     = 12'h010;
  localparam bit [11:0] RegStripEnable = 12'h014;
  localparam bit [11:0] RegStripOrigin = 12'h020;
  localparam bit [11:0] RegIrqStatus   = 12'h040;
  localparam bit [11:0] RegIrqEnable   = 12'h044;
  localparam bit [11:0] RegCmd         = 12'h100;
  localparam bit [11:0] RegStatus      = 12'h104;
  localparam bit [11:0] RegShift       = 12'h108;
  localparam bit [11:0] RegFrameCount  = 12'h10c;
  localparam bit [11:0] RegLastFrame   = 12'h110;
  localparam bit [11:0] RegOffset      = 12'h114;
  localparam bit [11:0] RegStripShift  = 12'h120;

  localparam bit [31:0] IdValue = 32'h4641_5647;

  localparam int IrqShiftDone   = 0;
  localparam int IrqRegDone     = 1;
  localparam int IrqSkipped     = 2;
  localparam int IrqAxiError    = 3;
  localparam int IrqOverflow    = 4;
  localparam int IrqNoValid     = 5;

  localparam int StatusRunning    = 0;
  localparam int StatusCmdBusy    = 1;
  localparam int StatusRegistering = 2;
  localparam int StatusRefLoaded  = 3;

  // clk cycles since time 0, counted at the falling edge
  longint tb_cycle = 0;

  // Mark to the read of a busy frame's FRAME_SKIPPED, monitor delay included
  localparam longint BusyLatency = 1000;

  localparam bit [63:0] RawPoison = 64'hdead_dead_dead_dead;
  localparam bit [63:0] AccPoison = 64'hbad0_acc0_bad0_acc0;

  localparam int SceneTexture  = 0;
  localparam int SceneFlat     = 1;
  localparam int SceneGradient = 2;
  localparam int SceneFaint    = 3;

  // xorshift32, so that both simulators draw the same numbers
  class favg_rng;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e37_79b9 ^ seed;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Value noise on integer lattices, evaluated at 1/256 pixel positions
  function automatic int lattice_value(int seed, int octave, int ix, int iy);
    bit [31:0] h;
    h = ix * 32'h9e37_79b1;
    h ^= iy * 32'h85eb_ca77;
    h ^= seed * 32'hc2b2_ae3d;
    h ^= octave * 32'h27d4_eb2f;
    h ^= h >> 15;
    h *= 32'h2c1b_3c6d;
    h ^= h >> 12;
    h *= 32'h297a_2d39;
    h ^= h >> 15;
    return int'(h[15:0]);
  endfunction

  function automatic int octave_value(int seed, int octave, int spacing, int xq, int yq);
    int pitch;
    int ix;
    int iy;
    longint wx;
    longint wy;
    longint top;
    longint bottom;
    pitch = spacing * 256;
    ix = int'(floor_div(xq, pitch));
    iy = int'(floor_div(yq, pitch));
    wx = (longint'(xq - ix * pitch) * 256) / pitch;
    wy = (longint'(yq - iy * pitch) * 256) / pitch;
    top = lattice_value(seed, octave, ix, iy) * (256 - wx) + lattice_value(seed, octave, ix + 1, iy) * wx;
    bottom = lattice_value(seed, octave, ix, iy + 1) * (256 - wx) + lattice_value(seed, octave, ix + 1, iy + 1) * wx;
    return int'((top * (256 - wy) + bottom * wy) >> 16);
  endfunction

  function automatic int texture_value(int seed, int xq, int yq);
    int a;
    int b;
    int c;
    int v;
    a = octave_value(seed, 0, 7, xq, yq);
    b = octave_value(seed, 1, 3, xq, yq);
    c = octave_value(seed, 2, 2, xq, yq);
    v = (3 * a + 3 * b + 2 * c) / 8;
    v = 32768 + ((v - 32768) * 45) / 16;
    return clamp_int(v, 0, 65535);
  endfunction

  // One frame of stimulus
  class favg_frame_plan;
    // Scene
    int     seed;
    int     kind;
    int     dx;
    int     dy;
    int     flat_value;
    int     noise;
    int     slope;
    int     blank_lines;
    // Stream
    int     width;
    int     height;
    int     dwell;
    int     line_idle;
    int     gap_percent;
    int     extra_samples;
    int     extra_lines;
    int     cut_line;
    int     cut_pixels;
    int     cut_samples;
    bit     cut_by_line;
    bit     running;
    int     mark_gap;
    // Known outcome inputs
    bit     lost;
    bit     raw_error;
    bit     stopping;
    bit     busy;
    int     decls_at_mark;
    longint ref_block_until;

    function new();
      seed = 1;
      kind = SceneTexture;
      dx = 0;
      dy = 0;
      flat_value = 16'h8080;
      noise = 384;
      slope = 0;
      blank_lines = 0;
      width = 128;
      height = 32;
      dwell = 4;
      line_idle = 0;
      gap_percent = 0;
      extra_samples = 0;
      extra_lines = 0;
      cut_line = -1;
      cut_pixels = 0;
      cut_samples = 0;
      cut_by_line = 0;
      running = 1;
      mark_gap = -1;
      lost = 0;
      raw_error = 0;
      stopping = 0;
      busy = 0;
      decls_at_mark = -1;
      ref_block_until = 0;
    endfunction

    function bit complete();
      return cut_line < 0;
    endfunction

    // Noise-free pixel value at (x, y)
    function int target(int x, int y);
      int v;
      if (y < blank_lines)
        return flat_value;
      case (kind)
        SceneFlat:
          v = flat_value;
        SceneGradient:
          v = 4000 + slope * x + (texture_value(seed, x * 256 - dx, y * 256 - dy) - 32768) / 4;
        SceneFaint:
          v = flat_value + (texture_value(seed, x * 256 - dx, y * 256 - dy) - 32768) / 16;
        default:
          v = texture_value(seed, x * 256 - dx, y * 256 - dy);
      endcase
      return clamp_int(v, 0, 65535);
    endfunction
  endclass

  // One APB transfer, queued to the master
  class favg_apb_req;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    bit [31:0] rdata;
    bit        err;
    bit        done;
    realtime   not_before;

    function new(bit write_in, bit [11:0] addr_in, bit [31:0] data_in, bit [3:0] strb_in);
      write = write_in;
      addr = addr_in;
      data = data_in;
      strb = strb_in;
      rdata = 0;
      err = 0;
      done = 0;
      not_before = 0.0;
    endfunction
  endclass

  // Events of the APB port, kept outside the class so that waiting on them
  // costs nothing per time step
  event apb_done_ev;
  event apb_free_ev;

  // Access point of the APB master: callers queue transfers and wait here
  class favg_apb_port;
    favg_apb_req queue[$];
    bit          locked;

    function new();
      locked = 0;
    endfunction

    task automatic lock();
      while (locked)
        @(apb_free_ev);
      locked = 1;
    endtask

    function void unlock();
      locked = 0;
      ->apb_free_ev;
    endfunction

    function void post(favg_apb_req r);
      queue.push_back(r);
    endfunction

    task automatic run(favg_apb_req r);
      post(r);
      while (!r.done)
        @(apb_done_ev);
    endtask

    // Transfer for a caller that holds the lock
    task automatic xfer(input bit write, input bit [11:0] addr, input bit [31:0] data,
                        input bit [3:0] strb, output bit [31:0] rdata, output bit err);
      favg_apb_req r;
      r = new(write, addr, data, strb);
      run(r);
      rdata = r.rdata;
      err = r.err;
    endtask

    task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit err);
      lock();
      xfer(0, addr, 0, 4'h0, data, err);
      unlock();
    endtask

    task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                         output bit err);
      bit [31:0] unused;
      lock();
      xfer(1, addr, data, strb, unused, err);
      unlock();
    endtask
  endclass

  class favg_decl_obs;
    bit [5:0]  status;
    bit [31:0] shift;
    bit [31:0] offset;
    bit [31:0] strip[4];
    longint    seen;
  endclass

  class favg_last_obs;
    bit [5:0]  status;
    bit [31:0] frame_count;
    bit [31:0] last_frame;
    longint    seen;
    longint    since;
  endclass

  class favg_board;
    favg_model   model;
    favg_config  cfg;
    int          errors;
    int          shown;
    string       test_name;

    // DRAM: both raw buffers and the accumulator image, 64-bit words
    bit [63:0]   raw_mem[131072];
    bit [63:0]   acc_mem[131072];

    // Raw buffer bookkeeping
    int          buf_frame[2];
    bit          buf_lost[2];
    bit          buf_incomplete[2];
    int          buf_bad[2];

    // Registration tracking
    favg_reg     reg_q[$];
    favg_reg     reg_cur;
    bit          reg_active;
    bit          reg_probed;
    bit          reg_src_seen;
    longint      reg_src_start;
    int          reg_b_count;
    int          reg_total;
    byte         src_reads[4096];
    byte         acc_reads[8192];
    real         reg_cpp[$];
    int          reg_done_frames[$];
    bit          reg_cut;
    int          acc_bad;
    // Registrations of this run that have every accumulator write response
    int          run_reg_frames[$];
    longint      run_reg_cycles[$];

    // Expected and observed results
    favg_decl      exp_decl[$];
    favg_decl_obs  obs_decl[$];
    favg_last      exp_last[$];
    favg_last_obs  obs_last[$];
    int            decl_ptr;
    int            last_exp_ptr;
    int            last_obs_ptr;
    int            shift_done_seen;
    int            last_resolved;
    longint        poll_prev;
    int            axi_error_seen;
    int            overflow_seen;
    int            errors_injected;
    bit            overflow_planned;

    // AXI activity
    int            aw_bursts[4];
    int            ar_bursts[4];
    int            raw_b_count;
    int            outstanding_writes;
    int            outstanding_reads;

    function new();
      model = new();
      cfg = new();
      errors = 0;
      shown = 0;
      for (int b = 0; b < 2; b++) begin
        buf_frame[b] = -1;
        buf_lost[b] = 0;
        buf_incomplete[b] = 0;
      end
      reg_active = 0;
      reg_src_seen = 0;
      reg_src_start = 0;
      reg_b_count = 0;
      reg_total = 0;
      clear_results();
      for (int n = 0; n < 131072; n++) begin
        raw_mem[n] = RawPoison;
        acc_mem[n] = AccPoison;
      end
      for (int i = 0; i < 4; i++) begin
        aw_bursts[i] = 0;
        ar_bursts[i] = 0;
      end
      outstanding_writes = 0;
      outstanding_reads = 0;
      raw_b_count = 0;
      poll_prev = 0;
      reg_cut = 0;
      errors_injected = 0;
      overflow_planned = 0;
      axi_error_seen = 0;
      overflow_seen = 0;
    endfunction

    function void fail(string msg);
      errors++;
      shown++;
      if (shown <= 40)
        $display("BENCH FAIL: cycle %0d: %s", tb_cycle, msg);
    endfunction

    // Pixel mismatches: the first few of each frame are shown, every one counts
    function void fail_pixel(inout int bad, input string msg);
      bad++;
      if (bad <= 4)
        fail(msg);
      else
        errors++;
      if (bad == 5)
        $display("BENCH FAIL: cycle %0d: further pixel mismatches of this frame not shown", tb_cycle);
    endfunction

    function void note(string msg);
      $display("[%0d] %s", tb_cycle, msg);
    endfunction

    function void fatal(string msg);
      errors++;
      $display("BENCH FAIL: cycle %0d: %s", tb_cycle, msg);
      $display("BENCH FAIL");
      $finish;
    endfunction

    function void clear_results();
      exp_decl.delete();
      obs_decl.delete();
      exp_last.delete();
      obs_last.delete();
      reg_q.delete();
      decl_ptr = 0;
      last_exp_ptr = 0;
      last_obs_ptr = 0;
      shift_done_seen = 0;
      last_resolved = -1;
    endfunction

    // Start of a run: the DUT has taken START with this configuration
    function void start_run(favg_config run_cfg);
      cfg = run_cfg.copy();
      model.start_run(run_cfg);
      clear_results();
      reg_active = 0;
      reg_src_seen = 0;
      reg_cut = 0;
      run_reg_frames.delete();
      run_reg_cycles.delete();
      for (int b = 0; b < 2; b++) begin
        buf_frame[b] = -1;
        buf_lost[b] = 0;
        buf_incomplete[b] = 0;
      end
      for (int y = 0; y < 512; y++)
        for (int w = 0; w < 256; w++)
          acc_mem[y * 256 + w] = AccPoison ^ {32'h0, y[15:0], w[15:0]};
    endfunction

    // The run ends by a reset: whatever it still owed is dropped
    function void abort_run();
      match_all();
      clear_results();
      reg_active = 0;
      reg_src_seen = 0;
      reg_cut = 0;
    endfunction

    // The APB reset stopped the registration in progress: the bursts it has
    // issued still complete, and it ends as a skip
    function void cut_registration();
      int j;
      if (!reg_active || reg_cur == null)
        return;
      j = find_last(reg_cur.frame);
      if (j >= 0)
        exp_last[j] = model.cut_registration(exp_last[j]);
      reg_cut = 1;
      reg_q.delete();
      note($sformatf("registration of frame %0d cut after %0d of %0d accumulator bursts",
                     reg_cur.frame, reg_b_count, reg_total));
    endfunction

    // Cycle of the last accumulator write response of frame n in this run, or -1
    function longint reg_finish(int frame);
      foreach (run_reg_frames[i])
        if (run_reg_frames[i] == frame)
          return run_reg_cycles[i];
      return -1;
    endfunction

    // REG_DONE or FRAME_SKIPPED of frame n has been read
    function bit resolved(int frame);
      if (frame < 0 || last_resolved >= frame)
        return 1;
      foreach (exp_last[j])
        if (exp_last[j].frame == frame)
          return exp_last[j].done;
      return 0;
    endfunction

    // A new raw frame takes buffer b
    function void begin_raw_frame(int frame, bit lost, bit incomplete);
      int b;
      b = frame % 2;
      if (buf_frame[b] >= 0)
        check_raw_buffer(b);
      buf_frame[b] = frame;
      buf_lost[b] = lost;
      buf_incomplete[b] = incomplete;
      buf_bad[b] = 0;
      for (int y = 0; y < 512; y++)
        for (int w = 0; w < 128; w++)
          raw_mem[(b * 512 + y) * 128 + w] = RawPoison;
    endfunction

    function void check_raw_buffer(int b);
      int bad;
      bad = 0;
      if (buf_lost[b] || buf_frame[b] < 0)
        return;
      for (int y = 0; y < cfg.height; y++)
        for (int x = 0; x < cfg.width; x++) begin
          int idx;
          bit [15:0] got;
          idx = y * MaxDim + x;
          if (!model.raw_ok[b][idx])
            continue;
          got = raw_mem[(b * 512 + y) * 128 + x / 4][16 * (x % 4) +: 16];
          if (got != model.raw[b][idx][15:0]) begin
            bad++;
            if (bad <= 4)
              fail($sformatf("raw frame %0d pixel (%0d,%0d) in DRAM is %04h, expected %04h",
                             buf_frame[b], x, y, got, model.raw[b][idx][15:0]));
          end
        end
      if (bad == 0)
        note($sformatf("raw frame %0d in DRAM checked", buf_frame[b]));
    endfunction

    function void check_raw_buffers();
      for (int b = 0; b < 2; b++)
        if (buf_frame[b] >= 0)
          check_raw_buffer(b);
    endfunction

    // Address decoding
    function bit raw_decode(bit [31:0] addr, output int b, output int y, output int x);
      bit [31:0] off;
      off = addr - cfg.raw_base;
      b = 0;
      y = 0;
      x = 0;
      if (addr < cfg.raw_base || off >= 32'h10_0000)
        return 0;
      b = int'(off[19]);
      y = int'(off[18:10]);
      x = int'(off[9:0]) / 2;
      return 1;
    endfunction

    function bit acc_decode(bit [31:0] addr, output int y, output int x);
      bit [31:0] off;
      off = addr - cfg.acc_base;
      y = 0;
      x = 0;
      if (addr < cfg.acc_base || off >= 32'h10_0000)
        return 0;
      y = int'(off[19:11]);
      x = int'(off[10:0]) / 4;
      return 1;
    endfunction

    // Check a burst address against the image its ID may touch
    function bit burst_in_region(int id, bit [31:0] addr);
      int b;
      int y;
      int x;
      if (id == 0 || id == 2) begin
        if (!raw_decode(addr, b, y, x))
          return 0;
        return y < cfg.height && x + 64 <= cfg.width;
      end
      if (!acc_decode(addr, y, x))
        return 0;
      return y < cfg.height && x + 32 <= cfg.width;
    endfunction

    function bit [63:0] dram_read(int id, bit [31:0] addr);
      int b;
      int y;
      int x;
      if (id == 2) begin
        if (raw_decode(addr, b, y, x))
          return raw_mem[(addr - cfg.raw_base) >> 3];
      end else begin
        if (acc_decode(addr, y, x))
          return acc_mem[(addr - cfg.acc_base) >> 3];
      end
      return 64'hbad0_bad0_bad0_bad0;
    endfunction

    // One accepted W beat
    function void dram_write(int id, bit [31:0] addr, bit [63:0] data);
      int b;
      int y;
      int x;
      if (id == 0) begin
        if (!raw_decode(addr, b, y, x))
          return;
        raw_mem[(addr - cfg.raw_base) >> 3] = data;
        check_raw_beat(b, y, x, data);
      end else begin
        if (!acc_decode(addr, y, x))
          return;
        acc_mem[(addr - cfg.acc_base) >> 3] = data;
        check_acc_beat(y, x, data);
      end
    endfunction

    function void check_raw_beat(int b, int y, int x, bit [63:0] data);
      if (buf_frame[b] < 0) begin
        fail($sformatf("raw write to buffer %0d before any frame of the run", b));
        return;
      end
      if (buf_lost[b])
        return;
      for (int i = 0; i < 4; i++) begin
        int idx;
        bit [15:0] got;
        idx = y * MaxDim + x + i;
        got = data[16 * i +: 16];
        if (model.raw_ok[b][idx]) begin
          if (got != model.raw[b][idx][15:0])
            fail_pixel(buf_bad[b], $sformatf("raw write frame %0d pixel (%0d,%0d) is %04h, expected %04h",
                                             buf_frame[b], x + i, y, got, model.raw[b][idx][15:0]));
        end else if (!buf_incomplete[b]) begin
          fail_pixel(buf_bad[b], $sformatf("raw write frame %0d pixel (%0d,%0d) before its samples arrived",
                                           buf_frame[b], x + i, y));
        end else if (got != 0) begin
          fail_pixel(buf_bad[b], $sformatf("raw write frame %0d pixel (%0d,%0d) pads with %04h, not 0",
                                           buf_frame[b], x + i, y, got));
        end
      end
    endfunction

    function void check_acc_beat(int y, int x, bit [63:0] data);
      if (!reg_active || reg_cur == null) begin
        fail($sformatf("accumulator write (%0d,%0d) outside a registration", x, y));
        return;
      end
      for (int i = 0; i < 2; i++)
        if (data[32 * i +: 32] != reg_cur.image[y * MaxDim + x + i])
          fail_pixel(acc_bad, $sformatf("accumulator frame %0d pixel (%0d,%0d) written %08h, expected %08h",
                                        reg_cur.frame, x + i, y, data[32 * i +: 32], reg_cur.image[y * MaxDim + x + i]));
    endfunction

    function void check_acc_image(favg_reg r);
      int bad;
      bad = 0;
      for (int y = 0; y < cfg.height; y++)
        for (int x = 0; x < cfg.width; x++) begin
          bit [31:0] got;
          got = acc_mem[y * 256 + x / 2][32 * (x % 2) +: 32];
          if (got != r.image[y * MaxDim + x]) begin
            bad++;
            if (bad <= 4)
              fail($sformatf("accumulator after frame %0d pixel (%0d,%0d) is %08h, expected %08h",
                             r.frame, x, y, got, r.image[y * MaxDim + x]));
          end
        end
      if (bad == 0)
        note($sformatf("accumulator after frame %0d checked (N=%0d, shift %0d,%0d)", r.frame, r.count, r.sx, r.sy));
    endfunction

    // Check the accumulator image in DRAM against the model now
    function void check_acc_now();
      favg_reg r;
      r = new();
      r.frame = -1;
      r.count = model.count;
      r.image = new[MaxPixels];
      for (int n = 0; n < MaxPixels; n++)
        r.image[n] = model.acc[n];
      check_acc_image(r);
    endfunction

    // Registration reads every raw line from y + (Sy >>> 4) to that line plus
    // one, clamped to the frame, whole and once, and no other line
    function void check_src_lines(favg_reg r);
      int low;
      int high;
      int bursts;
      int bad;
      low = clamp_int(r.sy >>> 4, 0, cfg.height - 1);
      high = clamp_int((r.sy >>> 4) + cfg.height, 0, cfg.height - 1);
      bursts = cfg.width / 64;
      bad = 0;
      for (int y = 0; y < cfg.height; y++) begin
        int seen;
        seen = 0;
        for (int k = 0; k < bursts; k++)
          seen += src_reads[y * 8 + k];
        if (seen != ((y >= low && y <= high) ? bursts : 0)) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("frame %0d registration read %0d of %0d bursts of raw line %0d, lines %0d to %0d needed",
                           r.frame, seen, bursts, y, low, high));
        end
      end
    endfunction

    // Registration events from the AXI slave
    function void on_ar(int id, bit [31:0] addr, longint now);
      int b;
      int y;
      int x;
      if (!reg_active) begin
        if (reg_q.size() == 0) begin
          fail($sformatf("read ID %0d at %08h with no registration due", id, addr));
          return;
        end
        reg_cur = reg_q.pop_front();
        reg_active = 1;
        reg_probed = 0;
        reg_src_seen = 0;
        reg_b_count = 0;
        acc_bad = 0;
        reg_total = cfg.height * cfg.width / 32;
        for (int n = 0; n < 4096; n++)
          src_reads[n] = 0;
        for (int n = 0; n < 8192; n++)
          acc_reads[n] = 0;
      end
      if (id == 2) begin
        if (!reg_src_seen) begin
          reg_src_seen = 1;
          reg_src_start = now;
        end
        if (raw_decode(addr, b, y, x)) begin
          if (b != reg_cur.buffer)
            fail($sformatf("source read from buffer %0d while registering frame %0d", b, reg_cur.frame));
          if (src_reads[y * 8 + x / 64] != 0)
            fail($sformatf("raw line %0d burst %0d read twice while registering frame %0d", y, x / 64, reg_cur.frame));
          src_reads[y * 8 + x / 64] = 1;
        end
      end else begin
        if (reg_cur.first)
          fail($sformatf("accumulator read while registering the first frame %0d", reg_cur.frame));
        if (acc_decode(addr, y, x)) begin
          if (acc_reads[y * 16 + x / 32] != 0)
            fail($sformatf("accumulator line %0d burst %0d read twice in frame %0d", y, x / 32, reg_cur.frame));
          acc_reads[y * 16 + x / 32] = 1;
        end
      end
    endfunction

    function void on_b(int id, longint now);
      if (id == 0)
        raw_b_count++;
      if (id != 1)
        return;
      if (!reg_active || reg_cut)
        return;
      reg_b_count++;
      if (reg_b_count == reg_total) begin
        real cpp;
        check_acc_image(reg_cur);
        check_src_lines(reg_cur);
        cpp = real'(now - reg_src_start) / real'(cfg.width * cfg.height);
        reg_cpp.push_back(cpp);
        reg_done_frames.push_back(reg_cur.frame);
        run_reg_frames.push_back(reg_cur.frame);
        run_reg_cycles.push_back(now);
        note($sformatf("registration of frame %0d took %0d cycles, %0.3f per pixel",
                       reg_cur.frame, now - reg_src_start, cpp));
        reg_active = 0;
      end
    endfunction

    // Results from the model for one frame
    function void add_result(favg_result res);
      if (res.decl != null)
        exp_decl.push_back(res.decl);
      exp_last.push_back(res.last);
      if (res.registration != null)
        reg_q.push_back(res.registration);
      match_all();
    endfunction

    function void match_all();
      match_decls();
      match_lasts();
    endfunction

    function void match_decls();
      while (decl_ptr < obs_decl.size() && decl_ptr < exp_decl.size()) begin
        compare_decl(exp_decl[decl_ptr], obs_decl[decl_ptr]);
        decl_ptr++;
      end
    endfunction

    function void compare_decl(favg_decl e, favg_decl_obs o);
      bit [31:0] shift;
      bit [31:0] offset;
      shift = {4'h0, 12'(e.sy), 4'h0, 12'(e.sx)};
      offset = {6'h0, 10'(e.py), 6'h0, 10'(e.px)};
      if (o.shift != shift || o.offset != offset || o.status[IrqNoValid] != e.no_valid)
        fail($sformatf("frame %0d declared SHIFT %08h OFFSET %08h NO_VALID_STRIP %0d, expected %08h %08h %0d (%s)",
                       e.frame, o.shift, o.offset, o.status[IrqNoValid], shift, offset, e.no_valid, e.describe()));
      for (int k = 0; k < 4; k++) begin
        if (o.strip[k][31] != e.strip_valid[k]) begin
          fail($sformatf("frame %0d STRIP_SHIFT %0d valid is %0d, expected %0d (%s)",
                         e.frame, k, o.strip[k][31], e.strip_valid[k], e.describe()));
        end else if (e.strip_valid[k]) begin
          if (o.strip[k][11:0] != 12'(e.strip_sx[k]) || o.strip[k][27:16] != 12'(e.strip_sy[k]))
            fail($sformatf("frame %0d STRIP_SHIFT %0d is %08h, expected (%0d,%0d)",
                           e.frame, k, o.strip[k], e.strip_sx[k], e.strip_sy[k]));
          if (o.strip[k][30:28] != 0 || o.strip[k][15:12] != 0)
            fail($sformatf("frame %0d STRIP_SHIFT %0d unused bits set: %08h", e.frame, k, o.strip[k]));
        end
      end
    endfunction

    function int find_last(int frame);
      foreach (exp_last[j])
        if (exp_last[j].frame == frame && !exp_last[j].done)
          return j;
      return -1;
    endfunction

    // Results are matched in the order they were read. Captured frames are
    // decided in order, but a busy frame is skipped at its mark, so its result
    // can come before those of lower frames. A result that a later one
    // overwrote before the monitor read LAST_FRAME counts as seen when its
    // status bit was read.
    function void match_lasts();
      while (last_obs_ptr < obs_last.size()) begin
        favg_last_obs o;
        int found;
        int frame;
        o = obs_last[last_obs_ptr];
        frame = int'(o.last_frame[15:0]);
        found = find_last(frame);
        if (found < 0) begin
          if (frame >= exp_last.size())
            return;
          fail($sformatf("LAST_FRAME %08h names frame %0d out of order", o.last_frame, frame));
          last_obs_ptr++;
          continue;
        end
        if (!exp_last[found].busy) begin
          for (int j = last_exp_ptr; j < found; j++) begin
            bit covered;
            if (exp_last[j].done || exp_last[j].busy)
              continue;
            covered = exp_last[j].registered ? o.status[IrqRegDone] : o.status[IrqSkipped];
            if (!covered)
              fail($sformatf("no event seen for frame %0d before frame %0d", exp_last[j].frame, frame));
            exp_last[j].done = 1;
          end
          last_exp_ptr = found + 1;
        end else if (o.status[IrqRegDone]) begin
          // The REG_DONE read with a busy frame's result is that of the
          // oldest captured frame still owed
          for (int j = last_exp_ptr; j < exp_last.size(); j++)
            if (!exp_last[j].done && !exp_last[j].busy) begin
              if (exp_last[j].registered) begin
                exp_last[j].done = 1;
                last_exp_ptr = j + 1;
              end
              break;
            end
        end
        compare_last(exp_last[found], o);
        exp_last[found].done = 1;
        cover_busy(o);
        last_obs_ptr++;
      end
      while (last_resolved + 1 < exp_last.size() && exp_last[last_resolved + 1].done)
        last_resolved++;
    endfunction

    // A busy frame is skipped within a few dozen cycles of its mark; a read
    // of FRAME_SKIPPED whose window takes in that time covers it
    function void cover_busy(favg_last_obs o);
      if (!o.status[IrqSkipped])
        return;
      foreach (exp_last[j])
        if (exp_last[j].busy && !exp_last[j].done && o.seen > exp_last[j].mark
            && o.since < exp_last[j].mark + BusyLatency)
          exp_last[j].done = 1;
    endfunction

    function void compare_last(favg_last e, favg_last_obs o);
      bit [31:0] expected;
      int low;
      expected = e.last_frame_word();
      low = (e.count_min >= 0) ? e.count_min : e.count;
      if (o.last_frame != expected || o.frame_count < low || o.frame_count > e.count) begin
        if (low == e.count)
          fail($sformatf("frame %0d LAST_FRAME %08h FRAME_COUNT %0d, expected %08h %0d",
                         e.frame, o.last_frame, o.frame_count, expected, e.count));
        else
          fail($sformatf("frame %0d LAST_FRAME %08h FRAME_COUNT %0d, expected %08h %0d to %0d",
                         e.frame, o.last_frame, o.frame_count, expected, low, e.count));
      end
      if (e.registered && !o.status[IrqRegDone])
        fail($sformatf("frame %0d registered without REG_DONE", e.frame));
      if (!e.registered && !o.status[IrqSkipped])
        fail($sformatf("frame %0d skipped without FRAME_SKIPPED", e.frame));
      if (e.busy && o.seen - e.mark > BusyLatency)
        fail($sformatf("busy frame %0d skipped %0d cycles after its mark", e.frame, o.seen - e.mark));
    endfunction

    // Everything the run owed was seen
    function void check_run_complete();
      match_all();
      if (obs_decl.size() != exp_decl.size())
        fail($sformatf("%0d frame shifts declared, %0d expected", obs_decl.size(), exp_decl.size()));
      foreach (exp_last[j])
        if (!resolved(exp_last[j].frame)) begin
          fail($sformatf("frame %0d never ended with REG_DONE or FRAME_SKIPPED", exp_last[j].frame));
          break;
        end
      if (last_obs_ptr != obs_last.size())
        fail("LAST_FRAME results left unmatched");
      if (reg_q.size() != 0 || (reg_active && !reg_cut))
        fail($sformatf("%0d registrations never finished", reg_q.size() + int'(reg_active)));
    endfunction
  endclass

  favg_board board;
  favg_apb_port apb;

endpackage
