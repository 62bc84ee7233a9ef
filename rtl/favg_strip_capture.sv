// Strip capture

module favg_strip_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic [8:0]  pix_x,
  input  logic [8:0]  pix_y,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        frame_complete,
  input  logic [15:0] frame_num,
  input  logic        carry_strips,
  input  logic [9:0]  cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic [3:0]  cfg_strip_en,
  input  logic [39:0] cfg_strip_x,
  input  logic [39:0] cfg_strip_y,
  input  logic [11:0] shift_x,
  input  logic [11:0] shift_y,
  output logic [1:0]  sbuf_wr_cs,
  output logic [8:0]  sbuf_wr_addr,
  output logic [31:0] sbuf_wr_data,
  input  logic [1:0]  buf_release,
  output logic        tok_valid,
  input  logic        tok_ready,
  output logic [1:0]  tok_strip,
  output logic        tok_ok,
  output logic        tok_buf,
  output logic [7:0]  tok_mean,
  output logic [9:0]  tok_px,
  output logic [9:0]  tok_py,
  output logic [15:0] tok_frame,
  output logic        tok_last
);

  typedef enum logic [1:0] {
    IDLE,
    SKIP,
    WAIT,
    FILL
  } state_t;

  logic signed [7:0]  offset_x_next;
  logic signed [7:0]  offset_y_next;
  logic [7:0]         low_x_next;
  logic [7:0]         low_y_next;
  logic signed [10:0] high_x_next;
  logic signed [10:0] high_y_next;

  logic signed [7:0]  offset_x;
  logic signed [7:0]  offset_y;
  logic [7:0]         low_x;
  logic [7:0]         low_y;
  logic signed [10:0] high_x;
  logic signed [10:0] high_y;

  logic               in_valid;
  logic [7:0]         in_pixel;
  logic signed [10:0] in_x;
  logic signed [10:0] in_y;
  logic               in_start;
  logic               in_end;

  logic [3:0]         placed;
  logic [3:0]         usable;
  logic [3:0]         arrived;
  logic [3:0]         reached;

  state_t             state;
  logic [1:0]         strip;
  logic [6:0]         column;
  logic [3:0]         row;
  logic [8:0]         word;
  logic [9:0]         expect_x;
  logic [9:0]         expect_y;
  logic [18:0]        sum;
  logic [23:0]        gather;
  logic               buffer;
  logic [1:0]         buffer_busy;

  logic [9:0]         origin_x;
  logic [9:0]         next_origin_x;
  logic [9:0]         next_origin_y;
  logic [3:0]         from_strip;
  logic [3:0]         pending;
  logic [1:0]         next_strip;
  logic [3:0]         before_next;
  logic               hit;
  logic               past;
  logic               buffer_free;
  logic               pick;
  logic               take;
  logic               first_take;
  logic               strip_last;
  logic               complete;
  logic               abandon;
  logic               advance;
  logic [3:0]         invalid;

  logic               mean_start;
  logic               mean_busy;
  logic [2:0]         mean_steps;
  logic [2:0]         mean_remainder;
  logic [7:0]         mean_quotient;
  logic [3:0]         mean_trial;
  logic               mean_fits;
  logic               mean_done;
  logic [2:0]         mean_slot;
  logic               mean_buffer;

  logic               bank;
  logic               new_bank;
  logic [2:0]         read_slot;
  logic [7:0]         slot_ready;
  logic [7:0]         slot_ok;
  logic [7:0]         slot_buffer;
  logic [15:0]        buffer_mean;
  // Each bank's context is written on its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [15:0]        context_x;
  logic [15:0]        context_y;
  logic [31:0]        context_frame;
  // verilator lint_on MULTIDRIVEN
  logic               pop;

  logic               offset_clk;

  // Derive the offsets and the origin bounds from the declared shift. An
  // origin x0 is usable from max(8, -Px) to WIDTH - 112 - max(8, Px), which
  // covers both the origin range and the window, and the same holds in y.
  assign offset_x_next = shift_x[11:4];
  assign offset_y_next = shift_y[11:4];
  assign low_x_next    = (offset_x_next < -8'sd8) ? 8'd0 - offset_x_next : 8'd8;
  assign low_y_next    = (offset_y_next < -8'sd8) ? 8'd0 - offset_y_next : 8'd8;
  assign high_x_next   = (offset_x_next > 8'sd8)
                       ? $signed({1'b0, cfg_width}) - 11'sd112 - 11'(offset_x_next)
                       : $signed({1'b0, cfg_width}) - 11'sd120;
  assign high_y_next   = (offset_y_next > 8'sd8)
                       ? $signed({1'b0, cfg_height}) - 11'sd16 - 11'(offset_y_next)
                       : $signed({1'b0, cfg_height}) - 11'sd24;

  // take them at frame start
  favg_clock_gate u_gate_offset (
    .clk     (clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_x <= offset_x_next;
    offset_y <= offset_y_next;
    low_x    <= low_x_next;
    low_y    <= low_y_next;
    high_x   <= high_x_next;
    high_y   <= high_y_next;
  end

  // register the pixel stream in strip coordinates (pixel minus offset)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end   <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_start <= frame_start;
      in_end   <= frame_end;
    end
  end

  always_ff @(posedge clk) begin
    in_pixel <= pix_data[15:8];
    in_x     <= $signed({2'b00, pix_x}) - $signed({{3{offset_x[7]}}, offset_x});
    in_y     <= $signed({2'b00, pix_y}) - $signed({{3{offset_y[7]}}, offset_y});
  end

  // check every strip origin against the bounds
  for (genvar k = 0; k < 4; k++) begin : g_place
    logic [9:0] x0;
    logic [9:0] y0;

    assign x0 = cfg_strip_x[10*k +: 10];
    assign y0 = cfg_strip_y[10*k +: 10];

    assign placed[k] = cfg_strip_en[k]
                     & (x0 >= {2'b00, low_x})
                     & ($signed({1'b0, x0}) <= high_x)
                     & (y0 >= {2'b00, low_y})
                     & ($signed({1'b0, y0}) <= high_y);

    assign arrived[k] = in_valid
                      & ((in_y > $signed({1'b0, y0}))
                      | ((in_y == $signed({1'b0, y0})) & (in_x >= $signed({1'b0, x0}))));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usable <= 4'd0;
    end else if (in_start) begin
      usable <= placed & {4{carry_strips}};
    end
  end

  // note every strip whose first pixel has come or gone by
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached <= 4'd0;
    end else if (in_start) begin
      reached <= 4'd0;
    end else begin
      reached <= reached | arrived;
    end
  end

  // find the next strip still to come, from the current one
  assign from_strip = 4'b1111 << strip;
  assign pending    = usable & ~reached & from_strip;

  always_comb begin
    if (pending[0]) begin
      next_strip = 2'd0;
    end else if (pending[1]) begin
      next_strip = 2'd1;
    end else if (pending[2]) begin
      next_strip = 2'd2;
    end else begin
      next_strip = 2'd3;
    end
  end

  assign before_next   = (pending == 4'd0) ? 4'b1111 : ~(4'b1111 << next_strip);
  assign origin_x      = cfg_strip_x[10*strip +: 10];
  assign next_origin_x = cfg_strip_x[10*next_strip +: 10];
  assign next_origin_y = cfg_strip_y[10*next_strip +: 10];

  // compare the pixel with the next expected one, in raster order
  assign hit  = in_valid & (in_y == $signed({1'b0, expect_y})) & (in_x == $signed({1'b0, expect_x}));
  assign past = in_valid
              & ((in_y > $signed({1'b0, expect_y}))
              | ((in_y == $signed({1'b0, expect_y})) & (in_x > $signed({1'b0, expect_x}))));

  assign buffer_free = ~(buffer_busy[0] & buffer_busy[1]);
  assign pick        = buffer_busy[0];
  assign strip_last  = (column == 7'd111) & (row == 4'd15);

  assign first_take = (state == WAIT) & ~in_end & hit & buffer_free;
  assign take       = first_take | ((state == FILL) & ~in_end & hit);
  assign complete   = (state == FILL) & ~in_end & hit & strip_last;
  assign abandon    = (state == FILL) & (in_end | past);
  assign advance    = complete
                    | ((state == WAIT) & ~in_end & (past | (hit & ~buffer_free)))
                    | ((state == FILL) & ~in_end & past);

  // mark strips that end without a capture
  always_comb begin
    invalid = 4'd0;
    if (state != IDLE && in_end) begin
      invalid = from_strip;
    end else if (state == SKIP) begin
      invalid = from_strip & before_next;
    end else if (advance && !complete) begin
      invalid = 4'b0001 << strip;
    end
  end

  // step through the strips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      strip <= 2'd0;
    end else if (in_start) begin
      state <= SKIP;
      strip <= 2'd0;
    end else if (state != IDLE && in_end) begin
      state <= IDLE;
    end else if (state == SKIP) begin
      state <= (pending == 4'd0) ? IDLE : WAIT;
      strip <= next_strip;
    end else if (advance) begin
      state <= (strip == 2'd3) ? IDLE : SKIP;
      strip <= strip + 2'd1;
    end else if (first_take) begin
      state <= FILL;
    end
  end

  // claim a strip buffer at the first pixel, free it when abandoned or released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer      <= 1'b0;
      buffer_busy <= 2'b00;
    end else begin
      if (first_take) begin
        buffer <= pick;
      end
      for (int b = 0; b < 2; b++) begin
        if (first_take && pick == b[0]) begin
          buffer_busy[b] <= 1'b1;
        end else if (abandon && buffer == b[0]) begin
          buffer_busy[b] <= 1'b0;
        end else if (buf_release[b]) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // walk the window and gather four pixels a word
  always_ff @(posedge clk) begin
    if (state == SKIP) begin
      column   <= 7'd0;
      row      <= 4'd0;
      word     <= 9'd0;
      sum      <= 19'd896;
      expect_x <= next_origin_x;
      expect_y <= next_origin_y;
    end else if (take) begin
      gather <= {in_pixel, gather[23:8]};
      sum    <= sum + {11'd0, in_pixel};
      if (column == 7'd111) begin
        column   <= 7'd0;
        row      <= row + 4'd1;
        expect_x <= origin_x;
        expect_y <= expect_y + 10'd1;
      end else begin
        column   <= column + 7'd1;
        expect_x <= expect_x + 10'd1;
      end
      if (column[1:0] == 2'd3) begin
        word <= word + 9'd1;
      end
    end
  end

  // write each full word to the strip buffer
  assign sbuf_wr_cs   = (take && column[1:0] == 2'd3) ? (2'b01 << buffer) : 2'b00;
  assign sbuf_wr_addr = word;
  assign sbuf_wr_data = {in_pixel, gather};

  // divide the rounded sum by 1792: drop eight bits, then divide by 7
  assign mean_trial = mean_start ? sum[18:15] : {mean_remainder, mean_quotient[7]};
  assign mean_fits  = mean_trial >= 4'd7;
  assign mean_done  = mean_busy & (mean_steps == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_start  <= 1'b0;
      mean_busy   <= 1'b0;
      mean_steps  <= 3'd0;
      mean_slot   <= 3'd0;
      mean_buffer <= 1'b0;
    end else begin
      mean_start <= complete;
      if (complete) begin
        mean_slot   <= {bank, strip};
        mean_buffer <= buffer;
      end
      if (mean_start) begin
        mean_busy  <= 1'b1;
        mean_steps <= 3'd7;
      end else if (mean_busy) begin
        mean_busy  <= mean_steps != 3'd0;
        mean_steps <= mean_steps - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mean_start) begin
      mean_remainder <= mean_fits ? 3'(mean_trial - 4'd7) : mean_trial[2:0];
      mean_quotient  <= {sum[14:8], mean_fits};
    end else if (mean_busy && mean_steps != 3'd0) begin
      mean_remainder <= mean_fits ? 3'(mean_trial - 4'd7) : mean_trial[2:0];
      mean_quotient  <= {mean_quotient[6:0], mean_fits};
    end
  end

  // Tokens live in two banks of four slots, one bank per frame, so a slot
  // can be filled as soon as its strip is decided and read in strip order.
  // If a frame started while its bank still held unread tokens of two
  // frames back, those tokens would be overwritten. The correlator reads
  // every token of a frame within one strip search plus registration, so
  // this cannot happen while the frame period exceeds that. The mean is
  // kept per buffer, because a buffer is reused only after its release.
  assign pop      = tok_valid & tok_ready;
  assign new_bank = ~bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank       <= 1'b1;
      read_slot  <= 3'd0;
      slot_ready <= 8'd0;
      slot_ok    <= 8'd0;
    end else begin
      if (in_start) begin
        bank <= new_bank;
      end
      if (pop) begin
        read_slot <= read_slot + 3'd1;
      end
      for (int s = 0; s < 8; s++) begin
        if (s[2] == bank && invalid[s[1:0]]) begin
          slot_ready[s] <= 1'b1;
          slot_ok[s]    <= 1'b0;
        end else if (mean_done && mean_slot == s[2:0]) begin
          slot_ready[s] <= 1'b1;
          slot_ok[s]    <= 1'b1;
        end else if (pop && read_slot == s[2:0]) begin
          slot_ready[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (mean_done && mean_slot == s[2:0]) begin
        slot_buffer[s] <= mean_buffer;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (mean_done && mean_buffer == b[0]) begin
        buffer_mean[8*b +: 8] <= mean_quotient;
      end
    end
  end

  // take the frame context into the new bank at frame start
  for (genvar b = 0; b < 2; b++) begin : g_context
    logic context_load;
    logic context_clk;

    assign context_load = in_start && new_bank == 1'(b);

    favg_clock_gate u_gate_context (
      .clk     (clk),
      .enable  (context_load),
      .scan_en (scan_en),
      .gclk    (context_clk)
    );

    always_ff @(posedge context_clk) begin
      context_x[8*b +: 8]       <= offset_x;
      context_y[8*b +: 8]       <= offset_y;
      context_frame[16*b +: 16] <= frame_num;
    end
  end

  // present the oldest token
  assign tok_valid = slot_ready[read_slot];
  assign tok_strip = read_slot[1:0];
  assign tok_last  = read_slot[1:0] == 2'd3;
  assign tok_ok    = slot_ok[read_slot];
  assign tok_buf   = slot_buffer[read_slot];
  assign tok_mean  = buffer_mean[8*tok_buf +: 8];
  assign tok_px    = {{2{context_x[8*read_slot[2]+7]}}, context_x[8*read_slot[2] +: 8]};
  assign tok_py    = {{2{context_y[8*read_slot[2]+7]}}, context_y[8*read_slot[2] +: 8]};
  assign tok_frame = context_frame[16*read_slot[2] +: 16];

  // check the frame order and the token store
  assert property (@(posedge clk) disable iff (!rst_n) in_start |-> state == IDLE);
  assert property (@(posedge clk) disable iff (!rst_n)
                   in_start |-> slot_ready[4*new_bank +: 4] == 4'd0 && (read_slot[2] != new_bank || read_slot[1:0] == 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) in_start |=> !in_valid);

endmodule
