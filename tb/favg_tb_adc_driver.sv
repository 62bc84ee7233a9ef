// ADC sample stream driver

`timescale 1ns/1ps

module favg_tb_adc_driver (
  input  logic        clk,
  output logic [15:0] adc_data,
  output logic        adc_valid,
  output logic        adc_line,
  output logic        adc_frame
);
  import favg_model_pkg::*;
  import favg_tb_pkg::*;

  // One queue entry per clk cycle
  localparam int FieldValid     = 16;
  localparam int FieldLine      = 17;
  localparam int FieldFrame     = 18;
  localparam int FieldPixel     = 19;
  localparam int FieldLastPixel = 20;
  localparam int FieldEnd       = 21;
  localparam int FieldFirst     = 58;

  bit        chaos;
  bit        to_model;
  bit        pixels_done;
  bit        send_busy;
  int        frames_sent;
  int        cur_line;
  longint    last_sample;
  longint    last_pixel;
  longint    last_mark;
  realtime   last_mark_time;
  favg_rng   rng;
  int        target[];
  bit [63:0] stream[$];
  event      done_ev;

  initial begin
    chaos = 1;
    to_model = 0;
    pixels_done = 0;
    send_busy = 0;
    frames_sent = 0;
    cur_line = 0;
    last_sample = 0;
    last_pixel = 0;
    last_mark = 0;
    last_mark_time = 0.0;
    rng = new(3);
  end

  function automatic void reseed(int value);
    rng = new(value);
  endfunction

  // Register one entry per cycle onto the ports; idle cycles carry random
  // values that must be ignored
  always @(posedge clk) begin
    if (stream.size() != 0) begin
      bit [63:0] e;
      e = stream.pop_front();
      adc_valid <= e[FieldValid];
      adc_data <= e[15:0];
      adc_line <= e[FieldLine];
      adc_frame <= e[FieldFrame];
      cur_line = int'(e[41:32]);
      if (e[FieldValid])
        last_sample = tb_cycle + 1;
      if (e[FieldFirst]) begin
        last_mark = tb_cycle + 1;
        last_mark_time = $realtime;
      end
      if (e[FieldPixel] && to_model)
        board.model.set_pixel(int'(e[31:22]), int'(e[41:32]), int'(e[57:42]), tb_cycle + 1);
      if (e[FieldLastPixel]) begin
        last_pixel = tb_cycle + 1;
        pixels_done = 1;
        ->done_ev;
      end
      if (e[FieldEnd]) begin
        pixels_done = 1;
        send_busy = 0;
        ->done_ev;
      end
    end else begin
      adc_valid <= chaos ? 1'(rng.next()) : 1'b0;
      adc_data <= 16'(rng.next());
      adc_line <= 1'(rng.next());
      adc_frame <= 1'(rng.next());
    end
  end

  function automatic bit [63:0] idle_entry(int y);
    bit [63:0] e;
    e = 0;
    e[15:0] = 16'(rng.next());
    e[FieldLine] = 1'(rng.next());
    e[FieldFrame] = 1'(rng.next());
    e[41:32] = 10'(y);
    return e;
  endfunction

  // Drop the rest of the frame being sent, as when the scan stops
  function automatic void abort();
    stream.delete();
    pixels_done = 1;
    send_busy = 0;
    ->done_ev;
  endfunction

  // Queue one frame; pixels go to the model when model_on is set.
  // pixels_done rises once the frame's last pixel (or the cut) is on the
  // ports; extra lines may follow.
  task automatic send(favg_frame_plan plan, bit model_on);
    int lines;
    bit [63:0] e;
    lines = plan.height + plan.extra_lines;
    target = new[plan.width * plan.height];
    for (int y = 0; y < plan.height; y++)
      for (int x = 0; x < plan.width; x++)
        target[y * plan.width + x] = plan.target(x, y);

    for (int y = 0; y < lines; y++) begin
      int samples;
      int sum;
      bit cut_here;
      cut_here = (y == plan.cut_line);
      samples = plan.width * plan.dwell + ((y < plan.height) ? plan.extra_samples : 0);
      if (cut_here)
        samples = plan.cut_pixels * plan.dwell + plan.cut_samples;
      if (y > 0)
        repeat (plan.line_idle)
          stream.push_back(idle_entry(y));
      sum = 0;
      for (int s = 0; s < samples; s++) begin
        int x;
        int value;
        if (plan.gap_percent > 0 && s > 0 && rng.chance(plan.gap_percent))
          repeat (rng.range(1, 3))
            stream.push_back(idle_entry(y));
        if (y == 0 && s == 1 && plan.mark_gap > 0)
          repeat (plan.mark_gap)
            stream.push_back(idle_entry(y));
        x = s / plan.dwell;
        if (y < plan.height && x < plan.width)
          value = clamp_int(target[y * plan.width + x] + rng.range(-plan.noise, plan.noise), 0, 65535);
        else
          value = int'(rng.next() & 32'hffff);
        e = 0;
        e[15:0] = 16'(value);
        e[FieldValid] = 1;
        e[FieldFrame] = (y == 0 && (s == 0 || (s == 1 && plan.mark_gap >= 0)));
        e[FieldFirst] = (y == 0 && s == 0);
        e[FieldLine] = (y > 0 && s == 0);
        e[41:32] = 10'(y);
        if (y < plan.height && x < plan.width) begin
          sum += value;
          if (s % plan.dwell == plan.dwell - 1) begin
            e[FieldPixel] = 1;
            e[31:22] = 10'(x);
            e[57:42] = 16'(dwell_pixel(sum, plan.dwell));
            e[FieldLastPixel] = (x == plan.width - 1 && y == plan.height - 1);
            sum = 0;
          end
        end
        stream.push_back(e);
      end
      if (cut_here && !plan.cut_by_line)
        break;
    end
    e = idle_entry(lines - 1);
    e[FieldEnd] = 1;
    stream.push_back(e);

    to_model = model_on;
    pixels_done = 0;
    send_busy = 1;
    cur_line = 0;
    frames_sent++;
    while (send_busy)
      @(done_ev);
  endtask

endmodule
