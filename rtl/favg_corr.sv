// Strip correlator

module favg_corr #(
  parameter  int CORR_ROWS = 6,
  localparam int REF_WORDS = (CORR_ROWS > 6) ? 2 : 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [1:0]   tok_strip,
  input  logic         tok_ok,
  input  logic         tok_buf,
  input  logic [7:0]   tok_mean,
  input  logic [9:0]   tok_px,
  input  logic [9:0]   tok_py,
  input  logic [15:0]  tok_frame,
  input  logic         tok_last,
  output logic [1:0]   buf_release,
  output logic [1:0]   sbuf_rd_cs,
  output logic [8:0]   sbuf_rd_addr,
  input  logic [31:0]  sbuf0_rdata,
  input  logic [31:0]  sbuf1_rdata,
  output logic         ref_req,
  output logic [15:0]  ref_req_frame,
  output logic [1:0]   ref_req_strip,
  input  logic         ref_grant,
  input  logic         ref_absent,
  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [2:0]   rf_macro,
  input  logic [8:0]   rf_addr,
  input  logic [31:0]  rf_data,
  output logic [7:0]   ref_cs,
  output logic [7:0]   ref_we,
  output logic [71:0]  ref_addr,
  output logic [63:0]  ref_wdata,
  output logic [4*REF_WORDS-1:0]  ref_sel,
  input  logic [64*REF_WORDS-1:0] ref_rdata,
  output logic         pk_sum_valid,
  output logic [26:0]  pk_sum,
  output logic         pk_tok_valid,
  output logic [1:0]   pk_tok_strip,
  output logic         pk_tok_ok,
  output logic [9:0]   pk_tok_px,
  output logic [9:0]   pk_tok_py,
  output logic         pk_tok_last
);

  localparam int ROWS = CORR_ROWS;

  // The next pass starts its preload while the readout of this one runs.
  // Its first accumulate then lands on the edge of the last lane's readout.
  localparam int NEXT_AT   = 17 * ROWS - 26;
  localparam int NEXT_ROW  = NEXT_AT / 17;
  localparam int NEXT_LANE = NEXT_AT % 17;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    EMIT,
    SEARCH
  } state_t;

  state_t                state;
  logic [1:0]            strip;
  logic                  ok;
  logic                  buffer;
  logic [7:0]            mean;
  logic [9:0]            px;
  logic [9:0]            py;
  logic                  last;
  logic [5:0]            gap;

  logic                  pass_run;
  logic [4:0]            line_count;
  logic [6:0]            column;
  logic [4:0]            base;
  logic [2:0]            rows;
  logic                  last_pass;
  logic [8:0]            strip_addr;
  logic                  pass_end;
  logic [4:0]            next_base;

  logic                  readout_run;
  logic [4:0]            readout_lane;
  logic [2:0]            readout_row;
  logic [2:0]            readout_rows;
  logic                  readout_final;
  logic [1:0]            readout_tail;
  logic                  readout_end;
  logic                  next_pass;

  logic                  feed_line;
  logic                  feed_next;
  logic                  strip_read;
  logic [2:0]            feed_delay;

  logic [1:0]            look_group;
  logic [4:0]            look_quad;
  logic                  look_line;
  logic                  look_next;
  logic                  look_wrap;
  logic                  preload;
  logic [1:0]            preload_group;
  logic [2:0]            preload_word;
  logic                  shadow_read;
  logic                  rd_req;
  logic [1:0]            rd_group;
  logic [4:0]            rd_line;
  logic [4:0]            rd_word;
  logic                  sh_req;
  logic [1:0]            sh_group;
  logic [4:0]            sh_line;
  logic [4:0]            sh_word;
  logic [16*REF_WORDS-1:0] ref_tag;

  logic                  root_swap;
  logic [1:0]            root_byte;
  logic                  root_feed_load;
  logic                  root_acc_valid;
  logic                  root_acc_first;
  logic [4:0]            root_lane;
  logic [2:0]            root_row;
  logic                  root_valid;
  logic                  root_end;
  logic [1:0][2:0]       out_row;
  logic [1:0]            out_valid;
  logic [1:0]            out_end;
  logic                  sums_done;

  logic [31:0]           strip_word;
  logic [1:0]            strip_index;
  logic [7:0]            strip_byte;
  logic [8:0]            pixel;

  logic [ROWS-1:0]       row_enable;
  logic [ROWS-1:0][26:0] row_sum;
  logic [7:0][26:0]      row_sum_all;

  // accept tokens and wait for the reference
  assign tok_ready = (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      strip   <= 2'd0;
      ok      <= 1'b0;
      buffer  <= 1'b0;
      mean    <= 8'd0;
      px      <= 10'd0;
      py      <= 10'd0;
      last    <= 1'b0;
      ref_req <= 1'b0;
      ref_req_frame <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (tok_valid) begin
            strip         <= tok_strip;
            ok            <= tok_ok;
            buffer        <= tok_buf;
            mean          <= tok_mean;
            px            <= tok_px;
            py            <= tok_py;
            last          <= tok_last;
            ref_req_frame <= tok_frame;
            ref_req       <= tok_ok;
            state         <= tok_ok ? REQUEST : EMIT;
          end
        end
        REQUEST: begin
          if (ref_grant) begin
            ref_req <= 1'b0;
            state   <= SEARCH;
          end else if (ref_absent) begin
            ref_req <= 1'b0;
            ok      <= 1'b0;
            state   <= EMIT;
          end
        end
        EMIT: begin
          if (gap == 6'd0) begin
            state <= IDLE;
          end
        end
        SEARCH: begin
          if (sums_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ref_req_strip = strip;

  // pass the token on, at least 64 cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_tok_valid <= 1'b0;
      pk_tok_strip <= 2'd0;
      pk_tok_ok    <= 1'b0;
      pk_tok_px    <= 10'd0;
      pk_tok_py    <= 10'd0;
      pk_tok_last  <= 1'b0;
      gap          <= 6'd0;
    end else begin
      pk_tok_valid <= ((state == EMIT) && (gap == 6'd0)) || sums_done;
      if (((state == EMIT) && (gap == 6'd0)) || sums_done) begin
        pk_tok_strip <= strip;
        pk_tok_ok    <= ok;
        pk_tok_px    <= px;
        pk_tok_py    <= py;
        pk_tok_last  <= last;
      end
      if (pk_tok_valid) begin
        gap <= 6'd63;
      end else if (gap != 6'd0) begin
        gap <= gap - 6'd1;
      end
    end
  end

  // free the strip buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_release <= 2'b00;
    end else begin
      buf_release <= 2'b00;
      if ((state == REQUEST) && !ref_grant && ref_absent) begin
        buf_release[buffer] <= 1'b1;
      end
      if (pass_end && last_pass) begin
        buf_release[buffer] <= 1'b1;
      end
    end
  end

  // step through the lines of a pass, line 0 being the preload
  assign pass_end  = pass_run && (line_count == 5'd16) && (column == 7'd111);
  assign next_base = base - 5'(ROWS);
  assign next_pass = readout_run && !readout_final && (readout_row == 3'(NEXT_ROW)) && (readout_lane == 5'(NEXT_LANE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_run   <= 1'b0;
      line_count <= 5'd0;
      column     <= 7'd0;
      base       <= 5'd0;
      rows       <= 3'd0;
      last_pass  <= 1'b0;
      strip_addr <= 9'd0;
    end else begin
      // Start the first pass four columns early, so that refresh writes
      // still queued at the grant reach their macros before the first read.
      if (state == REQUEST && ref_grant) begin
        pass_run   <= 1'b1;
        line_count <= 5'd0;
        column     <= 7'd84;
        base       <= 5'd16;
        rows       <= 3'(ROWS);
        last_pass  <= (ROWS >= 17);
        strip_addr <= 9'd0;
      end else if (next_pass) begin
        pass_run   <= 1'b1;
        line_count <= 5'd0;
        column     <= 7'd88;
        base       <= next_base;
        rows       <= ({1'b0, next_base} + 6'd1 < 6'(ROWS)) ? 3'(next_base + 5'd1) : 3'(ROWS);
        last_pass  <= ({1'b0, next_base} + 6'd1 <= 6'(ROWS));
        strip_addr <= 9'd0;
      end else if (pass_run) begin
        if (column == 7'd111) begin
          column <= 7'd0;
          if (line_count == 5'd16) begin
            pass_run <= 1'b0;
          end else begin
            line_count <= line_count + 5'd1;
          end
        end else begin
          column <= column + 7'd1;
        end
        if (strip_read) begin
          strip_addr <= strip_addr + 9'd1;
        end
      end
    end
  end

  // Window loads keep their columns. A feed word read for column h is
  // loaded four cycles after h, and the shadow words of the next line are
  // swapped in at the end of the line.
  assign feed_line   = pass_run && (line_count != 5'd0) && (column >= 7'd2) && (column <= 7'd102) && (column[1:0] == 2'd2);
  assign feed_next   = pass_run && (line_count <= 5'd15) && (column == 7'd110);
  assign strip_read  = pass_run && (column[1:0] == 2'd1) && (line_count == 5'd0 ? column >= 7'd105 : !(line_count == 5'd16 && column > 7'd101));

  // Rows 2k and 2k + 1 form group k and read lines of opposite parity, so
  // they always use opposite walls. Group k reads the feed word of column
  // h in cycle h - 4 + k and the row holds it until the load, so the feed
  // reads of groups 0 to 3 fall on columns 2, 3, 0 and 1 mod 4. Shadow
  // reads take columns 1 mod 4, whose feed slot only exists at seven rows
  // where each wall returns two words.
  assign look_group = column[1:0] + 2'd2;
  assign look_quad  = column[6:2] + {4'd0, column[1]};
  assign look_line  = pass_run && (line_count != 5'd0) && (look_quad <= 5'd25);
  assign look_next  = pass_run && (line_count <= 5'd15) && (look_quad == 5'd27);
  assign look_wrap  = pass_run && (line_count <= 5'd15) && (look_quad == 5'd28);

  // The preload has no feed reads, so its shadow reads run groups 0 to 2
  // back to back from column 88 and end at column 102, before the reads
  // for column 110. Group 3 reads with group 0 on the other word.
  assign preload     = pass_run && (line_count == 5'd0) && (column >= 7'd88) && (preload_word <= 3'd4);
  assign shadow_read = pass_run && (line_count != 5'd0) && (line_count <= 5'd15) && (column[1:0] == 2'd1) && (column[6:4] <= 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_group <= 2'd0;
      preload_word  <= 3'd0;
    end else begin
      if ((state == REQUEST && ref_grant) || next_pass) begin
        preload_group <= 2'd0;
        preload_word  <= 3'd0;
      end else if (preload) begin
        if (preload_group == 2'd2) begin
          preload_group <= 2'd0;
          preload_word  <= preload_word + 3'd1;
        end else begin
          preload_group <= preload_group + 2'd1;
        end
      end
    end
  end

  // feed reads, and the preload of group 3
  assign rd_req   = look_line || look_next || look_wrap || (preload && preload_group == 2'd0);
  assign rd_group = preload ? 2'd3 : look_group;
  assign rd_line  = base + line_count - {4'd0, look_line};

  always_comb begin
    if (preload) begin
      rd_word = {2'd0, preload_word};
    end else if (look_line) begin
      rd_word = look_quad + 5'd6;
    end else if (look_next) begin
      rd_word = 5'd5;
    end else begin
      rd_word = 5'd6;
    end
  end

  // shadow reads
  assign sh_req   = preload || shadow_read;
  assign sh_group = preload ? preload_group : column[3:2];
  assign sh_line  = base + line_count;
  assign sh_word  = preload ? {2'd0, preload_word} : {2'd0, column[6:4]};

  favg_ref_hub #(
    .WORDS (REF_WORDS)
  ) u_hub (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rd_req    (rd_req),
    .rd_group  (rd_group),
    .rd_shadow (preload),
    .rd_line   (rd_line),
    .rd_word   (rd_word),
    .sh_req    (sh_req),
    .sh_group  (sh_group),
    .sh_line   (sh_line),
    .sh_word   (sh_word),
    .rd_strip  (strip),
    .rd_rows   (rows),
    .rf_valid  (rf_valid),
    .rf_ready  (rf_ready),
    .rf_macro  (rf_macro),
    .rf_addr   (rf_addr),
    .rf_data   (rf_data),
    .ref_cs    (ref_cs),
    .ref_we    (ref_we),
    .ref_addr  (ref_addr),
    .ref_wdata (ref_wdata),
    .ref_sel   (ref_sel),
    .ref_tag   (ref_tag)
  );

  // read the strip, one word per four pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sbuf_rd_cs   <= 2'b00;
      sbuf_rd_addr <= 9'd0;
    end else begin
      sbuf_rd_cs   <= 2'b00;
      if (strip_read) begin
        sbuf_rd_cs[buffer] <= 1'b1;
      end
      sbuf_rd_addr <= strip_addr;
    end
  end

  // subtract the mean at the root of the pixel tree
  always_ff @(posedge clk) begin
    if (column[1:0] == 2'd1) begin
      strip_word <= buffer ? sbuf1_rdata : sbuf0_rdata;
    end
  end

  assign strip_index = column[1:0] + 2'd2;
  assign strip_byte  = strip_word[8*strip_index +: 8];

  always_ff @(posedge clk) begin
    pixel <= {1'b0, strip_byte} - {1'b0, mean};
  end

  // delay the feed loads to four cycles after their column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_delay <= 3'd0;
    end else begin
      feed_delay <= {feed_delay[1:0], feed_line || feed_next};
    end
  end

  // register the row controls at the root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_swap      <= 1'b0;
      root_byte      <= 2'd0;
      root_feed_load <= 1'b0;
      root_acc_valid <= 1'b0;
      root_acc_first <= 1'b0;
    end else begin
      root_swap      <= feed_next;
      root_byte      <= strip_index;
      root_feed_load <= feed_delay[2];
      root_acc_valid <= pass_run && (line_count != 5'd0);
      root_acc_first <= pass_run && (line_count == 5'd1) && (column == 7'd0);
    end
  end

  // read out the sums of a pass, row by row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_run   <= 1'b0;
      readout_lane  <= 5'd0;
      readout_row   <= 3'd0;
      readout_rows  <= 3'd0;
      readout_final <= 1'b0;
      readout_tail  <= 2'd0;
    end else begin
      readout_tail <= {readout_tail[0], readout_run};
      if (pass_end) begin
        readout_run   <= 1'b1;
        readout_lane  <= 5'd0;
        readout_row   <= 3'd0;
        readout_rows  <= rows;
        readout_final <= last_pass;
      end else if (readout_run) begin
        if (readout_lane == 5'd16) begin
          readout_lane <= 5'd0;
          readout_row  <= readout_row + 3'd1;
          if (readout_end) begin
            readout_run <= 1'b0;
          end
        end else begin
          readout_lane <= readout_lane + 5'd1;
        end
      end
    end
  end

  assign readout_end = (readout_lane == 5'd16) && (readout_row == readout_rows - 3'd1);

  // follow the readout to the peak interface
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_lane  <= 5'd0;
      root_row   <= 3'd0;
      root_valid <= 1'b0;
      root_end   <= 1'b0;
      out_row    <= '0;
      out_valid  <= 2'd0;
      out_end    <= 2'd0;
      sums_done  <= 1'b0;
    end else begin
      root_lane    <= readout_lane;
      root_row     <= readout_row;
      root_valid   <= readout_run;
      root_end     <= readout_run && readout_end && readout_final;
      out_row[0]   <= root_row;
      out_row[1]   <= out_row[0];
      out_valid    <= {out_valid[0], root_valid};
      out_end      <= {out_end[0], root_end};
      sums_done    <= out_end[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_sum_valid <= 1'b0;
    end else begin
      pk_sum_valid <= out_valid[1];
    end
  end

  assign row_sum_all = 216'(row_sum);

  always_ff @(posedge clk) begin
    pk_sum <= row_sum_all[out_row[1]];
  end

  // Rows keep their clock through the readout, which overlaps the
  // preload of the next pass.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign row_enable[r] = (pass_run && (3'(r) < rows)) || ((readout_run || readout_tail != 2'd0) && (3'(r) < readout_rows));

    favg_corr_row #(
      .ROW   (r),
      .WORDS (REF_WORDS)
    ) u_row (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .enable         (row_enable[r]),
      .pixel_in       (pixel),
      .swap_in        (root_swap),
      .byte_in        (root_byte),
      .feed_load_in   (root_feed_load),
      .acc_valid_in   (root_acc_valid),
      .acc_first_in   (root_acc_first),
      .lane_in        (root_lane),
      .ref_rdata      (ref_rdata),
      .ref_tag        (ref_tag),
      .sum_out        (row_sum[r])
    );
  end

endmodule
