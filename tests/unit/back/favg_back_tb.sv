// Registration and AXI master unit testbench

`timescale 1ns / 1ps

module favg_back_tb;

  localparam logic [19:0] RAW_BASE = 20'h10000;
  localparam logic [19:0] ACC_BASE = 20'h40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  // ------------------------------------------------------------------
  // Stimulus signals, all driven from registers
  // ------------------------------------------------------------------

  logic        pix_valid = 1'b0;
  logic [15:0] pix_data = 16'd0;
  logic [8:0]  pix_x = 9'd0;
  logic [8:0]  pix_y = 9'd0;
  logic        frame_start = 1'b0;
  logic        frame_end = 1'b0;
  logic [15:0] frame_num = 16'd0;
  logic [9:0]  cfg_width = 10'd128;
  logic [9:0]  cfg_height = 10'd32;
  logic [3:0]  cfg_strip_en = 4'd0;
  logic [39:0] cfg_strip_x = 40'd0;
  logic [39:0] cfg_strip_y = 40'd0;
  logic        stop_bursts = 1'b0;
  logic [19:0] raw_base = RAW_BASE;
  logic        reg_start = 1'b0;
  logic [15:0] reg_frame = 16'd0;
  logic        reg_first = 1'b0;
  logic [15:0] reg_count = 16'd0;
  logic [11:0] reg_shift_x = 12'd0;
  logic [11:0] reg_shift_y = 12'd0;
  logic        rf_ready = 1'b1;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic        raw_done;
  logic        raw_lost;
  logic        raw_error;
  logic        raw_overflow;
  logic        axi_error;
  logic        axi_idle;
  logic        reg_busy;
  logic        reg_done;
  logic [3:0]  ref_done;
  logic        rf_valid;
  logic [2:0]  rf_macro;
  logic [8:0]  rf_addr;
  logic [31:0] rf_data;

  logic        fetch_start;
  logic        fetch_parity;
  logic        fetch_first;
  logic        src_req_valid;
  logic [8:0]  src_req_line;
  logic        src_req_ready;
  logic        src_line_filled;
  logic        acc_beat_valid;
  logic [63:0] acc_beat_data;
  logic        acc_beat_pop;
  logic        wb_burst_ready;
  logic        wb_beat_read;
  logic        wb_resp;
  logic        reg_bus_idle;

  logic        src0_p0_cs, src1_p0_cs, src0_p0_we, src1_p0_we;
  logic [3:0]  src0_p0_wmask, src1_p0_wmask;
  logic [8:0]  src0_p0_addr, src1_p0_addr;
  logic [31:0] src0_p0_wdata, src1_p0_wdata;
  logic        src0_p1_cs, src1_p1_cs;
  logic [8:0]  src0_p1_addr, src1_p1_addr;
  logic [31:0] src0_p1_rdata, src1_p1_rdata;
  logic        acc0_p0_cs, acc1_p0_cs, acc0_p0_we, acc1_p0_we;
  logic [3:0]  acc0_p0_wmask, acc1_p0_wmask;
  logic [8:0]  acc0_p0_addr, acc1_p0_addr;
  logic [31:0] acc0_p0_wdata, acc1_p0_wdata;
  logic        acc0_p1_cs, acc1_p1_cs;
  logic [8:0]  acc0_p1_addr, acc1_p1_addr;
  logic [31:0] acc0_p1_rdata, acc1_p1_rdata;

  logic [3:0]  awid;
  logic [31:0] awaddr;
  logic [7:0]  awlen;
  logic [2:0]  awsize;
  logic [1:0]  awburst;
  logic        awlock;
  logic [3:0]  awcache;
  logic [2:0]  awprot;
  logic [3:0]  awqos;
  logic        awvalid;
  logic        awready = 1'b0;
  logic [63:0] wdata;
  logic [7:0]  wstrb;
  logic        wlast;
  logic        wvalid;
  logic        wready = 1'b0;
  logic [3:0]  bid = 4'd0;
  logic [1:0]  bresp = 2'd0;
  logic        bvalid = 1'b0;
  logic        bready;
  logic [3:0]  arid;
  logic [31:0] araddr;
  logic [7:0]  arlen;
  logic [2:0]  arsize;
  logic [1:0]  arburst;
  logic        arlock;
  logic [3:0]  arcache;
  logic [2:0]  arprot;
  logic [3:0]  arqos;
  logic        arvalid;
  logic        arready = 1'b0;
  logic [3:0]  rid = 4'd0;
  logic [63:0] rdata = 64'd0;
  logic [1:0]  rresp = 2'd0;
  logic        rlast = 1'b0;
  logic        rvalid = 1'b0;
  logic        rready;

  favg_axi u_axi (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_x           (pix_x),
    .pix_y           (pix_y),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_num       (frame_num),
    .cfg_raw_base    (raw_base),
    .cfg_acc_base    (ACC_BASE),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .stop_bursts     (stop_bursts),
    .raw_done        (raw_done),
    .raw_lost        (raw_lost),
    .raw_error       (raw_error),
    .raw_overflow    (raw_overflow),
    .axi_error       (axi_error),
    .axi_idle        (axi_idle),
    .fetch_start     (fetch_start),
    .fetch_parity    (fetch_parity),
    .fetch_first     (fetch_first),
    .src_req_valid   (src_req_valid),
    .src_req_line    (src_req_line),
    .src_req_ready   (src_req_ready),
    .src_line_filled (src_line_filled),
    .acc_beat_valid  (acc_beat_valid),
    .acc_beat_data   (acc_beat_data),
    .acc_beat_pop    (acc_beat_pop),
    .wb_burst_ready  (wb_burst_ready),
    .wb_beat_read    (wb_beat_read),
    .wb_resp         (wb_resp),
    .reg_bus_idle    (reg_bus_idle),
    .src0_p0_cs      (src0_p0_cs),
    .src0_p0_we      (src0_p0_we),
    .src0_p0_wmask   (src0_p0_wmask),
    .src0_p0_addr    (src0_p0_addr),
    .src0_p0_wdata   (src0_p0_wdata),
    .src1_p0_cs      (src1_p0_cs),
    .src1_p0_we      (src1_p0_we),
    .src1_p0_wmask   (src1_p0_wmask),
    .src1_p0_addr    (src1_p0_addr),
    .src1_p0_wdata   (src1_p0_wdata),
    .acc0_p1_cs      (acc0_p1_cs),
    .acc0_p1_addr    (acc0_p1_addr),
    .acc0_p1_rdata   (acc0_p1_rdata),
    .acc1_p1_cs      (acc1_p1_cs),
    .acc1_p1_addr    (acc1_p1_addr),
    .acc1_p1_rdata   (acc1_p1_rdata),
    .m_axi_awid      (awid),
    .m_axi_awaddr    (awaddr),
    .m_axi_awlen     (awlen),
    .m_axi_awsize    (awsize),
    .m_axi_awburst   (awburst),
    .m_axi_awlock    (awlock),
    .m_axi_awcache   (awcache),
    .m_axi_awprot    (awprot),
    .m_axi_awqos     (awqos),
    .m_axi_awvalid   (awvalid),
    .m_axi_awready   (awready),
    .m_axi_wdata     (wdata),
    .m_axi_wstrb     (wstrb),
    .m_axi_wlast     (wlast),
    .m_axi_wvalid    (wvalid),
    .m_axi_wready    (wready),
    .m_axi_bid       (bid),
    .m_axi_bresp     (bresp),
    .m_axi_bvalid    (bvalid),
    .m_axi_bready    (bready),
    .m_axi_arid      (arid),
    .m_axi_araddr    (araddr),
    .m_axi_arlen     (arlen),
    .m_axi_arsize    (arsize),
    .m_axi_arburst   (arburst),
    .m_axi_arlock    (arlock),
    .m_axi_arcache   (arcache),
    .m_axi_arprot    (arprot),
    .m_axi_arqos     (arqos),
    .m_axi_arvalid   (arvalid),
    .m_axi_arready   (arready),
    .m_axi_rid       (rid),
    .m_axi_rdata     (rdata),
    .m_axi_rresp     (rresp),
    .m_axi_rlast     (rlast),
    .m_axi_rvalid    (rvalid),
    .m_axi_rready    (rready)
  );

  favg_register u_reg (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .reg_start       (reg_start),
    .reg_frame       (reg_frame),
    .reg_first       (reg_first),
    .reg_count       (reg_count),
    .reg_shift_x     (reg_shift_x),
    .reg_shift_y     (reg_shift_y),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_strip_x     (cfg_strip_x),
    .cfg_strip_y     (cfg_strip_y),
    .stop_bursts     (stop_bursts),
    .reg_busy        (reg_busy),
    .reg_done        (reg_done),
    .reg_cut         (),
    .ref_done        (ref_done),
    .rf_valid        (rf_valid),
    .rf_ready        (rf_ready),
    .rf_macro        (rf_macro),
    .rf_addr         (rf_addr),
    .rf_data         (rf_data),
    .fetch_start     (fetch_start),
    .fetch_parity    (fetch_parity),
    .fetch_first     (fetch_first),
    .src_req_valid   (src_req_valid),
    .src_req_line    (src_req_line),
    .src_req_ready   (src_req_ready),
    .src_line_filled (src_line_filled),
    .acc_beat_valid  (acc_beat_valid),
    .acc_beat_data   (acc_beat_data),
    .acc_beat_pop    (acc_beat_pop),
    .wb_burst_ready  (wb_burst_ready),
    .wb_beat_read    (wb_beat_read),
    .wb_resp         (wb_resp),
    .reg_bus_idle    (reg_bus_idle),
    .src0_p1_cs      (src0_p1_cs),
    .src0_p1_addr    (src0_p1_addr),
    .src0_p1_rdata   (src0_p1_rdata),
    .src1_p1_cs      (src1_p1_cs),
    .src1_p1_addr    (src1_p1_addr),
    .src1_p1_rdata   (src1_p1_rdata),
    .acc0_p0_cs      (acc0_p0_cs),
    .acc0_p0_we      (acc0_p0_we),
    .acc0_p0_wmask   (acc0_p0_wmask),
    .acc0_p0_addr    (acc0_p0_addr),
    .acc0_p0_wdata   (acc0_p0_wdata),
    .acc1_p0_cs      (acc1_p0_cs),
    .acc1_p0_we      (acc1_p0_we),
    .acc1_p0_wmask   (acc1_p0_wmask),
    .acc1_p0_addr    (acc1_p0_addr),
    .acc1_p0_wdata   (acc1_p0_wdata)
  );

  logic [31:0] unused_src0_p0, unused_src1_p0, unused_acc0_p0, unused_acc1_p0;

  favg_sram_512x32 u_src0 (
    .clk (clk), .rst_n (rst_n),
    .p0_cs (src0_p0_cs), .p0_we (src0_p0_we), .p0_wmask (src0_p0_wmask),
    .p0_addr (src0_p0_addr), .p0_wdata (src0_p0_wdata), .p0_rdata (unused_src0_p0),
    .p1_cs (src0_p1_cs), .p1_addr (src0_p1_addr), .p1_rdata (src0_p1_rdata)
  );

  favg_sram_512x32 u_src1 (
    .clk (clk), .rst_n (rst_n),
    .p0_cs (src1_p0_cs), .p0_we (src1_p0_we), .p0_wmask (src1_p0_wmask),
    .p0_addr (src1_p0_addr), .p0_wdata (src1_p0_wdata), .p0_rdata (unused_src1_p0),
    .p1_cs (src1_p1_cs), .p1_addr (src1_p1_addr), .p1_rdata (src1_p1_rdata)
  );

  favg_sram_512x32 u_acc0 (
    .clk (clk), .rst_n (rst_n),
    .p0_cs (acc0_p0_cs), .p0_we (acc0_p0_we), .p0_wmask (acc0_p0_wmask),
    .p0_addr (acc0_p0_addr), .p0_wdata (acc0_p0_wdata), .p0_rdata (unused_acc0_p0),
    .p1_cs (acc0_p1_cs), .p1_addr (acc0_p1_addr), .p1_rdata (acc0_p1_rdata)
  );

  favg_sram_512x32 u_acc1 (
    .clk (clk), .rst_n (rst_n),
    .p0_cs (acc1_p0_cs), .p0_we (acc1_p0_we), .p0_wmask (acc1_p0_wmask),
    .p0_addr (acc1_p0_addr), .p0_wdata (acc1_p0_wdata), .p0_rdata (unused_acc1_p0),
    .p1_cs (acc1_p1_cs), .p1_addr (acc1_p1_addr), .p1_rdata (acc1_p1_rdata)
  );

  // ------------------------------------------------------------------
  // Error report
  // ------------------------------------------------------------------

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR @%0d: %s", cycle, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // DRAM behind an AXI4 slave
  // ------------------------------------------------------------------

  logic [63:0] dram [int unsigned];

  function automatic logic [63:0] dram_read(input logic [31:0] address);
    if (dram.exists(address >> 3)) begin
      return dram[address >> 3];
    end
    return 64'hDEAD_BEEF_DEAD_BEEF;
  endfunction

  // slave settings
  int  read_latency = 20;
  int  read_gap_percent = 0;
  bit  read_interleave = 1'b0;
  int  awready_percent = 100;
  int  wready_percent = 100;
  int  stall_period = 0;
  int  stall_length = 0;
  longint stall_until = 0;
  int  b_delay = 2;
  int  raw_error_count = 0;
  int  read_error_count = 0;
  bit  stall_writes_now = 1'b0;

  typedef struct {
    logic [31:0] addr;
    logic [3:0]  id;
  } aw_entry_t;

  typedef struct {
    logic [3:0]  id;
    logic [1:0]  resp;
    longint      due;
  } b_entry_t;

  typedef struct {
    logic [31:0] addr;
    logic [3:0]  id;
    longint      due;
    int          beat;
    logic [1:0]  resp;
  } ar_entry_t;

  aw_entry_t aw_queue [$];
  b_entry_t  b_queue  [$];
  ar_entry_t ar_list  [$];
  int        w_beat = 0;
  int        r_current = -1;

  // statistics
  longint first_src_ar = -1;
  longint last_acc_b = -1;
  int     acc_b_count = 0;
  int     raw_aw_count = 0;
  int     acc_aw_count = 0;
  int     src_ar_count = 0;
  int     acc_ar_count = 0;
  int     axi_error_count = 0;
  int     overflow_count = 0;
  bit     watch_no_issue = 1'b0;
  logic [31:0] raw_aw_log [$];

  // address checks
  function automatic void check_region(input logic [31:0] address, input logic [3:0] id, input string channel);
    logic [31:0] raw_start;
    logic [31:0] acc_start;
    int          offset;
    int          line;
    int          column;
    raw_start = {raw_base, 12'd0};
    acc_start = {ACC_BASE, 12'd0};
    if (address[6:0] != 7'd0) begin
      fail($sformatf("%s address %h not 128-byte aligned", channel, address));
    end
    if (id == 4'd0 || id == 4'd2) begin
      offset = int'(address - raw_start);
      line   = (offset % 32'h80000) / 32'h400;
      column = (offset % 32'h400) / 2;
      if (address < raw_start || offset >= 32'h100000 || line >= int'(cfg_height) || column >= int'(cfg_width)) begin
        fail($sformatf("%s address %h with ID %0d outside the raw buffers", channel, address, id));
      end
    end else if (id == 4'd1 || id == 4'd3) begin
      offset = int'(address - acc_start);
      line   = offset / 32'h800;
      column = (offset % 32'h800) / 4;
      if (address < acc_start || line >= int'(cfg_height) || column >= int'(cfg_width)) begin
        fail($sformatf("%s address %h with ID %0d outside the accumulator", channel, address, id));
      end
    end else begin
      fail($sformatf("%s with unknown ID %0d", channel, id));
    end
  endfunction

  // payload stability while valid and not ready
  logic        aw_hold = 1'b0;
  logic [35:0] aw_held;
  logic        w_hold = 1'b0;
  logic [64:0] w_held;
  logic        ar_hold = 1'b0;
  logic [35:0] ar_held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (aw_hold && (!awvalid || {awid, awaddr} != aw_held)) begin
        fail("AW changed while waiting for awready");
      end
      if (w_hold && (!wvalid || {wlast, wdata} != w_held)) begin
        fail("W changed while waiting for wready");
      end
      if (ar_hold && (!arvalid || {arid, araddr} != ar_held)) begin
        fail("AR changed while waiting for arready");
      end
      aw_hold <= awvalid && !awready;
      aw_held <= {awid, awaddr};
      w_hold  <= wvalid && !wready;
      w_held  <= {wlast, wdata};
      ar_hold <= arvalid && !arready;
      ar_held <= {arid, araddr};
    end else begin
      aw_hold <= 1'b0;
      w_hold  <= 1'b0;
      ar_hold <= 1'b0;
    end
  end

  // write stall windows
  always @(posedge clk) begin
    if (cycle < stall_until) begin
      stall_writes_now <= 1'b1;
    end else if (stall_period > 0) begin
      stall_writes_now <= (cycle % stall_period) < stall_length;
    end else begin
      stall_writes_now <= 1'b0;
    end
  end

  // write address, data and response
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      aw_queue.delete();
      b_queue.delete();
      w_beat = 0;
    end else begin
      if (bready !== 1'b1 || rready !== 1'b1) begin
        fail("bready or rready low");
      end

      // data before address of this cycle: no W ahead of its AW
      if (wvalid && wready) begin
        if (wstrb != 8'hFF) begin
          fail("wstrb not all ones");
        end
        if (aw_queue.size() == 0) begin
          fail("W beat without an earlier AW");
        end else begin
          dram[(aw_queue[0].addr >> 3) + w_beat] = wdata;
          if (wlast != (w_beat == 15)) begin
            fail($sformatf("wlast %0d on beat %0d", wlast, w_beat));
          end
          w_beat++;
          if (w_beat == 16) begin
            b_entry_t b;
            b.id   = aw_queue[0].id;
            b.resp = 2'b00;
            if (aw_queue[0].id == 4'd0 && raw_error_count > 0) begin
              b.resp = 2'b10;
              raw_error_count--;
            end
            b.due = cycle + b_delay;
            b_queue.push_back(b);
            void'(aw_queue.pop_front());
            w_beat = 0;
          end
        end
      end

      if (awvalid && awready) begin
        aw_entry_t a;
        if (awlen != 8'd15 || awsize != 3'd3 || awburst != 2'b01 || awlock != 1'b0
            || awcache != 4'b0011 || awprot != 3'd0 || awqos != 4'd0) begin
          fail("AW attributes");
        end
        check_region(awaddr, awid, "AW");
        if (awid == 4'd0) begin
          raw_aw_count++;
          raw_aw_log.push_back(awaddr);
        end else if (awid == 4'd1) begin
          acc_aw_count++;
        end else begin
          fail($sformatf("AW with ID %0d", awid));
        end
        a.addr = awaddr;
        a.id   = awid;
        aw_queue.push_back(a);
      end

      if (bvalid) begin
        if (bid == 4'd1) begin
          acc_b_count++;
          last_acc_b = cycle;
        end
      end

      // next response
      if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
        bvalid <= 1'b1;
        bid    <= b_queue[0].id;
        bresp  <= b_queue[0].resp;
        void'(b_queue.pop_front());
      end else begin
        bvalid <= 1'b0;
      end

      awready <= !stall_writes_now && ($urandom_range(99) < awready_percent);
      wready  <= !stall_writes_now && ($urandom_range(99) < wready_percent);
    end
  end

  // read address and data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      ar_list.delete();
      r_current = -1;
    end else begin
      if (arvalid && arready) begin
        ar_entry_t a;
        if (arlen != 8'd15 || arsize != 3'd3 || arburst != 2'b01 || arlock != 1'b0
            || arcache != 4'b0011 || arprot != 3'd0 || arqos != 4'd0) begin
          fail("AR attributes");
        end
        check_region(araddr, arid, "AR");
        if (arid == 4'd2) begin
          src_ar_count++;
        end else if (arid == 4'd3) begin
          acc_ar_count++;
        end else begin
          fail($sformatf("AR with ID %0d", arid));
        end
        a.addr = araddr;
        a.id   = arid;
        a.due  = cycle + read_latency;
        a.beat = 0;
        a.resp = 2'b00;
        if (arid == 4'd3 && read_error_count > 0) begin
          a.resp = 2'b10;
          read_error_count--;
        end
        ar_list.push_back(a);
      end
      if (arvalid && arid == 4'd2 && first_src_ar < 0) begin
        first_src_ar = cycle;
      end

      // pick a beat: bursts of one ID stay in order
      begin
        int pick;
        int candidates [$];
        bit seen [16];
        pick = -1;
        candidates.delete();
        for (int i = 0; i < 16; i++) begin
          seen[i] = 1'b0;
        end
        for (int i = 0; i < ar_list.size(); i++) begin
          if (!seen[ar_list[i].id]) begin
            seen[ar_list[i].id] = 1'b1;
            if (ar_list[i].due <= cycle) begin
              candidates.push_back(i);
            end
          end
        end
        if (candidates.size() > 0 && $urandom_range(99) >= read_gap_percent) begin
          if (read_interleave) begin
            pick = candidates[$urandom_range(candidates.size() - 1)];
          end else begin
            pick = candidates[0];
            for (int i = 0; i < candidates.size(); i++) begin
              if (ar_list[candidates[i]].beat != 0) begin
                pick = candidates[i];
              end
            end
          end
        end
        if (pick >= 0) begin
          rvalid <= 1'b1;
          rid    <= ar_list[pick].id;
          rresp  <= ar_list[pick].resp;
          rdata  <= dram_read(ar_list[pick].addr + 32'(8 * ar_list[pick].beat));
          rlast  <= ar_list[pick].beat == 15;
          ar_list[pick].beat++;
          if (ar_list[pick].beat == 16) begin
            ar_list.delete(pick);
          end
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
          rdata  <= 64'hX;
        end
      end

      arready <= $urandom_range(99) < 80;
    end
  end

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  typedef struct {
    bit lost;
    bit error;
  } raw_event_t;

  raw_event_t raw_events [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (raw_done) begin
        raw_event_t e;
        e.lost  = raw_lost;
        e.error = raw_error;
        raw_events.push_back(e);
      end
      if (axi_error) begin
        axi_error_count++;
      end
      if (raw_overflow) begin
        overflow_count++;
      end
    end
  end

  // ref_done cleared by reg_start, no new address after stop
  logic reg_start_q = 1'b0;
  logic awvalid_q = 1'b0;
  logic arvalid_q = 1'b0;
  logic stop_bursts_q = 1'b0;

  always @(posedge clk) begin
    reg_start_q   <= reg_start;
    awvalid_q     <= awvalid;
    arvalid_q     <= arvalid;
    stop_bursts_q <= stop_bursts;
    if (rst_n) begin
      // An address rising here was loaded in the cycle that stop_bursts_q
      // shows. This holds when stop_bursts is driven a step after the edge.
      if (stop_bursts_q && ((awvalid && !awvalid_q) || (arvalid && !arvalid_q))) begin
        fail($sformatf("address issued while stop_bursts was high (AW %0d, AR %0d)", awvalid, arvalid));
      end
      if (reg_start_q && ref_done != 4'd0) begin
        fail("ref_done not cleared at reg_start");
      end
      if (watch_no_issue && awvalid && !awvalid_q) begin
        fail("new AW after stop_bursts");
      end
      if (watch_no_issue && arvalid && !arvalid_q) begin
        fail("new AR after stop_bursts");
      end
    end
  end

  // reference refresh sink
  int          rf_percent = 100;
  logic [31:0] rf_seen [int];
  int          rf_count = 0;
  int          rf_bad = 0;
  logic [31:0] rf_expect [int];

  int          rf_strip_count [4];
  int          rf_strip_expect [4];
  logic [3:0]  ref_done_q = 4'd0;

  always @(posedge clk) begin
    ref_done_q <= ref_done;
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (ref_done[k] && !ref_done_q[k] && rf_strip_count[k] != rf_strip_expect[k]) begin
          fail($sformatf("ref_done[%0d] set after %0d of %0d words", k, rf_strip_count[k], rf_strip_expect[k]));
        end
      end
      if (rf_valid && rf_ready) begin
        int key;
        key = {20'd0, rf_macro, rf_addr};
        rf_count++;
        rf_strip_count[rf_addr[8:7]]++;
        if (rf_seen.exists(key)) begin
          fail($sformatf("refresh word macro %0d addr %0d written twice", rf_macro, rf_addr));
        end
        rf_seen[key] = rf_data;
        if (!rf_expect.exists(key)) begin
          fail($sformatf("refresh word macro %0d addr %0d not expected", rf_macro, rf_addr));
        end else if (rf_expect[key] != rf_data) begin
          rf_bad++;
          if (rf_bad <= 5) begin
            fail($sformatf("refresh macro %0d addr %0d: %h, expected %h", rf_macro, rf_addr, rf_data, rf_expect[key]));
          end else begin
            errors++;
          end
        end
      end
      rf_ready <= $urandom_range(99) < rf_percent;
    end
  end

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  int unsigned raw_image [2][512 * 512];
  int unsigned acc_image [512 * 512];
  // +model_bias=N adds N to one model pixel, to see every check fail on a wrong model
  int          model_bias = 0;

  function automatic int clamp(input int v, input int low, input int high);
    if (v < low) begin
      return low;
    end
    if (v > high) begin
      return high;
    end
    return v;
  endfunction

  function automatic int unsigned source_pixel(input int parity, input int u, input int w);
    return raw_image[parity][clamp(w, 0, int'(cfg_height) - 1) * 512 + clamp(u, 0, int'(cfg_width) - 1)];
  endfunction

  // g = ((16 - fx)(16 - fy) v00 + fx (16 - fy) v10 + (16 - fx) fy v01 + fx fy v11 + 128) >> 8
  function automatic int unsigned interpolate(input int parity, input int x, input int y, input int sx, input int sy);
    int ix;
    int iy;
    int fx;
    int fy;
    longint total;
    ix = x + (sx >>> 4);
    iy = y + (sy >>> 4);
    fx = sx & 15;
    fy = sy & 15;
    total = longint'((16 - fx) * (16 - fy)) * source_pixel(parity, ix, iy)
          + longint'(fx * (16 - fy)) * source_pixel(parity, ix + 1, iy)
          + longint'((16 - fx) * fy) * source_pixel(parity, ix, iy + 1)
          + longint'(fx * fy) * source_pixel(parity, ix + 1, iy + 1)
          + 128;
    return 32'(total >> 8);
  endfunction

  function automatic bit strip_takes_part(input int k);
    int x0;
    int y0;
    x0 = int'(cfg_strip_x[10*k +: 10]);
    y0 = int'(cfg_strip_y[10*k +: 10]);
    return cfg_strip_en[k] && x0 >= 8 && x0 + 120 <= int'(cfg_width) && y0 >= 8 && y0 + 24 <= int'(cfg_height);
  endfunction

  // update the model and list the expected refresh words
  int saturated;

  task automatic model_register(input int parity, input bit first, input int count, input int sx, input int sy);
    for (int y = 0; y < int'(cfg_height); y++) begin
      for (int x = 0; x < int'(cfg_width); x++) begin
        int unsigned g;
        g = interpolate(parity, x, y, first ? 0 : sx, first ? 0 : sy);
        if (x == 5 && y == 3) begin
          g = g + model_bias;
        end
        acc_image[y * 512 + x] = first ? g : acc_image[y * 512 + x] + g;
      end
    end
    rf_expect.delete();
    rf_seen.delete();
    saturated = 0;
    rf_count = 0;
    rf_bad = 0;
    for (int k = 0; k < 4; k++) begin
      rf_strip_count[k]  = 0;
      rf_strip_expect[k] = strip_takes_part(k) ? 1024 : 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (strip_takes_part(k)) begin
        int x0;
        int y0;
        x0 = int'(cfg_strip_x[10*k +: 10]);
        y0 = int'(cfg_strip_y[10*k +: 10]);
        for (int l = 0; l < 32; l++) begin
          for (int w = 0; w < 32; w++) begin
            logic [31:0] word;
            for (int b = 0; b < 4; b++) begin
              longint unsigned a;
              longint unsigned r;
              a = acc_image[(y0 - 8 + l) * 512 + x0 - 8 + 4 * w + b];
              r = a / (256 * longint'(count));
              word[8*b +: 8] = r > 255 ? 8'd255 : 8'(r);
              saturated += r > 255 ? 1 : 0;
            end
            rf_expect[{20'd0, 3'(l % 8), 2'(k), 2'(l / 8), 5'(w)}] = word;
          end
        end
      end
    end
  endtask

  task automatic check_accumulator(input string label);
    int bad;
    bad = 0;
    for (int y = 0; y < int'(cfg_height); y++) begin
      for (int x = 0; x < int'(cfg_width); x += 2) begin
        logic [63:0] beat;
        beat = dram_read({ACC_BASE, 12'd0} + 32'(y * 32'h800 + x * 4));
        for (int h = 0; h < 2; h++) begin
          if (beat[32*h +: 32] != acc_image[y * 512 + x + h]) begin
            bad++;
            if (bad <= 5) begin
              fail($sformatf("%s: A(%0d, %0d) = %0d, expected %0d", label, x + h, y, beat[32*h +: 32], acc_image[y * 512 + x + h]));
            end
          end
        end
      end
    end
    if (bad > 5) begin
      errors += bad - 5;
    end
    if (bad > 0) begin
      $display("  %s: %0d accumulator pixels wrong", label, bad);
    end
  endtask

  task automatic check_refresh(input string label);
    int expected;
    expected = rf_expect.size();
    if (rf_count != expected) begin
      fail($sformatf("%s: %0d refresh words, expected %0d", label, rf_count, expected));
    end
    for (int k = 0; k < 4; k++) begin
      if (!ref_done[k]) begin
        fail($sformatf("%s: ref_done[%0d] low after the frame", label, k));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Stimulus tasks
  // ------------------------------------------------------------------

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic fill_raw(input int parity, input int seed_kind);
    for (int y = 0; y < 512; y++) begin
      for (int x = 0; x < 512; x += 4) begin
        logic [63:0] beat;
        for (int l = 0; l < 4; l++) begin
          int unsigned v;
          case (seed_kind)
            0: v = $urandom_range(65535);
            1: v = (x + l) * 97 + y * 31;
            default: v = 65535 - ((x + l + y * 3) % 200);
          endcase
          v = v & 16'hFFFF;
          raw_image[parity][y * 512 + x + l] = v;
          beat[16*l +: 16] = 16'(v);
        end
        dram[({raw_base, 12'd0} + 32'(parity * 32'h80000 + y * 32'h400 + x * 2)) >> 3] = beat;
      end
    end
  endtask

  task automatic fill_accumulator_noise();
    for (int y = 0; y < 512; y++) begin
      for (int x = 0; x < 512; x += 2) begin
        logic [63:0] noise;
        noise = {$urandom(), $urandom()};
        dram[({ACC_BASE, 12'd0} + 32'(y * 32'h800 + x * 4)) >> 3] = noise;
        acc_image[y * 512 + x]     = noise[31:0];
        acc_image[y * 512 + x + 1] = noise[63:32];
      end
    end
  endtask

  // registration of one frame, checked against the model
  longint reg_cycles;
  longint reg_first_ar;
  longint reg_last_b;

  task automatic register_frame(input string label, input int frame, input bit first, input int count,
                                input int sx, input int sy, input int timeout);
    longint started;
    bit     done;
    $display("[%0d] %s: frame %0d, first %0d, N %0d, shift (%0d, %0d)/16, %0dx%0d",
             cycle, label, frame, first, count, sx, sy, cfg_width, cfg_height);
    model_register(frame % 2, first, count, sx, sy);
    first_src_ar = -1;
    acc_b_count = 0;
    // Drive the command a step after the edge. Verilator lets the registers
    // take a value driven at the edge in that same cycle, but the clock gate
    // of the frame parameters samples reg_start while the clock is low.
    @(posedge clk);
    #1;
    reg_start   <= 1'b1;
    reg_frame   <= 16'(frame);
    reg_first   <= first;
    reg_count   <= 16'(count);
    reg_shift_x <= 12'(sx);
    reg_shift_y <= 12'(sy);
    started = cycle;
    @(posedge clk);
    #1;
    reg_start <= 1'b0;
    done = 1'b0;
    for (int i = 0; i < timeout && !done; i++) begin
      @(posedge clk);
      if (reg_done) begin
        done = 1'b1;
      end
    end
    if (!done) begin
      fail($sformatf("%s: no reg_done within %0d cycles", label, timeout));
    end
    reg_cycles   = cycle - started;
    reg_first_ar = first_src_ar;
    reg_last_b   = last_acc_b;
    if (acc_b_count != int'(cfg_height) * int'(cfg_width) / 32) begin
      fail($sformatf("%s: %0d accumulator write responses, expected %0d", label, acc_b_count,
                     int'(cfg_height) * int'(cfg_width) / 32));
    end
    wait_cycles(4);
    check_accumulator(label);
    check_refresh(label);
    $display("[%0d] %s: done in %0d cycles, %0d refresh words (%0d bytes saturated), errors so far %0d",
             cycle, label, reg_cycles, rf_count, saturated, errors);
  endtask

  // raw pixel stream of one frame, one pixel every dwell cycles
  task automatic stream_frame(input int frame, input int dwell, input int line_gap, input int short_line,
                              input int short_length, input int stop_line, input int stop_x);
    stream_pixels(frame, dwell, line_gap, short_line, short_length, stop_line, stop_x);
    end_frame();
  endtask

  task automatic end_frame();
    frame_end <= 1'b1;
    @(posedge clk);
    frame_end <= 1'b0;
  endtask

  task automatic stream_pixels(input int frame, input int dwell, input int line_gap, input int short_line,
                               input int short_length, input int stop_line, input int stop_x);
    @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    frame_num   <= 16'(frame);
    for (int y = 0; y < int'(cfg_height); y++) begin
      int length;
      length = (y == short_line) ? short_length : int'(cfg_width);
      if (y == stop_line) begin
        length = stop_x;
      end
      for (int x = 0; x < length; x++) begin
        int unsigned v;
        v = $urandom_range(65535);
        raw_image[frame % 2][y * 512 + x] = v;
        pix_valid <= 1'b1;
        pix_data  <= 16'(v);
        pix_x     <= 9'(x);
        pix_y     <= 9'(y);
        @(posedge clk);
        pix_valid <= 1'b0;
        wait_cycles(dwell - 1);
      end
      // the partial burst is completed with zeros, later bursts of the line stay as they were
      for (int x = length; x < ((length + 63) / 64) * 64; x++) begin
        raw_image[frame % 2][y * 512 + x] = 0;
      end
      if (y == stop_line) begin
        break;
      end
      wait_cycles(line_gap);
    end
  endtask

  // compare a raw frame in DRAM with what was streamed
  task automatic check_raw(input string label, input int frame);
    int bad;
    bad = 0;
    for (int y = 0; y < int'(cfg_height); y++) begin
      for (int x = 0; x < int'(cfg_width); x += 4) begin
        logic [63:0] beat;
        beat = dram_read({raw_base, 12'd0} + 32'((frame % 2) * 32'h80000 + y * 32'h400 + x * 2));
        for (int l = 0; l < 4; l++) begin
          if (beat[16*l +: 16] != 16'(raw_image[frame % 2][y * 512 + x + l])) begin
            bad++;
            if (bad <= 5) begin
              fail($sformatf("%s: raw (%0d, %0d) = %h, expected %h", label, x + l, y,
                             beat[16*l +: 16], raw_image[frame % 2][y * 512 + x + l]));
            end
          end
        end
      end
    end
    if (bad > 5) begin
      errors += bad - 5;
    end
    $display("[%0d] %s: raw frame %0d checked, %0d pixels wrong", cycle, label, frame, bad);
  endtask

  task automatic expect_raw_done(input string label, input bit lost, input bit error, input int timeout);
    for (int i = 0; i < timeout && raw_events.size() == 0; i++) begin
      @(posedge clk);
    end
    if (raw_events.size() == 0) begin
      fail($sformatf("%s: no raw_done", label));
    end else begin
      raw_event_t e;
      e = raw_events.pop_front();
      if (e.lost != lost || e.error != error) begin
        fail($sformatf("%s: raw_done lost %0d error %0d, expected %0d %0d", label, e.lost, e.error, lost, error));
      end else begin
        $display("[%0d] %s: raw_done lost %0d error %0d", cycle, label, e.lost, e.error);
      end
    end
  endtask

  task automatic wait_idle(input string label, input int timeout);
    int i;
    for (i = 0; i < timeout && !axi_idle; i++) begin
      @(posedge clk);
    end
    if (!axi_idle) begin
      fail($sformatf("%s: axi_idle not reached", label));
    end
  endtask

  task automatic set_strips(input int x0, input int y0, input int x1, input int y1,
                            input int x2, input int y2, input int x3, input int y3, input logic [3:0] enable);
    cfg_strip_en <= enable;
    cfg_strip_x  <= {10'(x3), 10'(x2), 10'(x1), 10'(x0)};
    cfg_strip_y  <= {10'(y3), 10'(y2), 10'(y1), 10'(y0)};
    @(posedge clk);
  endtask

  task automatic slave_plain();
    read_latency     = 20;
    read_gap_percent = 0;
    read_interleave  = 1'b0;
    awready_percent  = 100;
    wready_percent   = 100;
    stall_period     = 0;
    stall_length     = 0;
    b_delay          = 2;
    rf_percent       = 100;
  endtask

  // A stop cuts a frame of 128 x 64, which ends during the stop or only after
  // the next START, as when the next adc_frame ended it. The new run moves
  // RAW_BASE by 0x400_0000 bytes, so a late burst of the cut frame shows at
  // the old base. The cut frame's bursts must stop at the given line and burst.
  task automatic stop_case(input string label, input int frame, input int stop_line, input int stop_x,
                           input int stop_delay, input int cut_line, input int cut_x, input bit end_late,
                           input int last_line, input int last_burst);
    logic [31:0] last_address;
    logic [31:0] own_start;
    logic [31:0] own_end;
    int          outside;
    string       ending;

    ending = end_late ? "after START" : "during the stop";
    $display("--- stop_bursts %s, frame %0d ended %s", label, frame, ending);
    slave_plain();
    raw_base   <= RAW_BASE;
    cfg_width  <= 10'd128;
    cfg_height <= 10'd64;
    @(posedge clk);
    overflow_count = 0;
    if (raw_events.size() != 0) begin
      fail($sformatf("%s: %0d raw_done left from before", label, raw_events.size()));
      raw_events.delete();
    end
    raw_aw_log.delete();

    // stream the frame and raise the stop at the chosen pixel
    fork
      begin
        stream_pixels(frame, 4, 20, -1, 0, cut_line, cut_x);
        if (!end_late) begin
          end_frame();
        end
      end
      begin
        do begin
          @(posedge clk);
        end while (!(pix_valid && pix_y == 9'(stop_line) && pix_x == 9'(stop_x)));
        wait_cycles(stop_delay);
        #1;
        stop_bursts <= 1'b1;
      end
    join
    wait_idle(label, 200);
    if (aw_queue.size() != 0 || b_queue.size() != 0 || w_beat != 0) begin
      fail($sformatf("%s: bursts left unfinished", label));
    end

    // check where the cut frame's writes ended
    last_address = {RAW_BASE, 12'd0} + 32'((frame % 2) * 32'h80000 + last_line * 32'h400 + last_burst * 128);
    if (raw_aw_log.size() != 2 * last_line + last_burst + 1 || raw_aw_log[$] != last_address) begin
      fail($sformatf("%s: %0d raw bursts ending at %h, expected %0d ending at %h", label, raw_aw_log.size(),
                     raw_aw_log.size() != 0 ? raw_aw_log[$] : 32'd0, 2 * last_line + last_burst + 1, last_address));
    end
    $display("[%0d] %s: %0d raw bursts before the stop, idle", cycle, label, raw_aw_log.size());
    if (end_late) begin
      if (raw_events.size() != 0) begin
        fail($sformatf("%s: raw_done before the frame ended", label));
      end
    end else begin
      expect_raw_done("cut frame", 1'b1, 1'b0, 200);
    end

    // start a new run at a new base, ending the cut frame first if it is still open
    stop_bursts <= 1'b0;
    raw_base    <= RAW_BASE + 20'h4000;
    cfg_height  <= 10'd32;
    @(posedge clk);
    raw_aw_log.delete();
    if (end_late) begin
      end_frame();
    end
    stream_frame(0, 4, 20, -1, 0, -1, 0);
    if (end_late) begin
      expect_raw_done("cut frame", 1'b1, 1'b0, 200);
    end
    expect_raw_done("new run", 1'b0, 1'b0, 2000);
    wait_idle(label, 2000);
    if (raw_events.size() != 0) begin
      fail($sformatf("%s: %0d extra raw_done", label, raw_events.size()));
    end

    // the new run writes its own buffer alone
    own_start = {raw_base, 12'd0};
    own_end   = own_start + 32'(int'(cfg_height) * 32'h400);
    outside   = 0;
    foreach (raw_aw_log[i]) begin
      if (raw_aw_log[i] < own_start || raw_aw_log[i] >= own_end) begin
        outside++;
        fail($sformatf("%s: raw burst at %h after START, outside %h to %h", label, raw_aw_log[i], own_start, own_end));
      end
    end
    if (raw_aw_log.size() != int'(cfg_height) * 2) begin
      fail($sformatf("%s: %0d raw bursts in the new run, expected %0d", label, raw_aw_log.size(), int'(cfg_height) * 2));
    end
    if (overflow_count != 0) begin
      fail($sformatf("%s: raw_overflow %0d times", label, overflow_count));
    end
    check_raw("new run", 0);
    $display("[%0d] %s: %0d raw bursts in the new run, %0d outside its buffer", cycle, label, raw_aw_log.size(), outside);
    raw_base <= RAW_BASE;
    @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  int     phase_errors;
  string  only;
  real    per_pixel;

  initial begin
    if (!$value$plusargs("model_bias=%d", model_bias)) begin
      model_bias = 0;
    end
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    $display("favg_back_tb: registration and AXI master");
    slave_plain();
    fill_accumulator_noise();
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);

    // raw write path
    if (only == "" || only == "raw") begin
      $display("--- raw write path, 128 x 32 at dwell 4");
      cfg_width  <= 10'd128;
      cfg_height <= 10'd32;
      @(posedge clk);
      stream_frame(0, 4, 20, -1, 0, -1, 0);
      expect_raw_done("frame 0", 1'b0, 1'b0, 2000);
      check_raw("frame 0", 0);
      raw_error_count = 1;
      stream_frame(1, 4, 20, -1, 0, -1, 0);
      expect_raw_done("frame 1 with SLVERR", 1'b0, 1'b1, 2000);
      check_raw("frame 1", 1);
      if (axi_error_count != 1) begin
        fail($sformatf("axi_error pulses %0d, expected 1", axi_error_count));
      end
      axi_error_count = 0;

      $display("--- incomplete frame: line 5 cut at 37 pixels, frame ends at line 20, pixel 70");
      fill_raw(0, 2);
      stream_frame(2, 4, 20, 5, 37, 20, 70);
      expect_raw_done("incomplete frame", 1'b0, 1'b0, 2000);
      check_raw("incomplete frame", 2);

      $display("--- overflow: writes stalled for 4000 cycles");
      stall_until = cycle + 4000;
      overflow_count = 0;
      stream_frame(3, 4, 20, -1, 0, -1, 0);
      expect_raw_done("overflow frame", 1'b1, 1'b0, 4000);
      if (overflow_count == 0) begin
        fail("no raw_overflow");
      end
      $display("[%0d] overflow: %0d pixels dropped", cycle, overflow_count);
      wait_idle("raw", 2000);
      if (raw_events.size() != 0) begin
        fail("extra raw_done");
      end

      $display("--- write responses 2500 cycles late, frames back to back");
      b_delay = 2500;
      stream_frame(4, 4, 0, -1, 0, -1, 0);
      stream_frame(5, 4, 0, -1, 0, -1, 0);
      expect_raw_done("late responses, first frame", 1'b0, 1'b0, 6000);
      expect_raw_done("late responses, second frame", 1'b0, 1'b0, 6000);
      check_raw("late responses", 4);
      check_raw("late responses", 5);
      wait_idle("late responses", 3000);
      b_delay = 2;

      $display("--- stop_bursts in the middle of a raw frame");
      fork
        stream_frame(6, 4, 20, -1, 0, -1, 0);
        begin
          wait_cycles(6000);
          #1;
          stop_bursts <= 1'b1;
          wait_cycles(2);
          watch_no_issue = 1'b1;
        end
      join
      // the pixels after the stop are dropped
      expect_raw_done("stopped frame", 1'b1, 1'b0, 2000);
      wait_idle("stopped frame", 2000);
      watch_no_issue = 1'b0;
      stop_bursts <= 1'b0;
      wait_cycles(5);
      stream_frame(7, 4, 20, -1, 0, -1, 0);
      expect_raw_done("frame after the stop", 1'b0, 1'b0, 2000);
      check_raw("frame after the stop", 7);
      if (raw_events.size() != 0) begin
        fail("extra raw_done");
      end

      // Cut each frame one pixel past a burst boundary and start the next
      // frame at once, while the burst before the cut is still being sent.
      $display("--- frames cut just after a burst boundary, next frame at once");
      overflow_count = 0;
      for (int cut = 0; cut < 2; cut++) begin
        fill_raw(0, 2);
        stream_frame(8 + 2 * cut, 4, 0, -1, 0, 12, cut == 0 ? 65 : 1);
        stream_frame(9 + 2 * cut, 4, 0, -1, 0, -1, 0);
        expect_raw_done("cut frame", 1'b0, 1'b0, 2000);
        expect_raw_done("frame after the cut", 1'b0, 1'b0, 2000);
        check_raw("cut frame", 8 + 2 * cut);
        check_raw("frame after the cut", 9 + 2 * cut);
      end
      if (overflow_count != 0) begin
        fail($sformatf("%0d pixels dropped after a cut frame", overflow_count));
      end
      wait_idle("cut frames", 2000);
    end

    // stop requests that cut a raw frame
    if (only == "" || only == "cut") begin
      for (int late = 0; late < 2; late++) begin
        stop_case("in a partly filled slot", 12 + late, 40, 84, 0, 40, 89, late[0], 40, 0);
        stop_case("on a full slot not yet issued", 14 + late, 39, 127, 1, 40, 4, late[0], 39, 0);
        stop_case("after a burst was issued", 16 + late, 39, 127, 8, 40, 4, late[0], 39, 1);
      end
    end

    // registration on 128 x 40 with strips
    if (only == "" || only == "reg") begin
      $display("--- registration, 128 x 40");
      slave_plain();
      cfg_width  <= 10'd128;
      cfg_height <= 10'd40;
      @(posedge clk);
      // strip 2 is enabled but its reference would leave the frame
      set_strips(8, 8, 10, 12, 9, 30, 8, 16, 4'b1111);
      fill_raw(0, 0);
      fill_raw(1, 0);
      register_frame("first frame", 0, 1'b1, 1, 0, 0, 40000);
      register_frame("integer shift", 1, 1'b0, 2, 48, -32, 40000);
      fill_raw(0, 0);
      register_frame("fractional shift", 2, 1'b0, 3, -37, 21, 40000);
      fill_raw(1, 1);
      register_frame("edge clamp", 3, 1'b0, 4, 1024, -1000, 40000);
      fill_raw(0, 0);
      register_frame("edge clamp, other side", 4, 1'b0, 5, -1024, 999, 40000);
      fill_raw(1, 0);
      register_frame("saturated reference", 5, 1'b0, 3, 3, 7, 40000);
      fill_raw(0, 0);
      register_frame("larger N", 6, 1'b0, 20, -100, -3, 40000);

      $display("--- back-pressure: W and AW stalled 300 of every 700 cycles, rvalid gaps, interleaved R");
      read_gap_percent = 30;
      read_interleave  = 1'b1;
      stall_period     = 700;
      stall_length     = 300;
      awready_percent  = 70;
      wready_percent   = 70;
      b_delay          = 40;
      rf_percent       = 60;
      set_strips(8, 8, 8, 16, 12, 16, 40, 8, 4'b1111);
      fill_raw(1, 0);
      register_frame("back-pressure", 5, 1'b0, 6, 23, -45, 200000);
      fill_raw(0, 0);
      b_delay = 700;
      register_frame("write responses 700 cycles late", 8, 1'b0, 7, 11, -6, 200000);
      b_delay = 40;
      fill_raw(0, 0);
      fork
        register_frame("back-pressure with raw traffic", 6, 1'b0, 8, -7, 130, 200000);
        stream_frame(7, 8, 8, -1, 0, -1, 0);
      join
      expect_raw_done("raw during registration", 1'b0, 1'b0, 20000);
      check_raw("raw during registration", 7);

      $display("--- read latency 60");
      slave_plain();
      read_latency = 60;
      // strip 1 starts left of x = 8
      set_strips(8, 8, 7, 12, 9, 30, 8, 16, 4'b0011);
      fill_raw(1, 0);
      register_frame("latency 60", 9, 1'b0, 9, 5, 3, 60000);
      $display("  latency 60: %.3f cycles per pixel", real'(reg_last_b - reg_first_ar) / real'(int'(cfg_width) * int'(cfg_height)));

      $display("--- read error on an accumulator burst");
      slave_plain();
      read_error_count = 1;
      axi_error_count  = 0;
      fill_raw(0, 0);
      register_frame("accumulator read SLVERR", 10, 1'b0, 10, 0, 0, 40000);
      if (axi_error_count == 0) begin
        fail("no axi_error for the read error");
      end
    end

    // stop during registration
    if (only == "" || only == "stop") begin
      $display("--- stop_bursts during registration");
      slave_plain();
      read_latency = 30;
      b_delay      = 30;
      cfg_width  <= 10'd128;
      cfg_height <= 10'd40;
      @(posedge clk);
      fill_raw(0, 0);
      model_register(0, 1'b1, 1, 0, 0);
      @(posedge clk);
      #1;
      reg_start   <= 1'b1;
      reg_frame   <= 16'd0;
      reg_first   <= 1'b1;
      reg_count   <= 16'd1;
      reg_shift_x <= 12'd0;
      reg_shift_y <= 12'd0;
      @(posedge clk);
      #1;
      reg_start <= 1'b0;
      wait_cycles(1500);
      #1;
      stop_bursts <= 1'b1;
      @(posedge clk);
      @(posedge clk);
      watch_no_issue = 1'b1;
      begin
        int i;
        for (i = 0; i < 5000 && !reg_done; i++) begin
          @(posedge clk);
        end
        if (!reg_done) begin
          fail("stop: no reg_done");
        end
        $display("[%0d] stop: reg_done %0d cycles after stop_bursts", cycle, i + 2);
      end
      wait_idle("stop", 2000);
      if (aw_queue.size() != 0 || ar_list.size() != 0 || b_queue.size() != 0 || w_beat != 0) begin
        fail("stop: bursts left unfinished");
      end
      watch_no_issue = 1'b0;
      stop_bursts <= 1'b0;
      wait_cycles(20);
      // a first frame ignores the shift it is given
      register_frame("first frame after stop", 0, 1'b1, 1, 37, -21, 40000);
    end

    // throughput on 512-pixel lines
    if (only == "" || only == "perf") begin
      $display("--- throughput, 512 x 32, read latency 20, writes accepted at once");
      slave_plain();
      b_delay = 1;
      cfg_width  <= 10'd512;
      cfg_height <= 10'd32;
      @(posedge clk);
      set_strips(200, 8, 8, 8, 8, 8, 8, 8, 4'b0001);
      fill_raw(0, 0);
      fill_raw(1, 0);
      register_frame("512 first", 0, 1'b1, 1, 0, 0, 100000);
      register_frame("512 shifted", 1, 1'b0, 2, -21, 19, 100000);
      per_pixel = real'(reg_last_b - reg_first_ar) / real'(512 * 32);
      $display("FIGURE registration_cycles_per_pixel %.4f (first source AR to last accumulator B, 512 x 32)", per_pixel);
      if (per_pixel > 1.10) begin
        fail($sformatf("registration %.4f cycles per pixel, target 1.10", per_pixel));
      end
      cfg_height <= 10'd128;
      @(posedge clk);
      fill_raw(0, 0);
      register_frame("512 x 128", 2, 1'b0, 3, 35, -50, 400000);
      per_pixel = real'(reg_last_b - reg_first_ar) / real'(512 * 128);
      $display("FIGURE registration_cycles_per_pixel %.4f (512 x 128)", per_pixel);
      if (per_pixel > 1.10) begin
        fail($sformatf("registration %.4f cycles per pixel, target 1.10", per_pixel));
      end
    end

    wait_cycles(10);
    if (errors == 0) begin
      $display("PASS favg_back_tb");
    end else begin
      $display("FAIL favg_back_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd400_000_000);
    $display("FAIL favg_back_tb: watchdog");
    $finish;
  end

endmodule
