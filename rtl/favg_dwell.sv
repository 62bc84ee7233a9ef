// Dwell integrator

module favg_dwell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_line,
  input  logic        adc_frame,
  input  logic        accept_frames,
  input  logic        run_start,
  input  logic        stop_frames,
  input  logic [1:0]  buffer_held,
  input  logic [6:0]  cfg_dwell,
  input  logic [9:0]  cfg_width,
  input  logic [9:0]  cfg_height,
  output logic        pix_valid,
  output logic [15:0] pix_data,
  output logic [8:0]  pix_x,
  output logic [8:0]  pix_y,
  output logic        frame_start,
  output logic        frame_busy,
  output logic        mark_capture,
  output logic        mark_parity,
  output logic        dwell_idle,
  output logic        frame_end,
  output logic        frame_complete
);

  // Event delays, counted from the stage that sums the samples. A pixel
  // leaves the dividers 17 cycles after its last sample. An end mark is
  // delayed by 17 cycles (18 when the last pixel itself ends the frame, or
  // when the end comes in the cycle after a start) and
  // a start or line mark by 18, so an end always follows the last pixel, a
  // start follows the previous end and the first pixel comes at least two
  // cycles after frame_start.
  localparam int END_DELAY  = 17;
  localparam int MARK_DELAY = 18;

  logic        sample_valid;
  logic        sample_line;
  logic        sample_frame;
  logic [15:0] sample_data;

  logic        active;
  logic        line_full;
  logic        line_short;
  logic        just_started;
  logic [8:0]  column;
  logic [8:0]  row;
  logic [5:0]  count;
  logic [22:0] sum;
  logic        pixel_done;
  logic        end_pending;
  logic        end_pending_complete;

  logic        frame_mark;
  logic        line_mark;
  logic        take_sample;
  logic        pixel_first;
  logic        pixel_last;
  logic        column_last;
  logic        row_last;
  logic [6:0]  count_last;
  logic [9:0]  width_last;
  logic [9:0]  height_last;
  logic [22:0] sum_base;

  logic        event_start;
  logic        mark_busy;
  logic        next_parity;
  logic        event_end;
  logic        end_now;
  logic        event_line;

  logic [1:0]  next_divider;
  logic [7:0]  divisor;
  logic [3:0]  divider_load;
  logic [3:0]  divider_done;
  logic [63:0] divider_quotient;
  logic [15:0] result;

  logic [END_DELAY:0]    end_delay;
  logic [END_DELAY:0]    complete_delay;
  logic [MARK_DELAY:0]   start_delay;
  logic [MARK_DELAY:0]   busy_delay;
  logic [MARK_DELAY-1:0] line_delay;
  logic                  first_pixel;

  // register the sample stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_line  <= 1'b0;
      sample_frame <= 1'b0;
    end else begin
      sample_valid <= adc_valid;
      sample_line  <= adc_valid & adc_line;
      sample_frame <= adc_valid & adc_frame;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= adc_data;
  end

  // Register the last column, row and sample count. The configuration is
  // stable during a run, so this takes the decrement off the counter paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_last  <= 10'd0;
      height_last <= 10'd0;
      count_last  <= 7'd0;
    end else begin
      width_last  <= cfg_width - 10'd1;
      height_last <= cfg_height - 10'd1;
      count_last  <= cfg_dwell - 7'd1;
    end
  end

  // decode the sample
  assign column_last = {1'b0, column} == width_last;
  assign row_last    = {1'b0, row} == height_last;
  assign pixel_last  = {1'b0, count} == count_last;

  // A frame mark on the next sample after an accepted one of the same run
  // is taken as a plain sample. The one-sample frame between them would
  // need a start and an end in the same cycle. A run's first cycle
  // (run_start) takes a mark whatever the flag holds, since the flag then
  // belongs to an earlier run, and clears the flag.
  assign frame_mark  = sample_frame & (~just_started | run_start);
  assign line_mark   = sample_line & ~sample_frame & active;
  assign take_sample = sample_valid & active & ~stop_frames & ~line_full & ~frame_mark & ~line_mark;

  // The start mark is delayed one cycle more than the end mark, so an end
  // taken in the cycle after an accepted start would reach the other units
  // together with that start. Such an end, from a stop or from any other
  // cause, is taken one cycle later through end_pending.
  assign event_start = frame_mark & accept_frames;
  assign event_end   = (frame_mark & active) | (line_mark & row_last) | (stop_frames & active);
  assign end_now     = event_end & ~start_delay[0];
  assign event_line  = line_mark & ~row_last & ~stop_frames;

  // A frame whose raw buffer still holds an unfinished frame is busy: it is
  // numbered and skipped, and its samples are ignored.
  assign mark_parity  = ~run_start & next_parity;
  assign mark_busy    = buffer_held[mark_parity];
  assign mark_capture = event_start & ~mark_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_parity <= 1'b0;
    end else if (run_start | event_start) begin
      next_parity <= mark_parity ^ event_start;
    end
  end

  // sum 2 * S + D, starting each pixel from D
  assign pixel_first = frame_mark | line_mark | (count == 6'd0);
  assign sum_base    = pixel_first ? {16'd0, cfg_dwell} : sum;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sum <= sum_base + {6'd0, sample_data, 1'b0};
    end
  end

  // track line and frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active               <= 1'b0;
      line_full            <= 1'b0;
      line_short           <= 1'b0;
      just_started         <= 1'b0;
      column               <= 9'd0;
      row                  <= 9'd0;
      count                <= 6'd0;
      pixel_done           <= 1'b0;
      end_pending          <= 1'b0;
      end_pending_complete <= 1'b0;
    end else begin
      just_started         <= event_start | (just_started & ~sample_valid & ~run_start);
      pixel_done           <= 1'b0;
      end_pending          <= event_end & start_delay[0];
      end_pending_complete <= 1'b0;
      if (stop_frames) begin
        active <= 1'b0;
      end else if (frame_mark) begin
        active     <= accept_frames & ~mark_busy;
        line_full  <= 1'b0;
        line_short <= 1'b0;
        column     <= 9'd0;
        row        <= 9'd0;
        count      <= 6'd1;
      end else if (line_mark) begin
        if (row_last) begin
          active <= 1'b0;
        end else begin
          line_full  <= 1'b0;
          line_short <= line_short | ~line_full;
          column     <= 9'd0;
          row        <= row + 9'd1;
          count      <= 6'd1;
        end
      end else if (take_sample) begin
        if (pixel_last) begin
          pixel_done <= 1'b1;
          count      <= 6'd0;
          if (column_last) begin
            line_full <= 1'b1;
            if (row_last) begin
              active               <= 1'b0;
              end_pending          <= 1'b1;
              end_pending_complete <= ~line_short;
            end
          end else begin
            column <= column + 9'd1;
          end
        end else begin
          count <= count + 6'd1;
        end
      end
    end
  end

  // hand each pixel sum to the dividers in turn
  assign divisor = {cfg_dwell, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_divider <= 2'd0;
    end else if (pixel_done) begin
      next_divider <= next_divider + 2'd1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_divider
    assign divider_load[i] = pixel_done & (next_divider == 2'(i));

    favg_dwell_divider u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (divider_load[i]),
      .dividend (sum),
      .divisor  (divisor),
      .done     (divider_done[i]),
      .quotient (divider_quotient[16*i +: 16])
    );
  end

  // select the finishing divider, at most one a cycle
  always_comb begin
    result = 16'd0;
    for (int i = 0; i < 4; i++) begin
      result = result | (divider_quotient[16*i +: 16] & {16{divider_done[i]}});
    end
  end

  always_ff @(posedge clk) begin
    pix_data <= result;
  end

  // delay the frame and line marks to match the pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay      <= '0;
      complete_delay <= '0;
      start_delay    <= '0;
      busy_delay     <= '0;
      line_delay     <= '0;
    end else begin
      end_delay      <= {end_delay[END_DELAY-1:0], end_now | end_pending};
      complete_delay <= {complete_delay[END_DELAY-1:0], end_pending_complete};
      start_delay    <= {start_delay[MARK_DELAY-1:0], event_start};
      busy_delay     <= {busy_delay[MARK_DELAY-1:0], event_start & mark_busy};
      line_delay     <= {line_delay[MARK_DELAY-2:0], event_line};
    end
  end

  assign frame_end      = end_delay[END_DELAY];
  assign frame_complete = complete_delay[END_DELAY];
  assign frame_start    = start_delay[MARK_DELAY];
  assign frame_busy     = busy_delay[MARK_DELAY];

  // no frame open and no mark on its way to the other units
  assign dwell_idle = ~active & ~end_pending & (start_delay == '0) & (end_delay == '0);

  // count pixel positions on the output side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid   <= 1'b0;
      pix_x       <= 9'd0;
      pix_y       <= 9'd0;
      first_pixel <= 1'b1;
    end else begin
      pix_valid <= |divider_done;
      if (start_delay[MARK_DELAY-1]) begin
        pix_y       <= 9'd0;
        first_pixel <= 1'b1;
      end else if (line_delay[MARK_DELAY-1]) begin
        pix_y       <= pix_y + 9'd1;
        first_pixel <= 1'b1;
      end else if (|divider_done) begin
        pix_x       <= first_pixel ? 9'd0 : pix_x + 9'd1;
        first_pixel <= 1'b0;
      end
    end
  end

endmodule
