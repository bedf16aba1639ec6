// Window check and claim of sop words for one bank group, made at the write of word 0.
module rob_core_claim #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // sops at the port queue heads
  input  logic [PORTS-1:0]       claim_request,
  input  logic [PORTS-1:0][4:0]  claim_flow,
  input  logic [PORTS-1:0][11:0] claim_seq,
  output logic [PORTS-1:0]       claim_select,

  // slot tables at the start of the cycle
  input  logic [31:0][15:0]      claimed,
  input  logic [31:0][15:0]      valid,
  input  logic [31:0][11:0]      head,
  input  logic                   pick_valid,     // pick commits this cycle
  input  logic [31:0]            pick_onehot,
  input  logic                   event_free,     // bad eop written at the last edge
  input  logic [31:0]            event_flow,
  input  logic [15:0]            event_index,

  // word 0 and header write
  input  logic                   read,           // delivery read of bank (g,0) this cycle
  output logic [PORTS-1:0]       write_grant,
  output logic [PORTS-1:0]       write_select,   // port of the candidate, ahead of the check
  output logic [7:0]             write_addr,

  // result to the port, one cycle after the check
  output logic [PORTS-1:0]       claim_done,
  output logic                   claim_ok,

  // claim to enter the tables at the next edge
  output logic                   commit_valid,
  output logic [31:0]            commit_flow,
  output logic [15:0]            commit_index,

  output logic                   held_duplicate,
  output logic                   late
);

  // CANDIDATE SELECTION
  // A new candidate is taken only into an empty register. The cycle between two candidates lets a
  // claim reach the tables before the next check, so checks never need a bypass for claims.
  logic              candidate_valid;
  logic [PORTS-1:0]  candidate_port;
  logic [4:0]        candidate_flow;
  logic [11:0]       candidate_seq;
  logic [31:0]       candidate_flow_onehot;
  logic [15:0]       candidate_index_onehot;
  logic [PORTS-1:0]  select;
  logic [4:0]        select_flow;
  logic [11:0]       select_seq;

  rob_core_round_robin #(.WIDTH(PORTS)) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (claim_request & {PORTS{~candidate_valid}}),
    .advance (1'b1),
    .grant   (select)
  );

  assign claim_select = select;

  always_comb begin
    select_flow = '0;
    select_seq  = '0;
    for (int p = 0; p < PORTS; p++) begin
      select_flow = select_flow | ({5{select[p]}} & claim_flow[p]);
      select_seq  = select_seq | ({12{select[p]}} & claim_seq[p]);
    end
  end

  // WINDOW CHECK
  // The head of the candidate's flow is read when the candidate is loaded, and a copy of it follows
  // every pick of that flow that commits while the candidate waits, so it is always the head at the
  // start of the check cycle. A pick of the same flow in the check cycle moves the head at its end, so
  // the check then uses the new head to drop a late copy of the write being picked.
  logic [31:0] select_flow_onehot;
  logic [11:0] select_head;
  logic        select_advancing;
  logic [11:0] load_head;
  logic [11:0] next_head;
  logic [11:0] candidate_head;
  logic [7:0]  candidate_high_next;   // candidate_head[11:4] + 1
  logic        advancing;

  assign select_flow_onehot = 32'd1 << select_flow;
  assign select_advancing   = pick_valid & (|(pick_onehot & select_flow_onehot));
  assign advancing          = pick_valid & (|(pick_onehot & candidate_flow_onehot));

  always_comb begin
    select_head = '0;
    for (int f = 0; f < 32; f++) begin
      select_head = select_head | ({12{select_flow_onehot[f]}} & head[f]);
    end
  end

  assign load_head = select_head + 12'(select_advancing);
  assign next_head = candidate_valid ? candidate_head + 12'(advancing) : load_head;

  always_ff @(posedge clk) begin
    candidate_head      <= next_head;
    candidate_high_next <= next_head[11:4] + 8'd1;
  end

  // seq - head < 16 holds when the high bits of seq equal those of the head, plus one if the low bits
  // borrow. The test against head + 1 is derived from the same compares, so the check needs no adder.
  logic       borrow;
  logic       low_equal;
  logic       high_equal;
  logic       high_next_equal;
  logic       in_window_now;
  logic       in_window_next;
  logic       in_window;

  assign borrow          = candidate_seq[3:0] < candidate_head[3:0];
  assign low_equal       = candidate_seq[3:0] == candidate_head[3:0];
  assign high_equal      = candidate_seq[11:4] == candidate_head[11:4];
  assign high_next_equal = candidate_seq[11:4] == candidate_high_next;
  assign in_window_now   = borrow ? high_next_equal : high_equal;
  assign in_window_next  = (in_window_now & ~(low_equal & high_equal)) | (low_equal & high_next_equal);
  assign in_window       = advancing ? in_window_next : in_window_now;

  // SLOT CHECK
  logic slot_used;
  logic freed_last;
  logic busy;
  logic ok;

  always_comb begin
    slot_used = 1'b0;
    for (int f = 0; f < 32; f++) begin
      slot_used = slot_used |
                  (candidate_flow_onehot[f] & (|(candidate_index_onehot & (claimed[f] | valid[f]))));
    end
  end

  // A free by a bad eop written at the last edge enters the tables one edge late.
  assign freed_last = event_free & (|(event_flow & candidate_flow_onehot)) &
                      (|(event_index & candidate_index_onehot));
  assign busy       = slot_used & ~freed_last;
  assign ok         = in_window & ~busy;

  // WORD 0 WRITE
  // A dropped sop needs no grant. A claimable one waits while the delivery read holds the bank and is
  // checked again in the next cycle.
  logic resolved;

  assign resolved    = candidate_valid & (~ok | ~read);
  assign write_grant  = candidate_port & {PORTS{candidate_valid & ok & ~read}};
  assign write_select = candidate_port;
  assign write_addr  = {candidate_flow, candidate_seq[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (resolved) begin
      candidate_valid <= 1'b0;
    end else if (|select) begin
      candidate_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid) begin
      candidate_port         <= select;
      candidate_flow         <= select_flow;
      candidate_seq          <= select_seq;
      candidate_flow_onehot  <= select_flow_onehot;
      candidate_index_onehot <= 16'd1 << select_seq[3:0];
    end
  end

  // RESULT
  logic             result_valid;
  logic [PORTS-1:0] result_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      commit_valid   <= 1'b0;
      held_duplicate <= 1'b0;
      late           <= 1'b0;
    end else begin
      result_valid   <= resolved;
      commit_valid   <= resolved & ok;
      held_duplicate <= resolved & in_window & busy;
      late           <= resolved & ~in_window;
    end
  end

  always_ff @(posedge clk) begin
    if (resolved) begin
      result_port  <= candidate_port;
      claim_ok     <= ok;
      commit_flow  <= candidate_flow_onehot;
      commit_index <= candidate_index_onehot;
    end
  end

  assign claim_done = result_port & {PORTS{result_valid}};

endmodule
