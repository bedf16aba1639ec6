// Bank reads of picked writes and the delivery buffer behind them.
module rob_core_delivery (
  input  logic                clk,
  input  logic                rst_n,

  // picked write, valid in the cycle after the pick register loads
  input  logic                pick_valid,
  input  logic [4:0]          pick_flow,
  input  logic [11:0]         pick_seq,

  // bank reads
  output logic [7:0]          bank_read,      // index 4*g+w
  output logic [1:0]          addr_read,
  output logic [7:0]          read_addr,
  input  logic [7:0][127:0]   bank_rdata,
  input  logic [1:0][63:0]    addr_rdata,

  // write whose first read was issued at the last edge
  output logic                commit_valid,
  output logic [4:0]          commit_flow,
  output logic [11:0]         commit_seq,

  // delivery port
  input  logic                dlv_ready,
  output logic                dlv_valid,
  output logic [255:0]        dlv_data,
  output logic [46:0]         dlv_addr,
  output logic [4:0]          dlv_flow,
  output logic [11:0]         dlv_seq,
  output logic                dlv_last,

  output logic                room,           // a pick can be taken
  output logic                delivered,      // last beat accepted
  output logic                backpressured
);

  localparam int DEPTH   = 4;                 // beats behind the output register
  localparam int BEATS   = DEPTH + 1;
  localparam int BEAT_W  = 256 + 47 + 5 + 12 + 1;

  // READ SCHEDULE
  logic        first_group;
  logic [7:0]  first_addr;
  logic        second_valid;
  logic        second_group;
  logic [4:0]  second_flow;
  logic [11:0] second_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      commit_valid <= pick_valid;
      second_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      first_group <= pick_seq[0];
      first_addr  <= {pick_flow, pick_seq[3:1]};
      commit_flow <= pick_flow;
      commit_seq  <= pick_seq;
    end
    if (commit_valid) begin
      second_group <= first_group;
      second_flow  <= commit_flow;
      second_seq   <= commit_seq;
    end
  end

  // Words 0 and 1 and the header are read in the cycle after the pick, words 2 and 3 one cycle later.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      bank_read[4*g+0] = pick_valid & (pick_seq[0] == g[0]);
      bank_read[4*g+1] = pick_valid & (pick_seq[0] == g[0]);
      bank_read[4*g+2] = commit_valid & (first_group == g[0]);
      bank_read[4*g+3] = commit_valid & (first_group == g[0]);
      addr_read[g]     = pick_valid & (pick_seq[0] == g[0]);
    end
  end

  assign read_addr = pick_valid ? {pick_flow, pick_seq[3:1]} : first_addr;

  // READ DATA CAPTURE
  logic              in_valid;
  logic [BEAT_W-1:0] in_beat;
  logic [46:0]       held_addr;
  logic [255:0]      first_data;
  logic [255:0]      second_data;
  logic [46:0]       first_line;

  assign first_data  = first_group  ? {bank_rdata[5], bank_rdata[4]} : {bank_rdata[1], bank_rdata[0]};
  assign second_data = second_group ? {bank_rdata[7], bank_rdata[6]} : {bank_rdata[3], bank_rdata[2]};
  assign first_line  = first_group  ? addr_rdata[1][46:0] : addr_rdata[0][46:0];

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      held_addr <= first_line;
    end
  end

  assign in_valid = commit_valid | second_valid;
  assign in_beat  = commit_valid ? {first_data, first_line, commit_flow, commit_seq, 1'b0}
                                 : {second_data, held_addr, second_flow, second_seq, 1'b1};

  // BEAT BUFFER
  logic [DEPTH-1:0][BEAT_W-1:0] entry;
  logic [1:0]                   write_ptr;
  logic [1:0]                   read_ptr;
  logic [2:0]                   count;
  logic [BEAT_W-1:1]            out_beat;
  logic                         out_free;
  logic                         from_buffer;
  logic                         bypass;
  logic                         push;
  logic                         accept;

  assign accept      = dlv_valid & dlv_ready;
  assign out_free    = ~dlv_valid | dlv_ready;
  assign from_buffer = out_free & (count != 3'd0);
  assign bypass      = out_free & (count == 3'd0) & in_valid;
  assign push        = in_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= in_beat;
    end
    if (from_buffer) begin
      out_beat <= entry[read_ptr][BEAT_W-1:1];
    end else if (bypass) begin
      out_beat <= in_beat[BEAT_W-1:1];
    end
  end

  // dlv_last has a reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_last <= 1'b0;
    end else if (from_buffer) begin
      dlv_last <= entry[read_ptr][0];
    end else if (bypass) begin
      dlv_last <= in_beat[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      dlv_valid <= from_buffer | bypass | (dlv_valid & ~dlv_ready);
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (from_buffer) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + 3'(push) - 3'(from_buffer);
    end
  end

  assign {dlv_data, dlv_addr, dlv_flow, dlv_seq} = out_beat;

  // PICK CREDITS
  // A pick reserves both of its beats one cycle after the pick register loads, which is safe because
  // no pick is taken in that cycle.
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(BEATS);
    end else begin
      credits <= credits - (pick_valid ? 3'd2 : 3'd0) + 3'(accept);
    end
  end

  assign room = credits >= 3'd2;

  // STATUS
  assign delivered = accept & dlv_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backpressured <= 1'b0;
    end else begin
      backpressured <= dlv_valid & ~dlv_ready;
    end
  end

endmodule
