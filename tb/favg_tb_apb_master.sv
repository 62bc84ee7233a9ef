// APB4 master for the testbench

`timescale 1ns/1ps

module favg_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import favg_tb_pkg::*;

  localparam int Idle   = 0;
  localparam int Setup  = 1;
  localparam int Access = 2;

  bit          chaos;
  int          state;
  int          released;
  int          wait_states;
  favg_rng     rng;
  favg_apb_req cur;

  initial begin
    chaos = 1;
    state = Idle;
    released = 0;
    wait_states = 0;
    cur = null;
    rng = new(7);
  end

  function automatic void reseed(int value);
    rng = new(value);
  endfunction

  function automatic bit request_due();
    return apb != null && apb.queue.size() != 0 && apb.queue[0].not_before <= $realtime + 0.001;
  endfunction

  // Drive the setup phase of the next queued transfer
  function automatic void start_next();
    cur = apb.queue.pop_front();
    psel <= 1;
    penable <= 0;
    pwrite <= cur.write;
    paddr <= cur.addr;
    pwdata <= cur.write ? cur.data : rng.next();
    pstrb <= cur.write ? cur.strb : 4'h0;
    pprot <= 3'(rng.next());
    state = Setup;
  endfunction

  // Transfers run back to back while requests are queued; random bus values
  // while the bench holds the resets at the start
  always @(posedge pclk) begin
    // Count the edges since presetn rose; wait states are allowed on the
    // first two only, while the reset synchroniser releases
    if (presetn !== 1'b1)
      released = 0;
    else if (released < 1000)
      released++;

    if (chaos) begin
      psel <= 1'(rng.next());
      penable <= 1'(rng.next());
      pwrite <= 1'(rng.next());
      paddr <= 12'(rng.next());
      pwdata <= rng.next();
      pstrb <= 4'(rng.next());
      pprot <= 3'(rng.next());
    end else begin
      case (state)
        Setup: begin
          penable <= 1;
          state = Access;
        end
        Access: begin
          if (pready !== 1'b1) begin
            if (pready !== 1'b0 || released > 2)
              board.fail($sformatf("apb_pready is %b in the access phase at %03h, %0d pclk edges after presetn rose",
                                   pready, cur.addr, released));
            else
              wait_states++;
          end else if ($isunknown(pslverr) || (!cur.write && $isunknown(prdata)))
            board.fail($sformatf("unknown apb_prdata or apb_pslverr at %03h", cur.addr));
          if (pready === 1'b1 || released > 2) begin
            cur.rdata = prdata;
            cur.err = pslverr;
            cur.done = 1;
            ->apb_done_ev;
            if (request_due()) begin
              start_next();
            end else begin
              psel <= 0;
              penable <= 0;
              paddr <= 12'(rng.next());
              pwdata <= rng.next();
              state = Idle;
            end
          end
        end
        default: begin
          if (request_due())
            start_next();
          else begin
            psel <= 0;
            penable <= 0;
          end
        end
      endcase
    end
  end

endmodule
