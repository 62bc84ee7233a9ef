// SRAM wrapper

module favg_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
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
  logic        p1_csb_q;
  logic [8:0]  p1_addr_q;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  // register selects, active low at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_csb_q <= 1'b1;
      p1_csb_q <= 1'b1;
    end else begin
      p0_csb_q <= ~p0_cs;
      p1_csb_q <= ~p1_cs;
    end
  end

  // register address and data
  always_ff @(posedge clk) begin
    p0_web_q   <= ~p0_we;
    p0_wmask_q <= p0_wmask;
    p0_addr_q  <= p0_addr;
    p0_wdata_q <= p0_wdata;
    p1_addr_q  <= p1_addr;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_csb_q),
    .web0   (p0_web_q),
    .wmask0 (p0_wmask_q),
    .addr0  (p0_addr_q),
    .din0   (p0_wdata_q),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (p1_csb_q),
    .addr1  (p1_addr_q),
    .dout1  (p1_dout)
  );

  // The read data leave the macro after the falling edge, so the
  // capture register takes them straight from the pins, with no enable.
  always_ff @(posedge clk) begin
    p0_rdata <= p0_dout;
    p1_rdata <= p1_dout;
  end

endmodule
