// Correlator row

module favg_corr_row #(
  parameter int ROW   = 0,
  parameter int WORDS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [8:0]   pixel_in,
  input  logic         swap_in,
  input  logic [1:0]   byte_in,
  input  logic         feed_load_in,
  input  logic         acc_valid_in,
  input  logic         acc_first_in,
  input  logic [4:0]   lane_in,
  input  logic [64*WORDS-1:0] ref_rdata,
  input  logic [16*WORDS-1:0] ref_tag,
  output logic [26:0]  sum_out
);

  localparam int LANES = 17;

  logic                   gclk;
  logic                   swap;
  logic [1:0]             byte_sel;
  logic                   feed_load;
  logic                   acc_valid;
  logic                   acc_first;
  logic [4:0]             lane;
  logic [8:0]             pixel_row;
  logic [1:0][8:0]        pixel_half;
  logic                   feed_hit;
  logic [31:0]            feed_word;
  logic                   shadow_hit;
  logic [2:0]             shadow_slot;
  logic [31:0]            shadow_word;
  logic [31:0]            ref_word;
  logic [4:0][31:0]       shadow;
  logic [159:0]           shadow_bytes;
  logic [31:0]            feed;
  logic [LANES-1:0][7:0]  window;
  logic [LANES-1:0][26:0] sums;
  logic [31:0][26:0]      lane_sums;

  favg_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // register row controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap        <= 1'b0;
      byte_sel    <= 2'd0;
      feed_load   <= 1'b0;
      acc_valid   <= 1'b0;
      acc_first   <= 1'b0;
      lane        <= 5'd0;
    end else begin
      swap        <= swap_in;
      byte_sel    <= byte_in;
      feed_load   <= feed_load_in;
      acc_valid   <= acc_valid_in;
      acc_first   <= acc_first_in;
      lane        <= lane_in;
    end
  end

  // broadcast pixel to both halves
  always_ff @(posedge gclk) begin
    pixel_row     <= pixel_in;
    pixel_half[0] <= pixel_row;
    pixel_half[1] <= pixel_row;
  end

  // Pick this row's words off the wall buses. Each tag holds valid,
  // shadow, the shadow slot and the row. A row gets at most one feed
  // and one shadow word a cycle.
  always_comb begin
    feed_hit    = 1'b0;
    feed_word   = '0;
    shadow_hit  = 1'b0;
    shadow_slot = '0;
    shadow_word = '0;
    for (int b = 0; b < 2 * WORDS; b++) begin
      if (ref_tag[8*b + 7] && ref_tag[8*b +: 3] == 3'(ROW)) begin
        if (ref_tag[8*b + 6]) begin
          shadow_hit  = 1'b1;
          shadow_slot = shadow_slot | ref_tag[8*b + 3 +: 3];
          shadow_word = shadow_word | ref_rdata[32*b +: 32];
        end else begin
          feed_hit  = 1'b1;
          feed_word = feed_word | ref_rdata[32*b +: 32];
        end
      end
    end
  end

  // hold the feed word until its load
  always_ff @(posedge gclk) begin
    if (feed_hit) begin
      ref_word <= feed_word;
    end
  end

  // fill the next line's first five words
  always_ff @(posedge gclk) begin
    for (int s = 0; s < 5; s++) begin
      if (shadow_hit && shadow_slot == 3'(s)) begin
        shadow[s] <= shadow_word;
      end
    end
  end

  assign shadow_bytes = shadow;

  // Lane l holds column j + 16 - l of the line at strip pixel j, so the
  // window moves towards the higher lanes and takes each new column at
  // lane 0. Columns 0 to 19 come from the five shadow words at the line
  // start, the rest from the feed word.
  always_ff @(posedge gclk) begin
    if (swap) begin
      for (int l = 0; l < LANES; l++) begin
        window[l] <= shadow_bytes[8*(16-l) +: 8];
      end
      feed <= shadow[4];
    end else begin
      window[0] <= feed[8*byte_sel +: 8];
      for (int l = 1; l < LANES; l++) begin
        window[l] <= window[l-1];
      end
      if (feed_load) begin
        feed <= ref_word;
      end
    end
  end

  // instantiate the lanes, lag x = l - 8
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    favg_corr_lane u_lane (
      .clk       (gclk),
      .pixel     (pixel_half[l / 9]),
      .reference (window[l]),
      .acc_valid (acc_valid),
      .acc_first (acc_first),
      .sum       (sums[l])
    );
  end

  // read out one lane, unused selects give zero
  assign lane_sums = 864'(sums);

  always_ff @(posedge gclk) begin
    sum_out <= lane_sums[lane];
  end

endmodule
