// Sarlat-FAVG top-level testbench

`timescale 1ns/1ps

module sarlat_favg_tb;
  import favg_model_pkg::*;
  import favg_tb_pkg::*;

  // Clocks and resets
  real  period_ns;
  real  pclk_phase;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Ports
  wire  [15:0]  adc_data;
  wire          adc_valid;
  wire          adc_line;
  wire          adc_frame;
  logic [127:0] aux_in_data;
  logic         aux_in_valid;
  wire  [127:0] aux_out_data;
  wire          aux_out_valid;

  wire  [3:0]   m_axi_awid;
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_awlock;
  wire  [3:0]   m_axi_awcache;
  wire  [2:0]   m_axi_awprot;
  wire  [3:0]   m_axi_awqos;
  wire          m_axi_awvalid;
  wire          m_axi_awready;
  wire  [63:0]  m_axi_wdata;
  wire  [7:0]   m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_wready;
  wire  [3:0]   m_axi_bid;
  wire  [1:0]   m_axi_bresp;
  wire          m_axi_bvalid;
  wire          m_axi_bready;
  wire  [3:0]   m_axi_arid;
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arlock;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire  [3:0]   m_axi_arqos;
  wire          m_axi_arvalid;
  wire          m_axi_arready;
  wire  [3:0]   m_axi_rid;
  wire  [63:0]  m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rlast;
  wire          m_axi_rvalid;
  wire          m_axi_rready;

  wire          apb_psel;
  wire          apb_penable;
  wire          apb_pwrite;
  wire  [11:0]  apb_paddr;
  wire  [31:0]  apb_pwdata;
  wire  [3:0]   apb_pstrb;
  wire  [2:0]   apb_pprot;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;

  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  sarlat_favg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_line       (adc_line),
    .adc_frame      (adc_frame),
    .aux_in_data    (aux_in_data),
    .aux_in_valid   (aux_in_valid),
    .aux_out_data   (aux_out_data),
    .aux_out_valid  (aux_out_valid),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  favg_tb_axi_slave u_dram (
    .clk      (clk),
    .rst_n    (rst_n),
    .awid     (m_axi_awid),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .awsize   (m_axi_awsize),
    .awburst  (m_axi_awburst),
    .awlock   (m_axi_awlock),
    .awcache  (m_axi_awcache),
    .awprot   (m_axi_awprot),
    .awqos    (m_axi_awqos),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .arlock   (m_axi_arlock),
    .arcache  (m_axi_arcache),
    .arprot   (m_axi_arprot),
    .arqos    (m_axi_arqos),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .rid      (m_axi_rid),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready)
  );

  favg_tb_apb_master u_apb (
    .pclk     (pclk),
    .presetn  (presetn),
    .psel     (apb_psel),
    .penable  (apb_penable),
    .pwrite   (apb_pwrite),
    .paddr    (apb_paddr),
    .pwdata   (apb_pwdata),
    .pstrb    (apb_pstrb),
    .pprot    (apb_pprot),
    .prdata   (apb_prdata),
    .pready   (apb_pready),
    .pslverr  (apb_pslverr)
  );

  favg_tb_adc_driver u_adc (
    .clk        (clk),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .adc_line   (adc_line),
    .adc_frame  (adc_frame)
  );

  // Test state
  event        frame_post_ev;
  event        frame_done_ev;
  event        mon_ev;
  string       wait_reason;
  string       test_name;
  int          seed;
  favg_rng     rng;
  bit [63:0]   aux_state;
  favg_config  run_cfg;
  int          run_frames;
  bit          prev_pending;
  bit          wait_reg;
  bit          mon_enable;
  bit [5:0]    irq_enable_value;
  longint      watchdog_limit;
  longint      last_pixel_time[$];
  longint      irq_rises[$];
  int          aux_valid_percent;
  int          strip_total;
  bit          checks_on;
  int          rst_edges;
  bit          irq_prev;
  logic [127:0] aux_hist_data[2];
  logic        aux_hist_valid[2];

  // Clocks: clk from +period_ns, pclk at 25 ns with a phase chosen by the seed.
  // Both pclk edges fall on clk edges (10 ns high, 15 ns low), because an
  // edge on a time step of its own costs as much as a clk edge. A zero-delay
  // simulation sees only the order of edges, and every order of pclk against
  // clk still occurs.
  localparam real PclkHigh = 10.0;
  localparam real PclkLow  = 15.0;

  task automatic start_clocks();
    clk = 0;
    pclk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    pclk_phase = 5.0 * real'(rng.range(1, 5));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever begin
          pclk = 1;
          #(PclkHigh);
          pclk = 0;
          #(PclkLow);
        end
      end
    join_none
  endtask

  always @(negedge clk)
    tb_cycle++;

  // Every input is a bench flop: resets and scan inputs here, the rest in the
  // other bench modules
  bit   rst_n_next;
  bit   presetn_next;
  bit   scan_random;

  always @(posedge clk) begin
    rst_n <= rst_n_next;
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    if (scan_random)
      scan_in <= aux_state[40:17];
  end

  always @(posedge pclk)
    presetn <= presetn_next;

  // Assert rst_n at the next clk edge and release it cycles later
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n_next = 0;
    repeat (cycles)
      @(negedge clk);
    rst_n_next = 1;
    @(posedge clk);
  endtask

  // Assert presetn at the next pclk edge and release it cycles later
  task automatic apb_reset_pulse(input int cycles);
    @(negedge pclk);
    presetn_next = 0;
    repeat (cycles)
      @(negedge pclk);
    presetn_next = 1;
    @(posedge pclk);
  endtask

  // A wait on the block ends by its own deadline, so that a hang costs little
  longint wait_deadline;

  always @(posedge clk) begin
    if (tb_cycle > watchdog_limit)
      board.fatal($sformatf("watchdog at %0d cycles, waiting for %s", watchdog_limit, wait_reason));
    if (wait_deadline > 0 && tb_cycle > wait_deadline)
      board.fatal($sformatf("no progress by cycle %0d, waiting for %s", wait_deadline, wait_reason));
  end

  // Pass-through stimulus and check, exactly two cycles
  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      rst_edges = 0;
    else if (rst_edges < 1000)
      rst_edges++;
    if (tb_cycle > 2) begin
      if (rst_n !== 1'b1 || rst_edges <= 2) begin
        if (aux_out_valid !== 1'b0)
          board.fail("aux_out_valid high during rst_n or the two cycles after it");
      end else if (rst_edges <= 4) begin
        if (aux_out_valid !== 1'b0 && (aux_out_valid !== aux_hist_valid[1] || aux_out_data !== aux_hist_data[1]))
          board.fail("pass-through output wrong just after rst_n");
      end else if (aux_out_valid !== aux_hist_valid[1] || aux_out_data !== aux_hist_data[1]) begin
        board.fail($sformatf("pass-through gives %b %h, expected %b %h from two cycles earlier",
                             aux_out_valid, aux_out_data, aux_hist_valid[1], aux_hist_data[1]));
      end
    end
    aux_hist_data[1] = aux_hist_data[0];
    aux_hist_valid[1] = aux_hist_valid[0];
    aux_hist_data[0] = aux_in_data;
    aux_hist_valid[0] = aux_in_valid;
    aux_state = aux_state ^ (aux_state << 13);
    aux_state = aux_state ^ (aux_state >> 7);
    aux_state = aux_state ^ (aux_state << 17);
    aux_in_valid <= ({1'b0, aux_state[63:57]} < 8'(aux_valid_percent * 128 / 100));
    if (aux_valid_percent > 0)
      aux_in_data <= {aux_state, ~aux_state[31:0], aux_state[63:32] ^ aux_state[31:0]};
  end

  // Scan outputs and interrupt edges
  always @(posedge clk) begin
    if (checks_on && scan_out !== 24'h0)
      board.fail($sformatf("scan_out %h in functional mode", scan_out));
    if (irq === 1'b1 && irq_prev !== 1'b1)
      irq_rises.push_back(tb_cycle);
    irq_prev = irq;
  end

  // ---------------------------------------------------------------------------
  // Register access

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    apb.read(addr, data, err);
    if (err)
      board.fail($sformatf("apb_pslverr reading %03h", addr));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit err;
    apb.write(addr, data, 4'hf, err);
    if (err)
      board.fail($sformatf("apb_pslverr writing %03h", addr));
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      board.fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic write_config(favg_config c);
    reg_write(RegDwell, 32'(c.dwell));
    reg_write(RegFrameSize, {6'h0, 10'(c.height), 6'h0, 10'(c.width)});
    reg_write(RegRawBase, c.raw_base);
    reg_write(RegAccBase, c.acc_base);
    reg_write(RegStripEnable, 32'(c.strip_en));
    for (int k = 0; k < 4; k++)
      reg_write(RegStripOrigin + 12'(4 * k), {6'h0, 10'(c.y0[k]), 6'h0, 10'(c.x0[k])});
    reg_write(RegIrqEnable, 32'(irq_enable_value));
  endtask

  // Write CMD and wait until the core has taken it
  task automatic command(input bit [1:0] cmd);
    bit [31:0] status;
    realtime t0;
    reg_write(RegCmd, 32'(cmd));
    t0 = $realtime;
    status = 32'h2;
    while (status[StatusCmdBusy]) begin
      reg_read(RegStatus, status);
      if ($realtime - t0 > 1000.0)
        board.fatal("CMD_BUSY stuck");
    end
    // Allow two STATUS reads of 75 ns beyond the limit for the polling itself
    if ($realtime - t0 > 4 * 25.0 + 4 * period_ns + 150.0 + 1.0)
      board.fail($sformatf("CMD_BUSY took %0.1f ns to clear", $realtime - t0));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input longint limit);
    bit [31:0] status;
    longint t0;
    t0 = tb_cycle;
    reg_read(RegStatus, status);
    while (status[bit_index] != value) begin
      if (tb_cycle - t0 > limit)
        board.fatal($sformatf("STATUS bit %0d stays %0d", bit_index, status[bit_index]));
      repeat (20)
        @(posedge clk);
      reg_read(RegStatus, status);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Event monitor: reads and clears IRQ_STATUS and the results it announces

  task automatic monitor_poll();
    bit [31:0] s;
    bit [31:0] d;
    bit err;
    apb.lock();
    if (!mon_enable) begin
      apb.unlock();
      return;
    end
    apb.xfer(0, RegIrqStatus, 0, 4'h0, s, err);
    if (err)
      board.fail("apb_pslverr on IRQ_STATUS");
    if (s[31:6] != 0)
      board.fail($sformatf("IRQ_STATUS unused bits set: %08h", s));
    if (s[5:0] != 0) begin
      if (s[IrqShiftDone]) begin
        favg_decl_obs o;
        o = new();
        o.status = s[5:0];
        o.seen = tb_cycle;
        apb.xfer(0, RegShift, 0, 4'h0, o.shift, err);
        apb.xfer(0, RegOffset, 0, 4'h0, o.offset, err);
        for (int k = 0; k < strip_total; k++)
          apb.xfer(0, RegStripShift + 12'(4 * k), 0, 4'h0, o.strip[k], err);
        board.obs_decl.push_back(o);
        board.shift_done_seen++;
      end else if (s[IrqNoValid]) begin
        board.fail("NO_VALID_STRIP without SHIFT_DONE");
      end
      if (s[IrqRegDone] || s[IrqSkipped]) begin
        favg_last_obs o;
        o = new();
        o.status = s[5:0];
        o.seen = tb_cycle;
        apb.xfer(0, RegFrameCount, 0, 4'h0, o.frame_count, err);
        apb.xfer(0, RegLastFrame, 0, 4'h0, o.last_frame, err);
        board.obs_last.push_back(o);
        if (int'(o.last_frame[15:0]) > board.last_resolved)
          board.last_resolved = int'(o.last_frame[15:0]);
        if (o.last_frame[23] && o.frame_count == 1 && any_strip(run_cfg)) begin
          apb.xfer(0, RegStatus, 0, 4'h0, d, err);
          if (!d[StatusRefLoaded])
            board.fail("REF_LOADED low after the first registration");
        end
      end
      if (s[IrqAxiError])
        board.axi_error_seen++;
      if (s[IrqOverflow])
        board.overflow_seen++;
      apb.xfer(1, RegIrqStatus, s, 4'hf, d, err);
      board.match_all();
      ->mon_ev;
    end

    // Once in each registration, well inside it, STATUS shows REGISTERING
    if (board.reg_active && !board.reg_probed && board.reg_b_count > 16
        && board.reg_b_count < board.reg_total - 16) begin
      apb.xfer(0, RegStatus, 0, 4'h0, d, err);
      if (!d[StatusRegistering] || !d[StatusRunning])
        board.fail($sformatf("STATUS %08h while frame %0d registers", d, board.reg_cur.frame));
      board.reg_probed = 1;
    end
    check_irq_locked();
    apb.unlock();
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE; a second look allows for a new event
  task automatic check_irq_locked();
    bit [31:0] s;
    bit [31:0] e;
    bit err;
    for (int attempt = 0; attempt < 2; attempt++) begin
      apb.xfer(0, RegIrqStatus, 0, 4'h0, s, err);
      apb.xfer(0, RegIrqEnable, 0, 4'h0, e, err);
      @(posedge pclk);
      @(posedge pclk);
      if (irq === ((s[5:0] & e[5:0]) != 0))
        return;
    end
    board.fail($sformatf("irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, s[5:0], e[5:0]));
  endtask

  function automatic bit any_strip(favg_config c);
    if (c == null)
      return 0;
    for (int k = 0; k < 4; k++)
      if (c.takes_part(k))
        return 1;
    return 0;
  endfunction

  // Poll on irq, or every 40 pclk cycles
  event poll_ev;
  int   poll_count;

  always @(posedge pclk) begin
    poll_count++;
    if (irq === 1'b1 || poll_count >= 40) begin
      poll_count = 0;
      ->poll_ev;
    end
  end

  initial begin : monitor
    mon_enable = 0;
    forever begin
      @(poll_ev);
      if (mon_enable && presetn === 1'b1 && rst_n === 1'b1)
        monitor_poll();
    end
  end

  // ---------------------------------------------------------------------------
  // Runs and frames

  function automatic favg_config new_config(int width, int height, int dwell);
    favg_config c;
    int low;
    int high;
    c = new();
    c.width = width;
    c.height = height;
    c.dwell = dwell;
    low = rng.range(1, 500) * 32'h10_0000 + rng.range(0, 255) * 32'h1000;
    high = low + 32'h10_0000 + rng.range(0, 255) * 32'h1000;
    if (rng.chance(50)) begin
      c.raw_base = 32'(low);
      c.acc_base = 32'(high);
    end else begin
      c.acc_base = 32'(low);
      c.raw_base = 32'(high);
    end
    c.strip_en = 4'hf;
    for (int k = 0; k < 4; k++) begin
      c.x0[k] = 8;
      c.y0[k] = 8 + 16 * k;
    end
    return c;
  endfunction

  function automatic favg_frame_plan new_plan(int scene_seed, int dx, int dy);
    favg_frame_plan p;
    p = new();
    p.seed = scene_seed;
    p.dx = dx;
    p.dy = dy;
    p.width = run_cfg.width;
    p.height = run_cfg.height;
    p.dwell = run_cfg.dwell;
    return p;
  endfunction

  task automatic start_run(favg_config c);
    bit [31:0] status;
    run_cfg = c.copy();
    write_config(c);
    board.start_run(c);
    board.axi_error_seen = 0;
    board.overflow_seen = 0;
    board.errors_injected = 0;
    board.overflow_planned = 0;
    run_frames = 0;
    prev_pending = 0;
    last_pixel_time.delete();
    command(2'b01);
    wait_status(StatusRunning, 1, 5000);
    reg_read(RegStatus, status);
    if (status[StatusRefLoaded])
      board.fail("REF_LOADED set after START");
    expect_reg(RegFrameCount, 0, "FRAME_COUNT after START");
    board.note($sformatf("run started: %0dx%0d dwell %0d raw %08h acc %08h strips %b",
                         c.width, c.height, c.dwell, c.raw_base, c.acc_base, c.strip_en));
  endtask

  // Waits end on monitor events, or fail at a deadline that allows a search
  // queue and three registrations of the run's frame size
  function automatic longint frame_budget();
    return 100000 + 3 * longint'(run_cfg.width) * longint'(run_cfg.height);
  endfunction

  task automatic wait_decls(input int count);
    wait_reason = $sformatf("SHIFT_DONE for frame %0d", count - 1);
    wait_deadline = tb_cycle + frame_budget();
    while (board.shift_done_seen < count)
      @(mon_ev);
    wait_deadline = 0;
    wait_reason = "";
  endtask

  task automatic wait_resolved(input int frame);
    wait_reason = $sformatf("REG_DONE or FRAME_SKIPPED for frame %0d", frame);
    wait_deadline = tb_cycle + frame_budget();
    while (board.last_resolved < frame)
      @(mon_ev);
    wait_deadline = 0;
    wait_reason = "";
  endtask

  // Frames go through one server process, so that the long frame code is
  // instantiated once
  favg_frame_plan frame_q[$];
  bit             frame_q_model[$];
  int             frames_posted;
  int             frames_finished;

  task automatic frame(favg_frame_plan plan);
    int ticket;
    frame_q.push_back(plan);
    frame_q_model.push_back(1);
    frames_posted++;
    ticket = frames_posted;
    ->frame_post_ev;
    while (frames_finished < ticket)
      @(frame_done_ev);
  endtask

  // A frame the block must ignore
  task automatic ignored_frame(favg_frame_plan plan);
    int ticket;
    int writes;
    writes = board.aw_bursts[0];
    frame_q.push_back(plan);
    frame_q_model.push_back(0);
    frames_posted++;
    ticket = frames_posted;
    ->frame_post_ev;
    while (frames_finished < ticket)
      @(frame_done_ev);
    repeat (200)
      @(posedge clk);
    if (board.aw_bursts[0] != writes)
      board.fail("raw writes for a frame that must be ignored");
  endtask

  initial begin : frame_server
    frames_posted = 0;
    frames_finished = 0;
    forever begin
      if (frame_q.size() == 0)
        @(frame_post_ev);
      while (frame_q.size() != 0) begin
        favg_frame_plan plan;
        bit to_model;
        plan = frame_q.pop_front();
        to_model = frame_q_model.pop_front();
        if (to_model)
          run_frame(plan);
        else
          u_adc.send(plan, 0);
        frames_finished++;
        ->frame_done_ev;
      end
    end
  end

  // Send one frame of the run.  The predicted offset of a frame comes from the
  // last shift declared before its mark, so the mark waits until the monitor
  // has read SHIFT_DONE for every earlier frame: the DUT declared each of them
  // before the monitor saw it, and no declaration is pending at the mark.  The
  // one exception is a mark that cuts a frame while one of its strips is still
  // open: that frame can only declare after its end, which is the mark itself,
  // so the offset comes from the frame before it.
  task automatic run_frame(favg_frame_plan plan);
    favg_frame_info info;
    favg_result res;
    int n;
    int need;
    n = run_frames;
    need = prev_pending ? n - 1 : n;
    if (!prev_pending) begin
      wait_decls(need);
      wait_resolved(n - 2);
      if (wait_reg)
        wait_resolved(n - 1);
    end
    if (board.shift_done_seen != need)
      board.fail($sformatf("frame %0d starts with %0d shifts declared, %0d expected",
                           n, board.shift_done_seen, need));
    if (board.last_resolved < n - 2)
      board.fail($sformatf("frame %0d would overwrite raw frame %0d before it is registered", n, n - 2));
    board.begin_raw_frame(n, plan.lost, !plan.complete());
    board.model.begin_frame(need, tb_cycle + 1);
    u_adc.pixels_done = 0;
    u_adc.send_busy = 1;
    fork
      u_adc.send(plan, 1);
    join_none
    while (!u_adc.pixels_done)
      @(u_adc.done_ev);
    info = new();
    info.complete = plan.complete();
    info.lost = plan.lost;
    info.raw_error = plan.raw_error;
    info.stopping = plan.stopping;
    info.end_time = u_adc.last_sample;
    info.ref_block_until = plan.ref_block_until;
    res = board.model.process_frame(info);
    if (plan.cut_by_line)
      for (int k = 0; k < strip_total; k++)
        if (res.decl.state[k] == StripUnfinished)
          res.ambiguous = 1;
    if (res.ambiguous)
      board.fail($sformatf("frame %0d: the plan leaves the strip outcome open:%s", n, res.note));
    prev_pending = !plan.complete() && !plan.cut_by_line && res.decl_after_end;
    last_pixel_time.push_back(u_adc.last_pixel);
    board.note($sformatf("frame %0d sent: %s %s", n, res.decl.describe(),
                         res.last.registered ? "registered" : $sformatf("skip %0d", res.last.reason)));
    board.add_result(res);
    run_frames++;
    while (u_adc.send_busy)
      @(u_adc.done_ev);
  endtask

  // Wait for every frame to finish, then stop the run and check what is left
  task automatic finish_run(input bit stop);
    bit [31:0] status;
    longint t0;
    wait_decls(run_frames);
    wait_resolved(run_frames - 1);
    t0 = tb_cycle;
    while (board.reg_q.size() != 0 || board.reg_active) begin
      @(posedge clk);
      if (tb_cycle - t0 > frame_budget())
        board.fatal("registration never finished");
    end
    repeat (300)
      @(posedge clk);
    if (stop)
      command(2'b10);
    wait_status(StatusRunning, 0, 200000);
    reg_read(RegStatus, status);
    if ((status[3:0] & 4'b0111) != 0)
      board.fail($sformatf("STATUS %08h after the run", status));
    expect_reg(RegFrameCount, 32'(board.model.count), "FRAME_COUNT at the end of the run");
    repeat (100)
      @(posedge clk);
    if (board.outstanding_reads != 0 || board.outstanding_writes != 0)
      board.fail("AXI bursts outstanding after the run");
    board.check_raw_buffers();
    board.check_run_complete();
    if (board.errors_injected > 0 && board.axi_error_seen == 0)
      board.fail("AXI_ERROR never set");
    if (board.errors_injected == 0 && board.axi_error_seen != 0)
      board.fail("AXI_ERROR without an error response");
    if (board.overflow_planned && board.overflow_seen == 0)
      board.fail("RAW_OVERFLOW never set");
    if (!board.overflow_planned && board.overflow_seen != 0)
      board.fail("RAW_OVERFLOW without a stalled write channel");
    board.note($sformatf("run finished: %0d frames, %0d registered", run_frames, board.model.count));
  endtask

  // Shift latency of frame n: last pixel to the next rise of irq
  function automatic longint shift_latency(int n);
    foreach (irq_rises[i])
      if (irq_rises[i] > last_pixel_time[n])
        return irq_rises[i] - last_pixel_time[n];
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  // Drive every input to a random value, as after power-up
  task automatic randomize_ports();
    scan_in = 24'(rng.next());
    aux_in_data = {rng.next(), rng.next(), rng.next(), rng.next()};
    aux_in_valid = 1'(rng.next());
  endtask

  // Both resets from time 0 with random inputs, released in a random order
  task automatic initial_reset();
    int hold_core;
    int hold_apb;
    scan_en = 0;
    test_mode = 0;
    randomize_ports();
    hold_core = rng.range(10, 30);
    hold_apb = rng.range(4, 12);
    repeat (4)
      @(posedge pclk);
    u_adc.chaos = 0;
    u_apb.chaos = 0;
    fork
      begin
        repeat (hold_core)
          @(negedge clk);
        rst_n_next = 1;
      end
      begin
        repeat (hold_apb)
          @(negedge pclk);
        presetn_next = 1;
      end
    join
    repeat (10)
      @(posedge pclk);
    checks_on = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Checks of the test plan's own intent, made on the model's results
  function automatic favg_decl decl_of(int n);
    if (n >= board.exp_decl.size())
      return null;
    return board.exp_decl[n];
  endfunction

  task automatic expect_strip_state(int n, int k, int state);
    favg_decl d;
    d = decl_of(n);
    if (d == null || d.state[k] != state)
      board.fail($sformatf("plan: frame %0d strip %0d should end in state %0d (%s)",
                           n, k, state, d == null ? "none" : d.describe()));
  endtask

  task automatic expect_shift_near(int n, int sx, int sy, int tolerance);
    favg_decl d;
    d = decl_of(n);
    if (d == null || d.no_valid || d.sx < sx - tolerance || d.sx > sx + tolerance
        || d.sy < sy - tolerance || d.sy > sy + tolerance)
      board.fail($sformatf("plan: frame %0d shift should be near (%0d,%0d): %s",
                           n, sx, sy, d == null ? "none" : d.describe()));
  endtask

  task automatic set_origins(favg_config c, int x0, int y0, int x1, int y1, int x2, int y2, int x3, int y3);
    c.x0[0] = x0;
    c.y0[0] = y0;
    c.x0[1] = x1;
    c.y0[1] = y1;
    c.x0[2] = x2;
    c.y0[2] = y2;
    c.x0[3] = x3;
    c.y0[3] = y3;
  endtask

  task automatic check_latency_limit(int n);
    longint latency;
    latency = shift_latency(n);
    board.note($sformatf("frame %0d shift ready %0d cycles after its last pixel", n, latency));
    if (latency < 0 || latency > 12000)
      board.fail($sformatf("frame %0d shift latency %0d cycles, limit 12000", n, latency));
  endtask

  // Sustained workload: 512-pixel lines, dwell 4, drift, strips 16 lines apart
  // (the closest spacing for any CORR_ROWS at this line length), with the last
  // window ending on the last line in frame 3
  task automatic test_workload();
    favg_config c;
    favg_frame_plan p;
    favg_decl d;
    longint latency;
    real worst;
    int scene;
    watchdog_limit = 1000000;
    irq_enable_value = 6'h01;
    c = new_config(512, 80, 4);
    set_origins(c, 24, 8, 136, 24, 248, 40, 360, 56);
    scene = rng.range(1, 1000000);
    start_run(c);
    mon_enable = 1;
    for (int n = 0; n < 4; n++) begin
      p = new_plan(scene, -208 * n, 1104 * n);
      p.line_idle = 8;
      frame(p);
    end
    finish_run(1);
    d = decl_of(3);
    if (d == null || d.py != 8)
      board.fail("plan: frame 3 should be predicted 8 lines down");
    expect_shift_near(3, -39, 207, 12);
    for (int n = 1; n < 4; n++)
      board.note($sformatf("frame %0d shift latency %0d cycles", n, shift_latency(n)));
    latency = shift_latency(3);
    worst = 0.0;
    foreach (board.reg_cpp[i])
      if (board.reg_cpp[i] > worst)
        worst = board.reg_cpp[i];
    $display("FIGURE shift_latency_cycles %0d", latency);
    $display("FIGURE registration_cycles_per_pixel %0.3f", worst);
    if (latency < 0 || latency > 12000)
      board.fail($sformatf("shift latency %0d cycles, limit 12000", latency));
    if (board.reg_cpp.size() != 4 || worst > 1.10)
      board.fail($sformatf("%0d registrations, worst %0.3f cycles per pixel, limit 1.10", board.reg_cpp.size(), worst));
  endtask

  // Dwell 64 and 4 on the smallest frame, then one frame of the largest
  task automatic test_dwell();
    favg_config c;
    favg_frame_plan p;
    int scene;
    watchdog_limit = 1800000;
    scene = rng.range(1, 1000000);

    // Three lines at dwell 64 check the average; the run then ends by rst_n
    c = new_config(128, 32, 64);
    c.strip_en = 4'b0001;
    start_run(c);
    mon_enable = 1;
    p = new_plan(scene, 0, 0);
    p.gap_percent = 2;
    p.extra_samples = 3;
    p.cut_line = 3;
    frame(p);
    repeat (1000)
      @(posedge clk);
    board.check_raw_buffers();
    mon_enable = 0;
    core_reset_pulse(10);
    board.abort_run();
    repeat (20)
      @(posedge clk);
    mon_enable = 1;

    // Strip 1 repeats strip 0's origin and strip 3 fails the origin rule
    c = new_config(128, 32, 4);
    c.strip_en = 4'b1011;
    set_origins(c, 8, 8, 8, 8, 8, 8, 0, 8);
    start_run(c);
    for (int n = 0; n < 2; n++) begin
      p = new_plan(scene, 77 * n, -102 * n);
      p.extra_lines = 2;
      p.line_idle = 3;
      frame(p);
    end
    finish_run(1);
    expect_strip_state(1, 0, StripValid);
    expect_strip_state(1, 1, StripPassed);
    expect_strip_state(1, 3, StripDisabled);

    c = new_config(512, 512, 4);
    set_origins(c, 8, 8, 200, 150, 300, 300, 392, 480);
    start_run(c);
    p = new_plan(scene, 0, 0);
    frame(p);
    finish_run(1);
  endtask

  // Strips 22 lines apart at 512-cycle lines, drift down past the last strip
  // with an early frame mark, then a frame with no valid strip
  task automatic test_drift();
    favg_config c;
    favg_frame_plan p;
    int scene;
    watchdog_limit = 500000;
    irq_enable_value = 6'h01;
    c = new_config(128, 98, 4);
    set_origins(c, 8, 8, 8, 30, 8, 52, 8, 74);
    scene = rng.range(1, 1000000);
    start_run(c);
    mon_enable = 1;
    for (int n = 0; n < 4; n++) begin
      p = new_plan(scene, -128 * n, 1104 * n);
      frame(p);
    end

    // Strip 3 leaves the frame; cut inside strip 1's window, with strip 0
    // already captured
    p = new_plan(scene, -128 * 4, 1104 * 4);
    p.cut_line = 50;
    p.cut_pixels = 40;
    p.cut_samples = 2;
    frame(p);

    p = new_plan(scene, 0, 0);
    p.kind = SceneFlat;
    p.noise = 60;
    frame(p);
    finish_run(1);

    check_latency_limit(3);
    expect_strip_state(3, 3, StripValid);
    if (decl_of(3) == null || decl_of(3).py != 8)
      board.fail("plan: frame 3 should be predicted 8 lines down");
    expect_strip_state(4, 3, StripOutside);
    expect_strip_state(4, 0, StripValid);
    expect_strip_state(4, 1, StripUnfinished);
    expect_shift_near(4, -32, 276, 12);
    for (int k = 0; k < 3; k++)
      expect_strip_state(5, k, StripEdgePeak);
    if (decl_of(5) == null || !decl_of(5).no_valid)
      board.fail("plan: frame 5 should have no valid strip");
  endtask

  // W stalled 300 cycles at a time while reads flow. At dwell 6 a stall
  // fills less than half of the 32-beat raw write buffer, so no raw pixel
  // may be lost
  task automatic test_wstall();
    favg_config c;
    favg_frame_plan p;
    int scene;
    watchdog_limit = 450000;
    c = new_config(256, 48, 6);
    c.strip_en = 4'b0011;
    set_origins(c, 8, 8, 136, 24, 8, 8, 8, 8);
    scene = rng.range(1, 1000000);
    u_dram.w_stall_length = 300;
    u_dram.w_stall_gap = 200;
    u_dram.aw_ready_percent = 70;
    u_dram.ar_ready_percent = 70;
    u_dram.interleave = 1;
    u_dram.b_latency = 9;
    start_run(c);
    mon_enable = 1;
    for (int n = 0; n < 2; n++) begin
      p = new_plan(scene, 51 * n, 90 * n);
      frame(p);
    end
    finish_run(1);
    board.note($sformatf("W stalled with reads flowing in %0d cycles", u_dram.stalled_with_reads));
    if (u_dram.stalled_with_reads < 1000)
      board.fail($sformatf("plan: W stalled with reads flowing in only %0d cycles", u_dram.stalled_with_reads));
  endtask

  // SLVERR on a raw write and on a registration read. The scene moves 6
  // pixels left a frame, so frame 3 is predicted 12 pixels left and its
  // strip leaves the frame on the left.
  task automatic test_axi_error();
    favg_config c;
    favg_frame_plan p;
    int scene;
    int bursts;
    watchdog_limit = 250000;
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    scene = rng.range(1, 1000000);
    bursts = 128 * 32 / 64;
    start_run(c);
    mon_enable = 1;
    u_dram.err_raw_burst = bursts + 40;
    frame(new_plan(scene, 0, 0));
    p = new_plan(scene, -1536, 0);
    p.raw_error = 1;
    frame(p);
    wait_resolved(1);
    u_dram.err_src_burst = bursts + 30;
    frame(new_plan(scene, -3072, 0));
    frame(new_plan(scene, -4608, 0));
    finish_run(1);
    if (board.errors_injected != 2)
      board.fail($sformatf("plan: %0d error responses given, 2 planned", board.errors_injected));
    expect_strip_state(3, 0, StripOutside);
  endtask

  // Brightness gradient at zero drift, clamped windows from a large negative
  // offset with a long read latency, and a frame cut after its strips
  task automatic test_corners();
    favg_config c;
    favg_frame_plan p;
    favg_decl d;
    int scene;
    watchdog_limit = 600000;
    scene = rng.range(1, 1000000);

    c = new_config(128, 48, 4);
    c.strip_en = 4'b0011;
    set_origins(c, 8, 8, 8, 24, 8, 8, 8, 8);
    start_run(c);
    mon_enable = 1;
    for (int n = 0; n < 2; n++) begin
      p = new_plan(scene, 0, 0);
      p.kind = SceneGradient;
      p.slope = 400;
      frame(p);
    end
    finish_run(1);
    for (int n = 1; n < 2; n++)
      for (int k = 0; k < 2; k++) begin
        d = decl_of(n);
        if (d == null || !d.strip_valid[k] || d.strip_sx[k] < -8 || d.strip_sx[k] > 8
            || d.strip_sy[k] < -8 || d.strip_sy[k] > 8)
          board.fail($sformatf("plan: gradient frame %0d strip %0d should find no drift: %s",
                               n, k, d == null ? "none" : d.describe()));
      end

    c = new_config(128, 76, 4);
    c.strip_en = 4'b0111;
    set_origins(c, 8, 8, 8, 30, 8, 52, 8, 8);
    start_run(c);
    for (int n = 0; n < 4; n++) begin
      if (n == 2) begin
        u_dram.read_latency = 60;
        wait_reg = 1;
      end
      frame(new_plan(scene + 1, 102 * n, -1104 * n));
    end
    finish_run(1);
    u_dram.read_latency = 20;
    wait_reg = 0;
    expect_strip_state(3, 0, StripOutside);
    expect_shift_near(3, 19, -207, 12);

    c = new_config(128, 64, 4);
    c.strip_en = 4'b0011;
    set_origins(c, 8, 8, 8, 30, 8, 8, 8, 8);
    start_run(c);
    frame(new_plan(scene + 2, 0, 0));
    p = new_plan(scene + 2, 60, 40);
    p.cut_line = 56;
    frame(p);
    p = new_plan(scene + 2, 120, 80);
    p.cut_line = 20;
    p.cut_pixels = 10;
    frame(p);
    wait_resolved(1);
    repeat (500)
      @(posedge clk);
    if (board.last_exp_ptr < 2)
      board.fail("the cut frame 1 was never reported");
    if (board.exp_last[1].reason != ReasonIncomplete)
      board.fail("plan: frame 1 should be incomplete");
    board.check_acc_now();
    mon_enable = 0;
    core_reset_pulse(10);
    board.abort_run();
    wait_status(StatusRunning, 0, 5000);
  endtask

  // Strip rules: same rows, disabled, outside the origin rule, line cut,
  // extra samples and lines, and no free strip buffer
  task automatic test_strip_rules();
    favg_config c;
    favg_frame_plan p;
    int scene;
    int done;
    int target_frame;
    watchdog_limit = 600000;
    scene = rng.range(1, 1000000);

    c = new_config(256, 32, 4);
    c.strip_en = 4'b1011;
    set_origins(c, 8, 8, 136, 8, 8, 20, 8, 16);
    start_run(c);
    mon_enable = 1;
    frame(new_plan(scene, 0, 0));
    p = new_plan(scene, 77, 51);
    p.extra_samples = 5;
    p.extra_lines = 3;
    p.gap_percent = 3;
    frame(p);
    p = new_plan(scene, 154, 102);
    p.cut_by_line = 1;
    p.cut_line = 28;
    p.cut_pixels = 100;
    p.cut_samples = 1;
    frame(p);
    finish_run(1);
    expect_strip_state(1, 0, StripValid);
    expect_strip_state(1, 1, StripPassed);
    expect_strip_state(1, 2, StripDisabled);
    expect_strip_state(1, 3, StripDisabled);
    expect_strip_state(2, 0, StripValid);
    if (board.exp_last.size() < 3 || board.exp_last[2].reason != ReasonIncomplete)
      board.fail("plan: frame 2 should be incomplete");

    // Reads held until after strip 2's first pixel: strips 0 and 1 wait for
    // their reference with both buffers, so strip 2 finds none
    c = new_config(128, 76, 4);
    c.strip_en = 4'b0111;
    set_origins(c, 8, 8, 8, 30, 8, 52, 8, 8);
    start_run(c);
    done = board.reg_done_frames.size();
    frame(new_plan(scene + 1, 0, 0));
    frame(new_plan(scene + 1, 60, 45));
    while (board.reg_done_frames.size() == done)
      @(posedge clk);
    u_dram.ar_hold = 1;
    p = new_plan(scene + 1, 120, 90);
    target_frame = u_adc.frames_sent + 1;
    fork
      begin
        while (!(u_adc.frames_sent == target_frame && u_adc.cur_line >= 70))
          @(posedge clk);
        u_dram.ar_hold = 0;
        p.ref_block_until = tb_cycle;
      end
    join_none
    frame(p);
    frame(new_plan(scene + 1, 180, 135));
    finish_run(1);
    expect_strip_state(2, 0, StripValid);
    expect_strip_state(2, 1, StripValid);
    expect_strip_state(2, 2, StripNoBuffer);
    expect_strip_state(3, 2, StripValid);
  endtask

  // Commands: frames before START, START during a frame, START while running,
  // STOP in a frame, START with STOP, and a raw write buffer overflow
  task automatic test_commands();
    favg_config c;
    favg_config c2;
    favg_frame_plan p;
    int scene;
    int target_frame;
    bit [31:0] status;
    watchdog_limit = 350000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    c2 = new_config(128, 32, 5);
    c2.strip_en = 4'b0001;
    run_cfg = c.copy();

    u_dram.traffic_allowed = 0;
    p = new_plan(scene, 0, 0);
    p.height = 8;
    ignored_frame(p);

    write_config(c);
    board.start_run(c);
    run_frames = 0;
    prev_pending = 0;
    last_pixel_time.delete();
    target_frame = u_adc.frames_sent + 1;
    fork
      begin
        while (!(u_adc.frames_sent == target_frame && u_adc.cur_line >= 4))
          @(posedge clk);
        command(2'b01);
      end
    join_none
    p = new_plan(scene, 0, 0);
    p.height = 12;
    ignored_frame(p);
    wait_status(StatusRunning, 1, 5000);
    u_dram.traffic_allowed = 1;
    mon_enable = 1;
    frame(new_plan(scene, 0, 0));

    // START while running is ignored: frame 2 still uses dwell 4. The scene
    // moves 6 pixels right a frame, so the strip of frame 3 leaves the frame
    // on the right
    target_frame = u_adc.frames_sent + 1;
    fork
      begin
        while (!(u_adc.frames_sent == target_frame && u_adc.cur_line >= 10))
          @(posedge clk);
        write_config(c2);
        command(2'b01);
      end
    join_none
    frame(new_plan(scene, 1536, 0));
    frame(new_plan(scene, 3072, 0));

    p = new_plan(scene, 4608, 0);
    p.stopping = 1;
    target_frame = u_adc.frames_sent + 1;
    fork
      begin
        while (!(u_adc.frames_sent == target_frame && u_adc.cur_line >= 16))
          @(posedge clk);
        command(2'b10);
      end
    join_none
    frame(p);
    repeat (2000)
      @(posedge clk);
    p = new_plan(scene, 0, 0);
    p.height = 8;
    ignored_frame(p);
    finish_run(0);
    expect_strip_state(3, 0, StripOutside);

    command(2'b11);
    repeat (300)
      @(posedge clk);
    reg_read(RegStatus, status);
    if (status[StatusRunning])
      board.fail("START with STOP started a run");

    start_run(c2);
    frame(new_plan(scene, 0, 0));
    p = new_plan(scene, 30, 30);
    p.lost = 1;
    board.overflow_planned = 1;
    target_frame = u_adc.frames_sent + 1;
    fork
      begin
        while (!(u_adc.frames_sent == target_frame && u_adc.cur_line >= 2))
          @(posedge clk);
        u_dram.aw_hold = 1;
        repeat (4000)
          @(posedge clk);
        u_dram.aw_hold = 0;
      end
    join_none
    frame(p);

    // The fourth frame after the lost one reuses its raw frame record
    for (int n = 2; n < 6; n++)
      frame(new_plan(scene, 30 * n, 30 * n));
    finish_run(1);
  endtask

  // rst_n alone after 5 of 16 W beats with reads outstanding
  task automatic test_midburst();
    favg_config c;
    int scene;
    longint t0;
    watchdog_limit = 250000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    start_run(c);
    mon_enable = 1;
    frame(new_plan(scene, 0, 0));
    frame(new_plan(scene, 50, 70));
    t0 = tb_cycle;
    while (!(board.reg_active && board.reg_cur != null && board.reg_cur.frame == 1 && board.reg_b_count >= 8)) begin
      @(posedge clk);
      if (tb_cycle - t0 > 200000)
        board.fatal("registration of frame 1 never started");
    end
    u_dram.read_latency = 150;
    u_dram.w_stop_after = 5;
    while (!(u_dram.w_stopped && board.outstanding_reads > 0))
      @(posedge clk);
    board.note($sformatf("rst_n with %0d read bursts outstanding", board.outstanding_reads));
    mon_enable = 0;
    fork
      core_reset_pulse(10);
      begin
        while (rst_n !== 1'b0)
          @(negedge clk);
        u_dram.traffic_allowed = 0;
      end
    join
    u_dram.w_stop_after = -1;
    u_dram.read_latency = 20;
    board.abort_run();
    repeat (3000)
      @(posedge clk);
    check_results_zero("after rst_n");
    expect_config(c, "after rst_n");
    u_dram.traffic_allowed = 1;
    start_run(c);
    mon_enable = 1;
    // Frame 1 moves 6 pixels right, so its peak uses the far lanes
    for (int n = 0; n < 2; n++)
      frame(new_plan(scene + 1, 1536 * n, 0));
    finish_run(1);
  endtask

  // Frames cut one pixel into a burst, each followed at once by a complete
  // frame. The padded burst still waits behind the burst before it while the
  // next frame starts, and that frame must keep every pixel. The two cuts
  // leave their padded burst in opposite slots.
  task automatic test_partial_burst();
    favg_config c;
    favg_frame_plan p;
    int scene;
    watchdog_limit = 250000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    start_run(c);
    mon_enable = 1;
    frame(new_plan(scene, 0, 0));
    p = new_plan(scene, 40, 30);
    p.cut_line = 12;
    p.cut_pixels = 65;
    frame(p);
    frame(new_plan(scene, 80, 60));
    p = new_plan(scene, 120, 90);
    p.cut_line = 12;
    p.cut_pixels = 1;
    frame(p);
    frame(new_plan(scene, 160, 120));
    finish_run(1);
    if (board.exp_last.size() != 5 || board.exp_last[2].reason != ReasonNone || board.exp_last[4].reason != ReasonNone)
      board.fail("plan: frames 2 and 4 should be registered");
  endtask

  // ---------------------------------------------------------------------------
  // Register file

  task automatic check_results_zero(input string what);
    expect_reg(RegStatus, 0, what);
    expect_reg(RegShift, 0, what);
    expect_reg(RegFrameCount, 0, what);
    expect_reg(RegLastFrame, 0, what);
    expect_reg(RegOffset, 0, what);
    for (int k = 0; k < 4; k++)
      expect_reg(RegStripShift + 12'(4 * k), 0, what);
  endtask

  task automatic expect_config(favg_config c, input string what);
    expect_reg(RegDwell, 32'(c.dwell), what);
    expect_reg(RegFrameSize, {6'h0, 10'(c.height), 6'h0, 10'(c.width)}, what);
    expect_reg(RegRawBase, c.raw_base, what);
    expect_reg(RegAccBase, c.acc_base, what);
    expect_reg(RegStripEnable, 32'(c.strip_en), what);
    for (int k = 0; k < 4; k++)
      expect_reg(RegStripOrigin + 12'(4 * k), {6'h0, 10'(c.y0[k]), 6'h0, 10'(c.x0[k])}, what);
  endtask

  task automatic expect_reset_config(input string what);
    expect_reg(RegDwell, 4, what);
    expect_reg(RegFrameSize, 32'h0200_0200, what);
    expect_reg(RegRawBase, 0, what);
    expect_reg(RegAccBase, 0, what);
    expect_reg(RegStripEnable, 32'hf, what);
    for (int k = 0; k < 4; k++)
      expect_reg(RegStripOrigin + 12'(4 * k), 0, what);
    expect_reg(RegIrqStatus, 0, what);
    expect_reg(RegIrqEnable, 0, what);
  endtask


  // Poll for the next frame's shift and result without the monitor
  task automatic manual_frame_events(input int n, input bit clear_shift_done, output bit [31:0] last);
    bit [31:0] s;
    longint t0;
    t0 = tb_cycle;
    s = 0;
    while (!s[IrqShiftDone]) begin
      reg_read(RegIrqStatus, s);
      if (tb_cycle - t0 > 200000)
        board.fatal($sformatf("no SHIFT_DONE for frame %0d", n));
    end
    board.shift_done_seen++;
    if (clear_shift_done)
      reg_write(RegIrqStatus, 32'h1);
    last = 0;
    while (last[15:0] != n[15:0] || (last == 0 && n == 0)) begin
      reg_read(RegLastFrame, last);
      if (tb_cycle - t0 > 400000)
        board.fatal($sformatf("frame %0d never finished", n));
    end
    board.last_resolved = n;
  endtask

  task automatic test_registers();
    bit [11:0] rw_addr[10];
    bit [31:0] rw_mask[10];
    bit [31:0] values[10];
    bit [11:0] unmapped[$];
    bit [11:0] read_only[$];
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] status;
    bit [31:0] last;
    bit err;
    bit err2;
    favg_config c;
    favg_frame_plan p;
    int scene;
    watchdog_limit = 250000;
    scene = rng.range(1, 1000000);
    scan_random = 1;

    rw_addr[0] = RegDwell;
    rw_mask[0] = 32'h0000_007f;
    rw_addr[1] = RegFrameSize;
    rw_mask[1] = 32'h03ff_03ff;
    rw_addr[2] = RegRawBase;
    rw_mask[2] = 32'hffff_f000;
    rw_addr[3] = RegAccBase;
    rw_mask[3] = 32'hffff_f000;
    rw_addr[4] = RegStripEnable;
    rw_mask[4] = 32'h0000_000f;
    for (int k = 0; k < 4; k++) begin
      rw_addr[5 + k] = RegStripOrigin + 12'(4 * k);
      rw_mask[5 + k] = 32'h03ff_03ff;
    end
    rw_addr[9] = RegIrqEnable;
    rw_mask[9] = 32'h0000_003f;

    // Reset values
    expect_reg(RegId, IdValue, "reset");
    expect_reset_config("reset");
    expect_reg(RegCmd, 0, "reset");
    check_results_zero("reset");

    // Every RW field
    for (int i = 0; i < 10; i++)
      for (int t = 0; t < 6; t++) begin
        data = (t == 0) ? 32'h0 : (t == 1) ? 32'hffff_ffff : rng.next();
        reg_write(rw_addr[i], data);
        expect_reg(rw_addr[i], data & rw_mask[i], "read back");
      end
    for (int i = 0; i < 10; i++) begin
      values[i] = rng.next() & rw_mask[i];
      reg_write(rw_addr[i], values[i]);
    end
    for (int i = 0; i < 10; i++)
      expect_reg(rw_addr[i], values[i], "distinct values");

    // Byte strobes
    for (int i = 0; i < 10; i++)
      for (int t = 0; t < 6; t++) begin
        bit [3:0] strb;
        bit [31:0] bytes;
        strb = 4'(rng.next());
        data = rng.next();
        bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
        apb.write(rw_addr[i], data, strb, err);
        values[i] = ((values[i] & ~bytes) | (data & bytes)) & rw_mask[i];
        expect_reg(rw_addr[i], values[i], $sformatf("pstrb %b", strb));
      end

    // Address bits 1:0 are ignored
    apb.read(RegDwell | 12'h3, data, err);
    if (data != values[0] || err)
      board.fail($sformatf("DWELL at 007 reads %08h", data));
    apb.write(RegDwell | 12'h2, 32'h11, 4'hf, err);
    expect_reg(RegDwell, 32'h11, "write at 006");
    values[0] = 32'h11;

    // Unlisted addresses read 0 and ignore writes, without an error
    unmapped = '{12'h018, 12'h01c, 12'h030, 12'h034, 12'h038, 12'h03c, 12'h048, 12'h04c, 12'h080,
                 12'h0fc, 12'h118, 12'h11c, 12'h130, 12'h134, 12'h200, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      apb.write(unmapped[i], rng.next(), 4'hf, err);
      if (err)
        board.fail($sformatf("apb_pslverr writing unlisted %03h", unmapped[i]));
      apb.read(unmapped[i], data, err);
      if (err || data != 0)
        board.fail($sformatf("unlisted %03h reads %08h err %0d", unmapped[i], data, err));
    end
    for (int i = 0; i < 10; i++)
      expect_reg(rw_addr[i], values[i], "after unlisted writes");

    // Read-only registers ignore writes
    read_only = '{RegId, RegStatus, RegShift, RegFrameCount, RegLastFrame, RegOffset,
                  RegStripShift, RegStripShift + 12'h4, RegStripShift + 12'h8, RegStripShift + 12'hc};
    foreach (read_only[i]) begin
      apb.read(read_only[i], old_value, err);
      apb.write(read_only[i], ~old_value, 4'hf, err);
      expect_reg(read_only[i], old_value, "after a write to a read-only register");
    end
    expect_reg(RegCmd, 0, "CMD");

    // A second CMD while the first crosses is refused and dropped
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    irq_enable_value = 0;
    write_config(c);
    begin
      favg_apb_req first;
      favg_apb_req second;
      first = new(1, RegCmd, 32'h2, 4'hf);
      second = new(1, RegCmd, 32'h1, 4'hf);
      apb.lock();
      apb.post(first);
      apb.run(second);
      apb.unlock();
      err2 = second.err;
      if (first.err)
        board.fail("STOP while idle refused");
    end
    if (!err2)
      board.fail("CMD written while CMD_BUSY without apb_pslverr");
    repeat (200)
      @(posedge clk);
    reg_read(RegStatus, status);
    if (status[StatusRunning] || status[StatusCmdBusy])
      board.fail($sformatf("STATUS %08h after a refused START", status));

    // Core-side registers answer with an error while the core is in reset
    @(negedge clk);
    rst_n_next = 0;
    #60.0;
    apb.read(RegStatus, data, err);
    if (!err)
      board.fail("STATUS read in core reset without apb_pslverr");
    apb.write(RegCmd, 32'h1, 4'hf, err);
    if (!err)
      board.fail("CMD write in core reset without apb_pslverr");
    apb.read(RegShift, data, err);
    if (!err)
      board.fail("SHIFT read in core reset without apb_pslverr");
    apb.read(RegStripShift + 12'hc, data, err);
    if (!err)
      board.fail("STRIP_SHIFT read in core reset without apb_pslverr");
    apb.read(RegDwell, data, err);
    if (err || data != c.dwell)
      board.fail($sformatf("DWELL in core reset reads %08h err %0d", data, err));
    c.x0[3] = 16;
    c.y0[3] = 20;
    apb.write(RegStripOrigin + 12'hc, {6'h0, 10'(c.y0[3]), 6'h0, 10'(c.x0[3])}, 4'hf, err);
    if (err)
      board.fail("STRIP_ORIGIN write in core reset refused");
    @(negedge clk);
    rst_n_next = 1;
    #200.0;
    check_results_zero("after a START in core reset");
    expect_config(c, "after core reset");

    // Events: IRQ_STATUS collects every kind, irq follows the enables
    start_run(c);
    frame(new_plan(scene, 0, 0));
    manual_frame_events(0, 1, last);
    if (last != 32'h0080_0000)
      board.fail($sformatf("frame 0 LAST_FRAME %08h", last));

    p = new_plan(scene, 30, 20);
    p.cut_by_line = 1;
    p.cut_line = 28;
    p.cut_pixels = 100;
    frame(p);
    manual_frame_events(1, 1, last);
    if (last[23:20] != 4'h1)
      board.fail($sformatf("cut frame 1 LAST_FRAME %08h", last));

    u_dram.err_raw_burst = u_dram.raw_bursts + 10;
    p = new_plan(scene, 60, 40);
    p.raw_error = 1;
    frame(p);
    manual_frame_events(2, 1, last);
    if (last[23:20] != 4'h3)
      board.fail($sformatf("frame 2 with a raw write error LAST_FRAME %08h", last));

    p = new_plan(scene, 90, 60);
    p.lost = 1;
    target_overflow(u_adc.frames_sent + 1);
    frame(p);
    manual_frame_events(3, 0, last);
    if (last[23:20] != 4'h2)
      board.fail($sformatf("frame 3 with lost pixels LAST_FRAME %08h", last));
    command(2'b10);
    wait_status(StatusRunning, 0, 100000);
    board.abort_run();

    reg_read(RegIrqStatus, status);
    if (status != 32'h3f)
      board.fail($sformatf("IRQ_STATUS %08h after every kind of event", status));
    for (int b = 0; b < 6; b++) begin
      reg_write(RegIrqEnable, 32'(1 << b));
      repeat (3)
        @(posedge pclk);
      if (irq !== 1'b1)
        board.fail($sformatf("irq low with IRQ_STATUS bit %0d enabled", b));
    end
    reg_write(RegIrqEnable, 0);
    repeat (3)
      @(posedge pclk);
    if (irq !== 1'b0)
      board.fail("irq high with no enable");

    // Clearing: strobes, zeros, single bits
    reg_write(RegIrqEnable, 32'h3f);
    apb.write(RegIrqStatus, 32'h3f, 4'b1110, err);
    expect_reg(RegIrqStatus, 32'h3f, "W1C without byte 0 strobe");
    reg_write(RegIrqStatus, 0);
    expect_reg(RegIrqStatus, 32'h3f, "writing zeros");
    for (int b = 0; b < 6; b++) begin
      reg_write(RegIrqStatus, 32'(1 << b));
      expect_reg(RegIrqStatus, 32'h3f & ~((32'h2 << b) - 1), $sformatf("clearing bit %0d", b));
      repeat (3)
        @(posedge pclk);
      if (irq !== (b != 5))
        board.fail($sformatf("irq %b after clearing bit %0d", irq, b));
    end
    reg_write(RegIrqEnable, 0);
  endtask

  // Hold AW long enough for the raw write buffer to overflow in this frame
  task automatic target_overflow(input int target_frame);
    fork
      begin
        while (!(u_adc.frames_sent == target_frame && u_adc.cur_line >= 2))
          @(posedge clk);
        u_dram.aw_hold = 1;
        repeat (4000)
          @(posedge clk);
        u_dram.aw_hold = 0;
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Resets of either domain, alone and together

  // Assert the chosen resets offset clk cycles after a START write, hold them
  // for the minimum 100 ns, and queue an access whose setup is sampled at the
  // first pclk edge after the last release
  realtime sweep_core_release;
  realtime sweep_apb_release;

  task automatic sweep_reset(input int kind, input int offset, favg_config c);
    bit [31:0] data;
    bit [31:0] value;
    bit err;
    bit [11:0] first_addr;
    bit [31:0] status;
    favg_apb_req first;
    realtime release_at;
    apb.lock();
    apb.xfer(1, RegCmd, 32'h1, 4'hf, data, err);
    repeat (offset)
      @(negedge clk);
    sweep_core_release = 0.0;
    sweep_apb_release = 0.0;
    fork
      begin
        if (kind != 1) begin
          rst_n_next = 0;
          sweep_core_release = $realtime + period_ns / 2.0 + 10.0 * period_ns;
          repeat (10)
            @(negedge clk);
          rst_n_next = 1;
        end
      end
      begin
        if (kind != 0) begin
          @(negedge pclk);
          presetn_next = 0;
          sweep_apb_release = $realtime + PclkLow + 100.0;
          repeat (4)
            @(negedge pclk);
          presetn_next = 1;
        end
      end
    join_none
    while ((kind != 1 && sweep_core_release == 0.0) || (kind != 0 && sweep_apb_release == 0.0))
      #1.0;
    release_at = (sweep_core_release > sweep_apb_release) ? sweep_core_release : sweep_apb_release;
    first_addr = (kind == 0) ? RegStripOrigin + 12'hc : RegDwell;
    value = (kind == 0) ? {6'h0, 10'(rng.range(8, 30)), 6'h0, 10'(rng.range(8, 30))} : 32'(rng.range(4, 64));
    first = new(1, first_addr, value, 4'hf);
    first.not_before = release_at - 24.99;
    apb.run(first);
    if (first.err)
      board.fail($sformatf("first access after reset kind %0d at +%0d cycles refused", kind, offset));
    apb.xfer(0, first_addr, 0, 4'h0, data, err);
    if (err || data != value)
      board.fail($sformatf("first write after reset kind %0d at +%0d cycles reads back %08h, wrote %08h",
                           kind, offset, data, value));
    apb.unlock();

    #300.0;
    wait_status(StatusRunning, 0, 3000);
    reg_read(RegStatus, status);
    if (status[StatusCmdBusy] || status[StatusRunning])
      board.fail($sformatf("STATUS %08h after reset kind %0d at +%0d cycles", status, kind, offset));
    if (kind != 1)
      expect_reg(RegFrameCount, 0, "FRAME_COUNT after rst_n");
    if (kind == 0) begin
      c.x0[3] = int'(value[9:0]);
      c.y0[3] = int'(value[25:16]);
      expect_reg(RegFrameSize, {6'h0, 10'(c.height), 6'h0, 10'(c.width)}, "FRAME_SIZE kept over rst_n");
      expect_reg(RegIrqEnable, 32'(irq_enable_value), "IRQ_ENABLE kept over rst_n");
    end else begin
      expect_reg(RegFrameSize, 32'h0200_0200, "FRAME_SIZE after presetn");
      expect_reg(RegIrqEnable, 0, "IRQ_ENABLE after presetn");
      write_config(c);
    end

    // Both crossings work again
    command(2'b01);
    wait_status(StatusRunning, 1, 3000);
    command(2'b10);
    wait_status(StatusRunning, 0, 3000);
  endtask

  task automatic test_resets();
    favg_config c;
    favg_config c2;
    bit [31:0] last;
    bit [31:0] status;
    bit [31:0] data;
    bit err;
    int scene;
    int count;
    int sweep_steps;
    watchdog_limit = 300000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;

    // A registered frame leaves results and events behind
    irq_enable_value = 0;
    start_run(c);
    frame(new_plan(scene, 0, 0));
    last = 0;
    while (!last[23])
      reg_read(RegLastFrame, last);
    command(2'b10);
    wait_status(StatusRunning, 0, 100000);
    repeat (100)
      @(posedge clk);
    board.abort_run();
    irq_enable_value = 6'h2a;
    reg_write(RegIrqEnable, 32'h2a);
    reg_read(RegIrqStatus, status);
    if (status != 32'h23)
      board.fail($sformatf("IRQ_STATUS %08h after one registered frame", status));

    // rst_n alone: core-side registers refuse access, the rest keep their values
    @(negedge clk);
    rst_n_next = 0;
    #50.0;
    apb.read(RegLastFrame, data, err);
    if (!err)
      board.fail("LAST_FRAME read in core reset without apb_pslverr");
    apb.write(RegCmd, 32'h1, 4'hf, err);
    if (!err)
      board.fail("CMD write in core reset without apb_pslverr");
    apb.read(RegDwell, data, err);
    if (err || data != c.dwell)
      board.fail("DWELL not readable in core reset");
    @(negedge clk);
    rst_n_next = 1;
    #200.0;
    check_results_zero("after rst_n");
    expect_config(c, "after rst_n");
    expect_reg(RegIrqEnable, 32'h2a, "IRQ_ENABLE after rst_n");
    expect_reg(RegIrqStatus, 32'h23, "IRQ_STATUS after rst_n");
    reg_write(RegIrqStatus, 32'h3f);

    // Each reset and both, started in every 7.5 ns of a command crossing
    count = 0;
    sweep_steps = 30;
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < sweep_steps; step++) begin
        sweep_reset(kind, step, c);
        count++;
      end
    board.note($sformatf("%0d reset sweeps done, %0d APB wait states", count, u_apb.wait_states));
    if (u_apb.wait_states == 0)
      board.fail("plan: no access met the wait states after presetn");

    // presetn alone during registration: issued bursts finish, nothing new
    c2 = new_config(128, 32, 4);
    c2.strip_en = 4'b0001;
    irq_enable_value = 6'h3f;
    start_run(c2);
    mon_enable = 1;
    frame(new_plan(scene + 1, 0, 0));
    fork
      begin
        while (!(board.reg_active && board.reg_b_count >= 20))
          @(posedge clk);

        // Let a monitor transfer in flight finish before the reset
        mon_enable = 0;
        apb.lock();
        @(negedge pclk);
        presetn_next = 0;
        @(posedge pclk);
        u_dram.no_new_burst_after = tb_cycle + 12;
        board.note("presetn during registration");
        repeat (4)
          @(negedge pclk);
        presetn_next = 1;
        @(posedge pclk);
        apb.unlock();
      end
    join_none
    frame(new_plan(scene + 1, 30, 30));
    repeat (5000)
      @(posedge clk);
    if (board.outstanding_reads != 0 || board.outstanding_writes != 0)
      board.fail("bursts left unfinished after presetn");
    wait_status(StatusRunning, 0, 5000);
    u_dram.no_new_burst_after = -1;
    board.abort_run();

    // Frame 1 was arriving at the reset, so it is skipped as stopping; its
    // events land after the APB reset and must be cleared before the next run
    reg_read(RegIrqStatus, status);
    if ((status & 32'h5) != 32'h5)
      board.fail($sformatf("IRQ_STATUS %08h after the stop by presetn", status));
    reg_read(RegLastFrame, last);
    if (last[23:0] != 24'h50_0001)
      board.fail($sformatf("LAST_FRAME %08h after the stop by presetn, expected frame 1 skipped as stopping", last));
    reg_write(RegIrqStatus, 32'h3f);

    start_run(c2);
    mon_enable = 1;
    frame(new_plan(scene + 2, 0, 0));
    frame(new_plan(scene + 2, -1536, 0));
    finish_run(1);
  endtask

  // Each run in its own process
  bit test_go;
  bit test_done;

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : run_dwell
    wait (test_go);
    if (test_name == "dwell") begin
      test_dwell();
      test_done = 1;
    end
  end

  initial begin : run_registers
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1;
    end
  end

  initial begin : run_drift
    wait (test_go);
    if (test_name == "drift") begin
      test_drift();
      test_done = 1;
    end
  end

  initial begin : run_resets
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin : run_midburst
    wait (test_go);
    if (test_name == "midburst") begin
      test_midburst();
      test_done = 1;
    end
  end

  initial begin : run_wstall
    wait (test_go);
    if (test_name == "wstall") begin
      test_wstall();
      test_done = 1;
    end
  end

  initial begin : run_axi_error
    wait (test_go);
    if (test_name == "axi_error") begin
      test_axi_error();
      test_done = 1;
    end
  end

  initial begin : run_corners
    wait (test_go);
    if (test_name == "corners") begin
      test_corners();
      test_done = 1;
    end
  end

  initial begin : run_strip_rules
    wait (test_go);
    if (test_name == "strip_rules") begin
      test_strip_rules();
      test_done = 1;
    end
  end

  initial begin : run_commands
    wait (test_go);
    if (test_name == "commands") begin
      test_commands();
      test_done = 1;
    end
  end

  initial begin : run_partial_burst
    wait (test_go);
    if (test_name == "partial_burst") begin
      test_partial_burst();
      test_done = 1;
    end
  end

  initial begin : main
    test_go = 0;
    test_done = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    aux_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    board = new();
    apb = new();
    board.test_name = test_name;
    watchdog_limit = 3000000;
    wait_deadline = 0;
    strip_total = 4;
    wait_reason = "the end of the run";
    poll_count = 0;
    wait_reg = 0;
    irq_enable_value = 6'h3f;
    aux_valid_percent = 50;
    checks_on = 0;
    rst_edges = 0;
    irq_prev = 0;
    aux_hist_data[0] = 0;
    aux_hist_data[1] = 0;
    aux_hist_valid[0] = 0;
    aux_hist_valid[1] = 0;
    run_frames = 0;
    prev_pending = 0;
    run_cfg = new();
    u_dram.reseed(seed * 17 + 1);
    u_apb.reseed(seed * 31 + 2);
    u_adc.reseed(seed * 43 + 3);
    rst_n = 0;
    presetn = 0;
    rst_n_next = 0;
    presetn_next = 0;
    scan_random = 0;
    scan_in = 0;
    start_clocks();
    $display("test %s seed %0d clk %0.2f ns pclk phase %0.2f ns", test_name, seed, period_ns, pclk_phase);
    initial_reset();
    if (!(test_name inside {"workload", "dwell", "registers", "drift", "resets", "midburst", "wstall",
                            "axi_error", "corners", "strip_rules", "commands", "partial_burst"}))
      board.fatal({"unknown test ", test_name});
    test_go = 1;
    while (!test_done)
      @(posedge clk);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
