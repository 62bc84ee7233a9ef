// Correlator lane

module favg_corr_lane (
  input  logic        clk,
  input  logic [8:0]  pixel,
  input  logic [7:0]  reference,
  input  logic        acc_valid,
  input  logic        acc_first,
  output logic [26:0] sum
);

  logic signed [16:0] product_next;
  logic signed [16:0] product;
  logic signed [26:0] addend;
  logic signed [26:0] base;

  // multiply stage, signed pixel by unsigned reference
  assign product_next = 17'($signed(pixel) * $signed({1'b0, reference}));

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  // accumulate stage
  assign addend = {{10{product[16]}}, product};
  assign base   = acc_first ? 27'sd0 : $signed(sum);

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      sum <= base + addend;
    end
  end

endmodule
