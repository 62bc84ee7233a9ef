// SRAM wrapper

module favg_sram_512x32 #(
  parameter bit PORT1_USED = 1'b1,
  parameter bit CLK0_GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        p0_cs,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_cs,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_csb_q;
  logic        p0_web_q;
  logic [3:0]  p0_wmask_q;
  logic [8:0]  p0_addr_q;
  logic [31:0] p0_wdata_q;
  logic        p0_clk;
  logic [31:0] p0_dout;
  logic        p1_csb_q;
  logic [8:0]  p1_addr_q;
  logic        p1_clk;
  logic        p1_csb;
  logic [8:0]  p1_addr_macro;
  logic [31:0] p1_dout;

  // register port 0, select active low at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_csb_q <= 1'b1;
    end else begin
      p0_csb_q <= ~p0_cs;
    end
  end

  always_ff @(posedge clk) begin
    p0_web_q   <= ~p0_we;
    p0_wmask_q <= p0_wmask;
    p0_addr_q  <= p0_addr;
    p0_wdata_q <= p0_wdata;
  end

  // Gate clk0 with the registered select, which is settled a whole cycle
  // before the edge that samples it. The macro ignores an edge with csb0
  // high and keeps dout, so the edges removed are exactly those that did
  // nothing. scan_en opens the gate in shift.
  if (CLK0_GATED) begin : g_clk0_gate
    favg_clock_gate u_gate (
      .clk     (clk),
      .enable  (~p0_csb_q),
      .scan_en (scan_en),
      .gclk    (p0_clk)
    );
  end else begin : g_clk0_free
    assign p0_clk = clk;
  end

  // register port 1, or hold its clock low and its select high
  if (PORT1_USED) begin : g_port1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p1_csb_q <= 1'b1;
      end else begin
        p1_csb_q <= ~p1_cs;
      end
    end

    always_ff @(posedge clk) begin
      p1_addr_q <= p1_addr;
    end

    always_ff @(posedge clk) begin
      p1_rdata <= p1_dout;
    end

    assign p1_clk        = clk;
    assign p1_csb        = p1_csb_q;
    assign p1_addr_macro = p1_addr_q;
  end else begin : g_port1_off
    assign p1_clk        = 1'b0;
    assign p1_csb        = 1'b1;
    assign p1_addr_macro = 9'd0;
    assign p1_rdata      = 32'd0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (p0_csb_q),
    .web0   (p0_web_q),
    .wmask0 (p0_wmask_q),
    .addr0  (p0_addr_q),
    .din0   (p0_wdata_q),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (p1_csb),
    .addr1  (p1_addr_macro),
    .dout1  (p1_dout)
  );

  // The read data leave the macro after the falling edge, so the
  // capture register takes them straight from the pins, with no enable.
  always_ff @(posedge clk) begin
    p0_rdata <= p0_dout;
  end

endmodule
