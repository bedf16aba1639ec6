// Partition copy of the 32 flow heads, written by the head broadcast.
module rob_head_copy (
  input  logic        clk,
  input  logic        clear_n,

  input  logic        hb_valid,
  input  logic [4:0]  hb_flow,
  input  logic [11:0] hb_head,

  input  logic [4:0]  read_flow,    // clk_half level
  output logic [11:0] read_head     // read by clk_half as a timed crossing
);

  logic [11:0] head [32];

  // BROADCAST WRITE
  always_ff @(posedge clk) begin
    for (int flow = 0; flow < 32; flow++) begin
      if (!clear_n) begin
        head[flow] <= 12'd0;
      end else if (hb_valid && hb_flow == 5'(flow)) begin
        head[flow] <= hb_head;
      end
    end
  end

  // FILTER READ
  assign read_head = head[read_flow];

endmodule
