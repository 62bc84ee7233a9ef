// Reference memory hub

module favg_ref_hub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req,
  input  logic [4:0]   rd_line,
  input  logic [4:0]   rd_word,
  input  logic [1:0]   rd_strip,
  input  logic [2:0]   rd_rows,
  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [2:0]   rf_macro,
  input  logic [8:0]   rf_addr,
  input  logic [31:0]  rf_data,
  output logic [7:0]   ref_cs,
  output logic [7:0]   ref_we,
  output logic [71:0]  ref_addr,
  output logic [255:0] ref_wdata
);

  localparam int DEPTH = 4;

  logic [7:0]                  read;
  logic [7:0]                  write;
  logic [7:0][8:0]             read_addr;
  logic [1:0][DEPTH-1:0][1:0]  queue_macro;
  logic [1:0][DEPTH-1:0][8:0]  queue_addr;
  logic [1:0][DEPTH-1:0][31:0] queue_data;
  logic [1:0][1:0]             head;
  logic [1:0][1:0]             tail;
  logic [1:0][2:0]             count;
  logic [1:0]                  full;
  logic [1:0]                  push;
  logic [1:0]                  pop;
  logic [1:0][1:0]             head_macro;
  logic [1:0][8:0]             head_addr;
  logic [1:0][31:0]            head_data;
  logic [1:0][31:0]            wall_wdata;

  // Row r reads line rd_line - r. Macro m therefore serves row
  // (rd_line - m) mod 8, and that line's block of 32 words is line / 8.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [2:0] row;
      logic [1:0] block;
      row          = rd_line[2:0] - 3'(m);
      block        = rd_line[4:3] - {1'b0, (3'(m) > rd_line[2:0])};
      read[m]      = rd_req && (row < rd_rows);
      read_addr[m] = {rd_strip, block, rd_word};
    end
  end

  // queue refresh writes per wall
  assign full[0]  = (count[0] == 3'(DEPTH));
  assign full[1]  = (count[1] == 3'(DEPTH));
  assign rf_ready = !full[rf_macro[2]];

  for (genvar w = 0; w < 2; w++) begin : g_wall
    assign push[w]       = rf_valid && rf_ready && (rf_macro[2] == 1'(w));
    assign head_macro[w] = queue_macro[w][head[w]];
    assign head_addr[w]  = queue_addr[w][head[w]];
    assign head_data[w]  = queue_data[w][head[w]];

    // write when the head's macro is not read
    assign pop[w] = (count[w] != 3'd0) && !read[{1'(w), head_macro[w]}];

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

    always_ff @(posedge clk) begin
      if (push[w]) begin
        queue_macro[w][tail[w]] <= rf_macro[1:0];
        queue_addr[w][tail[w]]  <= rf_addr;
        queue_data[w][tail[w]]  <= rf_data;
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
      write[m] = pop[m / 4] && (head_macro[m / 4] == 2'(m % 4));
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
        ref_addr[9*m +: 9] <= head_addr[m / 4];
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_wdata
    assign ref_wdata[32*m +: 32] = wall_wdata[m / 4];
  end

endmodule
