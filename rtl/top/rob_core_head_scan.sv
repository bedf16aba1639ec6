// Round-robin choice of the next ready flow, at most one pick every two cycles.
module rob_core_head_scan (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] ready,          // head slot of the flow is valid
  input  logic        pick_enable,    // clk_quarter level
  input  logic        room,           // delivery buffer takes one more write

  output logic        pick_valid,
  output logic [31:0] pick_onehot,
  output logic [4:0]  pick_flow
);

  logic        enable_q;
  logic        allowed;
  logic [31:0] request;
  logic [31:0] grant;

  // CONTROL LEVEL FROM THE REGISTER BLOCK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= pick_enable;
    end
  end

  // FLOW CHOICE
  assign allowed = enable_q & room & ~pick_valid;
  assign request = ready & {32{allowed}};

  rob_core_round_robin #(.WIDTH(32)) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_onehot <= '0;
    end else begin
      pick_valid  <= |grant;
      pick_onehot <= grant;
    end
  end

  always_comb begin
    pick_flow = '0;
    for (int f = 0; f < 32; f++) begin
      pick_flow = pick_flow | ({5{pick_onehot[f]}} & 5'(f));
    end
  end

endmodule
