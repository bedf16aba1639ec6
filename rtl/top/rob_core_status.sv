// Top event counters and the read multiplexer of core registers.
module rob_core_status (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              delivered,
  input  logic [1:0]        held_duplicate,        // one per group
  input  logic [1:0]        late,
  input  logic [1:0]        freed,                 // slots freed this cycle, 0 to 3
  input  logic              counter_clear_toggle,  // clk_quarter level

  input  logic [31:0][11:0] head,
  input  logic [31:0][15:0] claimed,
  input  logic [31:0][15:0] valid,
  input  logic              backpressured,

  input  logic [6:0]        reg_addr,
  output logic [31:0]       reg_rdata
);

  // CLEAR REQUEST
  logic toggle_sampled;
  logic toggle_seen;
  logic clear;

  // The toggle is sampled during reset as well, so a reset never reads as a clear request.
  always_ff @(posedge clk) begin
    toggle_sampled <= counter_clear_toggle;
    toggle_seen    <= toggle_sampled;
  end

  assign clear = toggle_sampled != toggle_seen;

  // COUNTERS
  logic [3:0][15:0] count;
  logic [3:0][1:0]  increment;

  assign increment[0] = {1'b0, delivered};
  assign increment[1] = 2'(held_duplicate[0]) + 2'(held_duplicate[1]);
  assign increment[2] = 2'(late[0]) + 2'(late[1]);
  assign increment[3] = freed;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n || clear) begin
        count[k] <= '0;
      end else if ({1'b0, count[k]} + 17'(increment[k]) > 17'hffff) begin
        count[k] <= 16'hffff;
      end else begin
        count[k] <= count[k] + 16'(increment[k]);
      end
    end
  end

  // READ REGISTER
  // The selected value is registered in the core, so the register block's capture one clk_quarter cycle
  // after the address sees a register output. Each value is a snapshot of one core cycle.
  always_ff @(posedge clk) begin
    case (reg_addr[6:5])
      2'd0:    reg_rdata <= {16'd0, count[reg_addr[1:0]]};
      2'd1:    reg_rdata <= {20'd0, head[reg_addr[4:0]]};
      2'd2:    reg_rdata <= {claimed[reg_addr[4:0]], valid[reg_addr[4:0]]};
      default: reg_rdata <= {31'd0, backpressured};
    endcase
  end

endmodule
