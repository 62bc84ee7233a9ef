// Dwell average divider

module favg_dwell_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [22:0] dividend,
  input  logic [7:0]  divisor,
  output logic        done,
  output logic [15:0] quotient
);

  logic       busy;
  logic [3:0] steps;
  logic [6:0] remainder;
  logic [7:0] trial;
  logic [7:0] difference;
  logic       fits;

  // The quotient is known to fit 16 bits, so the top seven dividend bits
  // start below the divisor and the load cycle already decides bit 15.
  // The divisor is at most 128, so bit 7 of the difference is the borrow.
  assign trial      = load ? dividend[22:15] : {remainder, quotient[15]};
  assign difference = trial - divisor;
  assign fits       = ~difference[7];
  assign done       = busy & (steps == 4'd0);

  // count the remaining steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      steps <= 4'd0;
    end else if (load) begin
      busy  <= 1'b1;
      steps <= 4'd15;
    end else if (busy) begin
      busy  <= steps != 4'd0;
      steps <= steps - 4'd1;
    end
  end

  // shift in one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= fits ? difference[6:0] : trial[6:0];
      quotient  <= {dividend[14:0], fits};
    end else if (busy && steps != 4'd0) begin
      remainder <= fits ? difference[6:0] : trial[6:0];
      quotient  <= {quotient[14:0], fits};
    end
  end

endmodule
