// APB register file and clock crossings

module favg_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic        xpclk_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        xclk_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic [6:0]  cfg_dwell,
  output logic [9:0]  cfg_width,
  output logic [9:0]  cfg_height,
  output logic [19:0] cfg_raw_base,
  output logic [19:0] cfg_acc_base,
  output logic [3:0]  cfg_strip_en,
  output logic [39:0] cfg_strip_x,
  output logic [39:0] cfg_strip_y,
  output logic [2:0]  cfg_min_strips,
  input  logic        ev_valid,
  input  logic [5:0]  ev_bits,
  input  logic        st_running,
  input  logic        st_registering,
  input  logic        st_ref_loaded,
  input  logic [15:0] st_frame_count,
  input  logic [23:0] st_last_frame,
  input  logic [11:0] shift_x,
  input  logic [11:0] shift_y,
  input  logic [9:0]  offset_x,
  input  logic [9:0]  offset_y,
  input  logic [3:0]  strip_valid,
  input  logic [95:0] strip_shift
);

  typedef struct packed {
    logic [2:0]  min_strips;
    logic [39:0] strip_y;
    logic [39:0] strip_x;
    logic [3:0]  strip_en;
    logic [19:0] acc_base;
    logic [19:0] raw_base;
    logic [9:0]  height;
    logic [9:0]  width;
    logic [6:0]  dwell;
  } config_t;

  typedef struct packed {
    logic        running;
    logic        registering;
    logic        ref_loaded;
    logic [15:0] frame_count;
    logic [23:0] last_frame;
    logic [11:0] shift_y;
    logic [11:0] shift_x;
    logic [9:0]  offset_y;
    logic [9:0]  offset_x;
    logic [3:0]  strip_valid;
    logic [95:0] strip_shift;
  } results_t;

  localparam config_t ConfigReset = '{
    min_strips: 3'd0,
    strip_y:    40'd0,
    strip_x:    40'd0,
    strip_en:   4'hF,
    acc_base:   20'd0,
    raw_base:   20'd0,
    height:     10'd512,
    width:      10'd512,
    dwell:      7'd4
  };

  localparam logic [31:0] BlockId = 32'h4641_5647;

  localparam logic [9:0] AddrId          = 10'h000;
  localparam logic [9:0] AddrDwell       = 10'h001;
  localparam logic [9:0] AddrFrameSize   = 10'h002;
  localparam logic [9:0] AddrRawBase     = 10'h003;
  localparam logic [9:0] AddrAccBase     = 10'h004;
  localparam logic [9:0] AddrStripEnable = 10'h005;
  localparam logic [9:0] AddrStripOrigin = 10'h008;
  localparam logic [9:0] AddrIrqStatus   = 10'h010;
  localparam logic [9:0] AddrIrqEnable   = 10'h011;
  localparam logic [9:0] AddrCmd         = 10'h040;
  localparam logic [9:0] AddrStatus      = 10'h041;
  localparam logic [9:0] AddrShift       = 10'h042;
  localparam logic [9:0] AddrFrameCount  = 10'h043;
  localparam logic [9:0] AddrLastFrame   = 10'h044;
  localparam logic [9:0] AddrOffset      = 10'h045;
  localparam logic [9:0] AddrStripShift  = 10'h048;

  config_t     config_regs;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;

  logic [9:0]  word;
  logic        setup_phase;
  logic        write_access;
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  irq_clear;
  logic        core_in_reset;
  logic        cmd_error;
  logic        cmd_write;

  config_t     held_config;
  logic        held_start;
  logic        held_stop;
  logic        cmd_request;
  logic        cmd_ack_sync;
  logic        cmd_busy;
  logic        cmd_request_sync;
  logic        cmd_ack;
  logic        cmd_new;
  config_t     core_config;

  results_t    live_results;
  results_t    held_results;
  logic [5:0]  held_events;
  logic [5:0]  pending_events;
  logic [5:0]  new_events;
  logic        result_request;
  logic        result_ack_sync;
  logic        result_capture;
  logic        result_request_sync;
  logic        result_ack;
  logic        result_new;
  results_t    results;

  logic        config_load;
  logic        config_clk;
  logic        results_clk;

  // decode the transfer
  assign word         = apb_paddr[11:2];
  assign setup_phase  = apb_psel & ~apb_penable;
  assign write_access = apb_psel & apb_penable & apb_pwrite;
  // Hold a transfer with wait states while the APB reset synchroniser has
  // not yet released, so that an access right after the reset is served.
  assign apb_pready   = apb_rst_n;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      byte_mask[i] = apb_pstrb[i / 8];
    end
  end

  // select the read data
  always_comb begin
    read_value = 32'd0;
    case (word)
      AddrId:          read_value = BlockId;
      AddrDwell:       read_value[6:0] = config_regs.dwell;
      AddrFrameSize:   read_value = {6'd0, config_regs.height, 6'd0, config_regs.width};
      AddrRawBase:     read_value = {config_regs.raw_base, 12'd0};
      AddrAccBase:     read_value = {config_regs.acc_base, 12'd0};
      AddrStripEnable: read_value[6:0] = {config_regs.min_strips, config_regs.strip_en};
      AddrIrqStatus:   read_value[5:0] = irq_status;
      AddrIrqEnable:   read_value[5:0] = irq_enable;
      AddrStatus:      read_value[3:0] = {results.ref_loaded, results.registering, cmd_busy, results.running};
      AddrShift:       read_value = {4'd0, results.shift_y, 4'd0, results.shift_x};
      AddrFrameCount:  read_value[15:0] = results.frame_count;
      AddrLastFrame:   read_value[23:0] = results.last_frame;
      AddrOffset:      read_value = {6'd0, results.offset_y, 6'd0, results.offset_x};
      default: begin
        for (int k = 0; k < 4; k++) begin
          if (word == AddrStripOrigin + 10'(k)) begin
            read_value = {6'd0, config_regs.strip_y[10*k +: 10], 6'd0, config_regs.strip_x[10*k +: 10]};
          end
          if (word == AddrStripShift + 10'(k)) begin
            read_value = {results.strip_valid[k], 3'd0, results.strip_shift[24*k+12 +: 12],
                          4'd0, results.strip_shift[24*k +: 12]};
          end
        end
      end
    endcase
  end

  // Register the read data in the setup phase, so that the access phase
  // drives it from flops. The read data register has no reset, so that a
  // setup phase during the APB reset synchroniser still captures the reset
  // values.
  always_ff @(posedge pclk) begin
    if (setup_phase) begin
      apb_prdata <= read_value;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cmd_error <= 1'b0;
    end else if (setup_phase) begin
      cmd_error <= apb_pwrite & (word == AddrCmd) & cmd_busy;
    end else if (apb_penable) begin
      cmd_error <= 1'b0;
    end
  end

  assign core_in_reset = ~(core_rst_pclk_n & xpclk_rst_n);
  assign apb_pslverr   = cmd_error | (apb_psel & apb_penable & (apb_paddr[11:8] != 4'd0) & core_in_reset);

  // write the configuration registers
  assign write_value = (read_value & ~byte_mask) | (apb_pwdata & byte_mask);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_regs <= ConfigReset;
      irq_enable  <= 6'd0;
    end else if (write_access) begin
      case (word)
        AddrDwell: begin
          config_regs.dwell <= write_value[6:0];
        end
        AddrFrameSize: begin
          config_regs.width  <= write_value[9:0];
          config_regs.height <= write_value[25:16];
        end
        AddrRawBase: begin
          config_regs.raw_base <= write_value[31:12];
        end
        AddrAccBase: begin
          config_regs.acc_base <= write_value[31:12];
        end
        AddrStripEnable: begin
          config_regs.strip_en   <= write_value[3:0];
          config_regs.min_strips <= write_value[6:4];
        end
        AddrIrqEnable: begin
          irq_enable <= write_value[5:0];
        end
        default: begin
          for (int k = 0; k < 4; k++) begin
            if (word == AddrStripOrigin + 10'(k)) begin
              config_regs.strip_x[10*k +: 10] <= write_value[9:0];
              config_regs.strip_y[10*k +: 10] <= write_value[25:16];
            end
          end
        end
      endcase
    end
  end

  // Set and clear the interrupt status. The results keep crossing through an
  // APB reset, and the events of a transfer that lands during it are dropped.
  assign irq_clear = (write_access & (word == AddrIrqStatus)) ? apb_pwdata[5:0] & byte_mask[5:0] : 6'd0;
  assign new_events = result_new ? held_events : 6'd0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= 6'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | new_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // send the command, pclk half
  assign cmd_busy  = cmd_request ^ cmd_ack_sync;
  assign cmd_write = write_access & (word == AddrCmd) & ~cmd_error & core_rst_pclk_n
                   & apb_pstrb[0] & (apb_pwdata[0] | apb_pwdata[1]);

  always_ff @(posedge pclk) begin
    if (cmd_write) begin
      held_config <= config_regs;
      held_start  <= apb_pwdata[0];
      held_stop   <= apb_pwdata[1];
    end
  end

  always_ff @(posedge pclk or negedge xpclk_rst_n) begin
    if (!xpclk_rst_n) begin
      cmd_request <= 1'b0;
    end else if (cmd_write) begin
      cmd_request <= ~cmd_request;
    end
  end

  favg_sync u_cmd_ack_sync (
    .clk   (pclk),
    .rst_n (xpclk_rst_n),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  // take the command, clk half
  favg_sync u_cmd_request_sync (
    .clk   (clk),
    .rst_n (xclk_rst_n),
    .d     (cmd_request),
    .q     (cmd_request_sync)
  );

  assign cmd_new   = cmd_request_sync ^ cmd_ack;
  assign cmd_start = cmd_new & held_start & ~held_stop;
  assign cmd_stop  = cmd_new & held_stop;

  always_ff @(posedge clk or negedge xclk_rst_n) begin
    if (!xclk_rst_n) begin
      cmd_ack <= 1'b0;
    end else begin
      cmd_ack <= cmd_request_sync;
    end
  end

  // The core copy is reset by the core reset alone, so an APB reset never
  // changes the configuration of a running core. Its clock runs only at a START.
  assign config_load = cmd_start & ~st_running;

  favg_clock_gate u_gate_config (
    .clk     (clk),
    .enable  (config_load),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_config <= ConfigReset;
    end else begin
      core_config <= held_config;
    end
  end

  assign cfg_dwell      = core_config.dwell;
  assign cfg_width      = core_config.width;
  assign cfg_height     = core_config.height;
  assign cfg_raw_base   = core_config.raw_base;
  assign cfg_acc_base   = core_config.acc_base;
  assign cfg_strip_en   = core_config.strip_en;
  assign cfg_strip_x    = core_config.strip_x;
  assign cfg_strip_y    = core_config.strip_y;
  assign cfg_min_strips = core_config.min_strips;

  // collect the results, clk half
  assign live_results = '{
    running:     st_running,
    registering: st_registering,
    ref_loaded:  st_ref_loaded,
    frame_count: st_frame_count,
    last_frame:  st_last_frame,
    shift_y:     shift_y,
    shift_x:     shift_x,
    offset_y:    offset_y,
    offset_x:    offset_x,
    strip_valid: strip_valid,
    strip_shift: strip_shift
  };

  // snapshot whenever the toggle is idle and there is news
  assign result_capture = (result_request == result_ack_sync)
                        & ((|pending_events) | ev_valid | (live_results != held_results));

  favg_clock_gate u_gate_results (
    .clk     (clk),
    .enable  (result_capture),
    .scan_en (scan_en),
    .gclk    (results_clk)
  );

  // The results crossing is reset by the core reset alone, on both sides, so
  // after presetn STATUS and the results read the core's state at once.
  always_ff @(posedge results_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_results   <= '0;
      held_events    <= 6'd0;
      result_request <= 1'b0;
    end else begin
      held_results   <= live_results;
      held_events    <= pending_events | (ev_valid ? ev_bits : 6'd0);
      result_request <= ~result_request;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_events <= 6'd0;
    end else if (result_capture) begin
      pending_events <= 6'd0;
    end else if (ev_valid) begin
      pending_events <= pending_events | ev_bits;
    end
  end

  favg_sync u_result_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (result_ack),
    .q     (result_ack_sync)
  );

  // copy the results, pclk half
  favg_sync u_result_request_sync (
    .clk   (pclk),
    .rst_n (core_rst_pclk_n),
    .d     (result_request),
    .q     (result_request_sync)
  );

  assign result_new = result_request_sync ^ result_ack;

  always_ff @(posedge pclk or negedge core_rst_pclk_n) begin
    if (!core_rst_pclk_n) begin
      result_ack <= 1'b0;
      results    <= '0;
    end else begin
      result_ack <= result_request_sync;
      if (result_new) begin
        results <= held_results;
      end
    end
  end

endmodule
