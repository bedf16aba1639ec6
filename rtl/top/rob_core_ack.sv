// Head broadcast to every partition and the cumulative ack that follows it.
module rob_core_ack #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   commit_valid,
  input  logic [4:0]             commit_flow,
  input  logic [11:0]            commit_seq,

  output logic [PORTS-1:0]       hb_valid,
  output logic [PORTS-1:0][4:0]  hb_flow,
  output logic [PORTS-1:0][11:0] hb_head,

  output logic                   ack_valid,
  output logic [4:0]             ack_flow,
  output logic [11:0]            ack_seq
);

  logic        pending_valid;
  logic [4:0]  pending_flow;
  logic [11:0] pending_seq;

  // BROADCAST COPIES
  // One copy is placed beside each partition. The partitions write their head copies at the edge
  // that also loads the ack register, so an ack never shows a window that a partition has not seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hb_valid <= '0;
    end else begin
      hb_valid <= {PORTS{commit_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      for (int n = 0; n < PORTS; n++) begin
        hb_flow[n] <= commit_flow;
        hb_head[n] <= commit_seq + 12'd1;
      end
    end
  end

  // ACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      ack_valid     <= 1'b0;
    end else begin
      pending_valid <= commit_valid;
      ack_valid     <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      pending_flow <= commit_flow;
      pending_seq  <= commit_seq;
    end
    if (pending_valid) begin
      ack_flow <= pending_flow;
      ack_seq  <= pending_seq;
    end
  end

endmodule
