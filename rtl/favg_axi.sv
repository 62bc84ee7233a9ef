// AXI4 master

module favg_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // raw pixel stream
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic [8:0]  pix_x,
  input  logic [8:0]  pix_y,
  input  logic        frame_start,
  input  logic        frame_end,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] frame_num,
  // verilator lint_on UNUSEDSIGNAL

  // configuration and control
  input  logic [19:0] cfg_raw_base,
  input  logic [19:0] cfg_acc_base,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  cfg_width,
  input  logic [9:0]  cfg_height,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        stop_bursts,
  output logic        raw_done,
  output logic        raw_lost,
  output logic        raw_error,
  output logic        raw_overflow,
  output logic        axi_error,
  output logic        axi_idle,

  // registration streams
  input  logic        fetch_start,
  input  logic        fetch_parity,
  input  logic        fetch_first,
  input  logic        src_req_valid,
  input  logic [8:0]  src_req_line,
  output logic        src_req_ready,
  output logic        src_line_filled,
  output logic        acc_beat_valid,
  output logic [63:0] acc_beat_data,
  input  logic        acc_beat_pop,
  input  logic        wb_burst_ready,
  output logic        wb_beat_read,
  output logic        wb_resp,
  output logic        reg_bus_idle,

  // source line macros, port 0
  output logic        src0_p0_cs,
  output logic        src0_p0_we,
  output logic [3:0]  src0_p0_wmask,
  output logic [8:0]  src0_p0_addr,
  output logic [31:0] src0_p0_wdata,
  output logic        src1_p0_cs,
  output logic        src1_p0_we,
  output logic [3:0]  src1_p0_wmask,
  output logic [8:0]  src1_p0_addr,
  output logic [31:0] src1_p0_wdata,

  // accumulator line macros, port 1
  output logic        acc0_p1_cs,
  output logic [8:0]  acc0_p1_addr,
  input  logic [31:0] acc0_p1_rdata,
  output logic        acc1_p1_cs,
  output logic [8:0]  acc1_p1_addr,
  input  logic [31:0] acc1_p1_rdata,

  // AXI4 write address
  output logic [3:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awlock,
  output logic [3:0]  m_axi_awcache,
  output logic [2:0]  m_axi_awprot,
  output logic [3:0]  m_axi_awqos,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,

  // AXI4 write data
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,

  // AXI4 write response
  input  logic [3:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,

  // AXI4 read address
  output logic [3:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arlock,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  output logic [3:0]  m_axi_arqos,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,

  // AXI4 read data
  input  logic [3:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILL = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_SENT = 2'd3;

  localparam logic [3:0] ID_RAW     = 4'd0;
  localparam logic [3:0] ID_ACC_WR  = 4'd1;
  localparam logic [3:0] ID_SRC_RD  = 4'd2;
  localparam logic [3:0] ID_ACC_RD  = 4'd3;

  // fixed burst attributes
  assign m_axi_awlen   = 8'd15;
  assign m_axi_awsize  = 3'd3;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'd0;
  assign m_axi_awqos   = 4'd0;
  assign m_axi_wstrb   = 8'hFF;
  assign m_axi_bready  = 1'b1;
  assign m_axi_arlen   = 8'd15;
  assign m_axi_arsize  = 3'd3;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'd0;
  assign m_axi_arqos   = 4'd0;
  assign m_axi_rready  = 1'b1;

  // geometry
  logic [2:0] src_last_burst;
  logic [3:0] acc_last_burst;
  logic [6:0] src_last_beat;
  logic [7:0] wb_last_beat;
  logic [8:0] last_line;

  assign src_last_burst = cfg_width[8:6] - 3'd1;
  assign acc_last_burst = cfg_width[8:5] - 4'd1;
  assign src_last_beat  = cfg_width[8:2] - 7'd1;
  assign wb_last_beat   = cfg_width[8:1] - 8'd1;
  assign last_line      = cfg_height[8:0] - 9'd1;

  // raw pixel input stage

  logic        pixel_valid_q;
  logic [15:0] pixel_data_q;
  logic [8:0]  pixel_x_q;
  logic [8:0]  pixel_y_q;
  logic        start_q;
  logic        end_q;
  logic        raw_halt;
  logic        halt_next;
  logic        pixel_halted;
  logic        raw_parity;

  // Hold off raw pixels from a stop request up to the next frame start, so
  // that nothing of a frame cut by the stop reaches a slot after the next START.
  assign halt_next = stop_bursts || (raw_halt && !start_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
      pixel_halted  <= 1'b0;
      start_q       <= 1'b0;
      end_q         <= 1'b0;
      raw_halt      <= 1'b0;
      raw_parity    <= 1'b0;
    end else begin
      pixel_valid_q <= pix_valid && !halt_next;
      pixel_halted  <= pix_valid && halt_next;
      start_q       <= frame_start;
      end_q         <= frame_end;
      raw_halt      <= halt_next;

      // Take the raw buffer from the frame's number in the cycle after its
      // start. Frames that never reach this unit move frame_num on as well.
      if (start_q) begin
        raw_parity <= frame_num[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    pixel_data_q <= pix_data;
    pixel_x_q    <= pix_x;
    pixel_y_q    <= pix_y;
  end

  // raw burst slots

  // A slot describes one burst and takes from the 32-beat buffer only the
  // beats up to its last pixel. The beats after it go out as zero padding, so
  // a burst cut by a frame end leaves the rest of the buffer to the next frame.
  logic [1:0]        slot_state  [4];
  logic [4:0]        slot_count  [4];
  logic [3:0]        slot_done;
  logic [3:0]        raw_lane    [32];

  // Each slot and beat is written on its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [3:0][8:0]   slot_y;
  logic [3:0][2:0]   slot_burst;
  logic [3:0][19:0]  slot_page;
  logic [3:0][1:0]   slot_record;
  logic [3:0][4:0]   slot_base;
  logic [31:0][63:0] raw_beat;
  // verilator lint_on MULTIDRIVEN

  logic       fill_active;
  logic [1:0] fill_slot;
  logic [4:0] fill_count;
  logic [1:0] alloc_slot;
  logic [1:0] issue_slot;
  logic [1:0] release_slot;
  logic [4:0] ring_next;
  logic [5:0] ring_free;

  logic       same_burst;
  logic       last_lane;
  logic       new_burst;
  logic [4:0] beat_need;
  logic [4:0] beat_span;
  logic       room_new;
  logic       room_same;
  logic       beat_room;
  logic       alloc_ok;
  logic       pixel_drop;
  logic       pixel_write;
  logic [4:0] write_entry;
  logic       close_fill;
  logic       alloc_full;
  logic       slot_release;

  assign same_burst  = fill_active
                     && slot_y[fill_slot] == pixel_y_q
                     && slot_burst[fill_slot] == pixel_x_q[8:6];
  assign last_lane   = pixel_x_q[5:0] == 6'd63;
  assign new_burst   = pixel_valid_q && !same_burst;

  // reserve buffer beats up to the pixel's beat
  assign beat_span   = {1'b0, pixel_x_q[5:2]} + 5'd1;
  always_comb begin
    if (!same_burst) begin
      beat_need = beat_span;
    end else if (beat_span > fill_count) begin
      beat_need = beat_span - fill_count;
    end else begin
      beat_need = 5'd0;
    end
  end

  // check both cases in parallel with the burst compare
  assign room_new    = {1'b0, beat_span} <= ring_free;
  assign room_same   = {1'b0, beat_span} <= ring_free + {1'b0, fill_count};
  assign beat_room   = same_burst ? room_same : room_new;

  assign alloc_ok    = new_burst && slot_state[alloc_slot] == SLOT_FREE && beat_room;
  assign pixel_write = pixel_valid_q && (same_burst ? beat_room : alloc_ok);
  assign pixel_drop  = pixel_valid_q && !pixel_write;
  assign write_entry = (same_burst ? slot_base[fill_slot] : ring_next) + {1'b0, pixel_x_q[5:2]};

  // close the slot being filled on its last lane, on a pixel of another burst, at frame end or at a stop
  assign close_fill  = fill_active && (new_burst || (pixel_valid_q && last_lane) || end_q || raw_halt);
  assign alloc_full  = last_lane || end_q;

  // W and AW decisions used by the slot states
  logic raw_full;
  logic raw_ready;
  logic raw_drop;
  logic raw_issue;
  logic [4:0] raw_out;
  logic aw_load;
  logic aw_pick_acc;
  logic w_load;
  logic w_head_acc;
  logic [1:0] w_head_slot;
  logic [3:0] w_beat;
  logic w_slot_free;

  assign raw_full     = slot_state[issue_slot] == SLOT_FULL;
  assign raw_ready    = raw_full && !raw_halt && raw_out != 5'd16;
  assign w_slot_free  = w_load && !w_head_acc && w_beat == 4'd15;

  // Return buffer beats in slot order. A dropped slot can finish ahead of
  // older slots still sending, so it waits here until they are done.
  assign slot_release = slot_done[release_slot];

  // Frame records
  logic [3:0]  record_live;
  logic [3:0]  record_ended;
  logic [3:0]  record_lost;
  logic [3:0]  record_error;
  logic [4:0]  record_open [4];
  logic [1:0]  record_head;
  logic [1:0]  record_tail;
  logic [1:0]  current_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active  <= 1'b0;
      fill_slot    <= 2'd0;
      fill_count   <= 5'd0;
      alloc_slot   <= 2'd0;
      issue_slot   <= 2'd0;
      release_slot <= 2'd0;
      ring_next    <= 5'd0;
      ring_free    <= 6'd32;
      slot_done    <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_count[s] <= 5'd0;
      end
    end else begin
      // close the filling slot
      if (close_fill) begin
        slot_state[fill_slot] <= SLOT_FULL;
      end

      // extend the filling slot
      if (pixel_write && same_burst && beat_need != 5'd0) begin
        slot_count[fill_slot] <= beat_span;
        fill_count            <= beat_span;
      end

      // allocate the next slot
      if (alloc_ok) begin
        slot_state[alloc_slot] <= alloc_full ? SLOT_FULL : SLOT_FILL;
        slot_count[alloc_slot] <= beat_span;
        alloc_slot             <= alloc_slot + 2'd1;
      end

      if (alloc_ok) begin
        fill_active <= !alloc_full;
        fill_slot   <= alloc_slot;
        fill_count  <= beat_span;
      end else if (close_fill) begin
        fill_active <= 1'b0;
      end

      // issue or drop the oldest full slot
      if (raw_issue || raw_drop) begin
        slot_state[issue_slot] <= SLOT_SENT;
        issue_slot             <= issue_slot + 2'd1;
      end
      if (raw_drop) begin
        slot_done[issue_slot] <= 1'b1;
      end

      // mark a slot done once its last beat has left
      if (w_slot_free) begin
        slot_done[w_head_slot] <= 1'b1;
      end

      // free the oldest done slot and its beats
      if (slot_release) begin
        slot_state[release_slot] <= SLOT_FREE;
        slot_done[release_slot]  <= 1'b0;
        release_slot             <= release_slot + 2'd1;
      end

      if (pixel_write) begin
        ring_next <= ring_next + beat_need;
      end
      ring_free <= ring_free - (pixel_write ? {1'b0, beat_need} : 6'd0)
                             + (slot_release ? {1'b0, slot_count[release_slot]} : 6'd0);
    end
  end

  // burst fields of each slot, clocked only at its allocation
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = alloc_ok && alloc_slot == 2'(s);

    favg_clock_gate u_gate_slot (
      .clk     (clk),
      .enable  (slot_load),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_y[s]      <= 9'd0;
        slot_burst[s]  <= 3'd0;
        slot_page[s]   <= 20'd0;
        slot_record[s] <= 2'd0;
        slot_base[s]   <= 5'd0;
      end else begin
        slot_y[s]      <= pixel_y_q;
        slot_burst[s]  <= pixel_x_q[8:6];
        slot_page[s]   <= cfg_raw_base + {11'd0, raw_parity, pixel_y_q[8:2]};
        slot_record[s] <= current_record;
        slot_base[s]   <= ring_next;
      end
    end
  end

  // write pixels into their lanes, clearing the beats of a slot as it is freed
  logic [4:0] release_offset [32];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      release_offset[b] = 5'(b) - slot_base[release_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 32; b++) begin
        raw_lane[b] <= 4'd0;
      end
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (slot_release && release_offset[b] < slot_count[release_slot]) begin
          raw_lane[b] <= 4'd0;
        end
        if (pixel_write && write_entry == 5'(b)) begin
          raw_lane[b][pixel_x_q[1:0]] <= 1'b1;
        end
      end
    end
  end

  // Clock each beat only when a pixel is written into it. The lane select
  // stays in the data path, since the gate opens for the whole beat.
  for (genvar b = 0; b < 32; b++) begin : g_raw
    logic raw_load;
    logic raw_clk;

    assign raw_load = pixel_write && write_entry == 5'(b);

    favg_clock_gate u_gate_raw (
      .clk     (clk),
      .enable  (raw_load),
      .scan_en (scan_en),
      .gclk    (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      for (int l = 0; l < 4; l++) begin
        if (l[1:0] == pixel_x_q[1:0]) begin
          raw_beat[b][16*l +: 16] <= pixel_data_q;
        end
      end
    end
  end

  // frame records and raw completion

  logic       b_valid_q;
  logic [3:0] b_id_q;
  logic [1:0] b_resp_q;
  logic       b_raw;
  logic [1:0] b_record;
  logic       head_done;

  assign b_raw = b_valid_q && b_id_q == ID_RAW;

  // raw bursts waiting for a response, with their frame records
  logic [1:0] b_order [16];
  logic [3:0] b_order_read;
  logic [3:0] b_order_write;

  assign b_record  = b_order[b_order_read];
  assign raw_issue = aw_load && !aw_pick_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_order_read  <= 4'd0;
      b_order_write <= 4'd0;
      raw_out       <= 5'd0;
      for (int i = 0; i < 16; i++) begin
        b_order[i] <= 2'd0;
      end
    end else begin
      if (raw_issue) begin
        b_order[b_order_write] <= slot_record[issue_slot];
        b_order_write          <= b_order_write + 4'd1;
      end
      if (b_raw) begin
        b_order_read <= b_order_read + 4'd1;
      end
      raw_out <= raw_out + 5'(raw_issue) - 5'(b_raw);
    end
  end

  assign head_done = record_live[record_head] && record_ended[record_head]
                   && record_open[record_head] == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_live    <= 4'd0;
      record_ended   <= 4'd0;
      record_lost    <= 4'd0;
      record_error   <= 4'd0;
      record_head    <= 2'd0;
      record_tail    <= 2'd0;
      current_record <= 2'd0;
      raw_done       <= 1'b0;
      raw_lost       <= 1'b0;
      raw_error      <= 1'b0;
      raw_overflow   <= 1'b0;
      for (int r = 0; r < 4; r++) begin
        record_open[r] <= 5'd0;
      end
    end else begin
      raw_done     <= head_done;
      raw_lost     <= head_done && record_lost[record_head];
      raw_error    <= head_done && record_error[record_head];
      raw_overflow <= pixel_drop;

      if (head_done) begin
        record_live[record_head] <= 1'b0;
        record_head              <= record_head + 2'd1;
      end

      // open a record at frame start
      if (start_q) begin
        record_live[record_tail]  <= 1'b1;
        record_ended[record_tail] <= 1'b0;
        record_lost[record_tail]  <= 1'b0;
        record_error[record_tail] <= 1'b0;
        current_record            <= record_tail;
        record_tail               <= record_tail + 2'd1;
      end

      if (end_q) begin
        record_ended[current_record] <= 1'b1;
      end

      if (pixel_drop || pixel_halted) begin
        record_lost[current_record] <= 1'b1;
      end

      if (raw_drop) begin
        record_lost[slot_record[issue_slot]] <= 1'b1;
      end

      if (b_raw && b_resp_q != 2'b00) begin
        record_error[b_record] <= 1'b1;
      end

      // count open bursts, at most four in the slots and sixteen waiting for a response
      for (int r = 0; r < 4; r++) begin
        if (start_q && record_tail == 2'(r)) begin
          record_open[r] <= 5'd0;
        end else begin
          record_open[r] <= record_open[r]
                          + 5'(alloc_ok && current_record == 2'(r))
                          - 5'(b_raw && b_record == 2'(r))
                          - 5'(raw_drop && slot_record[issue_slot] == 2'(r));
        end
      end
    end
  end

  // registration stream state

  logic       streams_on;
  logic       reg_parity;

  // write-back bursts, at most sixteen waiting for a response
  logic [4:0] wb_out;
  logic [4:0] wb_aw_pending;
  logic [8:0] wb_aw_line;
  logic [3:0] wb_aw_burst;
  logic       acc_ready;

  assign acc_ready = wb_aw_pending != 5'd0 && streams_on && wb_out != 5'd16;

  // address pages

  // Add the line to the base a cycle ahead. An address register takes a page
  // at the earliest two cycles after its line changed (the fresh flags hold
  // off the first burst of a line that was just loaded), so the page is current.
  logic [19:0] wb_aw_page;
  logic [19:0] acc_read_page;
  logic [19:0] src_page;
  logic [8:0]  src_line;
  logic [8:0]  acc_read_line;

  always_ff @(posedge clk) begin
    wb_aw_page    <= cfg_acc_base + {11'd0, wb_aw_line[8:1]};
    acc_read_page <= cfg_acc_base + {11'd0, acc_read_line[8:1]};
    src_page      <= cfg_raw_base + {11'd0, reg_parity, src_line[8:2]};
  end

  // write address

  logic       aw_prefer_acc;
  logic       aw_is_acc;
  logic [1:0] aw_slot;
  logic [4:0] aw_base;
  logic [4:0] aw_stored;
  logic [2:0] wq_count;
  logic [1:0] wq_read;
  logic [1:0] wq_write;
  logic       wq_acc  [4];
  logic [1:0] wq_slot [4];
  logic [4:0] wq_base [4];
  logic [4:0] wq_stored [4];
  logic       aw_accept;

  assign raw_drop    = raw_halt && raw_full;
  assign aw_load     = !m_axi_awvalid && !stop_bursts && wq_count != 3'd4 && (raw_ready || acc_ready);
  assign aw_pick_acc = acc_ready && (!raw_ready || aw_prefer_acc);
  assign aw_accept   = m_axi_awvalid && m_axi_awready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_awid    <= 4'd0;
      m_axi_awaddr  <= 32'd0;
      aw_is_acc     <= 1'b0;
      aw_slot       <= 2'd0;
      aw_base       <= 5'd0;
      aw_stored     <= 5'd0;
      aw_prefer_acc <= 1'b0;
    end else begin
      if (aw_accept) begin
        m_axi_awvalid <= 1'b0;
      end
      if (aw_load) begin
        m_axi_awvalid <= 1'b1;
        aw_is_acc     <= aw_pick_acc;
        aw_slot       <= issue_slot;
        aw_base       <= slot_base[issue_slot];
        aw_stored     <= slot_count[issue_slot];
        aw_prefer_acc <= !aw_pick_acc;
        if (aw_pick_acc) begin
          m_axi_awid   <= ID_ACC_WR;
          m_axi_awaddr <= {wb_aw_page, wb_aw_line[0], wb_aw_burst, 7'd0};
        end else begin
          m_axi_awid   <= ID_RAW;
          m_axi_awaddr <= {slot_page[issue_slot], slot_y[issue_slot][1:0], slot_burst[issue_slot], 7'd0};
        end
      end
    end
  end

  // W order queue, filled at each address handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_count <= 3'd0;
      wq_read  <= 2'd0;
      wq_write <= 2'd0;
      for (int q = 0; q < 4; q++) begin
        wq_acc[q]    <= 1'b0;
        wq_slot[q]   <= 2'd0;
        wq_base[q]   <= 5'd0;
        wq_stored[q] <= 5'd0;
      end
    end else begin
      if (aw_accept) begin
        wq_acc[wq_write]    <= aw_is_acc;
        wq_slot[wq_write]   <= aw_slot;
        wq_base[wq_write]   <= aw_base;
        wq_stored[wq_write] <= aw_stored;
        wq_write            <= wq_write + 2'd1;
      end
      if (w_load && w_beat == 4'd15) begin
        wq_read <= wq_read + 2'd1;
      end
      wq_count <= wq_count + 3'(aw_accept) - 3'(w_load && w_beat == 4'd15);
    end
  end

  // write-back prefetch from the accumulator lines

  logic [9:0]       wb_read_avail;
  logic [8:0]       wb_read_line;
  logic [7:0]       wb_read_beat;
  logic [2:0]       prefetch_count;
  logic             wb_read;
  logic [2:0]       prefetch_pipe;
  // verilator lint_off MULTIDRIVEN
  logic [3:0][63:0] prefetch_mem;
  // verilator lint_on MULTIDRIVEN
  logic [1:0]       prefetch_read;
  logic [1:0]       prefetch_write;
  logic [2:0]       prefetch_fill;
  logic             prefetch_arrive;
  logic             prefetch_avail;
  logic             prefetch_pop;
  logic             prefetch_push;
  logic [63:0]      prefetch_head;
  logic [63:0]      prefetch_data;

  assign wb_read         = wb_read_avail != 10'd0 && prefetch_count != 3'd4;
  assign prefetch_arrive = prefetch_pipe[2];
  assign prefetch_data   = {acc1_p1_rdata, acc0_p1_rdata};
  assign prefetch_avail  = prefetch_fill != 3'd0 || prefetch_arrive;
  assign prefetch_pop    = w_load && w_head_acc;

  // bypass the queue when it is empty
  assign prefetch_head   = prefetch_fill != 3'd0 ? prefetch_mem[prefetch_read] : prefetch_data;
  assign prefetch_push   = prefetch_arrive && !(prefetch_pop && prefetch_fill == 3'd0);

  assign acc0_p1_cs   = wb_read;
  assign acc0_p1_addr = {wb_read_line[0], wb_read_beat};
  assign acc1_p1_cs   = wb_read;
  assign acc1_p1_addr = {wb_read_line[0], wb_read_beat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_read_avail  <= 10'd0;
      wb_read_line   <= 9'd0;
      wb_read_beat   <= 8'd0;
      prefetch_count <= 3'd0;
      prefetch_pipe  <= 3'd0;
      prefetch_read  <= 2'd0;
      prefetch_write <= 2'd0;
      prefetch_fill  <= 3'd0;
      wb_beat_read   <= 1'b0;
    end else begin
      prefetch_pipe <= {prefetch_pipe[1:0], wb_read};
      wb_beat_read  <= wb_read;

      if (fetch_start) begin
        prefetch_pipe  <= 3'd0;
        wb_read_avail  <= 10'd0;
        wb_read_line   <= 9'd0;
        wb_read_beat   <= 8'd0;
        prefetch_count <= 3'd0;
        prefetch_read  <= 2'd0;
        prefetch_write <= 2'd0;
        prefetch_fill  <= 3'd0;
      end else begin
        wb_read_avail  <= wb_read_avail + (wb_burst_ready && streams_on ? 10'd16 : 10'd0) - 10'(wb_read);
        prefetch_count <= prefetch_count + 3'(wb_read) - 3'(prefetch_pop);
        prefetch_fill  <= prefetch_fill + 3'(prefetch_push) - 3'(prefetch_pop && prefetch_fill != 3'd0);
        if (prefetch_push) begin
          prefetch_write <= prefetch_write + 2'd1;
        end
        if (prefetch_pop && prefetch_fill != 3'd0) begin
          prefetch_read <= prefetch_read + 2'd1;
        end
        if (wb_read) begin
          if (wb_read_beat == wb_last_beat) begin
            wb_read_beat <= 8'd0;
            wb_read_line <= wb_read_line + 9'd1;
          end else begin
            wb_read_beat <= wb_read_beat + 8'd1;
          end
        end
      end
    end
  end

  // The gate opens on every arrival and the push stays as the load enable,
  // so that the gate's enable does not depend on m_axi_wready, an input
  // that arrives late in the cycle.
  for (genvar e = 0; e < 4; e++) begin : g_prefetch
    logic prefetch_open;
    logic prefetch_clk;

    assign prefetch_open = prefetch_arrive && prefetch_write == 2'(e);

    favg_clock_gate u_gate_prefetch (
      .clk     (clk),
      .enable  (prefetch_open),
      .scan_en (scan_en),
      .gclk    (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      if (prefetch_push) begin
        prefetch_mem[e] <= prefetch_data;
      end
    end
  end

  // write data

  logic [63:0] raw_word;
  logic [3:0]  raw_word_lanes;
  logic [63:0] raw_masked;
  logic [4:0]  raw_entry;
  logic        raw_stored;

  assign w_head_acc  = wq_acc[wq_read];
  assign w_head_slot = wq_slot[wq_read];
  assign w_load      = (!m_axi_wvalid || m_axi_wready) && wq_count != 3'd0 && (!w_head_acc || prefetch_avail);

  assign raw_entry      = wq_base[wq_read] + {1'b0, w_beat};
  assign raw_stored     = {1'b0, w_beat} < wq_stored[wq_read];
  assign raw_word       = raw_beat[raw_entry];
  assign raw_word_lanes = raw_stored ? raw_lane[raw_entry] : 4'd0;

  // send zero in every lane that no pixel reached and in the beats after the last pixel
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      raw_masked[16*l +: 16] = raw_word_lanes[l] ? raw_word[16*l +: 16] : 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wlast  <= 1'b0;
      w_beat       <= 4'd0;
    end else begin
      if (w_load) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wlast  <= w_beat == 4'd15;
        w_beat       <= w_beat + 4'd1;
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      m_axi_wdata <= w_head_acc ? prefetch_head : raw_masked;
    end
  end

  // read address

  logic       src_active;
  logic       src_fresh;
  logic       acc_fresh;
  logic [2:0] src_burst;
  logic       acc_read_active;
  logic [3:0] acc_read_burst;
  logic [5:0] acc_space;
  logic       src_ar_ready;
  logic       acc_ar_ready;
  logic       ar_load;
  logic       ar_pick_acc;
  logic       src_paced;
  logic [3:0] src_out;
  logic [5:0] acc_fill;

  // The read data of one line of source bursts would hold the accumulator
  // bursts behind it for longer than the accumulator queue lasts, so source
  // bursts go one at a time while accumulator reads run, unless that queue is full.
  assign src_paced     = !acc_read_active || src_out == 4'd0 || acc_fill == 6'd32;
  assign src_req_ready = !src_active && streams_on && !stop_bursts && !fetch_start;
  assign src_ar_ready  = src_active && !src_fresh && src_paced;
  assign acc_ar_ready  = acc_read_active && !acc_fresh && acc_space >= 6'd16;
  assign ar_load       = !m_axi_arvalid && !stop_bursts && (src_ar_ready || acc_ar_ready);
  assign ar_pick_acc   = acc_ar_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_arid    <= 4'd0;
      m_axi_araddr  <= 32'd0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      if (ar_load) begin
        m_axi_arvalid <= 1'b1;
        if (ar_pick_acc) begin
          m_axi_arid   <= ID_ACC_RD;
          m_axi_araddr <= {acc_read_page, acc_read_line[0], acc_read_burst, 7'd0};
        end else begin
          m_axi_arid   <= ID_SRC_RD;
          m_axi_araddr <= {src_page, src_line[1:0], src_burst, 7'd0};
        end
      end
    end
  end

  // registration streams

  logic        r_valid_q;
  logic [3:0]  r_id_q;
  logic [63:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        r_last_q;
  logic        r_src;
  logic        r_acc;

  assign r_src = r_valid_q && r_id_q == ID_SRC_RD;
  assign r_acc = r_valid_q && r_id_q == ID_ACC_RD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streams_on      <= 1'b0;
      reg_parity      <= 1'b0;
      src_active      <= 1'b0;
      src_fresh       <= 1'b0;
      acc_fresh       <= 1'b0;
      src_line        <= 9'd0;
      src_burst       <= 3'd0;
      acc_read_active <= 1'b0;
      acc_read_line   <= 9'd0;
      acc_read_burst  <= 4'd0;
      wb_aw_pending   <= 5'd0;
      wb_aw_line      <= 9'd0;
      wb_aw_burst     <= 4'd0;
    end else begin
      src_fresh <= src_req_valid && src_req_ready;
      acc_fresh <= fetch_start;
      if (fetch_start) begin
        streams_on      <= 1'b1;
        reg_parity      <= fetch_parity;
        src_active      <= 1'b0;
        acc_read_active <= !fetch_first;
        acc_read_line   <= 9'd0;
        acc_read_burst  <= 4'd0;
        wb_aw_pending   <= 5'd0;
        wb_aw_line      <= 9'd0;
        wb_aw_burst     <= 4'd0;
      end else if (stop_bursts) begin
        // abandon every burst that is not yet issued
        streams_on      <= 1'b0;
        src_active      <= 1'b0;
        acc_read_active <= 1'b0;
        wb_aw_pending   <= 5'd0;
      end else begin
        // source lines
        if (src_req_valid && src_req_ready) begin
          src_active <= 1'b1;
          src_line   <= src_req_line;
          src_burst  <= 3'd0;
        end
        if (ar_load && !ar_pick_acc) begin
          src_burst <= src_burst + 3'd1;
          if (src_burst == src_last_burst) begin
            src_active <= 1'b0;
          end
        end

        // accumulator reads
        if (ar_load && ar_pick_acc) begin
          if (acc_read_burst == acc_last_burst) begin
            acc_read_burst <= 4'd0;
            acc_read_line  <= acc_read_line + 9'd1;
            if (acc_read_line == last_line) begin
              acc_read_active <= 1'b0;
            end
          end else begin
            acc_read_burst <= acc_read_burst + 4'd1;
          end
        end

        // write-back bursts
        wb_aw_pending <= wb_aw_pending + 5'(wb_burst_ready && streams_on) - 5'(aw_load && aw_pick_acc);
        if (aw_load && aw_pick_acc) begin
          if (wb_aw_burst == acc_last_burst) begin
            wb_aw_burst <= 4'd0;
            wb_aw_line  <= wb_aw_line + 9'd1;
          end else begin
            wb_aw_burst <= wb_aw_burst + 4'd1;
          end
        end
      end
    end
  end

  // read data

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_id_q    <= 4'd0;
      r_resp_q  <= 2'd0;
      r_last_q  <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid;
      r_id_q    <= m_axi_rid;
      r_resp_q  <= m_axi_rresp;
      r_last_q  <= m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= m_axi_rdata;
  end

  // source fill, one word of each beat into each macro
  logic [6:0] fill_beat;
  logic [1:0] fill_line_slot;

  assign src0_p0_cs    = r_src;
  assign src0_p0_we    = 1'b1;
  assign src0_p0_wmask = 4'hF;
  assign src0_p0_addr  = {fill_line_slot, fill_beat};
  assign src0_p0_wdata = r_data_q[31:0];
  assign src1_p0_cs    = r_src;
  assign src1_p0_we    = 1'b1;
  assign src1_p0_wmask = 4'hF;
  assign src1_p0_addr  = {fill_line_slot, fill_beat};
  assign src1_p0_wdata = r_data_q[63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_out <= 4'd0;
    end else begin
      src_out <= src_out + 4'(ar_load && !ar_pick_acc) - 4'(r_src && r_last_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_beat       <= 7'd0;
      fill_line_slot  <= 2'd0;
      src_line_filled <= 1'b0;
    end else begin
      src_line_filled <= r_src && fill_beat == src_last_beat;
      if (fetch_start) begin
        fill_beat      <= 7'd0;
        fill_line_slot <= 2'd0;
      end else if (r_src) begin
        if (fill_beat == src_last_beat) begin
          fill_beat      <= 7'd0;
          fill_line_slot <= fill_line_slot + 2'd1;
        end else begin
          fill_beat <= fill_beat + 7'd1;
        end
      end
    end
  end

  // accumulator read queue, room reserved at each address
  // verilator lint_off MULTIDRIVEN
  logic [31:0][63:0] acc_mem;
  // verilator lint_on MULTIDRIVEN
  logic [4:0]        acc_read_ptr;
  logic [4:0]        acc_write_ptr;

  assign acc_beat_valid = acc_fill != 6'd0;
  assign acc_beat_data  = acc_mem[acc_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read_ptr  <= 5'd0;
      acc_write_ptr <= 5'd0;
      acc_fill      <= 6'd0;
      acc_space     <= 6'd32;
    end else begin
      if (fetch_start) begin
        acc_read_ptr  <= 5'd0;
        acc_write_ptr <= 5'd0;
        acc_fill      <= 6'd0;
        acc_space     <= 6'd32;
      end else begin
        if (r_acc) begin
          acc_write_ptr <= acc_write_ptr + 5'd1;
        end
        if (acc_beat_pop) begin
          acc_read_ptr <= acc_read_ptr + 5'd1;
        end
        acc_fill  <= acc_fill + 6'(r_acc) - 6'(acc_beat_pop);
        acc_space <= acc_space + 6'(acc_beat_pop) - (ar_load && ar_pick_acc ? 6'd16 : 6'd0);
      end
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_acc
    logic acc_load;
    logic acc_clk;

    assign acc_load = r_acc && acc_write_ptr == 5'(e);

    favg_clock_gate u_gate_acc (
      .clk     (clk),
      .enable  (acc_load),
      .scan_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_mem[e] <= r_data_q;
    end
  end

  // write responses, outstanding bursts and errors

  logic [5:0] reads_out;
  logic       waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_id_q    <= 4'd0;
      b_resp_q  <= 2'd0;
    end else begin
      b_valid_q <= m_axi_bvalid;
      b_id_q    <= m_axi_bid;
      b_resp_q  <= m_axi_bresp;
    end
  end

  assign waiting = raw_full || wb_aw_pending != 5'd0 || src_active || acc_read_active || src_req_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_out    <= 6'd0;
      wb_out       <= 5'd0;
      wb_resp      <= 1'b0;
      axi_error    <= 1'b0;
      axi_idle     <= 1'b1;
      reg_bus_idle <= 1'b1;
    end else begin
      reads_out  <= reads_out + 6'(ar_load) - 6'(r_valid_q && r_last_q && (r_id_q == ID_SRC_RD || r_id_q == ID_ACC_RD));
      wb_out     <= wb_out + 5'(aw_load && aw_pick_acc) - 5'(b_valid_q && b_id_q == ID_ACC_WR);
      wb_resp    <= b_valid_q && b_id_q == ID_ACC_WR;
      axi_error  <= (r_valid_q && r_resp_q != 2'b00) || (b_valid_q && b_resp_q != 2'b00);

      axi_idle     <= reads_out == 6'd0 && raw_out == 5'd0 && wb_out == 5'd0 && !ar_load && !aw_load
                   && (stop_bursts || !waiting);
      reg_bus_idle <= reads_out == 6'd0 && wb_out == 5'd0 && !ar_load && !(aw_load && aw_pick_acc);
    end
  end

endmodule
