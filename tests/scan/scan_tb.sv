// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.svh"

  // The periods differ, so a chain on the wrong clock shifts a wrong number of times
  localparam realtime CLK_PERIOD = 40ns;
  localparam realtime PCLK_PERIOD = 52ns;
  localparam int PROGRESS = 256;
  localparam int FLOP_CHECKS = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  sarlat_favg dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [2*LONGEST-1:0] pattern [CHAINS];
  int flop_errors [CHAINS];
  int first_flop [CHAINS];
  int flop_checks [CHAINS];
  int unload_errors [CHAINS];
  int first_unload [CHAINS];
  int unload_bits [CHAINS];

  // Compare every flop of a domain with the bit shifted in count-1-position edges ago
  task automatic check_flops(input bit on_pclk, input int count);
    logic [LONGEST-1:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_PCLK[chain] != on_pclk)
        continue;
      state = chain_state(chain);
      flop_checks[chain]++;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (state[position] !== pattern[chain][count - 1 - position]) begin
          if (flop_errors[chain] == 0)
            first_flop[chain] = position;
          flop_errors[chain]++;
        end
      end
    end
  endtask

  // Compare each scan output with the bit shifted in exactly LENGTH edges ago
  task automatic check_unload(input bit on_pclk, input int count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_PCLK[chain] != on_pclk || count < LENGTH[chain])
        continue;
      unload_bits[chain]++;
      if (scan_out[chain] !== pattern[chain][count - LENGTH[chain]]) begin
        if (unload_errors[chain] == 0)
          first_unload[chain] = count - LENGTH[chain];
        unload_errors[chain]++;
      end
    end
  endtask

  // Load a domain's chains, check the flops, then shift the pattern out
  task automatic shift(input bit on_pclk);
    string name = on_pclk ? "pclk" : "clk";
    realtime half = (on_pclk ? PCLK_PERIOD : CLK_PERIOD) / 2;
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (ON_PCLK[chain] == on_pclk && LENGTH[chain] > longest)
        longest = LENGTH[chain];
    if (longest == 0)
      return;

    $display("scan: %s shifts %0d cycles", name, 2 * longest);
    for (int count = 1; count <= 2 * longest; count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (ON_PCLK[chain] == on_pclk)
          scan_in[chain] = pattern[chain][count - 1];
      #half;
      if (on_pclk)
        pclk = 1'b1;
      else
        clk = 1'b1;
      #half;
      if (on_pclk)
        pclk = 1'b0;
      else
        clk = 1'b0;

      // Check the flops once loaded and for 63 more cycles, because two swapped
      // neighbours pass every check in which they hold equal bits
      if (count >= longest && count < longest + FLOP_CHECKS)
        check_flops(on_pclk, count);
      if (count == longest)
        $display("scan: %s loaded after %0d cycles, flops checked", name, count);
      check_unload(on_pclk, count);
      if (count % PROGRESS == 0)
        $display("scan: %s cycle %0d of %0d", name, count, 2 * longest);
    end
  endtask

  initial begin
    int seed;
    int failed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("scan: %0d chains, longest %0d flops, seed %0d", CHAINS, LONGEST, seed);
    if ($bits(scan_out) != $bits(dut.scan_out)) begin
      $display("scan: FAIL the table has %0d chains for %0d scan outputs", CHAINS, $bits(dut.scan_out));
      $fatal(1);
    end

    // Draw a pattern for every chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < 2 * LONGEST; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
      first_flop[chain] = -1;
      first_unload[chain] = -1;
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string flops;
      string outputs;
      if (flop_errors[chain] == 0)
        flops = $sformatf("flops ok in %0d checks", flop_checks[chain]);
      else
        flops = $sformatf("%0d flop values wrong in %0d checks, first at position %0d", flop_errors[chain],
                          flop_checks[chain], first_flop[chain]);
      if (unload_errors[chain] == 0)
        outputs = $sformatf("scan_out ok in %0d bits", unload_bits[chain]);
      else
        outputs = $sformatf("scan_out %0d of %0d bits wrong, first at bit %0d", unload_errors[chain],
                            unload_bits[chain], first_unload[chain]);
      if (flop_errors[chain] != 0 || unload_errors[chain] != 0)
        failed++;
      $display("scan: chain %2d %s %4d flops, %s, %s", chain, ON_PCLK[chain] ? "pclk" : "clk ", LENGTH[chain],
               flops, outputs);
    end
    if (failed == 0) begin
      $display("scan: PASS");
      $finish;
    end
    $display("scan: FAIL %0d of %0d chains", failed, CHAINS);
    $fatal(1);
  end

  // Stop a run that hangs
  initial begin
    #((2 * LONGEST + 8) * PCLK_PERIOD);
    $display("scan: FAIL timeout in simulation");
    $fatal(1);
  end

endmodule
