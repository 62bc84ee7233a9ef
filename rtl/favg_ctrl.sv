// Run control and registration decision

module favg_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic [2:0]  cfg_min_strips,
  input  logic        stop_req,
  output logic        accept_frames,
  input  logic        frame_start,
  input  logic        frame_busy,
  input  logic        mark_capture,
  input  logic        mark_parity,
  input  logic        dwell_idle,
  output logic [1:0]  buffer_held,
  input  logic        frame_end,
  input  logic        frame_complete,
  output logic [15:0] frame_num,
  output logic        carry_strips,
  input  logic        shift_valid,
  input  logic [11:0] shift_x,
  input  logic [11:0] shift_y,
  input  logic        no_valid,
  input  logic [3:0]  strip_valid,
  output logic        shift_stale,
  output logic        run_start,
  input  logic        raw_done,
  input  logic        raw_lost,
  input  logic        raw_error,
  input  logic        raw_overflow,
  input  logic        axi_error,
  input  logic        axi_idle,
  output logic        stop_bursts,
  output logic        reg_start,
  output logic [15:0] reg_frame,
  output logic        reg_first,
  output logic [15:0] reg_count,
  output logic [11:0] reg_shift_x,
  output logic [11:0] reg_shift_y,
  input  logic        reg_busy,
  input  logic        reg_done,
  input  logic        reg_cut,
  input  logic [3:0]  ref_done,
  input  logic        ref_req,
  input  logic [15:0] ref_req_frame,
  input  logic [1:0]  ref_req_strip,
  output logic        ref_grant,
  output logic        ref_absent,
  output logic        ev_valid,
  output logic [5:0]  ev_bits,
  output logic        st_running,
  output logic        st_registering,
  output logic        st_ref_loaded,
  output logic [15:0] st_frame_count,
  output logic [23:0] st_last_frame
);

  localparam logic [1:0] StateIdle  = 2'd0;
  localparam logic [1:0] StateRun   = 2'd1;
  localparam logic [1:0] StateStop  = 2'd2;
  localparam logic [1:0] StateAbort = 2'd3;

  localparam logic [2:0] SkipNone        = 3'd0;
  localparam logic [2:0] SkipIncomplete  = 3'd1;
  localparam logic [2:0] SkipLost        = 3'd2;
  localparam logic [2:0] SkipAxiError    = 3'd3;
  localparam logic [2:0] SkipBusy        = 3'd4;
  localparam logic [2:0] SkipStopping    = 3'd5;
  localparam logic [2:0] SkipFull        = 3'd6;
  localparam logic [2:0] SkipFewStrips   = 3'd7;

  logic [1:0]  state;
  logic [1:0]  next_state;
  logic        stop_request;
  logic        start_command;
  logic        forced_skip;
  logic        drained;

  logic [1:0]  ended_slot;
  logic [1:0]  shifted_slot;
  logic [1:0]  raw_slot;
  logic [1:0]  slot;
  logic [1:0]  start_slot;
  logic        frame_begin;
  logic [15:0] next_num;
  logic [3:0]  waiting_frames;
  logic [3:0]  ended_ahead;
  logic [3:0]  shifted_ahead;
  logic [3:0]  raw_ahead;
  logic        frame_ended;
  logic        frame_shifted;
  logic        frame_raw_done;
  logic        frame_ready;
  logic        head_complete;
  logic        head_lost;
  logic        head_error;
  logic [3:0]  head_strips;
  logic [2:0]  head_strip_count;
  logic        too_few_strips;
  logic        decision_valid;
  logic [2:0]  decision_reason;
  logic [1:0]  decision_slot;
  logic        decision_forced;

  logic [3:0]        rec_complete;
  logic [3:0]        rec_lost;
  logic [3:0]        rec_error;
  // Each record's shift is written on its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [3:0][11:0]  rec_shift_x;
  logic [3:0][11:0]  rec_shift_y;
  logic [3:0][3:0]   rec_strips;
  logic [3:0][15:0]  rec_num;
  // verilator lint_on MULTIDRIVEN

  logic        shift_seen;
  logic        end_counted;
  logic        shift_counted;
  logic        raw_counted;
  logic [2:0]  stale_shifts;
  logic [2:0]  stale_count;
  logic        shift_event;

  logic        first_frame;
  logic [15:0] decided_num;
  logic        busy_pending;
  logic [15:0] busy_num;
  logic        busy_report;
  logic        reg_finished;
  logic        reg_complete;
  logic        reg_stopped;
  logic        decide;
  logic [2:0]  skip_reason;
  logic        register_frame;
  logic        skip_frame;
  logic [3:0]  decided_strips;
  logic        count_full;
  logic        reg_active;
  logic        ref_loaded;
  logic [3:0]  reg_strips;
  logic        refresh_settle;

  logic        request_unanswered;
  logic        earlier_decided;
  logic        strip_ready;
  logic        no_reference;

  logic [4:1]  ev_registered;

  logic        command_clk;

  // synchronise the stop request, whose assertion is asynchronous
  favg_sync u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (stop_request)
  );

  // follow the run state
  assign start_command = cmd_start & ~cmd_stop & (state == StateIdle);
  assign forced_skip   = (state == StateIdle) | (state == StateAbort);
  assign drained       = (waiting_frames == 4'd0) & ~decision_valid & ~reg_active & ~reg_busy & axi_idle
                       & dwell_idle;

  always_comb begin
    next_state = state;
    case (state)
      StateIdle: begin
        if (start_command) begin
          next_state = StateRun;
        end
      end
      StateRun: begin
        if (stop_request) begin
          next_state = StateAbort;
        end else if (cmd_stop) begin
          next_state = StateStop;
        end
      end
      StateStop: begin
        if (stop_request) begin
          next_state = StateAbort;
        end else if (drained) begin
          next_state = StateIdle;
        end
      end
      default: begin
        if (drained) begin
          next_state = StateIdle;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= StateIdle;
      accept_frames <= 1'b0;
      run_start     <= 1'b0;
      stop_bursts   <= 1'b0;
    end else begin
      state         <= next_state;
      accept_frames <= (next_state == StateRun);
      run_start     <= start_command;
      if (start_command) begin
        stop_bursts <= 1'b0;
      end else if (stop_request & (state != StateIdle)) begin
        stop_bursts <= 1'b1;
      end
    end
  end

  assign st_running = (state != StateIdle);

  // number the frames of a run, busy ones included
  assign frame_begin = frame_start & ~frame_busy;
  assign next_num    = first_frame ? 16'd0 : frame_num + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_frame  <= 1'b1;
      frame_num    <= 16'd0;
      carry_strips <= 1'b0;
    end else if (start_command) begin
      first_frame <= 1'b1;
    end else if (frame_start) begin
      first_frame  <= 1'b0;
      frame_num    <= next_num;
      carry_strips <= ~first_frame;
    end
  end

  // Hold each raw buffer from the capture of a frame until that frame is
  // skipped or its registration ends.
  assign reg_finished = reg_done & reg_active;
  assign reg_complete = reg_finished & ~reg_cut;
  assign reg_stopped  = reg_finished & reg_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_held <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (mark_capture & (mark_parity == 1'(b))) begin
          buffer_held[b] <= 1'b1;
        end else if ((skip_frame & (rec_num[decision_slot][0] == 1'(b)))
                   | (reg_finished & (reg_frame[0] == 1'(b)))) begin
          buffer_held[b] <= 1'b0;
        end
      end
    end
  end

  // skip a busy frame at once, in a cycle without another decision report
  assign busy_report = busy_pending & ~skip_frame & ~reg_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_pending <= 1'b0;
      busy_num     <= 16'd0;
    end else if (frame_start & frame_busy) begin
      busy_pending <= 1'b1;
      busy_num     <= next_num;
    end else if (busy_report) begin
      busy_pending <= 1'b0;
    end
  end

  // Count frame events over every run, against the next frame to decide, so
  // that events of a stopped run that arrive late are matched to their own
  // frame and never to a new one. A count below zero means such events are
  // still to come.
  assign end_counted   = frame_end & (ended_ahead != waiting_frames);
  assign shift_counted = shift_seen & (shifted_ahead != waiting_frames);
  assign raw_counted   = raw_done & (raw_ahead != waiting_frames);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_frames <= 4'd0;
      ended_ahead    <= 4'd0;
      shifted_ahead  <= 4'd0;
      raw_ahead      <= 4'd0;
      ended_slot     <= 2'd0;
      shifted_slot   <= 2'd0;
      raw_slot       <= 2'd0;
      slot           <= 2'd0;
      start_slot     <= 2'd0;
      shift_seen     <= 1'b0;
    end else begin
      waiting_frames <= waiting_frames + {3'd0, frame_begin} - {3'd0, decide};
      ended_ahead    <= ended_ahead + {3'd0, end_counted} - {3'd0, decide};
      shifted_ahead  <= shifted_ahead + {3'd0, shift_counted} - {3'd0, decide};
      raw_ahead      <= raw_ahead + {3'd0, raw_counted} - {3'd0, decide};
      ended_slot     <= ended_slot + {1'b0, end_counted};
      shifted_slot   <= shifted_slot + {1'b0, shift_counted};
      raw_slot       <= raw_slot + {1'b0, raw_counted};
      slot           <= slot + {1'b0, decide};
      start_slot     <= start_slot + {1'b0, frame_begin};
      shift_seen     <= shift_valid;
    end
  end

  // record the number, the flags and the shift of each frame
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      rec_num[start_slot] <= next_num;
    end
    if (end_counted) begin
      rec_complete[ended_slot] <= frame_complete;
    end
    if (raw_counted) begin
      rec_lost[raw_slot]  <= raw_lost;
      rec_error[raw_slot] <= raw_error;
    end
  end

  // take the declared shift one cycle after its pulse
  for (genvar s = 0; s < 4; s++) begin : g_record
    logic record_load;
    logic record_clk;

    assign record_load = shift_counted & (shifted_slot == 2'(s));

    favg_clock_gate u_gate_record (
      .clk     (clk),
      .enable  (record_load),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      rec_shift_x[s] <= shift_x;
      rec_shift_y[s] <= shift_y;
      rec_strips[s]  <= strip_valid;
    end
  end

  // Shifts of frames started before START belong to the previous run. Count
  // them at START, answer their reference requests as absent and keep their
  // events away from the new run.
  assign stale_count = waiting_frames[2:0] + {2'd0, frame_begin} - shifted_ahead[2:0] - {2'd0, shift_counted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_shifts <= 3'd0;
    end else if (start_command) begin
      stale_shifts <= stale_count;
    end else if (shift_counted & (stale_shifts != 3'd0)) begin
      stale_shifts <= stale_shifts - 3'd1;
    end
  end

  assign shift_stale = (stale_shifts != 3'd0);

  // check the next undecided frame
  assign frame_ended    = (ended_ahead != 4'd0) & ~ended_ahead[3];
  assign frame_shifted  = (shifted_ahead != 4'd0) & ~shifted_ahead[3];
  assign frame_raw_done = (raw_ahead != 4'd0) & ~raw_ahead[3];

  // Register the readiness and the record of the next frame, so that the
  // decision starts from flops. A cycle after each decision is left out
  // because both still describe the frame just decided.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready   <= 1'b0;
      head_complete <= 1'b0;
      head_lost     <= 1'b0;
      head_error    <= 1'b0;
    end else begin
      frame_ready   <= (waiting_frames != 4'd0) & frame_ended & frame_shifted & frame_raw_done;
      head_complete <= rec_complete[slot];
      head_lost     <= rec_lost[slot];
      head_error    <= rec_error[slot];
    end
  end

  // count the valid strips of the next frame
  assign head_strips      = rec_strips[slot];
  assign head_strip_count = 3'(head_strips[0]) + 3'(head_strips[1]) + 3'(head_strips[2]) + 3'(head_strips[3]);
  assign too_few_strips   = (head_strip_count < cfg_min_strips);

  assign decide = ~decision_valid & ~reg_active & ~reg_busy
                & (forced_skip ? (waiting_frames != 4'd0) : frame_ready);

  // pick the skip reason, lowest number first
  always_comb begin
    if (forced_skip) begin
      skip_reason = SkipStopping;
    end else if (!head_complete) begin
      skip_reason = SkipIncomplete;
    end else if (head_lost) begin
      skip_reason = SkipLost;
    end else if (head_error) begin
      skip_reason = SkipAxiError;
    end else if (state == StateStop) begin
      skip_reason = SkipStopping;
    end else if (count_full) begin
      skip_reason = SkipFull;
    end else if (ref_loaded & too_few_strips) begin
      skip_reason = SkipFewStrips;
    end else begin
      skip_reason = SkipNone;
    end
  end

  // Carry out the decision in the next cycle, from flops, to keep the
  // decision logic apart from the wide updates below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid  <= 1'b0;
      decision_reason <= SkipNone;
      decision_slot   <= 2'd0;
      decision_forced <= 1'b0;
    end else begin
      decision_valid  <= decide;
      decision_reason <= skip_reason;
      decision_slot   <= slot;
      decision_forced <= forced_skip;
    end
  end

  assign register_frame = decision_valid & (decision_reason == SkipNone);
  assign skip_frame     = decision_valid & (decision_reason != SkipNone);
  assign decided_strips = decision_forced ? 4'd0 : rec_strips[decision_slot];

  // start the registration and count it
  assign decided_num = rec_num[decision_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_loaded     <= 1'b0;
      reg_active     <= 1'b0;
      reg_count      <= 16'd0;
      count_full     <= 1'b0;
      reg_start      <= 1'b0;
      refresh_settle <= 1'b0;
    end else begin
      reg_start      <= register_frame;
      refresh_settle <= reg_start;
      if (start_command) begin
        ref_loaded   <= 1'b0;
        reg_count    <= 16'd0;
        count_full   <= 1'b0;
      end else begin
        if (register_frame) begin
          ref_loaded <= 1'b1;
          reg_count  <= reg_count + 16'd1;
          count_full <= (reg_count == 16'hFFFE);
        end
      end
      if (register_frame) begin
        reg_active <= 1'b1;
      end else if (reg_done) begin
        reg_active <= 1'b0;
      end
    end
  end

  // hold the command of the registered frame
  favg_clock_gate u_gate_command (
    .clk     (clk),
    .enable  (register_frame),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_frame   <= 16'd0;
      reg_first   <= 1'b0;
      reg_shift_x <= 12'd0;
      reg_shift_y <= 12'd0;
      reg_strips  <= 4'd0;
    end else begin
      reg_frame   <= decided_num;
      reg_first   <= ~ref_loaded;
      reg_shift_x <= ref_loaded ? rec_shift_x[decision_slot] : 12'd0;
      reg_shift_y <= ref_loaded ? rec_shift_y[decision_slot] : 12'd0;
      reg_strips  <= rec_strips[decision_slot];
    end
  end

  assign st_registering = reg_active;
  assign st_ref_loaded  = ref_loaded;

  // update FRAME_COUNT and LAST_FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_frame_count <= 16'd0;
      st_last_frame  <= 24'd0;
    end else begin
      if (start_command) begin
        st_frame_count <= 16'd0;
      end else if (reg_complete) begin
        st_frame_count <= reg_count;
      end
      if (skip_frame) begin
        st_last_frame <= {1'b0, decision_reason, decided_strips, decided_num};
      end else if (reg_complete) begin
        st_last_frame <= {1'b1, SkipNone, reg_strips, reg_frame};
      end else if (reg_stopped) begin
        st_last_frame <= {1'b0, SkipStopping, reg_strips, reg_frame};
      end else if (busy_report) begin
        st_last_frame <= {1'b0, SkipBusy, 4'd0, busy_num};
      end
    end
  end

  // answer the reference requests of the correlator
  assign earlier_decided    = (waiting_frames != 4'd0) & ~decision_valid & (rec_num[slot] == ref_req_frame);
  assign request_unanswered = ref_req & ~ref_grant & ~ref_absent;
  assign no_reference       = forced_skip | (stale_shifts != 3'd0);

  // ref_done is not valid until the cycle after reg_start has cleared it
  assign strip_ready = ~reg_active | (ref_done[ref_req_strip] & ~reg_start & ~refresh_settle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_grant  <= 1'b0;
      ref_absent <= 1'b0;
    end else begin
      ref_grant  <= request_unanswered & ~no_reference & earlier_decided & ref_loaded & strip_ready;
      ref_absent <= request_unanswered
                  & (no_reference | (earlier_decided & ~ref_loaded & ~reg_active));
    end
  end

  // send the events in IRQ_STATUS order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_registered <= 4'd0;
    end else begin
      ev_registered[1] <= reg_complete;
      ev_registered[2] <= skip_frame | reg_stopped | busy_report;
      ev_registered[3] <= axi_error;
      ev_registered[4] <= raw_overflow;
    end
  end

  // The shift events pass straight through so that they reach the status
  // crossing in the same cycle as the peak unit's new results.
  assign shift_event = shift_valid & (stale_shifts == 3'd0);
  assign ev_bits     = {shift_event & no_valid, ev_registered, shift_event};
  assign ev_valid    = shift_event | (|ev_registered);

endmodule
