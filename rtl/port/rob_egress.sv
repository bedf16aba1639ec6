// Egress bus slice passed through two clk_half flop stages.
module rob_egress (
  input  logic        clk,
  input  logic [71:0] egr_in,
  output logic [71:0] egr_out
);

  logic [71:0] north_stage;

  always_ff @(posedge clk) begin
    north_stage <= egr_in;
    egr_out     <= north_stage;
  end

endmodule
