// Controller, register file and pass-through testbench

`timescale 1ns / 1ps

module favg_ctrl_tb;

  localparam logic [11:0] AddrId          = 12'h000;
  localparam logic [11:0] AddrDwell       = 12'h004;
  localparam logic [11:0] AddrFrameSize   = 12'h008;
  localparam logic [11:0] AddrRawBase     = 12'h00C;
  localparam logic [11:0] AddrAccBase     = 12'h010;
  localparam logic [11:0] AddrStripEnable = 12'h014;
  localparam logic [11:0] AddrStripOrigin = 12'h020;
  localparam logic [11:0] AddrIrqStatus   = 12'h040;
  localparam logic [11:0] AddrIrqEnable   = 12'h044;
  localparam logic [11:0] AddrCmd         = 12'h100;
  localparam logic [11:0] AddrStatus      = 12'h104;
  localparam logic [11:0] AddrShift       = 12'h108;
  localparam logic [11:0] AddrFrameCount  = 12'h10C;
  localparam logic [11:0] AddrLastFrame   = 12'h110;
  localparam logic [11:0] AddrOffset      = 12'h114;
  localparam logic [11:0] AddrStripShift  = 12'h120;

  localparam int EvShift   = 0;
  localparam int EvReg     = 1;
  localparam int EvSkip    = 2;
  localparam int EvAxi     = 3;
  localparam int EvOverrun = 4;
  localparam int EvNoValid = 5;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   seed = 1;
  real  pclk_phase;

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pclk_phase = 0.1 + real'($urandom_range(0, 2480)) / 100.0;
    #(pclk_phase);
    forever #12.5 pclk = ~pclk;
  end

  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;
  logic xpclk_rst_n;
  logic xclk_rst_n;
  logic apb_clk_rst_n;
  logic stop_req;
  logic [5:0] released;

  favg_reset_sync u_rs_core_clk   (.clk(clk),  .rst_in_n(rst_n),           .test_mode(1'b0), .rst_out_n(released[0]));
  favg_reset_sync u_rs_apb_pclk   (.clk(pclk), .rst_in_n(presetn),         .test_mode(1'b0), .rst_out_n(released[1]));
  favg_reset_sync u_rs_core_pclk  (.clk(pclk), .rst_in_n(rst_n),           .test_mode(1'b0), .rst_out_n(released[2]));
  favg_reset_sync u_rs_cross_pclk (.clk(pclk), .rst_in_n(rst_n & presetn), .test_mode(1'b0), .rst_out_n(released[3]));
  favg_reset_sync u_rs_cross_clk  (.clk(clk),  .rst_in_n(rst_n & presetn), .test_mode(1'b0), .rst_out_n(released[4]));
  favg_reset_sync u_rs_apb_clk    (.clk(clk),  .rst_in_n(presetn),         .test_mode(1'b0), .rst_out_n(released[5]));

  // Hold the synchronised resets high for the first picosecond, so that each
  // falls with an edge. The simulator clears an asynchronous reset flop only
  // at that edge, and a synchroniser that starts at 0 would give none: flops
  // on a gated clock would then keep their random start values.
  logic power_up = 1'b1;

  initial begin
    #0.001;
    power_up = 1'b0;
  end

  assign {apb_clk_rst_n, xclk_rst_n, xpclk_rst_n, core_rst_pclk_n, apb_rst_n, core_rst_n} = released | {6{power_up}};

  assign stop_req = ~apb_clk_rst_n;

  // APB master signals
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // links between the register file and the controller
  logic        cmd_start;
  logic        cmd_stop;
  logic [6:0]  cfg_dwell;
  logic [9:0]  cfg_width;
  logic [9:0]  cfg_height;
  logic [19:0] cfg_raw_base;
  logic [19:0] cfg_acc_base;
  logic [3:0]  cfg_strip_en;
  logic [39:0] cfg_strip_x;
  logic [39:0] cfg_strip_y;
  logic [2:0]  cfg_min_strips;
  logic        ev_valid;
  logic [5:0]  ev_bits;
  logic        st_running;
  logic        st_registering;
  logic        st_ref_loaded;
  logic [15:0] st_frame_count;
  logic [23:0] st_last_frame;

  // stimulus for the units around the controller
  logic        frame_start = 1'b0;
  logic        mark_capture = 1'b0;
  logic        mark_parity = 1'b0;
  logic [1:0]  buffer_held;
  logic        frame_end = 1'b0;
  logic        frame_complete = 1'b0;
  logic        shift_valid = 1'b0;
  logic [11:0] shift_x = '0;
  logic [11:0] shift_y = '0;
  logic        no_valid = 1'b0;
  logic [3:0]  strip_valid = '0;
  logic [95:0] strip_shift = '0;
  logic [9:0]  offset_x = '0;
  logic [9:0]  offset_y = '0;
  logic        raw_done = 1'b0;
  logic        raw_lost = 1'b0;
  logic        raw_error = 1'b0;
  logic        raw_overflow = 1'b0;
  logic        axi_error = 1'b0;
  logic        axi_idle = 1'b1;
  logic        reg_busy;
  logic        reg_done;
  logic [3:0]  ref_done;
  logic        ref_req = 1'b0;
  logic [15:0] ref_req_frame = '0;
  logic [1:0]  ref_req_strip = '0;

  logic        accept_frames;
  logic [15:0] frame_num;
  logic        carry_strips;
  logic        run_start;
  logic        stop_bursts;
  logic        reg_start;
  logic [15:0] reg_frame;
  logic        reg_first;
  logic [15:0] reg_count;
  logic [11:0] reg_shift_x;
  logic [11:0] reg_shift_y;
  logic        ref_grant;
  logic        ref_absent;

  logic [127:0] aux_in_data = '0;
  logic         aux_in_valid = 1'b0;
  logic [127:0] aux_out_data;
  logic         aux_out_valid;

  // units under test
  favg_regs u_regs (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .xpclk_rst_n     (xpclk_rst_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .xclk_rst_n      (xclk_rst_n),
    .scan_en         (1'b0),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_pstrb       (pstrb),
    .apb_pprot       (pprot),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .irq             (irq),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .cfg_dwell       (cfg_dwell),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_raw_base    (cfg_raw_base),
    .cfg_acc_base    (cfg_acc_base),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_strip_x     (cfg_strip_x),
    .cfg_strip_y     (cfg_strip_y),
    .cfg_min_strips  (cfg_min_strips),
    .ev_valid        (ev_valid),
    .ev_bits         (ev_bits),
    .st_running      (st_running),
    .st_registering  (st_registering),
    .st_ref_loaded   (st_ref_loaded),
    .st_frame_count  (st_frame_count),
    .st_last_frame   (st_last_frame),
    .shift_x         (shift_x),
    .shift_y         (shift_y),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .strip_valid     (strip_valid),
    .strip_shift     (strip_shift)
  );

  favg_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .cmd_start      (cmd_start),
    .cmd_stop       (cmd_stop),
    .cfg_min_strips (cfg_min_strips),
    .stop_req       (stop_req),
    .accept_frames  (accept_frames),
    .frame_start    (frame_start),
    .frame_busy     (1'b0),
    .mark_capture   (mark_capture),
    .mark_parity    (mark_parity),
    .dwell_idle     (1'b1),
    .buffer_held    (buffer_held),
    .frame_end      (frame_end),
    .frame_complete (frame_complete),
    .frame_num      (frame_num),
    .carry_strips   (carry_strips),
    .shift_valid    (shift_valid),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .no_valid       (no_valid),
    .strip_valid    (strip_valid),
    .shift_stale    (),
    .run_start      (run_start),
    .raw_done       (raw_done),
    .raw_lost       (raw_lost),
    .raw_error      (raw_error),
    .raw_overflow   (raw_overflow),
    .axi_error      (axi_error),
    .axi_idle       (axi_idle),
    .stop_bursts    (stop_bursts),
    .reg_start      (reg_start),
    .reg_frame      (reg_frame),
    .reg_first      (reg_first),
    .reg_count      (reg_count),
    .reg_shift_x    (reg_shift_x),
    .reg_shift_y    (reg_shift_y),
    .reg_busy       (reg_busy),
    .reg_done       (reg_done),
    .reg_cut        (1'b0),
    .ref_done       (ref_done),
    .ref_req        (ref_req),
    .ref_req_frame  (ref_req_frame),
    .ref_req_strip  (ref_req_strip),
    .ref_grant      (ref_grant),
    .ref_absent     (ref_absent),
    .ev_valid       (ev_valid),
    .ev_bits        (ev_bits),
    .st_running     (st_running),
    .st_registering (st_registering),
    .st_ref_loaded  (st_ref_loaded),
    .st_frame_count (st_frame_count),
    .st_last_frame  (st_last_frame)
  );

  favg_aux_pipe u_aux (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   (aux_in_data),
    .in_valid  (aux_in_valid),
    .out_data  (aux_out_data),
    .out_valid (aux_out_valid)
  );

  // error reporting
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ctrl_tb: ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // clk domain outputs sampled in the middle of the cycle
  logic        s_accept_frames;
  logic        s_run_start;
  logic        s_stop_bursts;
  logic        s_reg_start;
  logic [15:0] s_reg_frame;
  logic        s_reg_first;
  logic [15:0] s_reg_count;
  logic [11:0] s_reg_shift_x;
  logic [11:0] s_reg_shift_y;
  logic        s_ref_grant;
  logic        s_ref_absent;
  logic        s_cmd_start;

  always @(negedge clk) begin
    s_accept_frames = accept_frames;
    s_run_start     = run_start;
    s_stop_bursts   = stop_bursts;
    s_reg_start     = reg_start;
    s_reg_frame     = reg_frame;
    s_reg_first     = reg_first;
    s_reg_count     = reg_count;
    s_reg_shift_x   = reg_shift_x;
    s_reg_shift_y   = reg_shift_y;
    s_ref_grant     = ref_grant;
    s_ref_absent    = ref_absent;
    s_cmd_start     = cmd_start;
  end

  // run starts seen
  int run_starts = 0;
  int cmd_starts = 0;

  always @(negedge clk) begin
    if (run_start) begin
      run_starts++;
    end
    if (cmd_start) begin
      cmd_starts++;
    end
  end

  // peak unit model: START clears the frame shift
  always @(posedge clk) begin
    #1;
    if (s_run_start) begin
      shift_x <= '0;
      shift_y <= '0;
    end
  end

  // registration unit model
  typedef struct {
    int unsigned frame;
    bit          first;
    int unsigned count;
    logic [11:0] shift_x;
    logic [11:0] shift_y;
  } reg_expect_t;

  reg_expect_t reg_queue[$];
  int          reg_length = 40;
  int          ref_delay[4] = '{10, 20, 30, 35};
  int          reg_timer = 0;
  int          reg_starts = 0;
  longint      ref_done_cycle[4];
  bit          reg_check = 1'b1;

  always @(posedge clk) begin
    #1;
    if (!core_rst_n) begin
      reg_busy  <= 1'b0;
      reg_done  <= 1'b0;
      ref_done  <= 4'hF;
      reg_timer = 0;
    end else begin
      reg_done <= 1'b0;
      if (s_reg_start) begin
        reg_starts++;
        if (reg_busy) begin
          fail("reg_start while the registration is busy");
        end
        if (reg_check) begin
          if (reg_queue.size() == 0) begin
            fail($sformatf("unexpected reg_start for frame %0d", s_reg_frame));
          end else begin
            reg_expect_t expected;
            expected = reg_queue.pop_front();
            if (s_reg_frame != 16'(expected.frame) || s_reg_first != expected.first
                || s_reg_count != 16'(expected.count) || s_reg_shift_x != expected.shift_x
                || s_reg_shift_y != expected.shift_y) begin
              fail($sformatf("reg_start frame %0d first %0d count %0d shift %0d,%0d, expected %0d %0d %0d %0d,%0d",
                             s_reg_frame, s_reg_first, s_reg_count, $signed(s_reg_shift_x), $signed(s_reg_shift_y),
                             expected.frame, expected.first, expected.count,
                             $signed(expected.shift_x), $signed(expected.shift_y)));
            end
          end
        end
        reg_busy  <= 1'b1;
        ref_done  <= 4'h0;
        reg_timer = 0;
      end else if (reg_busy) begin
        reg_timer++;
        for (int k = 0; k < 4; k++) begin
          if (reg_timer == ref_delay[k]) begin
            ref_done[k] <= 1'b1;
            ref_done_cycle[k] = cycle;
          end
        end
        // a stop request ends the registration early
        if (reg_timer >= reg_length || (s_stop_bursts && reg_timer >= 3)) begin
          reg_done <= 1'b1;
          reg_busy <= 1'b0;
          ref_done <= 4'hF;
        end
      end
    end
  end

  // reference answers only while a request waits
  always @(negedge clk) begin
    if ((ref_grant || ref_absent) && !ref_req) begin
      fail("reference answer without a request");
    end
    if (ref_grant && ref_absent) begin
      fail("ref_grant and ref_absent together");
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic err);
    int waits;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= data;
    pstrb   <= write ? strb : 4'd0;
    pprot   <= 3'($urandom);
    pclk_tick();
    penable <= 1'b1;
    @(negedge pclk);
    waits = 0;
    // wait states are allowed only until the APB reset synchroniser releases
    while (!pready) begin
      if (apb_rst_n) begin
        fail("pready low after the APB reset synchroniser released");
      end
      if (presetn) begin
        waits++;
      end
      if (waits > 3) begin
        fail("pready low for more than three cycles after presetn rose");
        break;
      end
      pclk_tick();
      @(negedge pclk);
    end
    rdata = prdata;
    err   = pslverr;
    pclk_tick();
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic err);
    logic [31:0] unused;
    pclk_tick();
    apb_access(1'b1, addr, data, strb, unused, err);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic err);
    pclk_tick();
    apb_access(1'b0, addr, 32'd0, 4'd0, data, err);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic err;
    apb_write(addr, data, 4'hF, err);
    if (err) begin
      fail($sformatf("write of 0x%03h answered pslverr", addr));
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic expected_err = 1'b0);
    logic [31:0] data;
    logic        err;
    apb_read(addr, data, err);
    if (err !== expected_err) begin
      fail($sformatf("read of 0x%03h: pslverr %0d, expected %0d", addr, err, expected_err));
    end else if (!expected_err && data !== expected) begin
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", addr, data, expected));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb_read(addr, data, err);
    if (err) begin
      fail($sformatf("read of 0x%03h answered pslverr", addr));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] data;
    int          tries;
    tries = 0;
    read_value(AddrStatus, data);
    while ((data & mask) != value && tries < limit) begin
      tries++;
      read_value(AddrStatus, data);
    end
    if ((data & mask) != value) begin
      fail($sformatf("STATUS 0x%08h never matched 0x%08h under mask 0x%08h", data, value, mask));
    end
  endtask

  // stimulus changes 1 ns after an edge, clear of the sampling point
  task automatic clk_tick();
    @(posedge clk);
    #1;
  endtask

  task automatic pclk_tick();
    @(posedge pclk);
    #1;
  endtask

  task automatic clk_wait(input int count);
    repeat (count) clk_tick();
  endtask

  // interrupt status model: set by the crossing, cleared by writing 1
  logic [5:0] irq_model = '0;
  logic [5:0] sampled_clear;
  logic [5:0] sampled_set;
  logic [5:0] sampled_status;
  logic [5:0] sampled_enable;
  int         set_clear_collisions = 0;
  bit         pclk_sampled = 1'b0;

  always @(negedge pclk) begin
    if (!apb_rst_n) begin
      irq_model = '0;
    end else if (pclk_sampled) begin
      irq_model = (irq_model & ~sampled_clear) | sampled_set;
      if ((sampled_clear & sampled_set) != 0) begin
        set_clear_collisions++;
      end
      if (u_regs.irq_status !== irq_model) begin
        fail($sformatf("IRQ_STATUS 0x%02h, model 0x%02h", u_regs.irq_status, irq_model));
        irq_model = u_regs.irq_status;
      end
      if (irq !== |(sampled_status & sampled_enable)) begin
        fail("irq does not follow IRQ_STATUS and IRQ_ENABLE");
      end
    end
    sampled_clear  = (psel && penable && pwrite && paddr == AddrIrqStatus && pstrb[0]) ? pwdata[5:0] : 6'd0;
    sampled_set    = u_regs.result_new ? u_regs.held_events : 6'd0;
    sampled_status = u_regs.irq_status;
    sampled_enable = u_regs.irq_enable;
    pclk_sampled   = apb_rst_n;
  end

  // Results that change in the pclk domain must carry their event in the same
  // transfer. The first transfer after a core reset resends the core's values
  // without the events lost in the reset.
  int shift_transfers = 0;
  int frame_transfers = 0;
  bit resend_due = 1'b1;

  always @(negedge pclk) begin
    if (!core_rst_pclk_n) begin
      resend_due = 1'b1;
    end else if (u_regs.result_new && resend_due) begin
      resend_due = 1'b0;
    end else if (u_regs.result_new) begin
      logic [11:0] new_x;
      logic [11:0] new_y;
      logic [95:0] new_strips;
      logic        shift_changed;
      logic        frame_changed;
      new_x = u_regs.held_results.shift_x;
      new_y = u_regs.held_results.shift_y;
      new_strips = u_regs.held_results.strip_shift;
      shift_changed = (new_x != u_regs.results.shift_x) || (new_y != u_regs.results.shift_y)
                   || (new_strips != u_regs.results.strip_shift)
                   || (u_regs.held_results.offset_x != u_regs.results.offset_x)
                   || (u_regs.held_results.strip_valid != u_regs.results.strip_valid);
      frame_changed = (u_regs.held_results.last_frame != u_regs.results.last_frame)
                   || (u_regs.held_results.frame_count != u_regs.results.frame_count
                       && u_regs.held_results.frame_count != 16'd0);
      // START clears the frame shift alone and has no event
      if (shift_changed && !(new_x == 0 && new_y == 0 && new_strips == u_regs.results.strip_shift
                             && u_regs.held_results.offset_x == u_regs.results.offset_x
                             && u_regs.held_results.strip_valid == u_regs.results.strip_valid)) begin
        shift_transfers++;
        if (!u_regs.held_events[EvShift]) begin
          fail("shift results crossed without SHIFT_DONE");
        end
      end
      if (frame_changed) begin
        frame_transfers++;
        if (!(u_regs.held_events[EvReg] || u_regs.held_events[EvSkip])) begin
          fail("FRAME_COUNT or LAST_FRAME crossed without REG_DONE or FRAME_SKIPPED");
        end
      end
    end
  end

  // command crossing time
  realtime busy_since = 0;
  realtime busy_longest = 0;
  bit      busy_seen = 1'b0;

  always @(negedge pclk) begin
    if (u_regs.cmd_busy && !busy_seen) begin
      busy_seen  = 1'b1;
      busy_since = $realtime;
    end else if (!u_regs.cmd_busy && busy_seen) begin
      busy_seen = 1'b0;
      if ($realtime - busy_since > busy_longest) begin
        busy_longest = $realtime - busy_since;
      end
    end
  end

  // pass-through: output equals the input of two cycles earlier
  logic [127:0] aux_history_data[2];
  logic         aux_history_valid[2];
  int           aux_clean_edges = 0;
  longint       aux_checks = 0;

  always @(posedge clk) begin
    #1;
    aux_in_data  <= {$urandom, $urandom, $urandom, $urandom};
    aux_in_valid <= 1'($urandom);
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aux_clean_edges = 0;
    end else if (aux_clean_edges < 3) begin
      aux_clean_edges++;
    end
  end

  always @(negedge clk) begin
    if (!core_rst_n || aux_clean_edges < 2) begin
      if (aux_out_valid !== 1'b0) begin
        fail("aux_out_valid high during or just after reset");
      end
    end else begin
      aux_checks++;
      if (aux_out_valid !== aux_history_valid[1] || aux_out_data !== aux_history_data[1]) begin
        fail("pass-through output is not the input of two cycles earlier");
      end
    end
    aux_history_data[1]  = aux_history_data[0];
    aux_history_valid[1] = aux_history_valid[0];
    aux_history_data[0]  = aux_in_data;
    aux_history_valid[0] = aux_in_valid;
  end

  // frame stimulus
  int expected_frame = 0;

  always @(negedge clk) begin
    if (run_start) begin
      expected_frame = 0;
    end
  end

  // start a frame only when its raw buffer is free, as a scan that waits would
  task automatic begin_frame(output bit started);
    clk_tick();
    started = s_accept_frames && !buffer_held[expected_frame % 2];
    if (started) begin
      frame_start  <= 1'b1;
      mark_capture <= 1'b1;
      mark_parity  <= 1'(expected_frame % 2);
      clk_tick();
      frame_start  <= 1'b0;
      mark_capture <= 1'b0;
      @(negedge clk);
      if (frame_num != 16'(expected_frame) || carry_strips != (expected_frame != 0)) begin
        fail($sformatf("frame_num %0d carry %0d, expected %0d", frame_num, carry_strips, expected_frame));
      end
      expected_frame++;
    end
  endtask

  task automatic end_frame(input bit complete);
    clk_tick();
    frame_end      <= 1'b1;
    frame_complete <= complete;
    clk_tick();
    frame_end      <= 1'b0;
    frame_complete <= 1'b0;
  endtask

  task automatic run_frame(input bit complete, input int length, output bit started);
    begin_frame(started);
    if (started) begin
      clk_wait(length);
      end_frame(complete);
    end
  endtask

  task automatic declare_shift(input int x, input int y, input logic [3:0] strips);
    clk_tick();
    shift_valid <= 1'b1;
    shift_x     <= 12'(x);
    shift_y     <= 12'(y);
    no_valid    <= (strips == 4'd0);
    strip_valid <= strips;
    for (int k = 0; k < 4; k++) begin
      strip_shift[24*k +: 24] <= strips[k] ? 24'($urandom) : 24'd0;
    end
    offset_x <= 10'(x >>> 4);
    offset_y <= 10'(y >>> 4);
    clk_tick();
    shift_valid <= 1'b0;
    no_valid    <= 1'b0;
  endtask

  task automatic report_raw(input bit lost, input bit error);
    clk_tick();
    raw_done  <= 1'b1;
    raw_lost  <= lost;
    raw_error <= error;
    clk_tick();
    raw_done  <= 1'b0;
    raw_lost  <= 1'b0;
    raw_error <= 1'b0;
  endtask

  task automatic pulse_axi_error();
    clk_tick();
    axi_error <= 1'b1;
    clk_tick();
    axi_error <= 1'b0;
  endtask

  task automatic pulse_raw_overflow();
    clk_tick();
    raw_overflow <= 1'b1;
    clk_tick();
    raw_overflow <= 1'b0;
  endtask

  task automatic expect_registration(input int frame, input bit first, input int count, input int x, input int y);
    reg_expect_t entry;
    entry.frame   = frame;
    entry.first   = first;
    entry.count   = count;
    entry.shift_x = 12'(x);
    entry.shift_y = 12'(y);
    reg_queue.push_back(entry);
  endtask

  task automatic wait_registrations(input int count, input int limit);
    int waited;
    waited = 0;
    while (reg_starts < count && waited < limit) begin
      clk_tick();
      waited++;
    end
    if (reg_starts < count) begin
      fail($sformatf("only %0d registrations started, expected %0d", reg_starts, count));
    end
  endtask

  task automatic wait_idle_registration(input int limit);
    int waited;
    waited = 0;
    while ((reg_busy || st_registering) && waited < limit) begin
      clk_tick();
      waited++;
    end
  endtask

  // Request the reference of one strip and wait for the answer: 1 grant, 2 absent, 0 none.
  task automatic request_reference(input int frame, input int strip, input int limit,
                                   output int answer, output longint answer_cycle);
    int waited;
    clk_tick();
    ref_req       <= 1'b1;
    ref_req_frame <= 16'(frame);
    ref_req_strip <= 2'(strip);
    answer = 0;
    answer_cycle = 0;
    waited = 0;
    while (answer == 0 && waited < limit) begin
      @(negedge clk);
      if (ref_grant) begin
        answer = 1;
        answer_cycle = cycle;
      end else if (ref_absent) begin
        answer = 2;
        answer_cycle = cycle;
      end
      clk_tick();
      waited++;
    end
    ref_req <= 1'b0;
  endtask

  task automatic check_events(input logic [5:0] expected, input string where);
    logic [31:0] data;
    clk_wait(30);
    read_value(AddrIrqStatus, data);
    if (data[5:0] != expected) begin
      fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h", where, data[5:0], expected));
    end
    write_ok(AddrIrqStatus, 32'h3F);
  endtask

  task automatic start_run();
    write_ok(AddrCmd, 32'd1);
    wait_status(32'h3, 32'h1, 20);
  endtask

  task automatic stop_run();
    write_ok(AddrCmd, 32'd2);
    wait_status(32'h3, 32'h0, 200);
  endtask

  function automatic logic [23:0] last_frame(input bit registered, input int reason, input logic [3:0] strips,
                                             input int frame);
    return {registered, 3'(reason), strips, 16'(frame)};
  endfunction

  // configuration programmed through APB
  logic [6:0]       prog_dwell;
  logic [9:0]       prog_width;
  logic [9:0]       prog_height;
  logic [19:0]      prog_raw;
  logic [19:0]      prog_acc;
  logic [3:0]       prog_strip_en;
  logic [2:0]       prog_min_strips;
  logic [3:0][9:0]  prog_strip_x;
  logic [3:0][9:0]  prog_strip_y;

  task automatic program_config();
    prog_dwell    = 7'($urandom_range(4, 64));
    prog_width    = 10'(64 * $urandom_range(2, 8));
    prog_height   = 10'($urandom_range(32, 512));
    prog_raw      = 20'($urandom);
    prog_acc      = 20'($urandom);
    prog_strip_en = 4'($urandom);
    prog_min_strips = 3'($urandom);
    for (int k = 0; k < 4; k++) begin
      prog_strip_x[k] = 10'($urandom);
      prog_strip_y[k] = 10'($urandom);
    end
    write_ok(AddrDwell, {25'd0, prog_dwell});
    write_ok(AddrFrameSize, {6'd0, prog_height, 6'd0, prog_width});
    write_ok(AddrRawBase, {prog_raw, 12'd0});
    write_ok(AddrAccBase, {prog_acc, 12'd0});
    write_ok(AddrStripEnable, {25'd0, prog_min_strips, prog_strip_en});
    for (int k = 0; k < 4; k++) begin
      write_ok(AddrStripOrigin + 12'(4 * k), {6'd0, prog_strip_y[k], 6'd0, prog_strip_x[k]});
    end
  endtask

  function automatic bit core_config_is_programmed();
    return cfg_dwell == prog_dwell && cfg_width == prog_width && cfg_height == prog_height
        && cfg_raw_base == prog_raw && cfg_acc_base == prog_acc && cfg_strip_en == prog_strip_en
        && cfg_strip_x == prog_strip_x && cfg_strip_y == prog_strip_y && cfg_min_strips == prog_min_strips;
  endfunction

  function automatic logic [153:0] core_config_word();
    return {cfg_min_strips, cfg_strip_y, cfg_strip_x, cfg_strip_en, cfg_acc_base, cfg_raw_base, cfg_height, cfg_width, cfg_dwell};
  endfunction

  // reset pulses of the minimum length
  task automatic reset_pulse(input bit core, input bit apb, input realtime length);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #(length);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  // wait until a synchronised reset has ended, leaving the task at that pclk edge
  task automatic wait_pclk_release();
    do begin
      @(posedge pclk);
      #0.01;
    end while (!(apb_rst_n && core_rst_pclk_n && xpclk_rst_n));
  endtask

  task automatic reset_values();
    check_read(AddrId, 32'h4641_5647);
    check_read(AddrDwell, 32'd4);
    check_read(AddrFrameSize, 32'h0200_0200);
    check_read(AddrRawBase, 32'd0);
    check_read(AddrAccBase, 32'd0);
    check_read(AddrStripEnable, 32'hF);
    for (int k = 0; k < 4; k++) begin
      check_read(AddrStripOrigin + 12'(4 * k), 32'd0);
    end
    check_read(AddrIrqStatus, 32'd0);
    check_read(AddrIrqEnable, 32'd0);
  endtask

  task automatic core_reset_values();
    check_read(AddrCmd, 32'd0);
    check_read(AddrStatus, 32'd0);
    check_read(AddrShift, 32'd0);
    check_read(AddrFrameCount, 32'd0);
    check_read(AddrLastFrame, 32'd0);
    check_read(AddrOffset, 32'd0);
    for (int k = 0; k < 4; k++) begin
      check_read(AddrStripShift + 12'(4 * k), 32'd0);
    end
  endtask

  // register map test
  task automatic test_registers();
    logic [31:0] model[logic [11:0]];
    logic [31:0] field_mask[logic [11:0]];
    logic [11:0] rw_addresses[$];
    logic [11:0] unmapped[$];
    logic [31:0] data;
    logic        err;

    $display("ctrl_tb: register map");
    reset_values();
    core_reset_values();

    rw_addresses = '{AddrDwell, AddrFrameSize, AddrRawBase, AddrAccBase, AddrStripEnable,
                     AddrStripOrigin, AddrStripOrigin + 12'h4, AddrStripOrigin + 12'h8,
                     AddrStripOrigin + 12'hC, AddrIrqEnable};
    field_mask[AddrDwell]       = 32'h0000_007F;
    field_mask[AddrFrameSize]   = 32'h03FF_03FF;
    field_mask[AddrRawBase]     = 32'hFFFF_F000;
    field_mask[AddrAccBase]     = 32'hFFFF_F000;
    field_mask[AddrStripEnable] = 32'h0000_007F;
    for (int k = 0; k < 4; k++) begin
      field_mask[AddrStripOrigin + 12'(4 * k)] = 32'h03FF_03FF;
    end
    field_mask[AddrIrqEnable]   = 32'h0000_003F;
    model[AddrDwell]       = 32'd4;
    model[AddrFrameSize]   = 32'h0200_0200;
    model[AddrRawBase]     = 32'd0;
    model[AddrAccBase]     = 32'd0;
    model[AddrStripEnable] = 32'hF;
    for (int k = 0; k < 4; k++) begin
      model[AddrStripOrigin + 12'(4 * k)] = 32'd0;
    end
    model[AddrIrqEnable] = 32'd0;

    // every field: ones, zeros, then random data with random strobes
    foreach (rw_addresses[i]) begin
      logic [11:0] addr;
      addr = rw_addresses[i];
      write_ok(addr, 32'hFFFF_FFFF);
      check_read(addr, field_mask[addr]);
      write_ok(addr, 32'd0);
      check_read(addr, 32'd0);
      model[addr] = 32'd0;
    end
    for (int n = 0; n < 200; n++) begin
      logic [11:0] addr;
      logic [31:0] value;
      logic [3:0]  strobes;
      logic [31:0] byte_mask;
      addr    = rw_addresses[$urandom_range(0, rw_addresses.size() - 1)];
      value   = $urandom;
      strobes = 4'($urandom);
      for (int b = 0; b < 32; b++) begin
        byte_mask[b] = strobes[b / 8];
      end
      apb_write(addr | 12'($urandom_range(0, 3)), value, strobes, err);
      if (err) begin
        fail("pslverr on a configuration write");
      end
      model[addr] = ((model[addr] & ~byte_mask) | (value & byte_mask)) & field_mask[addr];
      check_read(addr, model[addr]);
    end

    // read-only registers ignore writes
    write_ok(AddrId, 32'h1234_5678);
    check_read(AddrId, 32'h4641_5647);
    foreach (rw_addresses[i]) begin
      check_read(rw_addresses[i], model[rw_addresses[i]]);
    end
    write_ok(AddrStatus, 32'hFFFF_FFFF);
    write_ok(AddrShift, 32'hFFFF_FFFF);
    write_ok(AddrFrameCount, 32'hFFFF_FFFF);
    write_ok(AddrLastFrame, 32'hFFFF_FFFF);
    write_ok(AddrOffset, 32'hFFFF_FFFF);
    write_ok(AddrStripShift, 32'hFFFF_FFFF);
    core_reset_values();

    // unmapped addresses read 0 without error and ignore writes
    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h048, 12'h04C, 12'h080, 12'h0FC,
                 12'h118, 12'h11C, 12'h130, 12'h200, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, err);
      if (err) begin
        fail($sformatf("pslverr on unmapped write 0x%03h", unmapped[i]));
      end
      check_read(unmapped[i], 32'd0);
    end
    foreach (rw_addresses[i]) begin
      check_read(rw_addresses[i], model[rw_addresses[i]]);
    end
    check_read(AddrIrqStatus, 32'd0);
    if (cmd_starts != 0) begin
      fail("a register write started a command");
    end
  endtask

  // command crossing test
  task automatic test_commands();
    logic [31:0] data;
    logic        err;
    int          starts_before;
    logic [153:0] taken;

    $display("ctrl_tb: command crossing");
    program_config();
    starts_before = run_starts;
    apb_write(AddrCmd, 32'd1, 4'hF, err);
    if (err) begin
      fail("START answered pslverr");
    end
    apb_read(AddrStatus, data, err);
    if (!data[1]) begin
      fail("CMD_BUSY not set after START");
    end
    wait_status(32'h3, 32'h1, 20);
    if (!core_config_is_programmed()) begin
      fail("core configuration differs from the registers at START");
    end
    if (run_starts != starts_before + 1) begin
      fail("START did not give exactly one run_start");
    end
    taken = core_config_word();

    // a second command while the first crosses is refused
    write_ok(AddrCmd, 32'd1);
    apb_write(AddrCmd, 32'd2, 4'hF, err);
    if (!err) begin
      fail("CMD write while busy did not answer pslverr");
    end
    clk_wait(20);
    if (!st_running) begin
      fail("refused STOP was not dropped");
    end

    // configuration written while running does not reach the core
    program_config();
    write_ok(AddrCmd, 32'd1);
    wait_status(32'h3, 32'h1, 20);
    if (core_config_word() != taken || run_starts != starts_before + 1) begin
      fail("START while running was not ignored");
    end

    stop_run();
    check_read(AddrCmd, 32'd0);

    // START and STOP together: STOP wins, nothing happens when idle
    write_ok(AddrCmd, 32'd3);
    wait_status(32'h3, 32'h0, 20);
    clk_wait(20);
    if (st_running || run_starts != starts_before + 1 || core_config_word() != taken) begin
      fail("START with STOP started a run");
    end
    // a CMD write without a command bit does nothing
    write_ok(AddrCmd, 32'd0);
    apb_write(AddrCmd, 32'd1, 4'hE, err);
    clk_wait(20);
    if (st_running) begin
      fail("CMD write without byte 0 started a run");
    end
    // STOP when idle has no effect
    write_ok(AddrCmd, 32'd2);
    wait_status(32'h3, 32'h0, 20);
    $display("ctrl_tb: longest CMD_BUSY %0.1f ns", busy_longest);
    if (busy_longest > 4 * 25.0 + 4 * 10.0) begin
      fail($sformatf("CMD_BUSY lasted %0.1f ns, more than 4 pclk and 4 clk cycles", busy_longest));
    end
  endtask

  // results crossing and interrupt test
  task automatic test_interrupts();
    logic [31:0] data;
    int          tries;

    $display("ctrl_tb: results crossing and interrupt");
    write_ok(AddrIrqEnable, 32'h3F);
    check_read(AddrIrqStatus, 32'd0);
    if (irq) begin
      fail("irq high with no status");
    end

    // peak results and SHIFT_DONE arrive together
    declare_shift(-300, 517, 4'b0101);
    clk_wait(30);
    read_value(AddrIrqStatus, data);
    if (data[5:0] != 6'b000001) begin
      fail($sformatf("IRQ_STATUS 0x%02h after a shift", data[5:0]));
    end
    check_read(AddrShift, {4'd0, 12'(517), 4'd0, 12'(-300)});
    check_read(AddrOffset, {6'd0, 10'(517 >>> 4), 6'd0, 10'(-300 >>> 4)});
    for (int k = 0; k < 4; k++) begin
      check_read(AddrStripShift + 12'(4 * k), {strip_valid[k], 3'd0, strip_shift[24*k+12 +: 12], 4'd0,
                                                 strip_shift[24*k +: 12]});
    end
    if (!irq) begin
      fail("irq low with an enabled status bit");
    end
    declare_shift(64, -64, 4'b0000);
    clk_wait(30);
    check_read(AddrIrqStatus, 32'b100001);

    // enable masks the line
    write_ok(AddrIrqEnable, 32'h02);
    pclk_tick();
    pclk_tick();
    if (irq) begin
      fail("irq high with its status bits disabled");
    end
    write_ok(AddrIrqEnable, 32'h21);

    // write one to clear, and with a zero strobe nothing clears
    apb_write(AddrIrqStatus, 32'h20, 4'h0, data[0]);
    check_read(AddrIrqStatus, 32'b100001);
    write_ok(AddrIrqStatus, 32'h20);
    check_read(AddrIrqStatus, 32'b000001);
    write_ok(AddrIrqStatus, 32'h01);
    check_read(AddrIrqStatus, 32'd0);
    pclk_tick();
    pclk_tick();
    if (irq) begin
      fail("irq high after the status was cleared");
    end

    // event pulses of the AXI unit
    pulse_axi_error();
    pulse_raw_overflow();
    check_events(6'b011000, "AXI events");

    // sweep a clearing write across the arrival of the same event
    tries = 0;
    while (set_clear_collisions < 3 && tries < 400) begin
      fork
        begin
          logic err;
          apb_write(AddrIrqStatus, 32'h08, 4'h1, err);
        end
        begin
          clk_wait(tries % 23);
          pulse_axi_error();
        end
      join
      tries++;
    end
    $display("ctrl_tb: %0d clearing writes met their event in the same cycle", set_clear_collisions);
    if (set_clear_collisions == 0) begin
      fail("the sweep never met an event with its clearing write");
    end
    write_ok(AddrIrqStatus, 32'h3F);
    write_ok(AddrIrqEnable, 32'h3F);
  endtask

  // controller decisions over two runs
  task automatic test_decisions();
    bit          started;
    int          answer;
    longint      answer_cycle;
    logic [31:0] data;

    $display("ctrl_tb: registration decisions");
    reg_length   = 400;
    ref_delay    = '{100, 200, 300, 350};
    reg_queue    = {};
    reg_starts   = 0;
    write_ok(AddrIrqStatus, 32'h3F);
    write_ok(AddrStripEnable, {28'd0, prog_strip_en});

    // frames are ignored while idle
    begin_frame(started);
    if (started) begin
      fail("frame accepted while idle");
    end

    start_run();
    check_read(AddrFrameCount, 32'd0);

    // frame 0 carries no strips and is written as the first frame
    run_frame(1'b1, 50, started);
    if (!started) begin
      fail("frame 0 not accepted");
    end
    declare_shift(0, 0, 4'b0000);
    expect_registration(0, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    wait_registrations(1, 50);

    // frame 1 searches while frame 0 refreshes the reference
    begin_frame(started);
    request_reference(1, 0, 1000, answer, answer_cycle);
    if (answer != 1 || answer_cycle <= ref_done_cycle[0] || answer_cycle > ref_done_cycle[0] + 4) begin
      fail($sformatf("strip 0 of frame 1: answer %0d at %0d, ref_done at %0d", answer, answer_cycle,
                     ref_done_cycle[0]));
    end
    request_reference(1, 2, 1000, answer, answer_cycle);
    if (answer != 1 || answer_cycle <= ref_done_cycle[2]) begin
      fail("strip 2 of frame 1 granted before its refresh");
    end
    clk_wait(20);
    end_frame(1'b1);
    wait_idle_registration(1000);
    request_reference(1, 1, 10, answer, answer_cycle);
    if (answer != 1) begin
      fail("strip 1 of frame 1 not granted after the registration");
    end
    reg_length = 1000;
    declare_shift(37, -21, 4'b1011);
    expect_registration(1, 1'b0, 2, 37, -21);
    report_raw(1'b0, 1'b0);
    wait_registrations(2, 50);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b1, 0, 4'b0000, 0)});
    check_read(AddrFrameCount, 32'd1);
    check_read(AddrStatus, 32'b1101);

    // frame 2 incomplete, frame 3 lost pixels, frame 4 raw write error
    run_frame(1'b0, 30, started);
    declare_shift(5, 5, 4'b0001);
    reg_length = 60;
    ref_delay  = '{10, 20, 30, 40};
    wait_idle_registration(1000);
    run_frame(1'b1, 30, started);
    if (!started) begin
      fail("frame 3 not accepted once frame 1 was registered");
    end
    declare_shift(6, 6, 4'b0010);
    // frame 3 waits for frame 2, which waits for its raw writes
    request_reference(3, 0, 20, answer, answer_cycle);
    if (answer != 0) begin
      fail("frame 3 answered before frame 2 was decided");
    end
    report_raw(1'b0, 1'b0);
    request_reference(3, 0, 50, answer, answer_cycle);
    if (answer != 1) begin
      fail("frame 3 not granted once frame 2 was skipped");
    end
    clk_wait(30);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 1, 4'b0001, 2)});
    report_raw(1'b1, 1'b0);
    run_frame(1'b1, 30, started);
    declare_shift(7, 7, 4'b0100);
    report_raw(1'b0, 1'b1);
    pulse_axi_error();
    pulse_raw_overflow();
    clk_wait(30);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 3, 4'b0100, 4)});
    check_read(AddrFrameCount, 32'd2);

    // frame 5 registered, frame 6 in progress at STOP
    run_frame(1'b1, 30, started);
    declare_shift(-100, 80, 4'b1111);
    expect_registration(5, 1'b0, 3, -100, 80);
    report_raw(1'b0, 1'b0);
    wait_registrations(3, 50);
    begin_frame(started);
    axi_idle <= 1'b0;
    write_ok(AddrCmd, 32'd2);
    clk_wait(20);
    if (accept_frames) begin
      fail("accept_frames high after STOP");
    end
    end_frame(1'b1);
    declare_shift(1, 2, 4'b0011);
    report_raw(1'b0, 1'b0);
    wait_idle_registration(1000);
    clk_wait(20);
    if (!st_running) begin
      fail("RUNNING fell before the bursts completed");
    end
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 5, 4'b0011, 6)});
    axi_idle <= 1'b1;
    wait_status(32'h1, 32'h0, 20);
    check_read(AddrFrameCount, 32'd3);
    check_read(AddrStatus, 32'b1000);
    check_events(6'b111111, "first run");

    // second run: no reference until a first frame is registered
    reg_length = 300;
    start_run();
    check_read(AddrFrameCount, 32'd0);
    check_read(AddrShift, 32'd0);
    check_read(AddrStatus, 32'b0001);
    run_frame(1'b0, 30, started);
    declare_shift(0, 0, 4'b0000);
    report_raw(1'b0, 1'b0);
    begin_frame(started);
    request_reference(1, 3, 50, answer, answer_cycle);
    if (answer != 2) begin
      fail("frame 1 got no ref_absent without a reference");
    end
    end_frame(1'b1);
    declare_shift(9, -9, 4'b0000);
    expect_registration(1, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    wait_registrations(4, 50);
    clk_wait(30);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 1, 4'b0000, 0)});
    check_read(AddrStatus, 32'b1101);
    wait_idle_registration(1000);
    clk_wait(30);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b1, 0, 4'b0000, 1)});
    stop_run();
    check_events(6'b100111, "second run");
    if (reg_queue.size() != 0) begin
      fail("expected registrations did not start");
    end
  endtask

  // Strip valid bits with the given number of ones
  function automatic logic [3:0] strips_of_count(input int ones);
    logic [3:0] strips;
    do begin
      strips = 4'($urandom);
    end while ($countones(strips) != ones);
    return strips;
  endfunction

  // Decide one complete frame and check LAST_FRAME and FRAME_COUNT
  task automatic decide_frame(input int frame, input logic [3:0] strips, input bit registered,
                              input int reason, input int count);
    bit started;
    int x;
    int y;
    x = $urandom_range(0, 2048) - 1024;
    y = $urandom_range(0, 2048) - 1024;
    run_frame(1'b1, 20, started);
    declare_shift(x, y, strips);
    if (registered) begin
      expect_registration(frame, 1'b0, count, x, y);
    end
    report_raw(1'b0, 1'b0);
    clk_wait(10);
    wait_idle_registration(200);
    clk_wait(30);
    check_read(AddrLastFrame, {8'd0, last_frame(registered, reason, strips, frame)});
    check_read(AddrFrameCount, count);
  endtask

  // MIN_STRIPS against every count of valid strips, the frame that loads the
  // reference, and the reasons that come first
  task automatic test_min_strips();
    bit          started;
    int          count;
    logic [31:0] data;

    $display("ctrl_tb: minimum valid strips");
    reg_queue  = {};
    reg_starts = 0;
    reg_length = 40;
    ref_delay  = '{10, 20, 30, 35};

    // every minimum against every count, after a reference frame with none
    for (int minimum = 0; minimum < 8; minimum++) begin
      write_ok(AddrStripEnable, {25'd0, 3'(minimum), prog_strip_en});
      start_run();
      if (cfg_min_strips != 3'(minimum)) begin
        fail($sformatf("core MIN_STRIPS %0d after START with %0d", cfg_min_strips, minimum));
      end
      run_frame(1'b1, 20, started);
      declare_shift(0, 0, 4'b0000);
      expect_registration(0, 1'b1, 1, 0, 0);
      report_raw(1'b0, 1'b0);
      wait_registrations(reg_starts + 1, 50);
      wait_idle_registration(200);
      count = 1;
      for (int ones = 0; ones <= 4; ones++) begin
        if (ones >= minimum) begin
          count++;
          decide_frame(ones + 1, strips_of_count(ones), 1'b1, 0, count);
        end else begin
          decide_frame(ones + 1, strips_of_count(ones), 1'b0, 7, count);
        end
      end
      stop_run();
    end

    // Frame 0 cut short at MIN_STRIPS 7: frame 1 loads the reference
    // without a valid strip, and a write while running waits for START
    write_ok(AddrStripEnable, {25'd0, 3'd7, prog_strip_en});
    start_run();
    write_ok(AddrStripEnable, {25'd0, 3'd1, prog_strip_en});
    run_frame(1'b0, 20, started);
    declare_shift(0, 0, 4'b0000);
    report_raw(1'b0, 1'b0);
    clk_wait(40);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 1, 4'b0000, 0)});
    run_frame(1'b1, 20, started);
    declare_shift(0, 0, 4'b0000);
    expect_registration(1, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    clk_wait(10);
    wait_idle_registration(200);
    clk_wait(30);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b1, 0, 4'b0000, 1)});
    check_read(AddrStatus, 32'b1001);
    decide_frame(2, 4'b1011, 1'b0, 7, 1);

    // incomplete, lost pixels and raw write error come first
    run_frame(1'b0, 20, started);
    declare_shift(3, 4, 4'b0110);
    report_raw(1'b0, 1'b0);
    clk_wait(40);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 1, 4'b0110, 3)});
    run_frame(1'b1, 20, started);
    declare_shift(3, 4, 4'b0001);
    report_raw(1'b1, 1'b0);
    clk_wait(40);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 2, 4'b0001, 4)});
    run_frame(1'b1, 20, started);
    declare_shift(3, 4, 4'b1100);
    report_raw(1'b0, 1'b1);
    clk_wait(40);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 3, 4'b1100, 5)});

    // stopping comes first
    begin_frame(started);
    axi_idle <= 1'b0;
    write_ok(AddrCmd, 32'd2);
    end_frame(1'b1);
    declare_shift(3, 4, 4'b0111);
    report_raw(1'b0, 1'b0);
    clk_wait(40);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 5, 4'b0111, 6)});
    axi_idle <= 1'b1;
    wait_status(32'h1, 32'h0, 20);
    read_value(AddrStripEnable, data);
    if (data[6:4] != 3'd1) begin
      fail($sformatf("STRIP_ENABLE 0x%08h after a MIN_STRIPS write while running", data));
    end
    if (cfg_min_strips != 3'd7) begin
      fail("MIN_STRIPS written while running reached the core before START");
    end

    // the value written while running takes effect at the next START
    start_run();
    run_frame(1'b1, 20, started);
    declare_shift(0, 0, 4'b0000);
    expect_registration(0, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    clk_wait(10);
    wait_idle_registration(200);
    decide_frame(1, 4'b0000, 1'b0, 7, 1);
    decide_frame(2, 4'b0100, 1'b1, 0, 2);
    stop_run();
    if (reg_queue.size() != 0) begin
      fail("expected registrations did not start");
    end
    write_ok(AddrIrqStatus, 32'h3F);
  endtask

  // Registrations that last several frames, so that each decision comes after
  // later shifts are declared: every frame still takes its own shift, from
  // each of the four records
  task automatic test_late_decisions();
    bit started;
    int frame;
    int x;
    int y;

    $display("ctrl_tb: decisions behind the declared shifts");
    reg_queue  = {};
    reg_starts = 0;
    reg_length = 40;
    ref_delay  = '{10, 20, 30, 35};
    write_ok(AddrStripEnable, {28'd0, prog_strip_en});
    start_run();
    run_frame(1'b1, 20, started);
    declare_shift(0, 0, 4'b0000);
    expect_registration(0, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    wait_registrations(1, 50);
    wait_idle_registration(200);

    reg_length = 400;
    frame = 1;
    while (frame < 13) begin
      run_frame(1'b1, 20, started);
      if (started) begin
        x = $urandom_range(0, 2048) - 1024;
        y = $urandom_range(0, 2048) - 1024;
        declare_shift(x, y, 4'b1111);
        expect_registration(frame, 1'b0, frame + 1, x, y);
        report_raw(1'b0, 1'b0);
        frame++;
      end
    end
    wait_registrations(13, 3000);
    wait_idle_registration(1000);
    stop_run();
    if (reg_queue.size() != 0) begin
      fail("expected registrations did not start");
    end
    write_ok(AddrIrqStatus, 32'h3F);
  endtask

  // APB reset during a run, then late events of the stopped run
  task automatic test_abort();
    bit           started;
    int           answer;
    longint       answer_cycle;
    logic [153:0] taken;
    logic [31:0]  first_data;
    logic         first_err;

    $display("ctrl_tb: APB reset as a stop request");
    reg_queue  = {};
    reg_starts = 0;
    reg_length = 300;
    program_config();
    start_run();
    taken = core_config_word();
    run_frame(1'b1, 30, started);
    declare_shift(0, 0, 4'b0000);
    expect_registration(0, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    wait_registrations(1, 50);
    begin_frame(started);
    axi_idle <= 1'b0;
    clk_wait(20);

    fork
      reset_pulse(1'b0, 1'b1, 100.0);
      begin
        clk_wait(6);
        if (!stop_bursts) begin
          fail("stop_bursts not raised by the APB reset");
        end
        if (accept_frames) begin
          fail("accept_frames high during the APB reset");
        end
      end
    join
    wait_idle_registration(100);
    if (reg_busy) begin
      fail("registration did not end early");
    end
    clk_wait(10);
    if (!st_running) begin
      fail("RUNNING fell with bursts outstanding");
    end
    axi_idle <= 1'b1;
    clk_wait(5);
    if (st_running) begin
      fail("core not idle after the APB reset");
    end
    if (core_config_word() != taken) begin
      fail("APB reset changed the core configuration");
    end

    // first access after the APB reset ends, then the defaults
    wait_pclk_release();
    apb_access(1'b1, AddrDwell, 32'd9, 4'hF, first_data, first_err);
    if (first_err) begin
      fail("first write after the APB reset answered pslverr");
    end
    check_read(AddrDwell, 32'd9);
    write_ok(AddrDwell, 32'd4);

    // An event that the stopping core raises while presetn is low crosses with
    // its results, and sets IRQ_STATUS if it arrives after the APB reset ended.
    // Only the registration of frame 0 and the skip of frame 1 can do that.
    read_value(AddrIrqStatus, first_data);
    if ((first_data & ~32'b000110) != 0) begin
      fail($sformatf("IRQ_STATUS 0x%02h after the APB reset, more than REG_DONE and FRAME_SKIPPED", first_data));
    end
    write_ok(AddrIrqStatus, first_data);
    reset_values();
    check_read(AddrFrameCount, 32'd1);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 5, 4'b0000, 1)});
    check_read(AddrStatus, 32'b1000);

    // late events of the stopped frame must not reach the new run
    write_ok(AddrIrqEnable, 32'h3F);
    start_run();
    request_reference(1, 0, 20, answer, answer_cycle);
    if (answer != 2) begin
      fail("late reference request of the stopped run not answered absent");
    end
    end_frame(1'b1);
    declare_shift(0, 0, 4'b0000);
    report_raw(1'b0, 1'b0);
    reg_length = 40;
    run_frame(1'b1, 30, started);
    declare_shift(0, 0, 4'b0000);
    expect_registration(0, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    wait_registrations(2, 50);
    wait_idle_registration(100);
    clk_wait(30);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b1, 0, 4'b0000, 0)});
    check_read(AddrFrameCount, 32'd1);
    stop_run();
    check_events(6'b100011, "run after the APB reset");
  endtask

  // APB reset while the core still stops: STATUS and the results keep the
  // core's state from the first access after presetn
  task automatic test_status_after_apb_reset();
    logic [11:0] result_addresses[$];
    logic [31:0] held_value[logic [11:0]];
    logic [31:0] data;
    logic        err;
    bit          started;
    int          starts_before;
    logic [3:0]  strips;

    $display("ctrl_tb: STATUS and results after an APB reset alone");
    reg_queue  = {};
    reg_starts = 0;
    reg_length = 40;
    ref_delay  = '{10, 20, 30, 35};
    strips     = 4'b1111;
    write_ok(AddrStripEnable, {28'd0, prog_strip_en});
    start_run();

    // register frame 0 and frame 1, so every result is away from its reset value
    run_frame(1'b1, 20, started);
    declare_shift(0, 0, 4'b0000);
    expect_registration(0, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    wait_registrations(1, 50);
    wait_idle_registration(200);
    run_frame(1'b1, 20, started);
    declare_shift(-421, 307, strips);
    expect_registration(1, 1'b0, 2, -421, 307);
    report_raw(1'b0, 1'b0);
    wait_registrations(2, 50);
    wait_idle_registration(200);

    // hold a burst open, so the stop request leaves RUNNING set
    axi_idle <= 1'b0;
    clk_wait(30);
    check_read(AddrStatus, 32'b1001);
    check_read(AddrFrameCount, 32'd2);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b1, 0, strips, 1)});
    check_read(AddrShift, {4'd0, 12'(307), 4'd0, 12'(-421)});

    result_addresses = '{AddrStatus, AddrShift, AddrFrameCount, AddrLastFrame, AddrOffset};
    for (int k = 0; k < 4; k++) begin
      result_addresses.push_back(AddrStripShift + 12'(4 * k));
    end
    foreach (result_addresses[i]) begin
      read_value(result_addresses[i], data);
      held_value[result_addresses[i]] = data;
    end

    // pulse presetn for four pclk cycles and read each result as the first
    // access, its setup phase in the cycle presetn rises or in the next one
    foreach (result_addresses[i]) begin
      for (int gap = 0; gap < 2; gap++) begin
        pclk_tick();
        presetn = 1'b0;
        repeat (4) pclk_tick();
        presetn = 1'b1;
        repeat (gap) pclk_tick();
        apb_access(1'b0, result_addresses[i], 32'd0, 4'd0, data, err);
        if (!st_running) begin
          fail("core idle while its bursts are still open");
        end
        if (err || data !== held_value[result_addresses[i]]) begin
          fail($sformatf("first read of 0x%03h after presetn (gap %0d): 0x%08h, pslverr %0d, expected 0x%08h",
                         result_addresses[i], gap, data, err, held_value[result_addresses[i]]));
        end
      end
    end
    if (!s_stop_bursts) begin
      fail("stop_bursts not raised by the APB resets");
    end

    // the APB registers are reset, and a START while stopping is seen to be ignored
    check_read(AddrIrqStatus, 32'd0);
    check_read(AddrIrqEnable, 32'd0);
    starts_before = run_starts;
    write_ok(AddrCmd, 32'd1);
    wait_status(32'h3, 32'h1, 20);
    clk_wait(20);
    if (run_starts != starts_before) begin
      fail("START while stopping started a run");
    end
    check_read(AddrStatus, 32'b1001);

    // the stop ends with the results of the run
    axi_idle <= 1'b1;
    wait_status(32'h1, 32'h0, 20);
    check_read(AddrStatus, 32'b1000);
    check_read(AddrFrameCount, 32'd2);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b1, 0, strips, 1)});
    check_read(AddrIrqStatus, 32'd0);
    start_run();
    if (run_starts != starts_before + 1) begin
      fail("START after the stop did not start a run");
    end
    stop_run();
    if (reg_queue.size() != 0) begin
      fail("expected registrations did not start");
    end
    write_ok(AddrIrqEnable, 32'h3F);
    write_ok(AddrIrqStatus, 32'h3F);
  endtask

  // core reset alone: the pclk halves clear, the APB registers stay
  task automatic test_core_reset();
    logic [31:0] data;
    logic        err;
    bit          started;

    $display("ctrl_tb: core reset");
    reg_queue  = {};
    reg_starts = 0;
    write_ok(AddrIrqEnable, 32'h2A);
    write_ok(AddrDwell, 32'd33);
    start_run();
    run_frame(1'b1, 30, started);
    declare_shift(0, 0, 4'b0000);
    expect_registration(0, 1'b1, 1, 0, 0);
    report_raw(1'b0, 1'b0);
    wait_registrations(1, 50);
    wait_idle_registration(100);
    clk_wait(30);
    check_read(AddrFrameCount, 32'd1);

    read_value(AddrIrqStatus, data);
    if (data[5:0] != 6'b100011) begin
      fail($sformatf("IRQ_STATUS 0x%02h before the core reset", data[5:0]));
    end
    fork
      reset_pulse(1'b1, 1'b0, 300.0);
      begin
        // core-side registers refuse access during the reset
        #5;
        apb_write(AddrCmd, 32'd1, 4'hF, err);
        if (!err) begin
          fail("CMD write during core reset without pslverr");
        end
        apb_read(AddrStatus, data, err);
        if (!err) begin
          fail("STATUS read during core reset without pslverr");
        end
        apb_read(AddrDwell, data, err);
        if (err || data != 32'd33) begin
          fail("configuration register not served during core reset");
        end
      end
    join
    if (cfg_dwell != 7'd4) begin
      fail("core configuration not reset");
    end

    // first access after the core reset ends is a command
    wait_pclk_release();
    apb_access(1'b1, AddrCmd, 32'd1, 4'hF, data, err);
    if (err) begin
      fail("first CMD after the core reset answered pslverr");
    end
    wait_status(32'h3, 32'h1, 20);
    if (cfg_dwell != 7'd33) begin
      fail("START after the core reset did not take the configuration");
    end
    check_read(AddrIrqEnable, 32'h2A);
    check_read(AddrIrqStatus, 32'b100011);
    check_read(AddrFrameCount, 32'd0);
    check_read(AddrLastFrame, 32'd0);
    stop_run();
    check_read(AddrStatus, 32'd0);
    write_ok(AddrIrqStatus, 32'h3F);
    write_ok(AddrIrqEnable, 32'h3F);
    write_ok(AddrDwell, 32'd4);
  endtask

  // Release a port reset 1 ns after a pclk edge and start an access in the
  // next cycle, while the synchronisers are still releasing.
  task automatic port_reset_then_access(input bit core, input bit apb, input logic write,
                                        input logic [11:0] addr, input logic [31:0] data,
                                        output logic [31:0] rdata, output logic err);
    pclk_tick();
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #100;
    pclk_tick();
    rst_n   = 1'b1;
    presetn = 1'b1;
    pclk_tick();
    apb_access(write, addr, data, 4'hF, rdata, err);
  endtask

  task automatic test_port_release();
    logic [31:0] data;
    logic        err;

    $display("ctrl_tb: first access in the cycle after a port reset ends");
    write_ok(AddrDwell, 32'd17);

    // APB reset alone
    port_reset_then_access(1'b0, 1'b1, 1'b0, AddrDwell, 32'd0, data, err);
    if (err || data != 32'd4) begin
      fail($sformatf("first read after presetn: 0x%08h, pslverr %0d", data, err));
    end
    port_reset_then_access(1'b0, 1'b1, 1'b1, AddrDwell, 32'd9, data, err);
    if (err) begin
      fail("first write after presetn answered pslverr");
    end
    check_read(AddrDwell, 32'd9);

    // core reset alone
    port_reset_then_access(1'b1, 1'b0, 1'b0, AddrStatus, 32'd0, data, err);
    if (err || data != 32'd0) begin
      fail($sformatf("first STATUS read after rst_n: 0x%08h, pslverr %0d", data, err));
    end
    port_reset_then_access(1'b1, 1'b0, 1'b1, AddrCmd, 32'd1, data, err);
    if (err) begin
      fail("first CMD write after rst_n answered pslverr");
    end
    wait_status(32'h3, 32'h1, 20);
    if (cfg_dwell != 7'd9) begin
      fail("first START after rst_n did not take the configuration");
    end
    stop_run();

    // both resets
    port_reset_then_access(1'b1, 1'b1, 1'b0, AddrId, 32'd0, data, err);
    if (err || data != 32'h4641_5647) begin
      fail($sformatf("first ID read after both resets: 0x%08h, pslverr %0d", data, err));
    end
    port_reset_then_access(1'b1, 1'b1, 1'b1, AddrCmd, 32'd1, data, err);
    if (err) begin
      fail("first CMD write after both resets answered pslverr");
    end
    wait_status(32'h3, 32'h1, 20);
    stop_run();
    write_ok(AddrIrqEnable, 32'h3F);
    write_ok(AddrIrqStatus, 32'h3F);
  endtask

  // resets placed across a command crossing
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic        err;
    logic [153:0] previous_config;

    $display("ctrl_tb: resets across a command crossing");
    for (int n = 0; n < 36; n++) begin
      bit core;
      bit apb;
      core = (n % 3) != 1;
      apb  = (n % 3) != 0;
      program_config();
      previous_config = core_config_word();
      fork
        apb_write(AddrCmd, 32'd1, 4'hF, err);
        begin
          #(real'(n / 3) * 7.0 + real'($urandom_range(0, 9)));
          reset_pulse(core, apb, 100.0);
        end
      join
      // the core holds either its old or the new configuration, never a reset value
      if (!core && core_config_word() != previous_config && !core_config_is_programmed()) begin
        fail("configuration mixed or reset by the APB reset");
      end
      wait_pclk_release();
      apb_access(1'b0, AddrStatus, 32'd0, 4'd0, data, err);
      if (err) begin
        fail($sformatf("first STATUS read after reset %0d answered pslverr", n));
      end
      clk_wait(40);
      if (st_running) begin
        stop_run();
      end
      wait_status(32'h3, 32'h0, 40);
      write_ok(AddrCmd, 32'd1);
      wait_status(32'h3, 32'h1, 40);
      stop_run();
    end
    write_ok(AddrIrqEnable, 32'h3F);
    write_ok(AddrIrqStatus, 32'h3F);
  endtask

  // 65,535 registered frames, then FULL
  task automatic test_full();
    bit          started;
    int          frames;

    $display("ctrl_tb: frame count limit");
    reg_queue  = {};
    reg_starts = 0;
    reg_length = 2;
    ref_delay  = '{1, 1, 1, 1};
    reg_check  = 1'b0;
    write_ok(AddrStripEnable, 32'h0000_001F);
    start_run();
    frames = 0;
    while (frames < 65536) begin
      run_frame(1'b1, 1, started);
      if (started) begin
        declare_shift(frames % 7, 0, 4'b0001);
        report_raw(1'b0, 1'b0);
        frames++;
        if (frames % 16384 == 0) begin
          $display("ctrl_tb: %0d frames", frames);
        end
      end
    end
    wait_idle_registration(100);
    clk_wait(40);
    if (reg_starts != 65535) begin
      fail($sformatf("%0d registrations, expected 65535", reg_starts));
    end
    check_read(AddrFrameCount, 32'd65535);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 6, 4'b0001, 65535)});

    // FULL comes before too few valid strips
    run_frame(1'b1, 1, started);
    declare_shift(0, 0, 4'b0000);
    report_raw(1'b0, 1'b0);
    clk_wait(40);
    check_read(AddrFrameCount, 32'd65535);
    check_read(AddrLastFrame, {8'd0, last_frame(1'b0, 6, 4'b0000, 65536)});
    stop_run();
    reg_check = 1'b1;
    write_ok(AddrIrqStatus, 32'h3F);
  endtask

  // watchdog
  initial begin
    #50ms;
    fail("watchdog");
    $display("ctrl_tb: FAIL");
    $finish;
  end

  logic [31:0] first_data;
  logic        first_err;

  initial begin
    $display("ctrl_tb: seed %0d, pclk phase %0.2f ns", seed, pclk_phase);

    // both resets at the minimum length from a random state
    #(real'($urandom_range(0, 40)));
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk_release();
    apb_access(1'b0, AddrId, 32'd0, 4'd0, first_data, first_err);
    if (first_err || first_data != 32'h4641_5647) begin
      fail("first access after both resets");
    end
    check_read(AddrStatus, 32'd0);

    test_registers();
    test_commands();
    test_interrupts();
    test_decisions();
    test_min_strips();
    test_late_decisions();
    test_abort();
    test_status_after_apb_reset();
    test_core_reset();

    $display("ctrl_tb: both resets together");
    write_ok(AddrDwell, 32'd21);
    write_ok(AddrIrqEnable, 32'h3F);
    start_run();
    reset_pulse(1'b1, 1'b1, 100.0);
    wait_pclk_release();
    apb_access(1'b0, AddrIrqEnable, 32'd0, 4'd0, first_data, first_err);
    if (first_err || first_data != 32'd0) begin
      fail("first access after both resets together");
    end
    reset_values();
    core_reset_values();
    if (cfg_dwell != 7'd4 || st_running) begin
      fail("core not reset by both resets");
    end

    test_port_release();
    test_reset_sweep();
    test_full();

    $display("ctrl_tb: %0d shift transfers and %0d frame transfers checked for their events",
             shift_transfers, frame_transfers);
    $display("ctrl_tb: %0d pass-through cycles checked", aux_checks);
    if (errors == 0) begin
      $display("ctrl_tb: PASS");
    end else begin
      $display("ctrl_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
