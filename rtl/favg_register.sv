// Frame registration

module favg_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command
  input  logic        reg_start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_frame,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        reg_first,
  input  logic [15:0] reg_count,
  input  logic [11:0] reg_shift_x,
  input  logic [11:0] reg_shift_y,
  input  logic [9:0]  cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic [3:0]  cfg_strip_en,
  input  logic [39:0] cfg_strip_x,
  input  logic [39:0] cfg_strip_y,
  input  logic        stop_bursts,
  output logic        reg_busy,
  output logic        reg_done,
  output logic        reg_cut,
  output logic [3:0]  ref_done,

  // reference refresh
  output logic        rf_valid,
  input  logic        rf_ready,
  output logic [2:0]  rf_macro,
  output logic [8:0]  rf_addr,
  output logic [31:0] rf_data,

  // registration streams
  output logic        fetch_start,
  output logic        fetch_parity,
  output logic        fetch_first,
  output logic        src_req_valid,
  output logic [8:0]  src_req_line,
  input  logic        src_req_ready,
  input  logic        src_line_filled,
  input  logic        acc_beat_valid,
  input  logic [63:0] acc_beat_data,
  output logic        acc_beat_pop,
  output logic        wb_burst_ready,
  input  logic        wb_beat_read,
  input  logic        wb_resp,
  input  logic        reg_bus_idle,

  // source line macros, port 1
  output logic        src0_p1_cs,
  output logic [8:0]  src0_p1_addr,
  input  logic [31:0] src0_p1_rdata,
  output logic        src1_p1_cs,
  output logic [8:0]  src1_p1_addr,
  input  logic [31:0] src1_p1_rdata,

  // accumulator line macros, port 0
  output logic        acc0_p0_cs,
  output logic        acc0_p0_we,
  output logic [3:0]  acc0_p0_wmask,
  output logic [8:0]  acc0_p0_addr,
  output logic [31:0] acc0_p0_wdata,
  output logic        acc1_p0_cs,
  output logic        acc1_p0_we,
  output logic [3:0]  acc1_p0_wmask,
  output logic [8:0]  acc1_p0_addr,
  output logic [31:0] acc1_p0_wdata
);

  localparam logic [2:0] ST_IDLE  = 3'd0;
  localparam logic [2:0] ST_SETUP = 3'd1;
  localparam logic [2:0] ST_PREP  = 3'd2;
  localparam logic [2:0] ST_RUN   = 3'd3;
  localparam logic [2:0] ST_STOP  = 3'd4;

  localparam logic [1:0] PAIR_BOTH  = 2'd0;
  localparam logic [1:0] PAIR_LEFT  = 2'd1;
  localparam logic [1:0] PAIR_RIGHT = 2'd2;

  localparam int          PIXEL_QUEUE = 16;
  localparam logic [2:0]  WORD_CREDIT = 3'd5;

  logic [2:0] state;

  // frame parameters

  logic [9:0]         width_q;
  logic [9:0]         height_q;
  logic               first_q;
  logic [15:0]        frames_q;
  logic signed [7:0]  shift_x_int;
  logic signed [7:0]  shift_y_int;
  logic [3:0]         frac_x;
  logic [3:0]         frac_y;
  logic [3:0]         strip_active;
  logic [8:0]         strip_x0 [4];
  logic [8:0]         strip_y0 [4];
  logic [8:0]         first_line;
  logic [8:0]         last_src_line;
  logic [8:0]         half_width;
  logic [7:0]         last_pair;
  logic signed [10:0] shift_x_wide;
  logic signed [10:0] shift_y_wide;
  logic signed [10:0] first_u;

  assign shift_x_wide = {{3{shift_x_int[7]}}, shift_x_int};
  assign shift_y_wide = {{3{shift_y_int[7]}}, shift_y_int};
  assign first_u      = {shift_x_wide[10:1], 1'b0};

  assign half_width = width_q[9:1];
  assign last_pair  = 8'(half_width - 9'd1);

  // clamp y + dy to the frame for the first and last source lines
  logic signed [10:0] top_signed;
  logic signed [10:0] end_signed;
  logic signed [10:0] height_signed;
  logic [8:0]         height_less_1;
  logic signed [10:0] height_less_2;
  logic signed [10:0] height_less_3;
  logic [8:0]         last_x;
  logic [8:0]         last_y;
  logic [3:0]         last_burst;

  assign top_signed    = shift_y_wide;
  assign end_signed    = shift_y_wide + $signed({1'b0, height_q});
  assign height_signed = $signed({1'b0, height_q});
  assign height_less_1 = 9'(height_q - 10'd1);

  // clock each parameter group only when it loads
  logic frame_load;
  logic frame_clk;
  logic setup_load;
  logic setup_clk;

  assign frame_load = state == ST_IDLE && reg_start;
  assign setup_load = state == ST_SETUP;

  favg_clock_gate u_gate_frame (
    .clk     (clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  favg_clock_gate u_gate_setup (
    .clk     (clk),
    .enable  (setup_load),
    .scan_en (scan_en),
    .gclk    (setup_clk)
  );

  // take the command
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q      <= 10'd0;
      height_q     <= 10'd0;
      first_q      <= 1'b0;
      frames_q     <= 16'd0;
      shift_x_int  <= 8'sd0;
      shift_y_int  <= 8'sd0;
      frac_x       <= 4'd0;
      frac_y       <= 4'd0;
      fetch_parity <= 1'b0;
      fetch_first  <= 1'b0;
    end else begin
      width_q      <= cfg_width;
      height_q     <= cfg_height;
      first_q      <= reg_first;
      frames_q     <= reg_count;
      fetch_parity <= reg_frame[0];
      fetch_first  <= reg_first;
      shift_x_int  <= reg_first ? 8'sd0 : $signed(reg_shift_x[11:4]);
      shift_y_int  <= reg_first ? 8'sd0 : $signed(reg_shift_y[11:4]);
      frac_x       <= reg_first ? 4'd0 : reg_shift_x[3:0];
      frac_y       <= reg_first ? 4'd0 : reg_shift_y[3:0];
    end
  end

  // derive the source line range and the refreshed strips
  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_active  <= 4'd0;
      first_line    <= 9'd0;
      last_src_line <= 9'd0;
      height_less_2 <= 11'sd0;
      height_less_3 <= 11'sd0;
      last_x        <= 9'd0;
      last_y        <= 9'd0;
      last_burst    <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        strip_x0[k] <= 9'd0;
        strip_y0[k] <= 9'd0;
      end
    end else begin
      height_less_2 <= height_signed - 11'sd2;
      height_less_3 <= height_signed - 11'sd3;
      last_x        <= 9'(width_q - 10'd1);
      last_y        <= 9'(height_q - 10'd1);
      last_burst    <= 4'(width_q[9:5] - 5'd1);
      if (top_signed < 0) begin
        first_line <= 9'd0;
      end else if (top_signed >= height_signed) begin
        first_line <= height_less_1;
      end else begin
        first_line <= 9'(top_signed);
      end
      if (end_signed < 0) begin
        last_src_line <= 9'd0;
      end else if (end_signed >= height_signed) begin
        last_src_line <= height_less_1;
      end else begin
        last_src_line <= 9'(end_signed);
      end
      for (int k = 0; k < 4; k++) begin
        strip_active[k] <= cfg_strip_en[k]
                        && cfg_strip_x[10*k +: 10] >= 10'd8
                        && {1'b0, cfg_strip_x[10*k +: 10]} + 11'd120 <= {1'b0, width_q}
                        && cfg_strip_y[10*k +: 10] >= 10'd8
                        && {1'b0, cfg_strip_y[10*k +: 10]} + 11'd24 <= {1'b0, height_q};
        strip_x0[k] <= 9'(cfg_strip_x[10*k +: 10] - 10'd8);
        strip_y0[k] <= 9'(cfg_strip_y[10*k +: 10] - 10'd8);
      end
    end
  end

  // datapath clock

  logic gclk;
  logic datapath_on;

  favg_clock_gate u_gate (
    .clk     (clk),
    .enable  (datapath_on),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // source line requests

  logic [9:0] line_count;
  logic [9:0] request_index;
  logic [9:0] request_limit;
  logic [9:0] filled;
  logic       running;

  assign running       = state == ST_RUN && !stop_bursts;
  assign src_req_valid = running
                       && request_index < line_count
                       && request_index < request_limit;
  assign src_req_line  = first_line + request_index[8:0];

  // source reads, two per step of two pixels

  logic               read_phase;
  logic [8:0]         read_step;
  logic signed [10:0] read_u;
  logic [8:0]         read_line;
  logic               read_finished;
  logic signed [10:0] source_y;
  logic [9:0]         top_index;
  logic [9:0]         bottom_index;
  logic [4:0]         pixel_credit;
  logic               top_go;
  logic               bottom_go;
  logic               step_last;
  logic               mask_a;
  logic               mask_b;
  logic               u_low;
  logic               u_high;
  logic [7:0]         pair;
  logic [1:0]         pair_mode;
  logic [1:0]         read_slot;
  logic               top_step;
  logic               bottom_step;
  logic               odd_shift;

  assign odd_shift = shift_x_wide[0];
  assign step_last = read_step == half_width;
  assign mask_a    = read_step != 9'd0;
  assign mask_b    = read_step == 9'd0 ? !odd_shift : (step_last ? odd_shift : 1'b1);

  // clamp the pair of columns u, u + 1 into one word
  assign u_low     = read_u < 0;
  assign u_high    = !u_low && read_u[9:0] >= width_q;
  assign pair      = u_low ? 8'd0 : (u_high ? last_pair : read_u[8:1]);
  assign pair_mode = u_low ? PAIR_LEFT : (u_high ? PAIR_RIGHT : PAIR_BOTH);

  assign top_go    = running && !read_finished && !read_phase
                   && filled > bottom_index && pixel_credit >= 5'd2;
  assign bottom_go = read_phase;
  assign read_slot = read_phase ? bottom_index[1:0] : top_index[1:0];

  assign src0_p1_cs   = (top_go || bottom_go) && !pair[0];
  assign src0_p1_addr = {read_slot, pair[7:1]};
  assign src1_p1_cs   = (top_go || bottom_go) && pair[0];
  assign src1_p1_addr = {read_slot, pair[7:1]};

  assign top_step    = !(source_y < 0) && source_y <= height_less_2;
  assign bottom_step = !(source_y < -11'sd1) && source_y <= height_less_3;

  // read tags, matched to the three cycles of the macro
  logic [2:0] tag_valid;
  logic [2:0] tag_bottom;
  logic [2:0] tag_select;
  logic [1:0] tag_mode   [3];
  logic [2:0] tag_mask_a;
  logic [2:0] tag_mask_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid  <= 3'd0;
      tag_bottom <= 3'd0;
      tag_select <= 3'd0;
      tag_mask_a <= 3'd0;
      tag_mask_b <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        tag_mode[i] <= PAIR_BOTH;
      end
    end else begin
      tag_valid  <= {tag_valid[1:0], top_go || bottom_go};
      tag_bottom <= {tag_bottom[1:0], bottom_go};
      tag_select <= {tag_select[1:0], pair[0]};
      tag_mask_a <= {tag_mask_a[1:0], mask_a};
      tag_mask_b <= {tag_mask_b[1:0], mask_b};
      tag_mode[0] <= pair_mode;
      tag_mode[1] <= tag_mode[0];
      tag_mode[2] <= tag_mode[1];
    end
  end

  // pixel assembly

  logic [31:0] read_word;
  logic [15:0] read_left;
  logic [15:0] read_right;
  logic        arrive_top;
  logic        arrive_bottom;
  logic        emit_b;
  logic        emit_b_mask;
  logic        emit_valid;

  assign read_word     = tag_select[2] ? src1_p1_rdata : src0_p1_rdata;
  assign read_left     = tag_mode[2] == PAIR_RIGHT ? read_word[31:16] : read_word[15:0];
  assign read_right    = tag_mode[2] == PAIR_LEFT ? read_word[15:0] : read_word[31:16];
  assign arrive_top    = tag_valid[2] && !tag_bottom[2];
  assign arrive_bottom = tag_valid[2] && tag_bottom[2];

  logic [15:0] top_left;
  logic [15:0] top_right;
  logic [15:0] bottom_left;
  logic [15:0] bottom_right;
  logic [15:0] prev_top;
  logic [15:0] prev_bottom;
  logic [15:0] v00;
  logic [15:0] v10;
  logic [15:0] v01;
  logic [15:0] v11;

  // A step gives pixel A (previous right column, left column) as the bottom
  // word arrives and pixel B (left and right columns) one cycle later.
  always_ff @(posedge gclk) begin
    if (arrive_top) begin
      top_left  <= read_left;
      top_right <= read_right;
    end
    if (arrive_bottom) begin
      bottom_left  <= read_left;
      bottom_right <= read_right;
      v00          <= prev_top;
      v10          <= top_left;
      v01          <= prev_bottom;
      v11          <= read_left;
    end else if (emit_b) begin
      v00         <= top_left;
      v10         <= top_right;
      v01         <= bottom_left;
      v11         <= bottom_right;
      prev_top    <= top_right;
      prev_bottom <= bottom_right;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_b      <= 1'b0;
      emit_b_mask <= 1'b0;
      emit_valid  <= 1'b0;
    end else begin
      emit_b      <= arrive_bottom;
      emit_b_mask <= tag_mask_b[2];
      emit_valid  <= (arrive_bottom && tag_mask_a[2]) || (emit_b && emit_b_mask);
    end
  end

  // bilinear interpolation

  logic [5:1]         interp_valid;
  logic signed [16:0] diff_top;
  logic signed [16:0] diff_bottom;
  logic [15:0]        left_top_1;
  logic [15:0]        left_bottom_1;
  logic signed [21:0] prod_top;
  logic signed [21:0] prod_bottom;
  logic [15:0]        left_top_2;
  logic [15:0]        left_bottom_2;
  logic [19:0]        sum_top_3;
  logic [19:0]        sum_bottom_3;
  logic [19:0]        row_top_3;
  logic [19:0]        row_bottom_3;
  logic signed [20:0] diff_rows;
  logic [19:0]        row_top_4;
  logic signed [25:0] prod_rows;
  logic [19:0]        row_top_5;
  logic [15:0]        interpolated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 5'd0;
    end else begin
      interp_valid <= {interp_valid[4:1], emit_valid};
    end
  end

  // horizontal: (16 - fx) * a + fx * b = 16 * a + fx * (b - a)
  assign sum_top_3    = 20'($signed({2'b00, left_top_2, 4'd0}) + prod_top);
  assign sum_bottom_3 = 20'($signed({2'b00, left_bottom_2, 4'd0}) + prod_bottom);

  // vertical: (16 - fy) * top + fy * bottom, then round
  assign interpolated = 16'(($signed({2'b00, row_top_5, 4'd0}) + prod_rows + 26'sd128) >>> 8);

  always_ff @(posedge gclk) begin
    diff_top      <= $signed({1'b0, v10}) - $signed({1'b0, v00});
    diff_bottom   <= $signed({1'b0, v11}) - $signed({1'b0, v01});
    left_top_1    <= v00;
    left_bottom_1 <= v01;

    prod_top      <= diff_top * $signed({1'b0, frac_x});
    prod_bottom   <= diff_bottom * $signed({1'b0, frac_x});
    left_top_2    <= left_top_1;
    left_bottom_2 <= left_bottom_1;

    row_top_3     <= sum_top_3;
    row_bottom_3  <= sum_bottom_3;

    diff_rows     <= $signed({1'b0, row_bottom_3}) - $signed({1'b0, row_top_3});
    row_top_4     <= row_top_3;

    prod_rows     <= diff_rows * $signed({1'b0, frac_y});
    row_top_5     <= row_top_4;
  end

  // pixel queue between interpolation and accumulation

  logic [15:0] pixel_mem [PIXEL_QUEUE];
  logic [3:0]  pixel_write;
  logic [3:0]  pixel_read;
  logic [4:0]  pixel_fill;
  logic        advance;

  always_ff @(posedge gclk) begin
    if (interp_valid[5]) begin
      pixel_mem[pixel_write] <= interpolated;
    end
  end

  // accumulate

  logic [8:0]        tail_x;
  logic [8:0]        tail_y;
  logic              tail_finished;
  logic signed [9:0] strip_col  [4];
  logic signed [9:0] strip_row  [4];
  logic [3:0]        strip_in;
  logic [2:0]        words_needed;
  logic signed [9:0] next_col [4];
  logic signed [9:0] next_row [4];
  logic signed [9:0] start_col [4];
  logic signed [9:0] start_row [4];
  logic [3:0]        next_in;
  logic [3:0]        next_end;
  logic [3:0]        start_in;
  logic [3:0]        start_end;
  logic [10:0]       unsaved;
  logic [2:0]        word_credit;
  logic              line_end;

  // A pixel lies in strip k's reference when its line l = row and column
  // c = col are both in range. Find the flags of the next pixel ahead, off the stall path.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_col[k]  = line_end ? -$signed({1'b0, strip_x0[k]}) : strip_col[k] + 10'sd1;
      next_row[k]  = line_end ? strip_row[k] + 10'sd1 : strip_row[k];
      start_col[k] = -$signed({1'b0, strip_x0[k]});
      start_row[k] = -$signed({1'b0, strip_y0[k]});
      next_in[k]   = strip_active[k] && next_row[k][9:5] == 5'd0 && next_col[k][9:7] == 3'd0;
      next_end[k]  = next_in[k] && next_col[k][1:0] == 2'd3;
      start_in[k]  = strip_active[k] && start_row[k][9:5] == 5'd0 && start_col[k][9:7] == 3'd0;
      start_end[k] = start_in[k] && start_col[k][1:0] == 2'd3;
    end
  end

  // A sum may overwrite its half only after the sum two lines above has been read out.
  assign advance = running && !tail_finished
                 && pixel_fill != 5'd0
                 && (first_q || tail_x[0] || acc_beat_valid)
                 && unsaved < {width_q, 1'b0}
                 && word_credit >= words_needed;

  assign acc_beat_pop = advance && !first_q && !tail_x[0];
  assign line_end     = tail_x == last_x;

  logic        sum1_valid;
  logic [3:0]  sum1_in;
  logic        sum1_odd;
  logic        sum1_burst_end;
  logic [15:0] sum1_pixel;
  logic [8:0]  sum1_addr;
  logic [31:0] old_high;
  logic [31:0] old_word;
  logic        sum2_valid;
  logic [3:0]  sum2_in;
  logic        sum2_odd;
  logic        sum2_burst_end;
  logic [31:0] sum2_value;
  logic [8:0]  sum2_addr;

  // pick the old sum of the pixel, zero for a first frame
  always_ff @(posedge gclk) begin
    if (advance) begin
      sum1_pixel <= pixel_mem[pixel_read];
      sum1_addr  <= {tail_y[0], tail_x[8:1]};
      old_word   <= first_q ? 32'd0 : (tail_x[0] ? old_high : acc_beat_data[31:0]);
    end
    if (acc_beat_pop) begin
      old_high <= acc_beat_data[63:32];
    end
    sum2_value <= old_word + {16'd0, sum1_pixel};
    sum2_addr  <= sum1_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1_valid     <= 1'b0;
      sum1_in        <= 4'd0;
      sum1_odd       <= 1'b0;
      sum1_burst_end <= 1'b0;
      sum2_valid     <= 1'b0;
      sum2_in        <= 4'd0;
      sum2_odd       <= 1'b0;
      sum2_burst_end <= 1'b0;
      wb_burst_ready <= 1'b0;
    end else begin
      sum1_valid     <= advance;
      sum1_in        <= strip_in;
      sum1_odd       <= tail_x[0];
      sum1_burst_end <= tail_x[4:0] == 5'd31;
      sum2_valid     <= sum1_valid;
      sum2_in        <= sum1_valid ? sum1_in : 4'd0;
      sum2_odd       <= sum1_odd;
      sum2_burst_end <= sum1_burst_end;
      wb_burst_ready <= sum2_valid && sum2_burst_end;
    end
  end

  assign acc0_p0_cs    = sum2_valid && !sum2_odd;
  assign acc0_p0_we    = 1'b1;
  assign acc0_p0_wmask = 4'hF;
  assign acc0_p0_addr  = sum2_addr;
  assign acc0_p0_wdata = sum2_value;
  assign acc1_p0_cs    = sum2_valid && sum2_odd;
  assign acc1_p0_we    = 1'b1;
  assign acc1_p0_wmask = 4'hF;
  assign acc1_p0_addr  = sum2_addr;
  assign acc1_p0_wdata = sum2_value;

  // reference value, min(255, floor(A / (256 N)))

  logic [7:0]      div_valid;
  logic [7:0][3:0] div_in;
  logic [7:0]      div_sat;
  logic [23:0]     div_rem    [8];
  logic [7:0]      div_quot   [8];
  logic [23:0]     trial_rem  [0:7];
  logic [7:0]      trial_quot [0:7];
  logic [24:0]     trial      [0:7];
  logic [23:0]     stage_rem  [0:7];
  logic [7:0]      stage_quot [0:7];
  logic [7:0]      reference;

  // restoring division, one quotient bit a stage
  always_comb begin
    trial_rem[0]  = sum2_value[31:8];
    trial_quot[0] = 8'd0;
    for (int j = 1; j < 8; j++) begin
      trial_rem[j]  = div_rem[j - 1];
      trial_quot[j] = div_quot[j - 1];
    end
    for (int j = 0; j < 8; j++) begin
      trial[j]      = {1'b0, trial_rem[j]} - ({9'd0, frames_q} << (7 - j));
      stage_rem[j]  = trial[j][24] ? trial_rem[j] : trial[j][23:0];
      stage_quot[j] = trial_quot[j];
      stage_quot[j][7 - j] = !trial[j][24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 8; j++) begin
        div_valid[j] <= 1'b0;
        div_in[j]    <= 4'd0;
      end
    end else begin
      div_valid[0] <= sum2_valid && sum2_in != 4'd0;
      div_in[0]    <= sum2_in;
      for (int j = 1; j < 8; j++) begin
        div_valid[j] <= div_valid[j - 1];
        div_in[j]    <= div_in[j - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    div_sat[0] <= sum2_value[31:16] >= frames_q;
    for (int j = 1; j < 8; j++) begin
      div_sat[j] <= div_sat[j - 1];
    end
    for (int j = 0; j < 8; j++) begin
      div_rem[j]  <= stage_rem[j];
      div_quot[j] <= stage_quot[j];
    end
  end

  assign reference = div_sat[7] ? 8'd255 : div_quot[7];

  // refresh words, one gather register per strip

  logic [3:0][11:0] gather_count;
  logic [3:0][23:0] gather_bytes;
  logic [3:0]       ready_valid;
  logic [3:0][31:0] ready_data;
  logic [3:0][9:0]  ready_tag;
  logic [3:0]       byte_in;
  logic [3:0]       word_done;
  logic [1:0]       drain_pointer;
  logic [1:0]       drain_strip;
  logic             drain_any;
  logic             drain;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      byte_in[k]   = div_valid[7] && div_in[7][k];
      word_done[k] = byte_in[k] && gather_count[k][1:0] == 2'd3;
    end
  end

  // round robin, so every strip is served within four cycles
  always_comb begin
    drain_any   = 1'b0;
    drain_strip = drain_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (ready_valid[drain_pointer + 2'(i)]) begin
        drain_any   = 1'b1;
        drain_strip = drain_pointer + 2'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 3; b++) begin
        if (byte_in[k] && gather_count[k][1:0] == 2'(b)) begin
          gather_bytes[k][8*b +: 8] <= reference;
        end
      end
      if (word_done[k]) begin
        ready_data[k] <= {reference, gather_bytes[k]};
        ready_tag[k]  <= {gather_count[k][11:7], gather_count[k][6:2]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid   <= 4'd0;
      drain_pointer <= 2'd0;
      for (int k = 0; k < 4; k++) begin
        gather_count[k] <= 12'd0;
      end
    end else begin
      if (state == ST_PREP) begin
        ready_valid <= 4'd0;
        for (int k = 0; k < 4; k++) begin
          gather_count[k] <= 12'd0;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (byte_in[k]) begin
            gather_count[k] <= gather_count[k] + 12'd1;
          end
          if (word_done[k]) begin
            ready_valid[k] <= 1'b1;
          end else if (drain && drain_strip == 2'(k)) begin
            ready_valid[k] <= 1'b0;
          end
        end
        if (drain) begin
          drain_pointer <= drain_strip + 2'd1;
        end
      end
    end
  end

  // refresh queue and output register
  logic [3:0][43:0] refresh_mem;
  logic [1:0]       refresh_read;
  logic [1:0]       refresh_write;
  logic [2:0]       refresh_fill;
  logic             refresh_pop;
  logic             refresh_accept;
  logic [43:0]      drain_entry;
  logic [9:0]       drain_tag;

  assign refresh_accept = rf_valid && rf_ready;
  assign refresh_pop    = (!rf_valid || rf_ready) && refresh_fill != 3'd0;
  assign drain          = drain_any && (refresh_fill != 3'd4 || refresh_pop);
  assign drain_tag      = ready_tag[drain_strip];

  // macro l mod 8, word k * 128 + (l / 8) * 32 + c / 4
  assign drain_entry = {drain_tag[7:5], drain_strip, drain_tag[9:8], drain_tag[4:0], ready_data[drain_strip]};

  always_ff @(posedge gclk) begin
    if (drain) begin
      refresh_mem[refresh_write] <= drain_entry;
    end
    if (refresh_pop) begin
      {rf_macro, rf_addr, rf_data} <= refresh_mem[refresh_read];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_read  <= 2'd0;
      refresh_write <= 2'd0;
      refresh_fill  <= 3'd0;
      rf_valid      <= 1'b0;
    end else begin
      if (drain) begin
        refresh_write <= refresh_write + 2'd1;
      end
      if (refresh_pop) begin
        refresh_read <= refresh_read + 2'd1;
      end
      refresh_fill <= refresh_fill + 3'(drain) - 3'(refresh_pop);
      if (refresh_pop) begin
        rf_valid <= 1'b1;
      end else if (rf_ready) begin
        rf_valid <= 1'b0;
      end
    end
  end

  // sequencing

  logic [3:0] wb_resp_burst;
  logic [9:0] wb_resp_line;
  logic       refresh_idle;
  logic       frame_done;
  logic       stop_done;
  logic       any_div;

  always_comb begin
    any_div = 1'b0;
    for (int j = 0; j < 8; j++) begin
      any_div = any_div || div_valid[j];
    end
  end

  assign refresh_idle = !any_div && ready_valid == 4'd0 && refresh_fill == 3'd0 && !rf_valid
                      && !sum1_valid && !sum2_valid;
  assign frame_done   = state == ST_RUN && tail_finished && wb_resp_line == height_q && refresh_idle;
  assign stop_done    = state == ST_STOP && reg_bus_idle && refresh_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ST_IDLE;
      reg_busy      <= 1'b0;
      reg_done      <= 1'b0;
      reg_cut       <= 1'b0;
      ref_done      <= 4'd0;
      datapath_on   <= 1'b0;
      fetch_start   <= 1'b0;
      line_count    <= 10'd0;
      request_index <= 10'd0;
      request_limit <= 10'd0;
      filled        <= 10'd0;
      read_phase    <= 1'b0;
      read_step     <= 9'd0;
      read_u        <= 11'sd0;
      read_line     <= 9'd0;
      read_finished <= 1'b0;
      source_y      <= 11'sd0;
      top_index     <= 10'd0;
      bottom_index  <= 10'd0;
      pixel_credit  <= 5'd0;
      pixel_write   <= 4'd0;
      pixel_read    <= 4'd0;
      pixel_fill    <= 5'd0;
      tail_x        <= 9'd0;
      tail_y        <= 9'd0;
      tail_finished <= 1'b0;
      strip_in      <= 4'd0;
      words_needed  <= 3'd0;
      unsaved       <= 11'd0;
      word_credit   <= 3'd0;
      wb_resp_burst <= 4'd0;
      wb_resp_line  <= 10'd0;
      for (int k = 0; k < 4; k++) begin
        strip_col[k] <= 10'sd0;
        strip_row[k] <= 10'sd0;
      end
    end else begin
      reg_done    <= 1'b0;
      fetch_start <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (reg_start) begin
            state       <= ST_SETUP;
            reg_busy    <= 1'b1;
            ref_done    <= 4'd0;
            datapath_on <= 1'b1;
          end
        end

        ST_SETUP: begin
          state <= ST_PREP;
        end

        ST_PREP: begin
          state         <= ST_RUN;
          fetch_start   <= 1'b1;
          ref_done      <= ~strip_active;
          line_count    <= 10'(last_src_line) - 10'(first_line) + 10'd1;
          request_index <= 10'd0;
          request_limit <= 10'd4;
          filled        <= 10'd0;
          read_phase    <= 1'b0;
          read_step     <= 9'd0;
          read_u        <= first_u;
          read_line     <= 9'd0;
          read_finished <= 1'b0;
          source_y      <= shift_y_wide;
          top_index     <= 10'd0;
          bottom_index  <= 10'(shift_y_wide >= 0 && shift_y_wide <= height_less_2);
          pixel_credit  <= 5'(PIXEL_QUEUE);
          pixel_write   <= 4'd0;
          pixel_read    <= 4'd0;
          pixel_fill    <= 5'd0;
          tail_x        <= 9'd0;
          tail_y        <= 9'd0;
          tail_finished <= 1'b0;
          strip_in      <= start_in;
          words_needed  <= 3'(start_end[0]) + 3'(start_end[1]) + 3'(start_end[2]) + 3'(start_end[3]);
          unsaved       <= 11'd0;
          word_credit   <= WORD_CREDIT;
          wb_resp_burst <= 4'd0;
          wb_resp_line  <= 10'd0;
          for (int k = 0; k < 4; k++) begin
            strip_col[k] <= start_col[k];
            strip_row[k] <= start_row[k];
          end
        end

        ST_RUN, ST_STOP: begin
          if (state == ST_RUN && stop_bursts) begin
            state <= ST_STOP;
          end
          // a stop ends the registration early unless every line has its response
          if (frame_done || stop_done) begin
            state       <= ST_IDLE;
            reg_busy    <= 1'b0;
            reg_done    <= 1'b1;
            reg_cut     <= !frame_done && !(tail_finished && wb_resp_line == height_q);
            datapath_on <= 1'b0;
          end

          // line requests
          if (src_req_valid && src_req_ready) begin
            request_index <= request_index + 10'd1;
          end
          if (src_line_filled) begin
            filled <= filled + 10'd1;
          end

          // source reads
          if (top_go) begin
            read_phase <= 1'b1;
          end
          if (bottom_go) begin
            read_phase <= 1'b0;
            if (step_last) begin
              read_step    <= 9'd0;
              read_u       <= first_u;
              read_line    <= read_line + 9'd1;
              source_y     <= source_y + 11'sd1;
              top_index    <= top_index + 10'(top_step);
              bottom_index <= bottom_index + 10'(bottom_step);
              request_limit <= top_index + 10'(top_step) + 10'd4;
              if (read_line == last_y) begin
                read_finished <= 1'b1;
              end
            end else begin
              read_step <= read_step + 9'd1;
              read_u    <= read_u + 11'sd2;
            end
          end

          // pixel queue
          pixel_credit <= pixel_credit
                        - (top_go ? 5'(mask_a) + 5'(mask_b) : 5'd0)
                        + 5'(advance);
          if (interp_valid[5]) begin
            pixel_write <= pixel_write + 4'd1;
          end
          if (advance) begin
            pixel_read <= pixel_read + 4'd1;
          end
          pixel_fill <= pixel_fill + 5'(interp_valid[5]) - 5'(advance);

          // accumulate position
          if (advance) begin
            if (line_end) begin
              tail_x <= 9'd0;
              tail_y <= tail_y + 9'd1;
              if (tail_y == last_y) begin
                tail_finished <= 1'b1;
              end
            end else begin
              tail_x <= tail_x + 9'd1;
            end
            for (int k = 0; k < 4; k++) begin
              strip_col[k] <= next_col[k];
              strip_row[k] <= next_row[k];
            end
            strip_in     <= next_in;
            words_needed <= 3'(next_end[0]) + 3'(next_end[1]) + 3'(next_end[2]) + 3'(next_end[3]);
          end

          unsaved     <= unsaved + 11'(advance) - (wb_beat_read ? 11'd2 : 11'd0);
          word_credit <= word_credit - (advance ? words_needed : 3'd0) + 3'(refresh_accept);

          // accumulator write responses
          if (wb_resp) begin
            if (wb_resp_burst == last_burst) begin
              wb_resp_burst <= 4'd0;
              wb_resp_line  <= wb_resp_line + 10'd1;
            end else begin
              wb_resp_burst <= wb_resp_burst + 4'd1;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase

      // strip k refreshed once its last word (line 31, word 31) is taken
      if (refresh_accept && rf_macro == 3'd7 && rf_addr[6:0] == 7'h7F) begin
        ref_done[rf_addr[8:7]] <= 1'b1;
      end
    end
  end

endmodule
