// Bank reads of picked writes and the delivery buffer behind them.
module rob_core_delivery (
  input  logic                clk,
  input  logic                rst_n,

  // pick register
  input  logic                pick_valid,
  input  logic [4:0]          pick_flow,
  input  logic [11:0]         pick_seq,

  // bank reads, granted in the cycle they are asked for and registered beside the banks
  output logic [7:0]          bank_read,      // index 4*g+w
  output logic [1:0]          addr_read,
  output logic [7:0]          read_addr,
  input  logic [7:0][127:0]   bank_rdata,
  input  logic [1:0][63:0]    addr_rdata,

  // write whose first reads were granted at the last edge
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
  output logic                delivered,      // last beat accepted at the last edge
  output logic                backpressured
);

  localparam int DEPTH  = 6;                  // beats behind the output register
  localparam int WRITES = DEPTH / 2;          // writes whose first beat is in the buffer

  // READ SCHEDULE
  // Words 0 and 1 and the header are granted in the cycle after the pick, words 2 and 3 one cycle later.
  // The bank input registers put each read data one more cycle behind its grant.
  logic        commit_group;
  logic [7:0]  commit_addr;
  logic        first_valid;
  logic        first_group;
  logic [4:0]  first_flow;
  logic [11:0] first_seq;
  logic        second_valid;
  logic        second_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      commit_valid <= pick_valid;
      first_valid  <= commit_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      commit_group <= pick_seq[0];
      commit_addr  <= {pick_flow, pick_seq[3:1]};
      commit_flow  <= pick_flow;
      commit_seq   <= pick_seq;
    end
    if (commit_valid) begin
      first_group <= commit_group;
      first_flow  <= commit_flow;
      first_seq   <= commit_seq;
    end
    if (first_valid) begin
      second_group <= first_group;
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      bank_read[4*g+0] = pick_valid & (pick_seq[0] == g[0]);
      bank_read[4*g+1] = pick_valid & (pick_seq[0] == g[0]);
      bank_read[4*g+2] = commit_valid & (commit_group == g[0]);
      bank_read[4*g+3] = commit_valid & (commit_group == g[0]);
      addr_read[g]     = pick_valid & (pick_seq[0] == g[0]);
    end
  end

  assign read_addr = pick_valid ? {pick_flow, pick_seq[3:1]} : commit_addr;

  // READ DATA
  logic         in_valid;
  logic [255:0] in_data;
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic [46:0]  first_line;

  assign first_data  = first_group  ? {bank_rdata[5], bank_rdata[4]} : {bank_rdata[1], bank_rdata[0]};
  assign second_data = second_group ? {bank_rdata[7], bank_rdata[6]} : {bank_rdata[3], bank_rdata[2]};
  assign first_line  = first_group  ? addr_rdata[1][46:0] : addr_rdata[0][46:0];

  assign in_valid = first_valid | second_valid;
  assign in_data  = first_valid ? first_data : second_data;

  // BEAT BUFFER
  // Every beat is written into the buffer straight from the banks, and the output register loads only
  // from the buffer. The read data then crosses from the banks in a cycle of its own, and dlv_ready
  // reaches only the output register's enable and the pointers. The address, flow and sequence number
  // are kept once per write, with its first beat.
  logic [DEPTH-1:0][256:0]   entry;          // {data, last}
  logic [2:0]                write_ptr;
  logic [2:0]                read_ptr;
  logic [2:0]                count;
  logic [WRITES-1:0][63:0]   line;           // {addr, flow, seq}
  logic [1:0]                line_write_ptr;
  logic [1:0]                line_read_ptr;
  logic                      out_free;
  logic                      load;
  logic                      load_first;
  logic                      accept;

  // dlv_ready arrives late, so the counts are formed for both outcomes and load only selects.
  logic [2:0] count_kept;
  logic [2:0] count_taken;

  assign count_kept  = count + 3'(in_valid);
  assign count_taken = count + 3'(in_valid) - 3'd1;

  assign out_free   = ~dlv_valid | dlv_ready;
  assign load       = out_free & (count != 3'd0);
  assign load_first = load & ~entry[read_ptr][0];
  assign accept     = dlv_valid & dlv_ready;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_ptr] <= {in_data, second_valid};
    end
    if (first_valid) begin
      line[line_write_ptr] <= {first_line, first_flow, first_seq};
    end
    if (load) begin
      dlv_data <= entry[read_ptr][256:1];
    end
    if (load_first) begin
      {dlv_addr, dlv_flow, dlv_seq} <= line[line_read_ptr];
    end
  end

  // dlv_last has a reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_last <= 1'b0;
    end else if (load) begin
      dlv_last <= entry[read_ptr][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_valid      <= 1'b0;
      write_ptr      <= '0;
      read_ptr       <= '0;
      count          <= '0;
      line_write_ptr <= '0;
      line_read_ptr  <= '0;
    end else begin
      dlv_valid <= load | (dlv_valid & ~dlv_ready);
      if (in_valid) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (load) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      count <= load ? count_taken : count_kept;
      if (first_valid) begin
        line_write_ptr <= (line_write_ptr == 2'(WRITES - 1)) ? 2'd0 : line_write_ptr + 2'd1;
      end
      if (load_first) begin
        line_read_ptr <= (line_read_ptr == 2'(WRITES - 1)) ? 2'd0 : line_read_ptr + 2'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered     <= 1'b0;
      backpressured <= 1'b0;
    end else begin
      delivered     <= accept & dlv_last;
      backpressured <= dlv_valid & ~dlv_ready;
    end
  end

  // PICK CREDITS
  // A credit is a buffer entry. A pick reserves both of its entries one cycle after the pick register
  // loads, which is safe because no pick is taken in that cycle, and an entry comes back when the
  // output register takes its beat.
  logic [2:0] credits;
  logic [2:0] credits_kept;
  logic [2:0] credits_taken;

  assign credits_kept  = credits - (pick_valid ? 3'd2 : 3'd0);
  assign credits_taken = credits_kept + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(DEPTH);
    end else begin
      credits <= load ? credits_taken : credits_kept;
    end
  end

  assign room = credits >= 3'd2;

endmodule
