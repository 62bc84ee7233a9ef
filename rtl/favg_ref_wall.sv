// Reference wall read return

module favg_ref_wall #(
  parameter int WORDS = 1
) (
  input  logic                 clk,
  input  logic [127:0]         macro_rdata,
  input  logic [2*WORDS-1:0]   select,
  output logic [32*WORDS-1:0]  word
);

  // pick one macro per word and register it
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      word[32*w +: 32] <= macro_rdata[32*select[2*w +: 2] +: 32];
    end
  end

endmodule
