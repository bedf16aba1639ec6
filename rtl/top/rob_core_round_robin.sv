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

  localparam int LEVELS = $clog2(2 * WIDTH);

  logic [WIDTH-1:0]   above_last;     // requesters after the last grant
  logic [WIDTH-1:0]   above_grant;
  logic [2*WIDTH-1:0] ordered;        // requesters after the last grant first, then all of them
  logic [2*WIDTH-1:0] earlier;        // some requester comes earlier in that order
  logic [2*WIDTH-1:0] first;

  // PRIORITY SEARCH
  // Both searches are prefix ORs of logarithmic depth, because the arbiters sit right ahead of the
  // bank registers and the pick register.
  assign ordered = {request, request & above_last};

  always_comb begin
    earlier = ordered << 1;
    for (int level = 0; level < LEVELS; level++) begin
      earlier = earlier | (earlier << (1 << level));
    end
  end

  assign first = ordered & ~earlier;
  assign grant = first[WIDTH-1:0] | first[2*WIDTH-1:WIDTH];

  always_comb begin
    above_grant = grant << 1;
    for (int level = 0; level < LEVELS - 1; level++) begin
      above_grant = above_grant | (above_grant << (1 << level));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance && (|grant)) begin
      above_last <= above_grant;
    end
  end

endmodule
