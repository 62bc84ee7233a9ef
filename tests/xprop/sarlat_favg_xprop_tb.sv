// Four-state reset check

`timescale 1ns/1ps

module sarlat_favg_xprop_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [15:0]  adc_data = '0;
  logic         adc_valid = 1'b0;
  logic         adc_line = 1'b0;
  logic         adc_frame = 1'b0;
  logic [127:0] aux_in_data = '0;
  logic         aux_in_valid = 1'b0;
  logic [127:0] aux_out_data;
  logic         aux_out_valid;
  logic [3:0]   awid;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awlock;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic [3:0]   awqos;
  logic         awvalid;
  logic [63:0]  wdata;
  logic [7:0]   wstrb;
  logic         wlast;
  logic         wvalid;
  logic         bready;
  logic [3:0]   arid;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arlock;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic [3:0]   arqos;
  logic         arvalid;
  logic         rready;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [23:0]  scan_out;
  int           errors = 0;

  always #5.0 clk = ~clk;
  always #12.5 pclk = ~pclk;

  sarlat_favg dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .adc_data (adc_data), .adc_valid (adc_valid), .adc_line (adc_line), .adc_frame (adc_frame),
    .aux_in_data (aux_in_data), .aux_in_valid (aux_in_valid),
    .aux_out_data (aux_out_data), .aux_out_valid (aux_out_valid),
    .m_axi_awid (awid), .m_axi_awaddr (awaddr), .m_axi_awlen (awlen), .m_axi_awsize (awsize),
    .m_axi_awburst (awburst), .m_axi_awlock (awlock), .m_axi_awcache (awcache), .m_axi_awprot (awprot),
    .m_axi_awqos (awqos), .m_axi_awvalid (awvalid), .m_axi_awready (1'b1),
    .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast), .m_axi_wvalid (wvalid),
    .m_axi_wready (1'b1),
    .m_axi_bid (4'd0), .m_axi_bresp (2'd0), .m_axi_bvalid (1'b0), .m_axi_bready (bready),
    .m_axi_arid (arid), .m_axi_araddr (araddr), .m_axi_arlen (arlen), .m_axi_arsize (arsize),
    .m_axi_arburst (arburst), .m_axi_arlock (arlock), .m_axi_arcache (arcache), .m_axi_arprot (arprot),
    .m_axi_arqos (arqos), .m_axi_arvalid (arvalid), .m_axi_arready (1'b1),
    .m_axi_rid (4'd0), .m_axi_rdata (64'd0), .m_axi_rresp (2'd0), .m_axi_rlast (1'b0),
    .m_axi_rvalid (1'b0), .m_axi_rready (rready),
    .apb_psel (psel), .apb_penable (penable), .apb_pwrite (pwrite), .apb_paddr (paddr),
    .apb_pwdata (pwdata), .apb_pstrb (4'hf), .apb_pprot (3'd0),
    .apb_prdata (prdata), .apb_pready (pready), .apb_pslverr (pslverr), .irq (irq),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (24'd0), .scan_out (scan_out)
  );

  // check every control output for unknown bits
  task automatic check_controls(input string when);
    logic [31:0] controls;
    controls = {awvalid, wvalid, wlast, bready, arvalid, rready, pready, pslverr, irq, aux_out_valid, scan_out[0], scan_out[23]};
    if ($isunknown(controls)) begin
      $display("XPROP FAIL %s: unknown control output %b at %0t", when, controls, $time);
      errors++;
    end
    if (awvalid === 1'b1 && $isunknown({awid, awaddr, awlen})) begin
      $display("XPROP FAIL %s: unknown AW payload at %0t", when, $time);
      errors++;
    end
    if (arvalid === 1'b1 && $isunknown({arid, araddr, arlen})) begin
      $display("XPROP FAIL %s: unknown AR payload at %0t", when, $time);
      errors++;
    end
  endtask

  // read one register through APB
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    if ($isunknown({prdata, pslverr})) begin
      $display("XPROP FAIL read 0x%03h: unknown read data or error at %0t", address, $time);
      errors++;
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    $display("xprop: both resets held for 200 ns");
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;

    // let the synchronisers release, then watch the outputs
    repeat (8) @(posedge pclk);
    $display("xprop: checking control outputs for 2,000 core cycles");
    repeat (2000) begin
      @(negedge clk);
      check_controls("after reset");
    end

    $display("xprop: reading registers");
    apb_read(12'h000);
    apb_read(12'h104);
    apb_read(12'h108);
    apb_read(12'h110);

    if (errors == 0) begin
      $display("xprop: PASS, no control output unknown after reset");
    end else begin
      $display("xprop: FAIL, %0d unknown values", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
