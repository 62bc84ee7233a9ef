// Reference memory hub

module favg_ref_hub #(
  parameter int WORDS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  rd_req,
  input  logic [1:0]            rd_group,
  input  logic                  rd_shadow,
  input  logic [4:0]            rd_line,
  input  logic [4:0]            rd_word,
  input  logic                  sh_req,
  input  logic [1:0]            sh_group,
  input  logic [4:0]            sh_line,
  input  logic [4:0]            sh_word,
  input  logic [1:0]            rd_strip,
  input  logic [2:0]            rd_rows,
  input  logic                  rf_valid,
  output logic                  rf_ready,
  input  logic [2:0]            rf_macro,
  input  logic [8:0]            rf_addr,
  input  logic [31:0]           rf_data,
  output logic [7:0]            ref_cs,
  output logic [7:0]            ref_we,
  output logic [71:0]           ref_addr,
  output logic [63:0]           ref_wdata,
  output logic [4*WORDS-1:0]    ref_sel,
  output logic [16*WORDS-1:0]   ref_tag
);

  localparam int DEPTH = 4;
  localparam int TAG   = 8;

  logic [3:0]                        want;
  logic [3:0][2:0]                   want_row;
  logic [3:0][4:0]                   want_line;
  logic [3:0][8:0]                   want_addr;
  logic [3:0]                        want_shadow;
  logic [3:0]                        want_lane;
  logic [7:0]                        read;
  logic [7:0]                        write;
  logic [7:0][8:0]                   read_addr;
  logic [1:0][WORDS-1:0][1:0]        sel_next;
  logic [1:0][WORDS-1:0][TAG-1:0]    tag_next;
  logic [3:0][1:0][WORDS-1:0][1:0]   sel_pipe;
  logic [4:0][1:0][WORDS-1:0]        tag_valid;
  logic [4:0][1:0][WORDS-1:0][TAG-2:0] tag_pipe;
  // Each queue entry is written on its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [1:0][DEPTH-1:0][1:0]        queue_macro;
  logic [1:0][DEPTH-1:0][8:0]        queue_addr;
  logic [1:0][DEPTH-1:0][31:0]       queue_data;
  // verilator lint_on MULTIDRIVEN
  logic [1:0][1:0]                   head;
  logic [1:0][1:0]                   tail;
  logic [1:0][2:0]                   count;
  logic [1:0]                        full;
  logic [1:0]                        push;
  logic [1:0]                        pop;
  logic [1:0][1:0]                   head_macro;
  logic [1:0][8:0]                   head_addr;
  logic [1:0][31:0]                  head_data;
  logic [1:0][31:0]                  wall_wdata;

  // Each request serves the rows 2 * group and 2 * group + 1. Row r
  // reads line - r, so the two rows always fall on opposite walls.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (q < 2) begin
        want_row[q]    = {rd_group, 1'(q)};
        want_line[q]   = rd_line - 5'({rd_group, 1'(q)});
        want_addr[q]   = {rd_strip, want_line[q][4:3], rd_word};
        want_shadow[q] = rd_shadow;
        want_lane[q]   = 1'b0;
        want[q]        = rd_req && (want_row[q] < rd_rows);
      end else begin
        want_row[q]    = {sh_group, 1'(q)};
        want_line[q]   = sh_line - 5'({sh_group, 1'(q)});
        want_addr[q]   = {rd_strip, want_line[q][4:3], sh_word};
        want_shadow[q] = 1'b1;
        want_lane[q]   = (WORDS > 1);
        want[q]        = sh_req && (want_row[q] < rd_rows);
      end
    end
  end

  // decode the reads per macro
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read[m]      = 1'b0;
      read_addr[m] = '0;
      for (int q = 0; q < 4; q++) begin
        if (want[q] && want_line[q][2:0] == 3'(m)) begin
          read[m]      = 1'b1;
          read_addr[m] = read_addr[m] | want_addr[q];
        end
      end
    end
  end

  // Macro m lies in wall m mod 2. The schedule gives each wall word at
  // most one read a cycle, so the selects and tags are plain OR terms.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int l = 0; l < WORDS; l++) begin
        sel_next[w][l] = '0;
        tag_next[w][l] = '0;
        for (int q = 0; q < 4; q++) begin
          if (want[q] && want_line[q][0] == 1'(w) && 32'(want_lane[q]) == l) begin
            sel_next[w][l] = sel_next[w][l] | want_line[q][2:1];
            tag_next[w][l] = tag_next[w][l] | {1'b1, want_shadow[q], (q < 2) ? rd_word[2:0] : sh_word[2:0], want_row[q]};
          end
        end
      end
    end
  end

  // Align the select with the read data at the wall, four cycles after
  // the request, and the tag with the wall word one cycle later.
  always_ff @(posedge clk) begin
    sel_pipe[0] <= sel_next;
    for (int s = 1; s < 4; s++) begin
      sel_pipe[s] <= sel_pipe[s-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        for (int l = 0; l < WORDS; l++) begin
          tag_valid[0][w][l] <= tag_next[w][l][TAG-1];
        end
      end
      for (int s = 1; s < 5; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int l = 0; l < WORDS; l++) begin
        tag_pipe[0][w][l] <= tag_next[w][l][TAG-2:0];
      end
    end
    for (int s = 1; s < 5; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  assign ref_sel = sel_pipe[3];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int l = 0; l < WORDS; l++) begin
        ref_tag[TAG*(w*WORDS+l) +: TAG] = {tag_valid[4][w][l], tag_pipe[4][w][l]};
      end
    end
  end

  // queue refresh writes per wall
  assign full[0]  = (count[0] == 3'(DEPTH));
  assign full[1]  = (count[1] == 3'(DEPTH));
  assign rf_ready = !full[rf_macro[0]];

  for (genvar w = 0; w < 2; w++) begin : g_wall
    assign push[w]       = rf_valid && rf_ready && (rf_macro[0] == 1'(w));
    assign head_macro[w] = queue_macro[w][head[w]];
    assign head_addr[w]  = queue_addr[w][head[w]];
    assign head_data[w]  = queue_data[w][head[w]];

    // write when the head's macro is not read
    assign pop[w] = (count[w] != 3'd0) && !read[{head_macro[w], 1'(w)}];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[w]  <= 2'd0;
        tail[w]  <= 2'd0;
        count[w] <= 3'd0;
      end else begin
        if (push[w]) begin
          tail[w] <= tail[w] + 2'd1;
        end
        if (pop[w]) begin
          head[w] <= head[w] + 2'd1;
        end
        count[w] <= count[w] + {2'd0, push[w]} - {2'd0, pop[w]};
      end
    end

    // clock each entry only when it is pushed
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_load;
      logic entry_clk;

      assign entry_load = push[w] && tail[w] == 2'(e);

      favg_clock_gate u_gate_queue (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        queue_macro[w][e] <= rf_macro[2:1];
        queue_addr[w][e]  <= rf_addr;
        queue_data[w][e]  <= rf_data;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[w]) begin
        wall_wdata[w] <= head_data[w];
      end
    end
  end

  // drive port 0 of each macro
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      write[m] = pop[m % 2] && (head_macro[m % 2] == 2'(m / 2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_cs <= 8'd0;
      ref_we <= 8'd0;
    end else begin
      ref_cs <= read | write;
      ref_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (read[m]) begin
        ref_addr[9*m +: 9] <= read_addr[m];
      end else begin
        ref_addr[9*m +: 9] <= head_addr[m % 2];
      end
    end
  end

  assign ref_wdata = wall_wdata;

endmodule
