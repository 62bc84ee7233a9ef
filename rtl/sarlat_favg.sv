// Sarlat-FAVG top

module sarlat_favg #(
  parameter int CORR_ROWS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [15:0]  adc_data,
  input  logic         adc_valid,
  input  logic         adc_line,
  input  logic         adc_frame,

  input  logic [127:0] aux_in_data,
  input  logic         aux_in_valid,
  output logic [127:0] aux_out_data,
  output logic         aux_out_valid,

  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_wdata,
  output logic [7:0]   m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Seven rows need two words a cycle from each reference wall.
  localparam int REF_WORDS = (CORR_ROWS > 6) ? 2 : 1;

  // Reset synchronisers
  logic core_rst_n;
  logic stop_req_n;
  logic xclk_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;
  logic xpclk_rst_n;
  logic both_rst_n;

  assign both_rst_n = rst_n & presetn;

  favg_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  favg_reset_sync u_rst_stop (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (stop_req_n)
  );

  favg_reset_sync u_rst_xclk (
    .clk       (clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (xclk_rst_n)
  );

  favg_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  favg_reset_sync u_rst_core_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_pclk_n)
  );

  favg_reset_sync u_rst_xpclk (
    .clk       (pclk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (xpclk_rst_n)
  );

  // Scan chains are stitched in the layout; the ports read 0 until then
  assign scan_out = '0;

  // Configuration and commands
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

  // Status and events
  logic        ev_valid;
  logic [5:0]  ev_bits;
  logic        st_running;
  logic        st_registering;
  logic        st_ref_loaded;
  logic [15:0] st_frame_count;
  logic [23:0] st_last_frame;

  // Pixel stream
  logic        accept_frames;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic [8:0]  pix_x;
  logic [8:0]  pix_y;
  logic        frame_start;
  logic        frame_busy;
  logic        frame_begin;
  logic        mark_capture;
  logic        mark_parity;
  logic        dwell_idle;
  logic [1:0]  buffer_held;
  logic        shift_stale;
  logic        reg_cut;
  logic        frame_end;
  logic        frame_complete;
  logic [15:0] frame_num;
  logic        carry_strips;

  // Strip tokens and buffers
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
  logic [1:0]  buf_release;
  logic [1:0]  sbuf_wr_cs;
  logic [8:0]  sbuf_wr_addr;
  logic [31:0] sbuf_wr_data;
  logic [1:0]  sbuf_rd_cs;
  logic [8:0]  sbuf_rd_addr;
  logic [31:0] sbuf0_rdata;
  logic [31:0] sbuf1_rdata;

  // Reference access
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
  logic [127:0] west_rdata;
  logic [127:0] east_rdata;

  // Lag sums and frame shift
  logic        pk_sum_valid;
  logic [26:0] pk_sum;
  logic        pk_tok_valid;
  logic [1:0]  pk_tok_strip;
  logic        pk_tok_ok;
  logic [9:0]  pk_tok_px;
  logic [9:0]  pk_tok_py;
  logic        pk_tok_last;
  logic        run_start;
  logic        shift_valid;
  logic [11:0] shift_x;
  logic [11:0] shift_y;
  logic [3:0]  strip_valid;
  logic [95:0] strip_shift;
  logic [9:0]  offset_x;
  logic [9:0]  offset_y;
  logic        no_valid;

  // AXI status and registration control
  logic        raw_done;
  logic        raw_lost;
  logic        raw_error;
  logic        raw_overflow;
  logic        axi_error;
  logic        axi_idle;
  logic        stop_bursts;
  logic        reg_start;
  logic [15:0] reg_frame;
  logic        reg_first;
  logic [15:0] reg_count;
  logic [11:0] reg_shift_x;
  logic [11:0] reg_shift_y;
  logic        reg_busy;
  logic        reg_done;
  logic [3:0]  ref_done;

  // Registration and AXI links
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
  logic        src0_p0_cs;
  logic        src0_p0_we;
  logic [3:0]  src0_p0_wmask;
  logic [8:0]  src0_p0_addr;
  logic [31:0] src0_p0_wdata;
  logic [31:0] src0_p0_rdata;
  logic        src0_p1_cs;
  logic [8:0]  src0_p1_addr;
  logic [31:0] src0_p1_rdata;
  logic        src1_p0_cs;
  logic        src1_p0_we;
  logic [3:0]  src1_p0_wmask;
  logic [8:0]  src1_p0_addr;
  logic [31:0] src1_p0_wdata;
  logic [31:0] src1_p0_rdata;
  logic        src1_p1_cs;
  logic [8:0]  src1_p1_addr;
  logic [31:0] src1_p1_rdata;
  logic        acc0_p0_cs;
  logic        acc0_p0_we;
  logic [3:0]  acc0_p0_wmask;
  logic [8:0]  acc0_p0_addr;
  logic [31:0] acc0_p0_wdata;
  logic [31:0] acc0_p0_rdata;
  logic        acc0_p1_cs;
  logic [8:0]  acc0_p1_addr;
  logic [31:0] acc0_p1_rdata;
  logic        acc1_p0_cs;
  logic        acc1_p0_we;
  logic [3:0]  acc1_p0_wmask;
  logic [8:0]  acc1_p0_addr;
  logic [31:0] acc1_p0_wdata;
  logic [31:0] acc1_p0_rdata;
  logic        acc1_p1_cs;
  logic [8:0]  acc1_p1_addr;
  logic [31:0] acc1_p1_rdata;

  favg_regs u_regs (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .xpclk_rst_n     (xpclk_rst_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .xclk_rst_n      (xclk_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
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
    .scan_en        (scan_en),
    .cmd_start      (cmd_start),
    .cmd_stop       (cmd_stop),
    .cfg_min_strips (cfg_min_strips),
    .stop_req       (~stop_req_n),
    .accept_frames  (accept_frames),
    .frame_start    (frame_start),
    .frame_busy     (frame_busy),
    .mark_capture   (mark_capture),
    .mark_parity    (mark_parity),
    .dwell_idle     (dwell_idle),
    .buffer_held    (buffer_held),
    .frame_end      (frame_end),
    .frame_complete (frame_complete),
    .frame_num      (frame_num),
    .carry_strips   (carry_strips),
    .shift_valid    (shift_valid),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .strip_valid    (strip_valid),
    .no_valid       (no_valid),
    .shift_stale    (shift_stale),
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
    .reg_cut        (reg_cut),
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

  favg_dwell u_dwell (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_line       (adc_line),
    .adc_frame      (adc_frame),
    .accept_frames  (accept_frames),
    .run_start      (run_start),
    .stop_frames    (stop_bursts),
    .buffer_held    (buffer_held),
    .cfg_dwell      (cfg_dwell),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .frame_start    (frame_start),
    .frame_busy     (frame_busy),
    .mark_capture   (mark_capture),
    .mark_parity    (mark_parity),
    .dwell_idle     (dwell_idle),
    .frame_end      (frame_end),
    .frame_complete (frame_complete)
  );

  // busy frames reach only the controller
  assign frame_begin = frame_start & ~frame_busy;

  favg_strip_capture u_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .frame_start    (frame_begin),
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

  // Every macro gates clk0 by its select, because each is deselected in 88
  // to 98% of the cycles of the sign-off workload. Only the source and
  // accumulator lines clock port 1.

  // Strip buffers, written by capture and read by the correlator; a
  // buffer belongs to one of them at a time
  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_strip0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (sbuf_wr_cs[0] | sbuf_rd_cs[0]),
    .p0_we    (sbuf_wr_cs[0]),
    .p0_wmask (4'hf),
    .p0_addr  (sbuf_wr_cs[0] ? sbuf_wr_addr : sbuf_rd_addr),
    .p0_wdata (sbuf_wr_data),
    .p0_rdata (sbuf0_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_strip1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (sbuf_wr_cs[1] | sbuf_rd_cs[1]),
    .p0_we    (sbuf_wr_cs[1]),
    .p0_wmask (4'hf),
    .p0_addr  (sbuf_wr_cs[1] ? sbuf_wr_addr : sbuf_rd_addr),
    .p0_wdata (sbuf_wr_data),
    .p0_rdata (sbuf1_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_corr #(
    .CORR_ROWS (CORR_ROWS)
  ) u_corr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_strip     (tok_strip),
    .tok_ok        (tok_ok),
    .tok_buf       (tok_buf),
    .tok_mean      (tok_mean),
    .tok_px        (tok_px),
    .tok_py        (tok_py),
    .tok_frame     (tok_frame),
    .tok_last      (tok_last),
    .buf_release   (buf_release),
    .sbuf_rd_cs    (sbuf_rd_cs),
    .sbuf_rd_addr  (sbuf_rd_addr),
    .sbuf0_rdata   (sbuf0_rdata),
    .sbuf1_rdata   (sbuf1_rdata),
    .ref_req       (ref_req),
    .ref_req_frame (ref_req_frame),
    .ref_req_strip (ref_req_strip),
    .ref_grant     (ref_grant),
    .ref_absent    (ref_absent),
    .rf_valid      (rf_valid),
    .rf_ready      (rf_ready),
    .rf_macro      (rf_macro),
    .rf_addr       (rf_addr),
    .rf_data       (rf_data),
    .ref_cs        (ref_cs),
    .ref_we        (ref_we),
    .ref_addr      (ref_addr),
    .ref_wdata     (ref_wdata),
    .ref_sel       (ref_sel),
    .ref_rdata     (ref_rdata),
    .pk_sum_valid  (pk_sum_valid),
    .pk_sum        (pk_sum),
    .pk_tok_valid  (pk_tok_valid),
    .pk_tok_strip  (pk_tok_strip),
    .pk_tok_ok     (pk_tok_ok),
    .pk_tok_px     (pk_tok_px),
    .pk_tok_py     (pk_tok_py),
    .pk_tok_last   (pk_tok_last)
  );

  // Reference macros, port 0 only
  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_ref0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (ref_cs[0]),
    .p0_we    (ref_we[0]),
    .p0_wmask (4'hf),
    .p0_addr  (ref_addr[8:0]),
    .p0_wdata (ref_wdata[31:0]),
    .p0_rdata (west_rdata[31:0]),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_ref1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (ref_cs[1]),
    .p0_we    (ref_we[1]),
    .p0_wmask (4'hf),
    .p0_addr  (ref_addr[17:9]),
    .p0_wdata (ref_wdata[63:32]),
    .p0_rdata (east_rdata[31:0]),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_ref2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (ref_cs[2]),
    .p0_we    (ref_we[2]),
    .p0_wmask (4'hf),
    .p0_addr  (ref_addr[26:18]),
    .p0_wdata (ref_wdata[31:0]),
    .p0_rdata (west_rdata[63:32]),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_ref3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (ref_cs[3]),
    .p0_we    (ref_we[3]),
    .p0_wmask (4'hf),
    .p0_addr  (ref_addr[35:27]),
    .p0_wdata (ref_wdata[63:32]),
    .p0_rdata (east_rdata[63:32]),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_ref4 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (ref_cs[4]),
    .p0_we    (ref_we[4]),
    .p0_wmask (4'hf),
    .p0_addr  (ref_addr[44:36]),
    .p0_wdata (ref_wdata[31:0]),
    .p0_rdata (west_rdata[95:64]),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_ref5 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (ref_cs[5]),
    .p0_we    (ref_we[5]),
    .p0_wmask (4'hf),
    .p0_addr  (ref_addr[53:45]),
    .p0_wdata (ref_wdata[63:32]),
    .p0_rdata (east_rdata[95:64]),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_ref6 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (ref_cs[6]),
    .p0_we    (ref_we[6]),
    .p0_wmask (4'hf),
    .p0_addr  (ref_addr[62:54]),
    .p0_wdata (ref_wdata[31:0]),
    .p0_rdata (west_rdata[127:96]),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b0),
    .CLK0_GATED (1'b1)
  ) u_ref7 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (ref_cs[7]),
    .p0_we    (ref_we[7]),
    .p0_wmask (4'hf),
    .p0_addr  (ref_addr[71:63]),
    .p0_wdata (ref_wdata[63:32]),
    .p0_rdata (east_rdata[127:96]),
    .p1_cs    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  // Reference read return, one bus per wall
  favg_ref_wall #(
    .WORDS (REF_WORDS)
  ) u_ref_wall_west (
    .clk         (clk),
    .macro_rdata (west_rdata),
    .select      (ref_sel[2*REF_WORDS-1:0]),
    .word        (ref_rdata[32*REF_WORDS-1:0])
  );

  favg_ref_wall #(
    .WORDS (REF_WORDS)
  ) u_ref_wall_east (
    .clk         (clk),
    .macro_rdata (east_rdata),
    .select      (ref_sel[4*REF_WORDS-1:2*REF_WORDS]),
    .word        (ref_rdata[64*REF_WORDS-1:32*REF_WORDS])
  );

  favg_peak u_peak (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .shift_stale    (shift_stale),
    .cfg_min_strips (cfg_min_strips),
    .pk_sum_valid   (pk_sum_valid),
    .pk_sum         (pk_sum),
    .pk_tok_valid   (pk_tok_valid),
    .pk_tok_strip   (pk_tok_strip),
    .pk_tok_ok      (pk_tok_ok),
    .pk_tok_px      (pk_tok_px),
    .pk_tok_py      (pk_tok_py),
    .pk_tok_last    (pk_tok_last),
    .shift_valid    (shift_valid),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .strip_valid    (strip_valid),
    .strip_shift    (strip_shift),
    .offset_x       (offset_x),
    .offset_y       (offset_y),
    .no_valid       (no_valid)
  );

  favg_register u_register (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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
    .reg_cut         (reg_cut),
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

  favg_axi u_axi (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_x           (pix_x),
    .pix_y           (pix_y),
    .frame_start     (frame_begin),
    .frame_end       (frame_end),
    .frame_num       (frame_num),
    .cfg_raw_base    (cfg_raw_base),
    .cfg_acc_base    (cfg_acc_base),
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
    .m_axi_rready   (m_axi_rready)
  );

  // Source lines: port 0 filled from AXI, port 1 read by the interpolator
  favg_sram_512x32 #(
    .PORT1_USED (1'b1),
    .CLK0_GATED (1'b1)
  ) u_src0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (src0_p0_cs),
    .p0_we    (src0_p0_we),
    .p0_wmask (src0_p0_wmask),
    .p0_addr  (src0_p0_addr),
    .p0_wdata (src0_p0_wdata),
    .p0_rdata (src0_p0_rdata),
    .p1_cs    (src0_p1_cs),
    .p1_addr  (src0_p1_addr),
    .p1_rdata (src0_p1_rdata)
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b1),
    .CLK0_GATED (1'b1)
  ) u_src1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (src1_p0_cs),
    .p0_we    (src1_p0_we),
    .p0_wmask (src1_p0_wmask),
    .p0_addr  (src1_p0_addr),
    .p0_wdata (src1_p0_wdata),
    .p0_rdata (src1_p0_rdata),
    .p1_cs    (src1_p1_cs),
    .p1_addr  (src1_p1_addr),
    .p1_rdata (src1_p1_rdata)
  );

  // Accumulator lines: port 0 written by the adder, port 1 read for write-back
  favg_sram_512x32 #(
    .PORT1_USED (1'b1),
    .CLK0_GATED (1'b1)
  ) u_acc0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (acc0_p0_cs),
    .p0_we    (acc0_p0_we),
    .p0_wmask (acc0_p0_wmask),
    .p0_addr  (acc0_p0_addr),
    .p0_wdata (acc0_p0_wdata),
    .p0_rdata (acc0_p0_rdata),
    .p1_cs    (acc0_p1_cs),
    .p1_addr  (acc0_p1_addr),
    .p1_rdata (acc0_p1_rdata)
  );

  favg_sram_512x32 #(
    .PORT1_USED (1'b1),
    .CLK0_GATED (1'b1)
  ) u_acc1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_cs    (acc1_p0_cs),
    .p0_we    (acc1_p0_we),
    .p0_wmask (acc1_p0_wmask),
    .p0_addr  (acc1_p0_addr),
    .p0_wdata (acc1_p0_wdata),
    .p0_rdata (acc1_p0_rdata),
    .p1_cs    (acc1_p1_cs),
    .p1_addr  (acc1_p1_addr),
    .p1_rdata (acc1_p1_rdata)
  );

endmodule
