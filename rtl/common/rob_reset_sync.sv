// Reset synchronizer for both edges, giving a synchronous active-low reset.
module rob_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Assertion passes through the chain as well. ASAP7 has no scan flop with an
  // asynchronous clear, so the clock must run for STAGES cycles inside every reset.
  (* async_reg = "true" *)
  logic [STAGES-1:0] chain;

  always_ff @(posedge clk) begin
    chain[0] <= rst_in_n;
    for (int i = 1; i < STAGES; i++) begin
      chain[i] <= chain[i-1];
    end
  end

  assign rst_out_n = chain[STAGES-1];

endmodule
