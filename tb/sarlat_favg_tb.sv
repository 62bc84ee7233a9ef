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
  longint      test_base;
  longint      last_pixel_time[$];
  longint      irq_rises[$];
  int          aux_valid_percent;
  int          strip_total;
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

  // Every delay below is a constant. A clock driven through a variable delay
  // makes Verilator evaluate the whole design in its active region, which
  // costs about a third more time. Periods other than 10 ns are built from
  // steps of 1, 0.1, 0.01 and 0.001 ns.
  task automatic start_clocks();
    int half_ps;
    int phase_steps;
    clk = 0;
    pclk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    phase_steps = rng.range(1, 5);
    pclk_phase = 5.0 * real'(phase_steps);
    half_ps = int'(period_ns * 500.0);
    fork
      begin
        if (half_ps == 5000) begin
          forever
            #5.0 clk = ~clk;
        end else begin
          forever begin
            repeat (half_ps / 1000)
              #1.0;
            repeat ((half_ps / 100) % 10)
              #0.1;
            repeat ((half_ps / 10) % 10)
              #0.01;
            repeat (half_ps % 10)
              #0.001;
            clk = ~clk;
          end
        end
      end
      begin
        repeat (phase_steps)
          #5.0;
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
  bit   test_mode_next;

  always @(posedge clk) begin
    rst_n <= rst_n_next;
    scan_en <= 1'b0;
    test_mode <= test_mode_next;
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
    if (tb_cycle - test_base > watchdog_limit)
      board.fatal($sformatf("watchdog at %0d cycles into the test, waiting for %s", watchdog_limit, wait_reason));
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

  // Interrupt edges. scan_out is not checked, because in the layout it
  // follows the last flop of its chain in every mode.
  always @(posedge clk) begin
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
    reg_write(RegStripEnable, {25'h0, 3'(c.min_strips), c.strip_en});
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
    longint since;
    apb.lock();
    if (!mon_enable) begin
      apb.unlock();
      return;
    end
    apb.xfer(0, RegIrqStatus, 0, 4'h0, s, err);
    if (err)
      board.fail("apb_pslverr on IRQ_STATUS");
    since = board.poll_prev;
    board.poll_prev = tb_cycle;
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
        bit [31:0] again;
        o = new();
        o.since = since;
        // A decision that lands between the reads of IRQ_STATUS and
        // LAST_FRAME already shows in LAST_FRAME, so its bit joins this
        // reading and the results are read again
        again = 0;
        do begin
          s[IrqRegDone] = s[IrqRegDone] | again[IrqRegDone];
          s[IrqSkipped] = s[IrqSkipped] | again[IrqSkipped];
          apb.xfer(0, RegFrameCount, 0, 4'h0, o.frame_count, err);
          apb.xfer(0, RegLastFrame, 0, 4'h0, o.last_frame, err);
          apb.xfer(0, RegIrqStatus, 0, 4'h0, again, err);
        end while ((again[IrqRegDone] && !s[IrqRegDone]) || (again[IrqSkipped] && !s[IrqSkipped]));
        o.status = s[5:0];
        o.seen = tb_cycle;
        board.obs_last.push_back(o);
        board.note($sformatf("IRQ_STATUS %02h, LAST_FRAME %08h, FRAME_COUNT %0d", o.status, o.last_frame, o.frame_count));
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

  // The configuration registers already hold c when write is 0
  task automatic start_run(favg_config c, bit write = 1);
    if (write)
      write_config(c);
    prepare_run(c);
    command(2'b01);
    wait_status(StatusRunning, 1, 5000);
    check_run_started(c);
  endtask

  // Bench state for a run whose START is about to be written
  task automatic prepare_run(favg_config c);
    run_cfg = c.copy();
    board.start_run(c);
    board.axi_error_seen = 0;
    board.overflow_seen = 0;
    board.errors_injected = 0;
    board.overflow_planned = 0;
    run_frames = 0;
    prev_pending = 0;
    last_pixel_time.delete();
  endtask

  task automatic check_run_started(favg_config c);
    bit [31:0] status;
    reg_read(RegStatus, status);
    if (status[StatusRefLoaded])
      board.fail("REF_LOADED set after START");
    expect_reg(RegFrameCount, 0, "FRAME_COUNT after START");
    board.note($sformatf("run started: %0dx%0d dwell %0d raw %08h acc %08h strips %b min %0d",
                         c.width, c.height, c.dwell, c.raw_base, c.acc_base, c.strip_en, c.min_strips));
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
    while (!board.resolved(frame))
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
  // has read SHIFT_DONE for every earlier captured frame: the DUT declared
  // each of them before the monitor saw it, and no declaration is pending at
  // the mark.  It also waits until the frame that last used its raw buffer has
  // ended.  The one exception is a mark that cuts a frame while one of its
  // strips is still open: that frame can only declare after its end, which is
  // the mark itself, so the offset comes from the frame before it.
  //
  // A plan with decls_at_mark set is sent at once: the test has timed it so
  // that exactly that many shifts are declared before its mark.  A busy plan
  // is sent at once too, and the test has timed it so that its raw buffer
  // still belongs to an unfinished frame.
  task automatic run_frame(favg_frame_plan plan);
    favg_frame_info info;
    favg_result res;
    int n;
    int need;
    int previous;
    n = run_frames;
    if (plan.busy) begin
      run_busy_frame(plan);
      return;
    end
    previous = board.buf_frame[n % 2];
    if (plan.decls_at_mark >= 0) begin
      need = plan.decls_at_mark;
      wait_decls(need);
    end else begin
      need = prev_pending ? board.model.captured - 1 : board.model.captured;
      if (!prev_pending) begin
        wait_decls(need);
        wait_resolved(previous);
        if (wait_reg)
          wait_resolved(n - 1);
      end
      if (board.shift_done_seen != need)
        board.fail($sformatf("frame %0d starts with %0d shifts declared, %0d expected",
                             n, board.shift_done_seen, need));
    end
    if (!board.resolved(previous))
      board.fail($sformatf("frame %0d would overwrite raw frame %0d before it is registered", n, previous));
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

  // A frame that finds its raw buffer still held. Its result is known at the
  // mark. The frame that holds the buffer must still be unfinished 300 cycles
  // after the mark, which the plan checks on the registrations seen so far.
  task automatic run_busy_frame(favg_frame_plan plan);
    favg_result res;
    int n;
    int holder;
    longint mark;
    n = run_frames;
    holder = board.buf_frame[n % 2];
    mark = u_adc.last_mark;
    u_adc.pixels_done = 0;
    u_adc.send_busy = 1;
    fork
      u_adc.send(plan, 0);
    join_none
    while (u_adc.last_mark == mark)
      @(posedge clk);
    mark = u_adc.last_mark;
    res = board.model.busy_frame(board.run_reg_frames.size(), mark);
    board.add_result(res);
    board.note($sformatf("frame %0d sent while raw frame %0d is unfinished: skip %0d", n, holder, ReasonBusy));
    fork
      begin
        while (tb_cycle < mark + 300)
          @(posedge clk);
        if (!unfinished(holder))
          board.fail($sformatf("plan: frame %0d should find raw frame %0d unfinished", n, holder));
      end
    join_none
    prev_pending = 0;
    last_pixel_time.push_back(mark);
    run_frames++;
    while (u_adc.send_busy)
      @(u_adc.done_ev);
  endtask

  // Frame n has certainly not ended: it, or an earlier frame, is still to be
  // registered and has not had its last accumulator write response. A frame
  // is never skipped while an earlier one registers.
  function automatic bit unfinished(int n);
    if (n < 0)
      return 0;
    foreach (board.exp_last[j])
      if (board.exp_last[j].frame <= n && !board.exp_last[j].busy && board.exp_last[j].registered
          && board.reg_finish(board.exp_last[j].frame) < 0)
        return 1;
    return 0;
  endfunction

  task automatic wait_all_resolved();
    for (int n = 0; n < run_frames; n++)
      wait_resolved(n);
  endtask

  // Wait for every frame to finish, then stop the run and check what is left
  task automatic finish_run(input bit stop);
    bit [31:0] status;
    longint t0;
    wait_decls(board.model.captured);
    wait_all_resolved();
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
    c = new_config(256, 32, 6);
    c.strip_en = 4'b0001;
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
  // pixels left and one down a frame, so frame 3 is predicted 12 pixels left
  // and its strip leaves the frame on the left. The scene is faint (about 16
  // grey levels around 216): its lag sums are small against the products of
  // single pixels, so a sum that takes in a stray product moves the fit of
  // frames 1 and 2 at lag (-6, 1).
  function automatic favg_frame_plan faint_plan(int scene, int n);
    favg_frame_plan p;
    p = new_plan(scene, -1536 * n, 256 * n);
    p.kind = SceneFaint;
    p.flat_value = 16'hd800;
    return p;
  endfunction

  task automatic test_axi_error();
    favg_config c;
    favg_frame_plan p;
    favg_decl d;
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
    frame(faint_plan(scene, 0));
    p = faint_plan(scene, 1);
    p.raw_error = 1;
    frame(p);
    wait_resolved(1);
    u_dram.err_src_burst = bursts + 30;
    frame(faint_plan(scene, 2));
    frame(faint_plan(scene, 3));
    finish_run(1);
    if (board.errors_injected != 2)
      board.fail($sformatf("plan: %0d error responses given, 2 planned", board.errors_injected));
    for (int n = 1; n < 3; n++) begin
      d = decl_of(n);
      if (d == null || d.state[0] != StripValid || d.lag_x[0] != -6 || d.lag_y[0] != 1)
        board.fail($sformatf("plan: frame %0d peak should lie at lag (-6, 1): %s",
                             n, d == null ? "none" : d.describe()));
    end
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

  // Skip reason and strip valid bits that the model gives frame n
  task automatic expect_outcome(int n, int reason, bit [3:0] strips);
    if (n >= board.exp_last.size() || board.exp_last[n].reason != reason
        || board.exp_last[n].strip_valid != strips)
      board.fail($sformatf("plan: frame %0d should end with reason %0d and strips %b", n, reason, strips));
  endtask

  // MIN_STRIPS: the register field, tracking and skips at 2, a value written
  // while running, frame 0 cut short at 7, precedence at 5, 6, and 4 with
  // one strip disabled
  task automatic test_min_strips();
    favg_config c;
    favg_config d;
    favg_frame_plan p;
    int scene;
    int step;
    int target_frame;
    bit err;
    watchdog_limit = 600000;
    scene = rng.range(1, 1000000);

    // Field, strobes and unused bits
    board.note("MIN_STRIPS field of STRIP_ENABLE");
    reg_write(RegStripEnable, 32'hffff_ffff);
    expect_reg(RegStripEnable, 32'h0000_007f, "STRIP_ENABLE written with ones");
    reg_write(RegStripEnable, 32'hffff_ff8f);
    expect_reg(RegStripEnable, 32'h0000_000f, "MIN_STRIPS written with zeros");
    apb.write(RegStripEnable, 32'h0000_0035, 4'b0001, err);
    expect_reg(RegStripEnable, 32'h0000_0035, "STRIP_ENABLE byte 0");
    apb.write(RegStripEnable, 32'hffff_ffff, 4'b1110, err);
    expect_reg(RegStripEnable, 32'h0000_0035, "STRIP_ENABLE without byte 0 strobe");

    // MIN_STRIPS 2 with strips 2 and 3 disabled, the scene moving 5.5 lines
    // down a frame. Frame 0 is cut short, so frame 1 loads the reference.
    // Frame 3 shows a blank band over strip 0 and the scene 5 pixels further
    // right in strip 1, whose peak is then the only one. Frame 5 is predicted
    // so far down that strip 1 leaves the frame.
    board.note("MIN_STRIPS 2");
    step = 1408;
    c = new_config(128, 48, 4);
    c.strip_en = 4'b0011;
    c.min_strips = 2;
    set_origins(c, 8, 8, 8, 24, 8, 8, 8, 8);
    start_run(c);
    mon_enable = 1;
    p = new_plan(scene, 0, 0);
    p.cut_line = 2;
    frame(p);
    frame(new_plan(scene, 0, 0));
    frame(new_plan(scene, 0, step));
    p = new_plan(scene, 1280, step);
    p.noise = 0;
    p.blank_lines = c.y0[1] + int'(floor_div(board.model.shift_y, 16));
    frame(p);

    // A value written while running waits for the next START
    reg_write(RegStripEnable, 32'h0000_0073);
    expect_reg(RegStripEnable, 32'h0000_0073, "MIN_STRIPS written while running");
    frame(new_plan(scene, 0, 2 * step));
    frame(new_plan(scene, 0, 3 * step));
    finish_run(1);
    expect_outcome(0, ReasonIncomplete, 4'b0000);
    expect_outcome(1, ReasonNone, 4'b0000);
    expect_outcome(2, ReasonNone, 4'b0011);
    expect_outcome(3, ReasonFewStrips, 4'b0010);
    expect_outcome(4, ReasonNone, 4'b0011);
    expect_outcome(5, ReasonFewStrips, 4'b0001);
    expect_strip_state(3, 0, StripEdgePeak);
    expect_strip_state(5, 1, StripOutside);
    if (decl_of(5) == null || decl_of(3).sx != decl_of(2).sx || decl_of(3).sy != decl_of(2).sy
        || decl_of(4).px != decl_of(3).px || decl_of(4).py != decl_of(3).py
        || (decl_of(3).strip_sx[1] - decl_of(2).sx) * (decl_of(3).strip_sx[1] - decl_of(2).sx) < 64 * 64)
      board.fail("plan: frame 3 should keep the shift of frame 2 against a false peak 4 pixels away or more");

    // The START takes MIN_STRIPS 7 as written above. Frame 0 is cut short,
    // frame 1 loads the reference with no valid strip, and frame 2 is skipped.
    board.note("MIN_STRIPS 7 from the value written while running");
    reg_write(RegFrameSize, {6'h0, 10'd32, 6'h0, 10'd128});
    d = c.copy();
    d.height = 32;
    d.min_strips = 7;
    start_run(d, 0);
    p = new_plan(scene + 1, 0, 0);
    p.cut_line = 2;
    frame(p);
    frame(new_plan(scene + 1, 0, 0));
    frame(new_plan(scene + 1, 300, 500));
    finish_run(1);
    expect_outcome(1, ReasonNone, 4'b0000);
    expect_outcome(2, ReasonFewStrips, 4'b0001);

    // MIN_STRIPS 5 against incomplete, lost, raw write error and stopping
    board.note("MIN_STRIPS 5 against reasons 1, 2, 3 and 5");
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0000;
    c.min_strips = 5;
    start_run(c);
    frame(new_plan(scene + 2, 0, 0));
    p = new_plan(scene + 2, 0, 0);
    p.cut_line = 2;
    frame(p);
    u_dram.err_raw_burst = u_dram.raw_bursts + 10;
    p = new_plan(scene + 2, 0, 0);
    p.raw_error = 1;
    frame(p);
    p = new_plan(scene + 2, 0, 0);
    p.lost = 1;
    board.overflow_planned = 1;
    target_overflow(u_adc.frames_sent + 1);
    frame(p);
    frame(new_plan(scene + 2, 0, 0));
    p = new_plan(scene + 2, 0, 0);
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
    finish_run(0);
    expect_outcome(1, ReasonIncomplete, 4'b0000);
    expect_outcome(2, ReasonAxiError, 4'b0000);
    expect_outcome(3, ReasonLost, 4'b0000);
    expect_outcome(4, ReasonFewStrips, 4'b0000);
    expect_outcome(5, ReasonStopping, 4'b0000);

    // MIN_STRIPS 6 with one strip
    board.note("MIN_STRIPS 6");
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    c.min_strips = 6;
    start_run(c);
    frame(new_plan(scene + 4, 0, 0));
    frame(new_plan(scene + 4, -200, 300));
    finish_run(1);
    expect_outcome(1, ReasonFewStrips, 4'b0001);

    // MIN_STRIPS 4 with strip 3 disabled: no frame after the reference can
    // be registered
    board.note("MIN_STRIPS 4 with three strips");
    c = new_config(128, 76, 4);
    c.strip_en = 4'b0111;
    c.min_strips = 4;
    set_origins(c, 8, 8, 8, 30, 8, 52, 8, 8);
    start_run(c);
    frame(new_plan(scene + 3, 0, 0));
    frame(new_plan(scene + 3, 400, -700));
    finish_run(1);
    expect_outcome(0, ReasonNone, 4'b0000);
    expect_outcome(1, ReasonFewStrips, 4'b0111);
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

  // rst_n alone after 5 of 16 W beats with reads outstanding, and again
  // inside a strip search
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
    for (int n = 0; n < 3; n++)
      frame(new_plan(scene + 1, 1536 * n, 0));

    // rst_n again inside the search of frame 2, which starts when its strip
    // is captured (line 24) and takes some 9,000 cycles
    repeat (2000)
      @(posedge clk);
    board.note("rst_n inside a search");
    mon_enable = 0;
    core_reset_pulse(10);
    board.abort_run();
    repeat (100)
      @(posedge clk);
    check_results_zero("after rst_n inside a search");

    // The next run must search from a clean correlator
    start_run(c);
    mon_enable = 1;
    for (int n = 0; n < 2; n++)
      frame(new_plan(scene + 2, -1536 * n, 256 * n));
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
  // Raw buffers held by unfinished frames, stops next to a frame mark, and
  // APB resets in a frame, a search and a registration

  // Four strips 22 lines apart, the last window ending 8 lines before the end
  // of a 98-line frame, so that the last search outlasts the frame
  function automatic favg_config tall_config();
    favg_config c;
    c = new_config(128, 98, 4);
    for (int k = 0; k < 4; k++) begin
      c.x0[k] = 8;
      c.y0[k] = 8 + 22 * k;
    end
    return c;
  endfunction

  // Frames 0 and 1 with the time to declare and register in between, then
  // frame 2 and at once frame 3, cut in its first line before any strip
  task automatic busy_lead_in(int scene, int samples);
    favg_frame_plan p;
    for (int n = 0; n < 2; n++) begin
      frame(new_plan(scene, 96 * n, -64 * n));
      repeat (9900)
        @(posedge clk);
    end
    frame(new_plan(scene, 192, -128));
    p = new_plan(scene, 288, -192);
    p.decls_at_mark = 2;
    p.cut_line = 0;
    p.cut_pixels = samples / 4;
    p.cut_samples = samples % 4;
    frame(p);
  endtask

  // Frame 4 comes while frame 2 still waits for its last strip, so it finds
  // raw buffer 0 held and is skipped; frame 2 registers from its own pixels
  task automatic test_busy_overwrite();
    favg_config c;
    favg_frame_plan p;
    int scene;
    watchdog_limit = 600000;
    scene = rng.range(1, 1000000);
    c = tall_config();
    start_run(c);
    mon_enable = 1;
    busy_lead_in(scene, rng.range(8, 400));
    while (tb_cycle < last_pixel_time[2] + 3000)
      @(posedge clk);
    p = new_plan(scene, 384, -256);
    p.busy = 1;
    frame(p);
    finish_run(1);
    expect_outcome(2, ReasonNone, 4'b1111);
    expect_outcome(3, ReasonIncomplete, 4'b0000);
    expect_outcome(4, ReasonBusy, 4'b0000);
  endtask

  // Frames 3 and 4 both cut in their first line, then frame 5 while frames
  // 2 and 3 are undecided: frames 4 and 5 are numbered and skipped as busy,
  // and frame 6 takes raw buffer 0 once frame 2 has registered
  task automatic test_busy_dropped();
    favg_config c;
    favg_frame_plan p;
    int scene;
    watchdog_limit = 700000;
    scene = rng.range(1, 1000000);
    c = tall_config();
    start_run(c);
    mon_enable = 1;
    busy_lead_in(scene, rng.range(8, 200));
    p = new_plan(scene, 384, -256);
    p.busy = 1;
    p.cut_line = 0;
    p.cut_pixels = rng.range(2, 50);
    frame(p);
    p = new_plan(scene, 480, -320);
    p.busy = 1;
    frame(p);
    frame(new_plan(scene, 576, -384));
    finish_run(1);
    expect_outcome(2, ReasonNone, 4'b1111);
    expect_outcome(3, ReasonIncomplete, 4'b0000);
    expect_outcome(4, ReasonBusy, 4'b0000);
    expect_outcome(5, ReasonBusy, 4'b0000);
    expect_outcome(6, ReasonNone, 4'b1111);
  endtask

  // Frames back to back while every read waits 150 to 300 cycles, so that a
  // registration that adds takes about 18,000 cycles against 16,384 for a
  // frame. The first registration writes without reading the accumulator and
  // takes about 5,000. Frames 3, 4 and 7 find their raw buffer held. The plan
  // gives each frame's outcome and the shifts declared before its mark, each
  // with 1,600 cycles or more to spare at any CORR_ROWS.
  task automatic test_busy_slow_reads();
    favg_config c;
    favg_frame_plan p;
    int scene;
    bit busy[8];
    int decls[8];
    watchdog_limit = 400000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    busy = '{0, 0, 0, 1, 1, 0, 0, 1};
    decls = '{0, 0, 1, -1, -1, 3, 3, -1};
    u_dram.read_latency = 150;
    u_dram.read_latency_max = 300;
    start_run(c);
    mon_enable = 1;
    for (int n = 0; n < 8; n++) begin
      p = new_plan(scene, 64 * n, 32 * n);
      p.busy = busy[n];
      p.decls_at_mark = busy[n] ? -1 : decls[n];
      frame(p);
    end
    finish_run(1);
    u_dram.read_latency = 20;
    u_dram.read_latency_max = 0;
    for (int n = 0; n < 8; n++)
      expect_outcome(n, busy[n] ? ReasonBusy : ReasonNone, (busy[n] || n == 0) ? 4'b0000 : 4'b0001);
  endtask

  // STOP whose APB access ends 7 to 21 cycles after a frame mark: the frame
  // is written, declared and skipped as stopping, and RUNNING stays high
  // until its last raw burst has its response
  task automatic test_stop_after_mark();
    favg_config c;
    favg_frame_plan p;
    int scene;
    real delay[2];
    watchdog_limit = 500000;
    scene = rng.range(1, 1000000);
    delay = '{20.0, 70.0};
    for (int round = 0; round < 2; round++) begin
      int raw_before;
      c = new_config(128, 64, 4);
      c.strip_en = 4'b0011;
      set_origins(c, 8, 8, 8, 27, 8, 8, 8, 8);
      start_run(c);
      mon_enable = 1;
      raw_before = board.raw_b_count;
      frame(new_plan(scene + round, 0, 0));
      wait_resolved(0);
      while (board.reg_finish(0) < 0)
        @(posedge clk);
      repeat (300)
        @(posedge clk);
      p = new_plan(scene + round, 80, 60);
      p.stopping = 1;
      apb.lock();
      fork
        stop_at_mark(delay[round], raw_before + 2 * 128);
      join_none
      frame(p);
      finish_run(0);
      expect_outcome(1, ReasonStopping, 4'b0011);
    end
  endtask

  // Write STOP so that its access ends about delay ns after the DUT samples
  // the next frame mark, then read STATUS until RUNNING falls. By then every
  // raw burst of the run has its response and the frame has been skipped.
  // The caller holds the APB port from before the mark, so that no monitor
  // transfer delays the STOP.
  task automatic stop_at_mark(input real delay, input int raw_bursts);
    favg_apb_req stop;
    longint mark;
    realtime mark_time;
    real after;
    bit [31:0] status;
    bit [31:0] last;
    bit err;
    mark = u_adc.last_mark;
    while (u_adc.last_mark == mark)
      @(posedge clk);
    mark_time = u_adc.last_mark_time + period_ns;
    stop = new(1, RegCmd, 32'h2, 4'hf);
    stop.not_before = mark_time + delay;
    apb.run(stop);
    after = ($realtime - mark_time) / period_ns;
    apb.unlock();
    board.note($sformatf("STOP written %0.1f cycles after the frame mark", after));
    if (stop.err)
      board.fail("STOP after the frame mark refused");
    if (after < 7.0 || after > 21.0)
      board.fail($sformatf("plan: STOP should end 7 to 21 cycles after the mark, not %0.1f", after));
    status = 32'h1;
    while (status[StatusRunning]) begin
      repeat (20)
        @(posedge clk);
      apb.lock();
      apb.xfer(0, RegStatus, 0, 4'h0, status, err);
      if (!status[StatusRunning])
        apb.xfer(0, RegLastFrame, 0, 4'h0, last, err);
      apb.unlock();
    end
    board.note($sformatf("RUNNING fell %0d cycles after the frame mark", tb_cycle - u_adc.last_mark));
    if (board.raw_b_count != raw_bursts || board.outstanding_writes != 0)
      board.fail($sformatf("RUNNING fell with %0d of %0d raw write responses and %0d writes outstanding",
                           board.raw_b_count - (raw_bursts - 128), 128, board.outstanding_writes));
    if (last[15:0] != 16'd1 || last[23:20] != 4'h5)
      board.fail($sformatf("RUNNING fell with LAST_FRAME %08h, before frame 1 was skipped as stopping", last));
  endtask

  // presetn for 100 ns, with the monitor off and the APB port held. New
  // bursts are refused from 12 cycles after presetn falls until the next run.
  longint apb_reset_fall;
  realtime apb_reset_rise;

  task automatic apb_stop_pulse();
    mon_enable = 0;
    apb.lock();
    @(negedge pclk);
    presetn_next = 0;
    @(posedge pclk);
    apb_reset_fall = tb_cycle;
    u_dram.no_new_burst_after = tb_cycle + 12;
    board.note("presetn");
    repeat (4)
      @(negedge pclk);
    presetn_next = 1;
    apb_reset_rise = $realtime + PclkLow;
  endtask

  // Send frame n of the run without the model and end the scan by presetn
  // the given number of cycles after its mark. A first access, if given, is
  // set up at the edge where presetn rises. Returns at that edge with the APB
  // port still held.
  task automatic frame_stopped_by_reset(favg_frame_plan plan, int after, favg_apb_req first);
    longint mark;
    mark = u_adc.last_mark;
    board.begin_raw_frame(run_frames, 1, 1);
    run_frames++;
    u_adc.pixels_done = 0;
    u_adc.send_busy = 1;
    fork
      u_adc.send(plan, 0);
    join_none
    while (u_adc.last_mark == mark)
      @(posedge clk);
    while (tb_cycle < u_adc.last_mark + after)
      @(posedge clk);
    apb_stop_pulse();
    u_adc.abort();
    if (first != null) begin
      first.not_before = apb_reset_rise - 24.99;
      apb.post(first);
    end
    @(posedge pclk);
  endtask

  // Wait until STATUS shows the core idle, then clear what the stopped run
  // left behind
  task automatic after_stop();
    bit [31:0] status;
    wait_status(StatusRunning, 0, 20000);
    reg_read(RegStatus, status);
    if (status[StatusCmdBusy])
      board.fail($sformatf("STATUS %08h after the stop by presetn", status));
    board.abort_run();
    u_dram.no_new_burst_after = -1;
    reg_write(RegIrqStatus, 32'h3f);
  endtask

  // presetn in mid-frame, inside a raw burst or at its end, then a run at
  // another raw base and height: nothing of the stopped frame may be written
  task automatic test_apb_stop_frame();
    favg_config c;
    favg_config c2;
    int scene;
    int after;
    watchdog_limit = 400000;
    scene = rng.range(1, 1000000);
    for (int round = 0; round < 2; round++) begin
      c = new_config(128, 64, 4);
      c.strip_en = 4'b0001;
      start_run(c);
      mon_enable = 1;
      after = (round == 0) ? rng.range(4000, 30000) : 256 * rng.range(16, 116) - 4;
      frame_stopped_by_reset(new_plan(scene, 0, 0), after, null);
      apb.unlock();
      u_dram.fence_low = c.raw_base;
      u_dram.fence_high = c.raw_base + 32'h10_0000;
      u_dram.fence_after = apb_reset_fall + 12;
      board.note($sformatf("presetn %0d cycles into the frame", after));
      after_stop();
      c2 = c.copy();
      c2.raw_base = c.raw_base + 32'h400_0000;
      c2.height = 32;
      start_run(c2);
      mon_enable = 1;
      frame(new_plan(scene + 1, 0, 0));
      frame(new_plan(scene + 1, 40, 20));
      finish_run(1);
      u_dram.fence_after = -1;
    end
  endtask

  // presetn while strip 1 of frame 2 is searched, START as soon as STATUS
  // shows the core idle, and frames without drift: the new run starts from
  // shift 0, whenever the old search ends
  task automatic test_apb_stop_search();
    favg_config c;
    int scene;
    longint mark;
    watchdog_limit = 400000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 64, 4);
    c.strip_en = 4'b0011;
    set_origins(c, 8, 8, 8, 40, 8, 8, 8, 8);
    start_run(c);
    mon_enable = 1;
    frame(new_plan(scene, 0, 0));
    frame(new_plan(scene, 1280, 0));
    wait_decls(2);
    wait_resolved(0);
    if (board.obs_decl.size() < 2 || board.obs_decl[1].offset != 0 || board.obs_decl[1].shift[27:16] != 0
        || int'(board.obs_decl[1].shift[11:0]) < 72 || int'(board.obs_decl[1].shift[11:0]) > 87)
      board.fail("plan: frame 1 should declare about 5 pixels to the right, so that frame 2 is predicted at (5, 0)");
    frame_stopped_by_reset(new_plan(scene, 2560, 0), 57 * 512 + rng.range(0, 200), null);
    mark = u_adc.last_mark;
    apb.unlock();
    after_stop();
    start_run(c);
    board.note($sformatf("new run started %0d cycles after the mark of the stopped frame", tb_cycle - mark));
    if (tb_cycle - mark > 56 * 512 + SearchMin - 200)
      board.note("the stopped search may have ended before the new run started");
    mon_enable = 1;
    frame(new_plan(scene + 1, 0, 0));
    frame(new_plan(scene + 1, 0, 0));
    finish_run(1);
    for (int n = 0; n < 2; n++)
      if (decl_of(n) == null || decl_of(n).px != 0 || decl_of(n).py != 0
          || decl_of(n).sx < -8 || decl_of(n).sx > 8 || decl_of(n).sy < -8 || decl_of(n).sy > 8)
        board.fail($sformatf("plan: frame %0d of the new run should be predicted at 0 and find no drift", n));
  endtask

  // presetn early in frame 2 while raw write responses take 400 cycles:
  // STATUS and the results keep the core's state from the first access, and
  // a START written once STATUS shows the core idle starts a run
  task automatic test_apb_stop_status();
    favg_config c;
    favg_decl_obs held;
    favg_apb_req first;
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] offset_next;
    bit err;
    int reads;
    int scene;
    longint t0;
    watchdog_limit = 400000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 64, 4);
    c.strip_en = 4'b0011;
    set_origins(c, 8, 8, 8, 27, 8, 8, 8, 8);
    u_dram.b_latency = 400;
    start_run(c);
    mon_enable = 1;
    frame(new_plan(scene, 0, 0));
    frame(new_plan(scene, 768, 256));
    wait_decls(2);
    wait_resolved(1);
    while (board.reg_active || board.reg_q.size() != 0)
      @(posedge clk);
    repeat (500)
      @(posedge clk);
    board.match_all();
    held = board.obs_decl[1];
    if (board.exp_last.size() < 2 || !board.exp_last[1].registered || board.exp_last[1].strip_valid != 4'b0011)
      board.fail("plan: frame 1 should be registered with both strips");
    offset_next = {6'h0, 10'(int'(floor_div(sext(int'(held.shift[27:16]), 12), 16))),
                   6'h0, 10'(int'(floor_div(sext(int'(held.shift[11:0]), 12), 16)))};

    // Frame 2 is stopped in line 5, before its first strip
    first = new(0, RegStatus, 0, 4'h0);
    frame_stopped_by_reset(new_plan(scene, 1536, 512), 5 * 512 + rng.range(0, 100), first);
    while (!first.done)
      @(apb_done_ev);
    status = first.rdata;
    board.note($sformatf("first STATUS after presetn: %08h", status));
    if (first.err || status != 32'h9)
      board.fail($sformatf("first STATUS after presetn reads %08h, expected 00000009 (running, reference loaded)",
                           status));
    apb.xfer(0, RegFrameCount, 0, 4'h0, data, err);
    if (data != 2)
      board.fail($sformatf("FRAME_COUNT after presetn reads %08h, expected 2", data));
    apb.xfer(0, RegLastFrame, 0, 4'h0, data, err);
    if (data != 32'h0083_0001 && !(data[15:0] == 16'd2 && !data[23]))
      board.fail($sformatf("LAST_FRAME after presetn reads %08h, expected 00830001 or frame 2 skipped", data));
    apb.xfer(0, RegShift, 0, 4'h0, data, err);
    if (data != held.shift)
      board.fail($sformatf("SHIFT after presetn reads %08h, expected %08h", data, held.shift));
    apb.xfer(0, RegOffset, 0, 4'h0, data, err);
    if (data != held.offset && data != offset_next)
      board.fail($sformatf("OFFSET after presetn reads %08h, expected %08h or %08h", data, held.offset, offset_next));
    for (int k = 0; k < 2; k++) begin
      apb.xfer(0, RegStripShift + 12'(4 * k), 0, 4'h0, data, err);
      if (data != held.strip[k] && data[31])
        board.fail($sformatf("STRIP_SHIFT %0d after presetn reads %08h, expected %08h or invalid",
                             k, data, held.strip[k]));
    end

    // STATUS back to back until RUNNING falls
    reads = 1;
    t0 = tb_cycle;
    while (status[StatusRunning]) begin
      apb.xfer(0, RegStatus, 0, 4'h0, data, err);
      reads++;
      if (data != 32'h9 && data != 32'h8)
        board.fail($sformatf("STATUS read %0d after presetn is %08h, after %08h", reads, data, status));
      status = data;
      if (tb_cycle - t0 > 5000)
        board.fatal("RUNNING still high 5000 cycles after presetn");
    end
    apb.unlock();
    board.note($sformatf("RUNNING fell at STATUS read %0d, %0d cycles after presetn", reads, tb_cycle - apb_reset_fall));
    u_dram.no_new_burst_after = -1;
    board.abort_run();
    reg_write(RegIrqStatus, 32'h3f);

    // START as soon as STATUS shows the core idle: the new run shows
    // RUNNING without REF_LOADED
    write_config(c);
    prepare_run(c);
    command(2'b01);
    t0 = tb_cycle;
    data = 0;
    while (data != 32'h1 && tb_cycle - t0 < 4000)
      reg_read(RegStatus, data);
    if (data != 32'h1) begin
      board.fail($sformatf("START written once STATUS read %08h after presetn was lost: STATUS %08h %0d cycles later",
                           status, data, tb_cycle - t0));
      return;
    end
    check_run_started(c);
    mon_enable = 1;
    frame(new_plan(scene + 1, 0, 0));
    finish_run(1);
    u_dram.b_latency = 3;
  endtask

  // presetn while frame 2 registers: the registration stops after the bursts
  // it has issued and ends as skipped for stopping, not counted. Reads take
  // 100 cycles, so that the bursts in flight outlast the reset.
  task automatic test_apb_stop_registration();
    favg_config c;
    bit [31:0] status;
    int scene;
    int after;
    watchdog_limit = 400000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 64, 4);
    c.strip_en = 4'b0011;
    set_origins(c, 8, 8, 8, 27, 8, 8, 8, 8);
    u_dram.read_latency = 100;
    start_run(c);
    mon_enable = 1;
    for (int n = 0; n < 3; n++)
      frame(new_plan(scene, 80 * n, 40 * n));
    while (!(board.reg_active && board.reg_cur != null && board.reg_cur.frame == 2 && board.reg_src_seen))
      @(posedge clk);
    after = rng.range(300, 3700);
    while (tb_cycle < board.reg_src_start + after)
      @(posedge clk);
    if (board.shift_done_seen != 3 || !board.resolved(1) || board.reg_b_count >= board.reg_total)
      board.fail("plan: frame 2 should be declared and registering, with every earlier result read");
    board.note($sformatf("presetn %0d cycles after the first source read of frame 2", after));
    board.cut_registration();
    apb_stop_pulse();
    @(posedge pclk);
    apb.unlock();
    mon_enable = 1;
    wait_status(StatusRunning, 0, 20000);
    wait_resolved(2);
    repeat (300)
      @(posedge clk);
    foreach (board.obs_last[i])
      if (board.obs_last[i].seen > apb_reset_fall && board.obs_last[i].status[IrqRegDone])
        board.fail($sformatf("REG_DONE after presetn stopped the registration of frame 2 (LAST_FRAME %08h)",
                             board.obs_last[i].last_frame));
    expect_reg(RegFrameCount, 2, "FRAME_COUNT after the stopped registration");
    reg_read(RegStatus, status);
    if (status[2:0] != 0)
      board.fail($sformatf("STATUS %08h after the stopped registration", status));
    mon_enable = 0;
    board.check_run_complete();
    board.abort_run();
    u_dram.no_new_burst_after = -1;
    u_dram.read_latency = 20;
  endtask

  // presetn falling at a set time around frame 1's mark, asynchronously to
  // both clocks. The fall is given in clk cycles from the edge at which the
  // DUT takes the mark, and samples go on until presetn has risen. A fall
  // before the mark reaches the ports may stop the run first and leave frame
  // 1 ignored. Any later fall must end frame 1 as skipped for stopping.
  bit mark_reset_done;

  task automatic reset_at_mark(favg_frame_plan plan, real fall, output bit frame_seen);
    realtime take_time;
    longint mark_cycle;
    bit [31:0] first_last;
    bit [31:0] last;
    bit [31:0] count;
    bit [31:0] status;
    bit [31:0] events;
    bit err;

    // Schedule the fall, then queue the frame so that its mark is driven at
    // the third rising edge from here and taken at the fourth
    mark_reset_done = 0;
    mon_enable = 0;
    apb.lock();
    board.begin_raw_frame(run_frames, 1, 1);
    run_frames++;
    @(negedge clk);
    take_time = $realtime + 3.5 * period_ns;
    fork
      begin
        #(take_time + fall * period_ns - $realtime);
        presetn_next = 0;
        presetn = 0;
        apb_reset_fall = tb_cycle;
        u_dram.no_new_burst_after = tb_cycle + 12;
        board.note($sformatf("presetn falls %0.2f cycles from the edge that takes frame 1's mark", fall));
        #100.0;
        presetn_next = 1;
        while (presetn !== 1'b1)
          @(posedge pclk);
        mark_reset_done = 1;
      end
    join_none
    repeat (2)
      @(negedge clk);
    u_adc.pixels_done = 0;
    u_adc.send_busy = 1;
    fork
      u_adc.send(plan, 0);
    join_none
    @(negedge clk);
    mark_cycle = u_adc.last_mark;
    if (u_adc.last_mark_time + period_ns != take_time)
      board.fail($sformatf("plan: frame 1's mark taken at %0.3f ns, not %0.3f ns",
                           u_adc.last_mark_time + period_ns, take_time));

    // Nothing may be written to the stopped run's raw buffers from the mark on
    u_dram.fence_low = run_cfg.raw_base;
    u_dram.fence_high = run_cfg.raw_base + 32'h10_0000;
    u_dram.fence_after = mark_cycle;

    // End the scan, read LAST_FRAME first, then wait for the core to go idle
    while (!mark_reset_done)
      @(posedge pclk);
    u_adc.abort();
    apb.xfer(0, RegLastFrame, 0, 4'h0, first_last, err);
    status = 32'h1;
    while (status[StatusRunning] || status[StatusCmdBusy]) begin
      if (tb_cycle - mark_cycle > 20000)
        board.fatal($sformatf("STATUS %08h 20000 cycles after presetn at frame 1's mark", status));
      repeat (20)
        @(posedge clk);
      apb.xfer(0, RegStatus, 0, 4'h0, status, err);
    end
    apb.xfer(0, RegLastFrame, 0, 4'h0, last, err);
    apb.xfer(0, RegFrameCount, 0, 4'h0, count, err);
    apb.xfer(0, RegIrqStatus, 0, 4'h0, events, err);
    apb.unlock();
    board.note($sformatf("core idle: STATUS %08h LAST_FRAME %08h (first read %08h) FRAME_COUNT %0d",
                         status, last, first_last, count));
    board.note($sformatf("IRQ_STATUS %02h after presetn", events[5:0]));

    // Check frame 1 skipped as stopping, or never begun after an early stop.
    // A skip that LAST_FRAME did not yet show at the first read came after
    // presetn rose, so its FRAME_SKIPPED must be set.
    frame_seen = last[15:0] == 16'd1;
    if (count != 1)
      board.fail($sformatf("FRAME_COUNT %0d after presetn at frame 1's mark, expected 1", count));
    if (frame_seen) begin
      if (last[23:0] != 24'h50_0001)
        board.fail($sformatf("LAST_FRAME %08h after presetn at frame 1's mark, expected frame 1 skipped as stopping",
                             last));
      if (first_last[15:0] != 16'd1 && !events[IrqSkipped])
        board.fail("frame 1 skipped after presetn rose, without FRAME_SKIPPED");
    end else if (fall >= -1.0 || last[23:0] != 24'h80_0000) begin
      board.fail($sformatf("LAST_FRAME %08h after presetn %0.2f cycles from frame 1's mark, %s",
                           last, fall, "expected frame 1 skipped as stopping"));
    end

    board.abort_run();
    u_dram.no_new_burst_after = -1;
    reg_write(RegIrqStatus, 32'h3f);
  endtask

  // presetn at frame 1's mark, one round for each fall time, and a run at
  // raw and accumulator bases 32 MB higher after each, which must register
  // both of its frames. Frame 0 is registered before the mark.
  task automatic test_apb_stop_at_mark();
    favg_config c;
    favg_config c2;
    bit frame_seen;
    int scene;
    real falls[4];
    watchdog_limit = 1000000;
    scene = rng.range(1, 1000000);
    falls = '{-1.6, -0.65, 0.6, 1.85};
    foreach (falls[round]) begin
      board.note($sformatf("round %0d: presetn %0.2f cycles from the edge that takes frame 1's mark",
                           round, falls[round]));
      c = new_config(128, 64, 4);
      c.strip_en = 4'b0011;
      set_origins(c, 8, 8, 8, 27, 8, 8, 8, 8);
      start_run(c);
      mon_enable = 1;
      frame(new_plan(scene + round, 0, 0));
      wait_resolved(0);
      while (board.reg_finish(0) < 0)
        @(posedge clk);
      repeat (300)
        @(posedge clk);
      reset_at_mark(new_plan(scene + round, 80, 60), falls[round], frame_seen);

      // Run again at new bases once the core is idle
      c2 = c.copy();
      c2.raw_base = c.raw_base + 32'h200_0000;
      c2.acc_base = c.acc_base + 32'h200_0000;
      start_run(c2);
      mon_enable = 1;
      frame(new_plan(scene + round, 0, 0));
      frame(new_plan(scene + round, 80, 60));
      finish_run(1);
      u_dram.fence_after = -1;
      expect_outcome(0, ReasonNone, 4'b0000);
      expect_outcome(1, ReasonNone, 4'b0011);
      board.note($sformatf("round %0d done, frame 1 of the stopped run %s", round,
                           frame_seen ? "skipped as stopping" : "never begun"));
    end
  endtask

  // presetn 0, 3 and 7 cycles after the cycle of frame 1's mark, where the
  // scan stops after that one sample. The mark of the stopped run must not
  // turn the next run's first adc_frame into a plain sample, so each next run,
  // at bases 32 MB higher, must take its first frame as frame 0. The rounds
  // are chained to save time: the run after one stop is the next round's run,
  // and only the last run sends and registers two frames.
  task automatic test_apb_stop_lone_mark();
    favg_config c;
    favg_frame_plan p;
    bit frame_seen;
    int scene;
    int after[3];
    watchdog_limit = 800000;
    scene = rng.range(1, 1000000);
    after = '{0, 3, 7};
    c = new_config(128, 64, 4);
    c.strip_en = 4'b0011;
    set_origins(c, 8, 8, 8, 27, 8, 8, 8, 8);
    foreach (after[round]) begin
      board.note($sformatf("round %0d: frame 1 is its mark alone, and presetn falls %0d cycles after it",
                           round, after[round]));
      start_run(c);
      mon_enable = 1;
      frame(new_plan(scene + round, 0, 0));
      wait_resolved(0);
      while (board.reg_finish(0) < 0)
        @(posedge clk);
      repeat (300)
        @(posedge clk);

      // Frame 1 is its mark alone
      p = new_plan(scene + round, 80, 60);
      p.cut_line = 0;
      p.cut_samples = 1;
      reset_at_mark(p, real'(after[round]) - 0.4, frame_seen);
      board.note($sformatf("round %0d: frame 1 of the stopped run %s", round,
                           frame_seen ? "skipped as stopping" : "never begun"));
      c = c.copy();
      c.raw_base = c.raw_base + 32'h200_0000;
      c.acc_base = c.acc_base + 32'h200_0000;
    end

    // Both frames of the last run are registered
    start_run(c);
    mon_enable = 1;
    frame(new_plan(scene + 3, 0, 0));
    frame(new_plan(scene + 3, 80, 60));
    finish_run(1);
    u_dram.fence_after = -1;
    expect_outcome(0, ReasonNone, 4'b0000);
    expect_outcome(1, ReasonNone, 4'b0011);
  endtask

  // A frame whose first two samples carry the frame mark, with 1, 2 and 5
  // idle cycles between them, and with none
  task automatic test_double_mark();
    favg_config c;
    favg_frame_plan p;
    int scene;
    int gaps[4];
    watchdog_limit = 300000;
    scene = rng.range(1, 1000000);
    gaps = '{1, 2, 5, 0};
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    start_run(c);
    mon_enable = 1;
    frame(new_plan(scene, 0, 0));
    for (int i = 0; i < 4; i++) begin
      p = new_plan(scene, 64 * (i + 1), 32 * (i + 1));
      p.mark_gap = gaps[i];
      frame(p);
    end
    finish_run(1);
    for (int n = 1; n < 5; n++)
      expect_outcome(n, ReasonNone, 4'b0001);
  endtask

  // The controller keeps four frame records, and a run after rst_n puts
  // frame 3 in the last of them. The response to frame 3's last raw burst
  // is held 30,000 cycles, so frame 3 is declared but undecided when frame 4,
  // cut in its first line, declares with no valid strip. Frame 5 finds raw
  // buffer 1 held and is skipped. Frame 3 must still register with its own
  // strips: MIN_STRIPS is 1 because frame 4's skip overwrites LAST_FRAME a
  // few cycles after frame 3's registration ends. A valid shift of frame 4
  // cannot come first, because its search waits for frame 3's decision.
  task automatic test_late_raw_response();
    favg_config c;
    favg_frame_plan p;
    int scene;
    int bursts;
    watchdog_limit = 300000;
    scene = rng.range(1, 1000000);
    c = new_config(128, 32, 4);
    c.strip_en = 4'b0001;
    c.min_strips = 1;

    // Restart the frame records from slot 0
    core_reset_pulse(10);
    board.abort_run();
    repeat (100)
      @(posedge clk);

    // Hold the response to frame 3's last raw burst
    bursts = c.width * c.height / 64;
    u_dram.hold_raw_burst = u_dram.raw_bursts + 4 * bursts - 1;
    u_dram.hold_cycles = 30000;
    start_run(c);
    mon_enable = 1;
    for (int n = 0; n < 4; n++)
      frame(new_plan(scene, 96 * n, -64 * n));

    // Check that frame 3 has not started to register when frame 4's
    // declaration is seen. Its first source read follows its decision by a
    // few cycles.
    fork
      begin
        while (board.shift_done_seen < 5)
          @(mon_ev);
        if (board.reg_active || board.resolved(3))
          board.fail("plan: frame 3 should be undecided when frame 4 declares");
        else
          board.note("frame 4 declared while frame 3 waits for its raw write response");
      end
    join_none

    // Send frame 4 once frame 3 is declared, and frame 5 at once
    p = new_plan(scene, 384, -256);
    p.decls_at_mark = 4;
    p.cut_line = 0;
    p.cut_pixels = rng.range(2, 50);
    frame(p);
    p = new_plan(scene, 480, -320);
    p.busy = 1;
    frame(p);
    frame(new_plan(scene, 576, -384));
    finish_run(1);
    expect_outcome(3, ReasonNone, 4'b0001);
    expect_outcome(4, ReasonIncomplete, 4'b0000);
    expect_outcome(5, ReasonBusy, 4'b0000);
    expect_outcome(6, ReasonNone, 4'b0001);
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
    expect_reg(RegStripEnable, {25'h0, 3'(c.min_strips), c.strip_en}, what);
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
    rw_mask[4] = 32'h0000_007f;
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

  // Test mode: each reset port drives its domains directly, so a reset acts
  // and ends with no synchroniser delay. A crossing half that missed the core
  // reset would keep its results or replay the last command, depending on how
  // many commands it has carried, so the rounds carry one and three.
  task automatic test_mode_resets();
    bit [31:0] data;
    bit err;
    int waits;
    realtime release_at;
    favg_apb_req first;
    board.note("test mode");
    test_mode_next = 1;
    repeat (4)
      @(posedge clk);

    for (int round = 0; round < 2; round++) begin
      command(2'b01);
      if (round == 1) begin
        command(2'b10);
        wait_status(StatusRunning, 0, 3000);
        command(2'b01);
      end
      wait_status(StatusRunning, 1, 3000);

      // rst_n alone, with a core-side read inside it and one set up at the
      // release edge, which a synchronised reset would still refuse
      apb.lock();
      @(negedge clk);
      rst_n_next = 0;
      #60.0;
      apb.xfer(0, RegStatus, 0, 4'h0, data, err);
      if (!err)
        board.fail("STATUS read in core reset in test mode without apb_pslverr");
      @(negedge clk);
      release_at = $realtime + 4.5 * period_ns;
      first = new(0, RegStatus, 0, 4'h0);
      first.not_before = release_at - 24.99;
      apb.post(first);
      repeat (4)
        @(negedge clk);
      rst_n_next = 1;
      while (!first.done)
        @(apb_done_ev);
      apb.unlock();
      if (first.err || first.rdata != 0)
        board.fail($sformatf("first STATUS read after rst_n in test mode gives %08h err %0d, round %0d",
                             first.rdata, first.err, round));

      // Check that no result or command comes back later
      check_results_zero($sformatf("after rst_n in test mode, round %0d", round));
      repeat (300)
        @(posedge clk);
      check_results_zero($sformatf("300 cycles after rst_n in test mode, round %0d", round));
    end

    // presetn alone: the APB registers reset, and an access set up at the
    // release edge completes without a wait state
    waits = u_apb.wait_states;
    apb.lock();
    @(negedge pclk);
    presetn_next = 0;
    release_at = $realtime + PclkLow + 100.0;
    repeat (4)
      @(negedge pclk);
    presetn_next = 1;
    first = new(0, RegDwell, 0, 4'h0);
    first.not_before = release_at - 24.99;
    apb.run(first);
    apb.unlock();
    if (first.err || first.rdata != 32'd4)
      board.fail($sformatf("first DWELL read after presetn in test mode gives %08h err %0d", first.rdata, first.err));
    if (u_apb.wait_states != waits)
      board.fail("apb_pready low after presetn in test mode");
    expect_reset_config("after presetn in test mode");

    test_mode_next = 0;
    repeat (4)
      @(posedge clk);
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
    test_mode_resets();

    start_run(c2);
    mon_enable = 1;
    frame(new_plan(scene + 2, 0, 0));
    frame(new_plan(scene + 2, -1536, 0));
    finish_run(1);
  endtask

  // Tests of a run: +test=NAME, then those of +then=NAME,NAME in order. Each
  // test has its own process and starts from the slave's default settings.
  bit    test_go;
  string test_list[$];
  int    test_step;

  task automatic take_turn(input string name, output bit run);
    int index;
    index = -1;
    foreach (test_list[i])
      if (test_list[i] == name)
        index = i;
    run = index >= 0;
    if (!run)
      return;
    wait (test_step == index);
    u_dram.defaults();
    mon_enable = 0;
    wait_reg = 0;
    irq_enable_value = 6'h3f;
    test_base = tb_cycle;
    if (index > 0)
      board.note($sformatf("then test %s", name));
  endtask

  initial begin : run_workload
    bit run;
    wait (test_go);
    take_turn("workload", run);
    if (run) begin
      test_workload();
      test_step++;
    end
  end

  initial begin : run_dwell
    bit run;
    wait (test_go);
    take_turn("dwell", run);
    if (run) begin
      test_dwell();
      test_step++;
    end
  end

  initial begin : run_registers
    bit run;
    wait (test_go);
    take_turn("registers", run);
    if (run) begin
      test_registers();
      test_step++;
    end
  end

  initial begin : run_drift
    bit run;
    wait (test_go);
    take_turn("drift", run);
    if (run) begin
      test_drift();
      test_step++;
    end
  end

  initial begin : run_resets
    bit run;
    wait (test_go);
    take_turn("resets", run);
    if (run) begin
      test_resets();
      test_step++;
    end
  end

  initial begin : run_midburst
    bit run;
    wait (test_go);
    take_turn("midburst", run);
    if (run) begin
      test_midburst();
      test_step++;
    end
  end

  initial begin : run_wstall
    bit run;
    wait (test_go);
    take_turn("wstall", run);
    if (run) begin
      test_wstall();
      test_step++;
    end
  end

  initial begin : run_axi_error
    bit run;
    wait (test_go);
    take_turn("axi_error", run);
    if (run) begin
      test_axi_error();
      test_step++;
    end
  end

  initial begin : run_corners
    bit run;
    wait (test_go);
    take_turn("corners", run);
    if (run) begin
      test_corners();
      test_step++;
    end
  end

  initial begin : run_strip_rules
    bit run;
    wait (test_go);
    take_turn("strip_rules", run);
    if (run) begin
      test_strip_rules();
      test_step++;
    end
  end

  initial begin : run_min_strips
    bit run;
    wait (test_go);
    take_turn("min_strips", run);
    if (run) begin
      test_min_strips();
      test_step++;
    end
  end

  initial begin : run_commands
    bit run;
    wait (test_go);
    take_turn("commands", run);
    if (run) begin
      test_commands();
      test_step++;
    end
  end

  initial begin : run_partial_burst
    bit run;
    wait (test_go);
    take_turn("partial_burst", run);
    if (run) begin
      test_partial_burst();
      test_step++;
    end
  end

  initial begin : run_busy_overwrite
    bit run;
    wait (test_go);
    take_turn("busy_overwrite", run);
    if (run) begin
      test_busy_overwrite();
      test_step++;
    end
  end

  initial begin : run_busy_dropped
    bit run;
    wait (test_go);
    take_turn("busy_dropped", run);
    if (run) begin
      test_busy_dropped();
      test_step++;
    end
  end

  initial begin : run_busy_slow_reads
    bit run;
    wait (test_go);
    take_turn("busy_slow_reads", run);
    if (run) begin
      test_busy_slow_reads();
      test_step++;
    end
  end

  initial begin : run_stop_after_mark
    bit run;
    wait (test_go);
    take_turn("stop_after_mark", run);
    if (run) begin
      test_stop_after_mark();
      test_step++;
    end
  end

  initial begin : run_apb_stop_frame
    bit run;
    wait (test_go);
    take_turn("apb_stop_frame", run);
    if (run) begin
      test_apb_stop_frame();
      test_step++;
    end
  end

  initial begin : run_apb_stop_search
    bit run;
    wait (test_go);
    take_turn("apb_stop_search", run);
    if (run) begin
      test_apb_stop_search();
      test_step++;
    end
  end

  initial begin : run_apb_stop_status
    bit run;
    wait (test_go);
    take_turn("apb_stop_status", run);
    if (run) begin
      test_apb_stop_status();
      test_step++;
    end
  end

  initial begin : run_apb_stop_registration
    bit run;
    wait (test_go);
    take_turn("apb_stop_registration", run);
    if (run) begin
      test_apb_stop_registration();
      test_step++;
    end
  end

  initial begin : run_apb_stop_at_mark
    bit run;
    wait (test_go);
    take_turn("apb_stop_at_mark", run);
    if (run) begin
      test_apb_stop_at_mark();
      test_step++;
    end
  end

  initial begin : run_apb_stop_lone_mark
    bit run;
    wait (test_go);
    take_turn("apb_stop_lone_mark", run);
    if (run) begin
      test_apb_stop_lone_mark();
      test_step++;
    end
  end

  initial begin : run_double_mark
    bit run;
    wait (test_go);
    take_turn("double_mark", run);
    if (run) begin
      test_double_mark();
      test_step++;
    end
  end

  initial begin : run_late_raw_response
    bit run;
    wait (test_go);
    take_turn("late_raw_response", run);
    if (run) begin
      test_late_raw_response();
      test_step++;
    end
  end

  initial begin : main
    string then_names;
    string name;
    test_go = 0;
    test_step = 0;
    test_base = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    test_list.push_back(test_name);
    if ($value$plusargs("then=%s", then_names)) begin
      name = "";
      for (int i = 0; i <= then_names.len(); i++)
        if (i == then_names.len() || then_names[i] == ",") begin
          test_list.push_back(name);
          name = "";
        end else begin
          name = {name, string'(then_names[i])};
        end
    end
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
    test_mode_next = 0;
    scan_in = 0;
    start_clocks();
    $display("test %s seed %0d clk %0.2f ns pclk phase %0.2f ns", test_name, seed, period_ns, pclk_phase);
    initial_reset();
    foreach (test_list[i])
      if (!(test_list[i] inside {"workload", "dwell", "registers", "drift", "resets", "midburst", "wstall",
                                 "axi_error", "corners", "strip_rules", "min_strips", "commands", "partial_burst",
                                 "busy_overwrite", "busy_dropped", "busy_slow_reads", "stop_after_mark",
                                 "apb_stop_frame", "apb_stop_search", "apb_stop_status", "apb_stop_registration",
                                 "apb_stop_at_mark", "apb_stop_lone_mark",
                                 "double_mark", "late_raw_response"}))
        board.fatal({"unknown test ", test_list[i]});
    test_go = 1;
    while (test_step < test_list.size())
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
