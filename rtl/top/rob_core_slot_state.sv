// Claimed and valid tables of the 512 slots, the flow heads and the frees of open writes.
module rob_core_slot_state #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // claims resolved at the last edge, one per group
  input  logic [1:0]             commit_valid,
  input  logic [1:0][31:0]       commit_flow,
  input  logic [1:0][15:0]       commit_index,

  // eop words written this cycle
  input  logic [PORTS-1:0][1:0]  eop_write,
  input  logic [PORTS-1:0]       eop_good,
  input  logic [PORTS-1:0][31:0] flow_onehot,
  input  logic [PORTS-1:0][15:0] index_onehot,

  // frees by abort
  input  logic [PORTS-1:0]       free_request,
  output logic [PORTS-1:0]       free_grant,

  // pick register
  input  logic                   pick_valid,
  input  logic [31:0]            pick_onehot,
  input  logic [11:0]            pick_seq,

  // eop written at the last edge, per group
  output logic [1:0]             event_free,
  output logic [1:0][31:0]       event_flow,
  output logic [1:0][15:0]       event_index,

  output logic [31:0]            ready,
  output logic [31:0][15:0]      claimed,
  output logic [31:0][15:0]      valid,
  output logic [31:0][11:0]      head,
  output logic [1:0]             freed
);

  // EOP EVENTS
  // At most one eop per group is written in a cycle because only bank (g,3) takes eop words. The
  // event enters the tables one edge later, so the head scan and the claim check look at it directly.
  logic [1:0]       event_valid;
  logic [1:0]       event_good;
  logic [1:0]       eop_any;
  logic [1:0]       eop_any_good;
  logic [1:0][31:0] eop_flow;
  logic [1:0][15:0] eop_index;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      eop_any[g]      = 1'b0;
      eop_any_good[g] = 1'b0;
      eop_flow[g]     = '0;
      eop_index[g]    = '0;
      for (int p = 0; p < PORTS; p++) begin
        eop_any[g]      = eop_any[g] | eop_write[p][g];
        eop_any_good[g] = eop_any_good[g] | (eop_write[p][g] & eop_good[p]);
        eop_flow[g]     = eop_flow[g] | ({32{eop_write[p][g]}} & flow_onehot[p]);
        eop_index[g]    = eop_index[g] | ({16{eop_write[p][g]}} & index_onehot[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= eop_any;
    end
  end

  always_ff @(posedge clk) begin
    event_good  <= eop_any_good;
    event_flow  <= eop_flow;
    event_index <= eop_index;
  end

  assign event_free = event_valid & ~event_good;

  // ABORT FREES
  logic [31:0] free_flow;
  logic [15:0] free_index;

  rob_core_round_robin #(.WIDTH(PORTS)) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (free_request),
    .advance (1'b1),
    .grant   (free_grant)
  );

  always_comb begin
    free_flow  = '0;
    free_index = '0;
    for (int p = 0; p < PORTS; p++) begin
      free_flow  = free_flow | ({32{free_grant[p]}} & flow_onehot[p]);
      free_index = free_index | ({16{free_grant[p]}} & index_onehot[p]);
    end
  end

  // PICK COMMIT
  logic [15:0] pick_index;

  assign pick_index = 16'd1 << pick_seq[3:0];

  // TABLES
  logic [31:0][15:0] claim_set;
  logic [31:0][15:0] claim_clear;
  logic [31:0][15:0] valid_set;
  logic [31:0][15:0] valid_clear;

  always_comb begin
    for (int f = 0; f < 32; f++) begin
      claim_set[f]   = '0;
      claim_clear[f] = {16{|free_grant & free_flow[f]}} & free_index;
      valid_set[f]   = '0;
      valid_clear[f] = {16{pick_valid & pick_onehot[f]}} & pick_index;
      for (int g = 0; g < 2; g++) begin
        claim_set[f]   = claim_set[f] | ({16{commit_valid[g] & commit_flow[g][f]}} & commit_index[g]);
        claim_clear[f] = claim_clear[f] | ({16{event_valid[g] & event_flow[g][f]}} & event_index[g]);
        valid_set[f]   = valid_set[f] |
                         ({16{event_valid[g] & event_good[g] & event_flow[g][f]}} & event_index[g]);
      end
    end
  end

  // The decoded copy of head[f][3:0] keeps the ready flags short ahead of the pick arbiter.
  logic [31:0][15:0] head_slot;

  always_ff @(posedge clk) begin
    for (int f = 0; f < 32; f++) begin
      if (!rst_n) begin
        claimed[f]   <= '0;
        valid[f]     <= '0;
        head[f]      <= '0;
        head_slot[f] <= 16'd1;
      end else begin
        claimed[f] <= (claimed[f] | claim_set[f]) & ~claim_clear[f];
        valid[f]   <= (valid[f] | valid_set[f]) & ~valid_clear[f];
        if (pick_valid && pick_onehot[f]) begin
          head[f]      <= pick_seq + 12'd1;
          head_slot[f] <= {head_slot[f][14:0], head_slot[f][15]};
        end
      end
    end
  end

  // READY FLOWS
  always_comb begin
    for (int f = 0; f < 32; f++) begin
      ready[f] = |(valid[f] & head_slot[f]);
      for (int g = 0; g < 2; g++) begin
        ready[f] = ready[f] | (event_valid[g] & event_good[g] & event_flow[g][f] & (|(event_index[g] & head_slot[f])));
      end
    end
  end

  // FREED SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      freed <= 2'(|free_grant) + 2'(event_free[0]) + 2'(event_free[1]);
    end
  end

endmodule
