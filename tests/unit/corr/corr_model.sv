// Reference arithmetic for the correlator tests

package corr_model;

  typedef longint sum_map_t [17][17];

  // division rounded towards minus infinity
  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) begin
      q = q - 1;
    end
    return q;
  endfunction

  // parabolic fit along one axis, in 1/16 pixel
  function automatic int fit(input longint minus, input longint center, input longint plus);
    longint a;
    longint b;
    longint f;
    a = plus - minus;
    b = 2 * center - minus - plus;
    if (b == 0) begin
      return 0;
    end
    f = floor_div(16 * a + b, 2 * b);
    if (f < -8) begin
      f = -8;
    end
    if (f > 8) begin
      f = 8;
    end
    return int'(f);
  endfunction

  // strip shift from the 289 lag sums, indexed [ly + 8][lx + 8]
  function automatic void strip_result(input sum_map_t c, input int px, input int py,
                                       output bit valid, output int shift_x, output int shift_y,
                                       output int peak_x, output int peak_y);
    longint best;
    int bx;
    int by;
    best = c[0][0];
    bx = 0;
    by = 0;
    for (int ly = 0; ly < 17; ly++) begin
      for (int lx = 0; lx < 17; lx++) begin
        if (c[ly][lx] > best) begin
          best = c[ly][lx];
          bx = lx;
          by = ly;
        end
      end
    end
    peak_x = bx - 8;
    peak_y = by - 8;
    shift_x = 0;
    shift_y = 0;
    valid = !(bx == 0 || bx == 16 || by == 0 || by == 16);
    if (valid) begin
      shift_x = 16 * (px + bx - 8) + fit(c[by][bx - 1], c[by][bx], c[by][bx + 1]);
      shift_y = 16 * (py + by - 8) + fit(c[by - 1][bx], c[by][bx], c[by + 1][bx]);
    end
  endfunction

  // median of the valid strips, mean of the middle two for an even count
  function automatic int median(input int values[$]);
    int sorted[$];
    sorted = values;
    // insertion sort, signed
    for (int n = 1; n < sorted.size(); n++) begin
      for (int m = n; m > 0 && sorted[m - 1] > sorted[m]; m--) begin
        int t;
        t = sorted[m];
        sorted[m] = sorted[m - 1];
        sorted[m - 1] = t;
      end
    end
    case (sorted.size())
      1: return sorted[0];
      2: return int'(floor_div(longint'(sorted[0]) + sorted[1], 2));
      3: return sorted[1];
      default: return int'(floor_div(longint'(sorted[1]) + sorted[2], 2));
    endcase
  endfunction

  function automatic int saturate(input int value);
    if (value > 1024) begin
      return 1024;
    end
    if (value < -1024) begin
      return -1024;
    end
    return value;
  endfunction

  // sign-extend a 12-bit field
  function automatic int field12(input logic [11:0] value);
    return int'($signed(value));
  endfunction

endpackage
