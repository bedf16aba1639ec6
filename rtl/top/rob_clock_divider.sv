// Clock divider that follows a target count and realigns by holding.
module rob_clock_divider #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             load,            // take the target from an unknown count
  input  logic [WIDTH-1:0] target,          // count for the next cycle
  output logic             clk_div
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] step;
  logic             follow;

  // STEP TEST
  // The count may only stay or advance by one. Holding lengthens the current
  // level, so a divider that lags its target never emits a short phase. A
  // one-bit count is always at or one behind its target, so it follows without
  // a test and is known as soon as its target is.
  assign step   = target - count;
  assign follow = (WIDTH == 1) | load | (step == WIDTH'(0)) | (step == WIDTH'(1));

  // COUNT
  always_ff @(posedge clk) begin
    if (follow) begin
      count <= target;
    end
  end

  assign clk_div = count[WIDTH-1];

endmodule
