// Round-robin choice of the next ready flow, at most one pick every two cycles.
module rob_core_head_scan (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [31:0]       ready,          // head slot of the flow is valid
  input  logic [31:0][11:0] head,
  input  logic              pick_enable,    // clk_quarter level
  input  logic              room,           // delivery buffer takes one more write

  output logic              pick_valid,
  output logic [31:0]       pick_onehot,
  output logic [4:0]        pick_flow,
  output logic [11:0]       pick_seq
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
  // The flow and sequence number are registered with the pick, so the bank reads start from registers.
  // The head of the picked flow cannot move at the edge that loads them, because no pick commits there.
  logic [4:0]  grant_flow;
  logic [11:0] grant_seq;

  always_comb begin
    grant_flow = '0;
    grant_seq  = '0;
    for (int f = 0; f < 32; f++) begin
      grant_flow = grant_flow | ({5{grant[f]}} & 5'(f));
      grant_seq  = grant_seq | ({12{grant[f]}} & head[f]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_onehot <= '0;
    end else begin
      pick_valid  <= |grant;
      pick_onehot <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      pick_flow <= grant_flow;
      pick_seq  <= grant_seq;
    end
  end

endmodule
