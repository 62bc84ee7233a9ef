// Netlist with cells off the list

module favg_small_row (clk, d, q);
  input clk;
  input [1:0] d;
  output q;
  wire n1;

  sky130_fd_sc_hd__nand4_1 u_nand (.A(d[0]), .B(d[1]), .C(d[0]), .D(d[1]), .Y(n1));
  sky130_fd_sc_hd__dfxtp_1 \u_row.q_reg[0] (.CLK(clk), .D(n1), .Q(q));
endmodule

module small_top (clk, d, q, addr);
  input clk;
  input [1:0] d;
  input [8:0] addr;
  output q;
  wire gclk;
  wire [31:0] dout;

  (* keep *)
  sky130_fd_sc_hd__sdlclkp_2 \u_gate.u_cell (.CLK(clk), .GATE(d[0]), .SCE(1'b0), .GCLK(gclk));
  favg_small_row u_row (.clk(gclk), .d(d), .q(q));
  sky130_fd_sc_hd__a21oi_1 u_a21oi (.A1(d[0]), .A2(d[1]), .B1(q), .Y());
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_ref0.u_macro (.clk0(clk), .csb0(1'b0), .web0(1'b1),
    .wmask0(4'hf), .addr0(addr), .din0(32'd0), .dout0(dout), .clk1(clk), .csb1(1'b1),
    .addr1(9'd0), .dout1());
endmodule
