// Round-robin arbiter whose priority starts after the last granted requester.
module rob_core_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,   // the grant was taken this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;       // requesters after the last grant
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  assign masked     = request & above_last;
  assign candidates = (|masked) ? masked : request;
  assign grant      = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance && (|grant)) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
