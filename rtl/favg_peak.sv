// Correlation peak and frame shift

module favg_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_start,
  input  logic        shift_stale,
  input  logic [2:0]  cfg_min_strips,
  input  logic        pk_sum_valid,
  input  logic [26:0] pk_sum,
  input  logic        pk_tok_valid,
  input  logic [1:0]  pk_tok_strip,
  input  logic        pk_tok_ok,
  input  logic [9:0]  pk_tok_px,
  input  logic [9:0]  pk_tok_py,
  input  logic        pk_tok_last,
  output logic        shift_valid,
  output logic [11:0] shift_x,
  output logic [11:0] shift_y,
  output logic [3:0]  strip_valid,
  output logic [95:0] strip_shift,
  output logic [9:0]  offset_x,
  output logic [9:0]  offset_y,
  output logic        no_valid
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    FIT,
    LOAD,
    SORT,
    MEDIAN,
    DECLARE
  } state_t;

  logic              gclk;
  logic              enable;
  state_t            state;
  logic [3:0]        step;
  logic              axis;

  logic              sum_valid;
  logic [26:0]       sum_in;
  logic [4:0]        in_x;
  logic [4:0]        in_y;
  logic              above_max;
  logic              above_previous;
  logic              decide;
  logic [4:0]        decide_x;
  logic [4:0]        decide_y;
  logic              last_was_max;
  logic              new_max;
  logic [17:0][26:0] history;

  logic [26:0]       center;
  logic [26:0]       minus_x;
  logic [26:0]       minus_y;
  logic [26:0]       plus_x;
  logic [26:0]       plus_y;
  logic [4:0]        peak_x;
  logic [4:0]        peak_y;
  logic              due_x;
  logic [4:0]        due_y;

  logic              tok_valid;
  logic [1:0]        tok_strip;
  logic              tok_ok;
  logic [9:0]        tok_px;
  logic [9:0]        tok_py;
  logic              tok_last;
  logic              edge_peak;

  logic [28:0]       operand_a;
  logic [28:0]       operand_b;
  logic              subtract;
  logic [28:0]       prepare;
  logic [26:0]       rise;
  logic [27:0]       total;
  logic [28:0]       remainder;
  logic              next_bit;
  logic              borrow;
  logic              unused_bit;
  logic [28:0]       difference;
  logic [4:0]        quotient;
  logic [7:0]        coarse;
  logic [11:0]       fine;

  logic [3:0][11:0]  work_x;
  logic [3:0][11:0]  work_y;
  logic [3:0]        work_valid;
  logic [3:0][11:0]  sort_x;
  logic [3:0][11:0]  sort_y;
  logic [3:0]        sort_valid_x;
  logic [3:0]        sort_valid_y;
  logic [2:0]        count;
  logic              steer;
  logic [1:0]        pair;
  logic [11:0]       median_x;
  logic [11:0]       median_y;

  // run the clock only while there is work
  assign enable = pk_sum_valid || sum_valid || decide || pk_tok_valid || tok_valid || run_start || (state != IDLE);

  favg_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // register the sums and count their raster position
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      in_x      <= 5'd0;
      in_y      <= 5'd0;
    end else begin
      sum_valid <= pk_sum_valid;
      if (tok_valid) begin
        in_x <= 5'd0;
        in_y <= 5'd0;
      end else if (sum_valid) begin
        if (in_x == 5'd16) begin
          in_x <= 5'd0;
          in_y <= in_y + 5'd1;
        end else begin
          in_x <= in_x + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pk_sum_valid) begin
      sum_in <= pk_sum;
    end
  end

  // Compare against both the held maximum and the sum under decision,
  // because that sum may become the maximum in the same cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      decide         <= 1'b0;
      decide_x       <= 5'd0;
      decide_y       <= 5'd0;
      above_max      <= 1'b0;
      above_previous <= 1'b0;
      last_was_max   <= 1'b0;
    end else begin
      decide <= sum_valid;
      if (sum_valid) begin
        decide_x       <= in_x;
        decide_y       <= in_y;
        above_max      <= $signed(sum_in) > $signed(center);
        above_previous <= $signed(sum_in) > $signed(history[0]);
        last_was_max   <= decide && new_max;
      end
    end
  end

  assign new_max = ((decide_x == 5'd0) && (decide_y == 5'd0)) || (last_was_max ? above_previous : above_max);

  // keep one row of sums, the one under decision first
  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      history[0] <= sum_in;
      for (int k = 1; k < 18; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // capture the maximum and its four neighbours
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak_x <= 5'd0;
      peak_y <= 5'd0;
      due_x  <= 1'b0;
      due_y  <= 5'd0;
    end else if (decide) begin
      if (new_max) begin
        peak_x <= decide_x;
        peak_y <= decide_y;
        due_x  <= 1'b1;
        due_y  <= 5'd17;
      end else begin
        due_x <= 1'b0;
        if (due_y != 5'd0) begin
          due_y <= due_y - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (decide && new_max) begin
      center  <= history[0];
      minus_x <= history[1];
      minus_y <= history[17];
    end else if (state == FIT && step == 4'd9 && !axis) begin
      minus_x <= minus_y;
    end
    if (decide && !new_max && due_x) begin
      plus_x <= history[0];
    end else if (state == FIT && step == 4'd9 && !axis) begin
      plus_x <= plus_y;
    end
    if (decide && !new_max && due_y == 5'd1) begin
      plus_y <= history[0];
    end
  end

  // take the token once its sums are decided
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
      tok_strip <= 2'd0;
      tok_ok    <= 1'b0;
      tok_px    <= 10'd0;
      tok_py    <= 10'd0;
      tok_last  <= 1'b0;
    end else begin
      tok_valid <= pk_tok_valid;
      if (pk_tok_valid) begin
        tok_strip <= pk_tok_strip;
        tok_ok    <= pk_tok_ok;
        tok_px    <= pk_tok_px;
        tok_py    <= pk_tok_py;
        tok_last  <= pk_tok_last;
      end
    end
  end

  assign edge_peak = (peak_x == 5'd0) || (peak_x == 5'd16) || (peak_y == 5'd0) || (peak_y == 5'd16);

  // sequence the fit and the merge
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= 4'd0;
      axis  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (tok_valid) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!sum_valid && !decide) begin
            step <= 4'd0;
            axis <= 1'b0;
            if (tok_ok && !edge_peak) begin
              state <= FIT;
            end else begin
              state <= tok_last ? LOAD : IDLE;
            end
          end
        end
        FIT: begin
          if (step == 4'd9) begin
            step <= 4'd0;
            axis <= 1'b1;
            if (axis) begin
              state <= tok_last ? LOAD : IDLE;
            end
          end else begin
            step <= step + 4'd1;
          end
        end
        LOAD: begin
          step  <= 4'd0;
          state <= SORT;
        end
        SORT: begin
          if (step == 4'd5) begin
            state <= MEDIAN;
          end else begin
            step <= step + 4'd1;
          end
        end
        MEDIAN: begin
          state <= DECLARE;
        end
        DECLARE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // At a first maximum Cm lies below C0 and Cp not above it. With
  // rise = C0 - Cm > 0 and fall = C0 - Cp >= 0 the fit is
  // f + 8 = floor((33 * rise + fall) / (2 * (rise + fall))), from 0 to 16,
  // so the clamp and the case b = 0 need no logic. The adder forms rise,
  // fall, total = rise + fall and the dividend's upper bits
  // rise + total / 32. The dividend's lower five bits are those of total.
  always_comb begin
    subtract  = (step <= 4'd1);
    operand_a = subtract ? {{2{center[26]}}, center} : {2'd0, rise};
    case (step[1:0])
      2'd0:    operand_b = {{2{minus_x[26]}}, minus_x};
      2'd1:    operand_b = {{2{plus_x[26]}}, plus_x};
      2'd2:    operand_b = {1'b0, total};
      default: operand_b = {6'd0, total[27:5]};
    endcase
    prepare = operand_a + (subtract ? ~operand_b : operand_b) + {28'd0, subtract};
  end

  // divide by 2 * total, one quotient bit a step
  always_comb begin
    case (step)
      4'd4:    next_bit = total[4];
      4'd5:    next_bit = total[3];
      4'd6:    next_bit = total[2];
      4'd7:    next_bit = total[1];
      default: next_bit = total[0];
    endcase
  end
  assign {borrow, unused_bit, difference} = {1'b0, remainder, next_bit} - {2'd0, total, 1'b0};

  always_ff @(posedge gclk) begin
    if (state == FIT) begin
      case (step)
        4'd0: begin
          rise   <= prepare[26:0];
          coarse <= axis ? tok_py[7:0] + {3'd0, peak_y} - 8'd8 : tok_px[7:0] + {3'd0, peak_x} - 8'd8;
        end
        4'd1: total <= prepare[27:0];
        4'd2: total <= prepare[27:0];
        4'd3: remainder <= prepare;
        4'd4, 4'd5, 4'd6, 4'd7, 4'd8: begin
          quotient <= {quotient[3:0], !borrow};
          if (!borrow) begin
            remainder <= difference;
          end else begin
            remainder <= {remainder[27:0], next_bit};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Form the strip shift 16 * (P + L) + f in 12 bits, which hold it
  // because a predicted offset P never exceeds 64 pixels.
  assign fine = {coarse, 4'd0} + {7'd0, quotient} - 12'd8;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      work_x     <= '0;
      work_y     <= '0;
      work_valid <= 4'd0;
    end else begin
      if (state == CHECK && !sum_valid && !decide && !(tok_ok && !edge_peak)) begin
        work_x[tok_strip]     <= 12'd0;
        work_y[tok_strip]     <= 12'd0;
        work_valid[tok_strip] <= 1'b0;
      end
      if (state == FIT && step == 4'd9) begin
        if (axis) begin
          work_y[tok_strip]     <= fine;
          work_valid[tok_strip] <= 1'b1;
        end else begin
          work_x[tok_strip] <= fine;
        end
      end
    end
  end

  // sort valid shifts to the front in ascending order
  always_comb begin
    case (step)
      4'd1:    pair = 2'd1;
      4'd2:    pair = 2'd2;
      4'd4:    pair = 2'd1;
      default: pair = 2'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (state == LOAD) begin
      sort_x       <= work_x;
      sort_y       <= work_y;
      sort_valid_x <= work_valid;
      sort_valid_y <= work_valid;
      count        <= 3'(work_valid[0]) + 3'(work_valid[1]) + 3'(work_valid[2]) + 3'(work_valid[3]);
    end
    if (state == SORT) begin
      if ((!sort_valid_x[pair] && sort_valid_x[pair+1]) ||
          (sort_valid_x[pair] && sort_valid_x[pair+1] && $signed(sort_x[pair]) > $signed(sort_x[pair+1]))) begin
        sort_x[pair]         <= sort_x[pair+1];
        sort_x[pair+1]       <= sort_x[pair];
        sort_valid_x[pair]   <= sort_valid_x[pair+1];
        sort_valid_x[pair+1] <= sort_valid_x[pair];
      end
      if ((!sort_valid_y[pair] && sort_valid_y[pair+1]) ||
          (sort_valid_y[pair] && sort_valid_y[pair+1] && $signed(sort_y[pair]) > $signed(sort_y[pair+1]))) begin
        sort_y[pair]         <= sort_y[pair+1];
        sort_y[pair+1]       <= sort_y[pair];
        sort_valid_y[pair]   <= sort_valid_y[pair+1];
        sort_valid_y[pair+1] <= sort_valid_y[pair];
      end
    end
  end

  // median, the mean of the two middle values for an even count
  function automatic logic [11:0] middle(input logic [2:0][11:0] sorted, input logic [2:0] valid_count);
    logic [11:0]        low;
    logic [11:0]        high;
    logic signed [12:0] both;
    case (valid_count)
      3'd1: begin
        low  = sorted[0];
        high = sorted[0];
      end
      3'd2: begin
        low  = sorted[0];
        high = sorted[1];
      end
      3'd3: begin
        low  = sorted[1];
        high = sorted[1];
      end
      default: begin
        low  = sorted[1];
        high = sorted[2];
      end
    endcase
    both = $signed({low[11], low}) + $signed({high[11], high});
    return 12'(both >>> 1);
  endfunction

  function automatic logic [11:0] saturate(input logic [11:0] value);
    if ($signed(value) > 12'sd1024) begin
      return 12'd1024;
    end else if ($signed(value) < -12'sd1024) begin
      return -12'sd1024;
    end else begin
      return value;
    end
  endfunction

  always_ff @(posedge gclk) begin
    if (state == MEDIAN) begin
      median_x <= middle(sort_x[2:0], count);
      median_y <= middle(sort_y[2:0], count);
    end
  end

  // Keep the previous shift for a frame with fewer valid strips than the
  // minimum, as for one with none. Such a frame is skipped, and a false peak
  // in it must not move the next frame's windows.
  assign steer = (count != 3'd0) && (count >= cfg_min_strips);

  // Declare the frame shift. A declaration of a frame started before START
  // must not steer the new run, which starts from a zero shift.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_x     <= 12'd0;
      shift_y     <= 12'd0;
      strip_valid <= 4'd0;
      strip_shift <= 96'd0;
      offset_x    <= 10'd0;
      offset_y    <= 10'd0;
      no_valid    <= 1'b0;
    end else if (run_start) begin
      shift_x <= 12'd0;
      shift_y <= 12'd0;
    end else if (state == DECLARE && !shift_stale) begin
      if (steer) begin
        shift_x <= saturate(median_x);
        shift_y <= saturate(median_y);
      end
      no_valid    <= (count == 3'd0);
      strip_valid <= work_valid;
      for (int k = 0; k < 4; k++) begin
        strip_shift[24*k +: 24] <= {work_y[k], work_x[k]};
      end
      offset_x <= tok_px;
      offset_y <= tok_py;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= (state == DECLARE) && !run_start;
    end
  end

endmodule
