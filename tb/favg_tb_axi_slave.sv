// AXI4 slave DRAM model with protocol checks

`timescale 1ns/1ps

module favg_tb_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awlock,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic [3:0]  awqos,
  input  logic        awvalid,
  output logic        awready,

  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,

  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arlock,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic [3:0]  arqos,
  input  logic        arvalid,
  output logic        arready,

  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);
  import favg_model_pkg::*;
  import favg_tb_pkg::*;

  class favg_burst;
    int        id;
    bit [31:0] addr;
    int        beat;
    bit [1:0]  resp;
    longint    due;
    int        raw_index;
  endclass

  // Settings, written by the testbench
  int     read_latency;
  int     read_latency_max;
  int     b_latency;
  int     aw_ready_percent;
  int     w_ready_percent;
  int     ar_ready_percent;
  bit     interleave;
  int     w_stall_length;
  int     w_stall_gap;
  bit     aw_hold;
  bit     ar_hold;
  int     w_stop_after;
  int     err_raw_burst;
  int     err_src_burst;
  int     hold_raw_burst;
  int     hold_cycles;
  bit     traffic_allowed;
  longint no_new_burst_after;
  bit [31:0] fence_low;
  bit [31:0] fence_high;
  longint fence_after;
  int     seed;

  // State
  favg_burst aw_q[$];
  favg_burst b_q[$];
  favg_burst r_q[$];
  favg_burst r_cur;
  favg_rng   rng;
  longint    now;
  int        w_phase;
  bit        w_stopped;
  int        raw_bursts;
  int        src_bursts;
  int        stalled_with_reads;
  bit        in_reset;

  // Previous sample of the master's outputs
  bit        p_awvalid;
  bit        p_awready;
  bit [60:0] p_aw;
  bit        p_wvalid;
  bit        p_wready;
  bit [72:0] p_w;
  bit        p_arvalid;
  bit        p_arready;
  bit [60:0] p_ar;

  wire [60:0] aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
  wire [60:0] ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
  wire [72:0] w_payload = {wdata, wstrb, wlast};

  // Settings that a test may change
  function automatic void defaults();
    read_latency = 20;
    read_latency_max = 0;
    b_latency = 3;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    interleave = 0;
    w_stall_length = 0;
    w_stall_gap = 0;
    aw_hold = 0;
    ar_hold = 0;
    w_stop_after = -1;
    err_raw_burst = -1;
    err_src_burst = -1;
    hold_raw_burst = -1;
    hold_cycles = 0;
    traffic_allowed = 1;
    no_new_burst_after = -1;
    fence_low = 0;
    fence_high = 0;
    fence_after = -1;
  endfunction

  initial begin
    defaults();
    seed = 1;
    rng = new(1);
    r_cur = null;
    randomize_outputs();
    w_phase = 0;
    w_stopped = 0;
    raw_bursts = 0;
    src_bursts = 0;
    stalled_with_reads = 0;
    in_reset = 1;
    p_awvalid = 0;
    p_awready = 0;
    p_aw = 0;
    p_wvalid = 0;
    p_wready = 0;
    p_w = 0;
    p_arvalid = 0;
    p_arready = 0;
    p_ar = 0;
  end

  function automatic void reseed(int value);
    seed = value;
    rng = new(value);
    randomize_outputs();
  endfunction

  // Random outputs at power-up, until rst_n clears them
  function automatic void randomize_outputs();
    awready = 1'(rng.next());
    wready = 1'(rng.next());
    arready = 1'(rng.next());
    bid = 4'(rng.next());
    bresp = 2'(rng.next());
    bvalid = 1'(rng.next());
    rid = 4'(rng.next());
    rdata = {rng.next(), rng.next()};
    rresp = 2'(rng.next());
    rlast = 1'(rng.next());
    rvalid = 1'(rng.next());
  endfunction

  function automatic void check_address(string channel, int id, bit [31:0] addr, int len, int size, int burst,
                              bit lock, int cache, int prot, int qos);
    if (len != 15 || size != 3 || burst != 1)
      board.fail($sformatf("%s ID %0d burst len %0d size %0d type %0d, expected 15, 3, INCR",
                           channel, id, len, size, burst));
    if (addr[6:0] != 0)
      board.fail($sformatf("%s address %08h is not 128-byte aligned", channel, addr));
    if (lock != 0 || cache != 4'b0011 || prot != 0 || qos != 0)
      board.fail($sformatf("%s lock %0d cache %04b prot %0d qos %0d", channel, lock, cache, prot, qos));
    if (!board.burst_in_region(id, addr))
      board.fail($sformatf("%s ID %0d address %08h outside its image", channel, id, addr));
  endfunction

  function automatic bit new_burst(bit valid, bit prev_valid, bit prev_ready);
    return valid && (!prev_valid || prev_ready);
  endfunction

  function automatic void clear_state();
    aw_q.delete();
    b_q.delete();
    r_q.delete();
    r_cur = null;
    w_stopped = 0;
    board.outstanding_writes = 0;
    board.outstanding_reads = 0;
  endfunction

  // Pick the next read beat to present
  function automatic favg_burst pick_read();
    favg_burst ready[$];
    bit seen[4];
    if (r_cur != null && !interleave)
      return r_cur;
    for (int i = 0; i < 4; i++)
      seen[i] = 0;
    foreach (r_q[i]) begin
      if (seen[r_q[i].id[1:0]])
        continue;
      seen[r_q[i].id[1:0]] = 1;
      if (r_q[i].beat > 0 || r_q[i].due <= now + 1)
        ready.push_back(r_q[i]);
    end
    if (ready.size() == 0)
      return null;
    if (!interleave)
      return ready[0];
    return ready[rng.range(0, ready.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!in_reset)
        board.note("AXI slave reset");
      in_reset = 1;
      clear_state();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
      p_awvalid = 0;
      p_wvalid = 0;
      p_arvalid = 0;
    end else if (!awvalid && !wvalid && !arvalid && !p_awvalid && !p_wvalid && !p_arvalid
                 && !bvalid && !rvalid && aw_q.size() == 0 && b_q.size() == 0 && r_q.size() == 0
                 && bready && rready && !in_reset && w_stall_length == 0 && !aw_hold && !ar_hold
                 && aw_ready_percent >= 100 && w_ready_percent >= 100 && ar_ready_percent >= 100) begin
      // Idle: nothing to check or schedule
      awready <= 1;
      wready <= !w_stopped;
      arready <= 1;
      p_awready = awready;
      p_wready = wready;
      p_arready = arready;
    end else begin
      now = tb_cycle;
      in_reset = 0;

      // Stable payload while valid and not ready
      if (p_awvalid && !p_awready && (!awvalid || aw_payload != p_aw))
        board.fail("AW changed or dropped while waiting for awready");
      if (p_wvalid && !p_wready && (!wvalid || w_payload != p_w))
        board.fail("W changed or dropped while waiting for wready");
      if (p_arvalid && !p_arready && (!arvalid || ar_payload != p_ar))
        board.fail("AR changed or dropped while waiting for arready");
      if ($isunknown({awvalid, wvalid, arvalid, bready, rready}))
        board.fail("unknown value on an AXI valid or ready");

      if (wvalid && !wready && rvalid)
        stalled_with_reads++;
      if (!traffic_allowed && (awvalid || wvalid || arvalid))
        board.fail("AXI request while none is allowed");
      if (no_new_burst_after >= 0 && now >= no_new_burst_after) begin
        if (new_burst(awvalid, p_awvalid, p_awready))
          board.fail($sformatf("new write burst at %08h after the stop request", awaddr));
        if (new_burst(arvalid, p_arvalid, p_arready))
          board.fail($sformatf("new read burst at %08h after the stop request", araddr));
      end

      // Write address
      if (awvalid && awready) begin
        favg_burst burst;
        burst = new();
        burst.id = int'(awid);
        burst.addr = awaddr;
        burst.beat = 0;
        burst.resp = 2'b00;
        burst.raw_index = -1;
        if (awid > 1)
          board.fail($sformatf("write burst with ID %0d", awid));
        if (fence_after >= 0 && now >= fence_after && awaddr >= fence_low && awaddr < fence_high)
          board.fail($sformatf("write burst ID %0d at %08h, in the raw buffers of a run stopped at cycle %0d",
                               awid, awaddr, fence_after));
        check_address("AW", int'(awid), awaddr, int'(awlen), int'(awsize), int'(awburst),
                      awlock, int'(awcache), int'(awprot), int'(awqos));
        if (awid == 0) begin
          if (raw_bursts == err_raw_burst) begin
            burst.resp = 2'b10;
            board.errors_injected++;
            board.note($sformatf("SLVERR on raw write burst %0d at %08h", raw_bursts, awaddr));
          end
          burst.raw_index = raw_bursts;
          raw_bursts++;
        end
        board.aw_bursts[awid[1:0]]++;
        board.outstanding_writes++;
        aw_q.push_back(burst);
      end

      // Write data, which never comes before its address
      if (wvalid && aw_q.size() == 0)
        board.fail("wvalid without an accepted write address");
      if (wvalid && wready && aw_q.size() != 0) begin
        favg_burst burst;
        burst = aw_q[0];
        if (wstrb != 8'hff)
          board.fail($sformatf("wstrb %02h", wstrb));
        if (wlast != (burst.beat == 15))
          board.fail($sformatf("wlast %0d on beat %0d", wlast, burst.beat));
        board.dram_write(burst.id, burst.addr + 32'(burst.beat * 8), wdata);
        burst.beat++;
        if (burst.beat == 16) begin
          void'(aw_q.pop_front());
          burst.due = now + b_latency;
          // Responses leave in order, so every later write waits behind a
          // held one, whatever its ID
          if (burst.id == 0 && burst.raw_index == hold_raw_burst) begin
            burst.due += hold_cycles;
            board.note($sformatf("response of raw write burst %0d at %08h held %0d cycles",
                                 burst.raw_index, burst.addr, hold_cycles));
          end
          b_q.push_back(burst);
        end
      end

      // Write response
      if (bvalid && !bready)
        board.fail("bready low with bvalid");
      if (bvalid && bready) begin
        favg_burst burst;
        burst = b_q.pop_front();
        board.outstanding_writes--;
        board.on_b(burst.id, now);
      end
      if ((!bvalid || bready) && b_q.size() != 0 && b_q[0].due <= now + 1) begin
        bvalid <= 1;
        bid <= 4'(b_q[0].id);
        bresp <= b_q[0].resp;
      end else if (!bvalid || bready) begin
        bvalid <= 0;
      end

      // Read address
      if (arvalid && arready) begin
        favg_burst burst;
        burst = new();
        burst.id = int'(arid);
        burst.addr = araddr;
        burst.beat = 0;
        burst.resp = 2'b00;
        burst.due = now + ((read_latency_max > read_latency) ? rng.range(read_latency, read_latency_max)
                                                             : read_latency);
        if (arid != 2 && arid != 3)
          board.fail($sformatf("read burst with ID %0d", arid));
        check_address("AR", int'(arid), araddr, int'(arlen), int'(arsize), int'(arburst),
                      arlock, int'(arcache), int'(arprot), int'(arqos));
        if (arid == 2) begin
          if (src_bursts == err_src_burst) begin
            burst.resp = 2'b10;
            board.errors_injected++;
            board.note($sformatf("SLVERR on source read burst %0d at %08h", src_bursts, araddr));
          end
          src_bursts++;
        end
        board.ar_bursts[arid[1:0]]++;
        board.outstanding_reads++;
        board.on_ar(int'(arid), araddr, now);
        r_q.push_back(burst);
      end

      // Read data
      if (rvalid && !rready)
        board.fail("rready low with rvalid");
      if (rvalid && rready) begin
        r_cur.beat++;
        if (r_cur.beat == 16) begin
          foreach (r_q[i])
            if (r_q[i] == r_cur) begin
              r_q.delete(i);
              break;
            end
          board.outstanding_reads--;
          r_cur = null;
        end
      end
      if (!rvalid || rready) begin
        favg_burst next;
        next = pick_read();
        if (next != null) begin
          r_cur = next;
          rvalid <= 1;
          rid <= 4'(next.id);
          rdata <= board.dram_read(next.id, next.addr + 32'(next.beat * 8));
          rresp <= next.resp;
          rlast <= (next.beat == 15);
        end else begin
          rvalid <= 0;
        end
      end

      // Ready signals for the next cycle
      awready <= !aw_hold && (aw_ready_percent >= 100 || rng.chance(aw_ready_percent));
      arready <= !ar_hold && (ar_ready_percent >= 100 || rng.chance(ar_ready_percent));
      if (w_stop_after >= 0 && aw_q.size() != 0 && aw_q[0].id == 1 && aw_q[0].beat == w_stop_after)
        w_stopped = 1;
      if (w_stall_length > 0) begin
        w_phase++;
        if (w_phase >= w_stall_length + w_stall_gap)
          w_phase = 0;
      end
      wready <= !w_stopped && (w_ready_percent >= 100 || rng.chance(w_ready_percent))
                && !(w_stall_length > 0 && w_phase < w_stall_length);

      p_awvalid = awvalid;
      p_awready = awready;
      p_aw = aw_payload;
      p_wvalid = wvalid;
      p_wready = wready;
      p_w = w_payload;
      p_arvalid = arvalid;
      p_arready = arready;
      p_ar = ar_payload;
    end
  end

endmodule
