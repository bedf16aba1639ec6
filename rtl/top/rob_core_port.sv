// Bank-side word queue and write state of one ingress port.
module rob_core_port (
  input  logic         clk,
  input  logic         rst_n,

  // partition handshake
  input  logic         iw_valid,
  output logic         iw_ready,

  // word from the transport register
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [63:0]  word_hdr,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic         word_good,
  input  logic         word_abort,

  // bank writes, index 4*g+w
  output logic [7:0]   request,
  input  logic [7:0]   grant,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  output logic [63:0]  write_hdr,
  output logic [1:0]   eop_write,      // eop word granted on bank (g,3)
  output logic         eop_good,

  // slot of the open write
  output logic [31:0]  flow_onehot,
  output logic [15:0]  index_onehot,   // seq[3:0]

  // claim of the sop at the head, made by its group's claim unit
  output logic [1:0]   claim_request,
  output logic [4:0]   claim_flow,
  output logic [11:0]  claim_seq,
  input  logic         claim_select,
  input  logic         claim_done,
  input  logic         claim_ok,

  // free of the open write's claim
  output logic         free_request,
  input  logic         free_grant
);

  localparam int DEPTH = 3;

  // WORD QUEUE
  logic [DEPTH-1:0][127:0] queue_data;
  logic [DEPTH-1:0][63:0]  queue_hdr;
  logic [DEPTH-1:0][3:0]   queue_flags;
  logic [1:0]              write_ptr;
  logic [1:0]              read_ptr;
  logic [1:0]              count;
  logic                    pop;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue_data[write_ptr]  <= word_data;
      queue_hdr[write_ptr]   <= word_hdr;
      queue_flags[write_ptr] <= {word_sop, word_eop, word_good, word_abort};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (word_valid) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      count <= count + 2'(word_valid) - 2'(pop);
    end
  end

  // The ready register counts the word in the transport register, so room is certain two edges ahead.
  logic [2:0] held_next;

  assign held_next = 3'(count) + 3'(word_valid) - 3'(pop) + 3'(iw_valid & iw_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iw_ready <= 1'b0;
    end else begin
      iw_ready <= held_next < 3'(DEPTH);
    end
  end

  // QUEUE HEAD
  logic         head_valid;
  logic [127:0] head_data;
  logic [63:0]  head_hdr;
  logic         head_sop;
  logic         head_eop;
  logic         head_good;
  logic         head_abort;

  assign head_valid = count != 2'd0;
  assign head_data  = queue_data[read_ptr];
  assign head_hdr   = queue_hdr[read_ptr];
  assign {head_sop, head_eop, head_good, head_abort} = queue_flags[read_ptr];

  // WRITE STATE
  logic       open;            // a sop was taken and its eop or abort has not
  logic       discard;         // words of the open write are dropped
  logic       claim_pending;   // the sop at the head is with the claim unit
  logic [4:0] slot_flow;
  logic [3:0] slot_index;      // seq[3:0]
  logic [1:0] word;            // word index of the next data word

  logic is_data;
  logic well_formed;
  logic writing;
  logic dropping;
  logic close_local;
  logic written;

  assign is_data     = head_valid & ~head_sop & ~head_abort;
  assign well_formed = head_eop == (word == 2'd3);
  assign writing     = is_data & open & ~discard & well_formed;
  assign dropping    = is_data & (~open | discard);

  // abort or sop that closes a write holding no claim
  assign close_local = head_valid & (head_abort | head_sop) & open & discard;

  // A sop with a write still open is not expected from the partition. It frees the open claim first.
  assign free_request = head_valid & open & ~discard &
                        (head_abort | head_sop | (is_data & ~well_formed));

  assign claim_flow       = head_hdr[63:59];
  assign claim_seq        = head_hdr[58:47];
  assign claim_request[0] = head_valid & head_sop & ~open & ~claim_pending & ~head_hdr[47];
  assign claim_request[1] = head_valid & head_sop & ~open & ~claim_pending & head_hdr[47];

  // BANK WRITES
  always_comb begin
    request = '0;
    request[{slot_index[0], word}] = writing;
  end

  assign written    = |(grant & request);
  assign write_addr = {slot_flow, slot_index[3:1]};
  assign write_data = head_data;
  assign write_hdr  = head_hdr;
  assign eop_write  = {grant[7], grant[3]} & {2{head_eop & writing}};
  assign eop_good   = head_good;

  // HEAD REMOVAL
  assign pop = written | dropping | claim_done |
               (head_valid & head_abort & ~open) |
               (close_local & head_abort) |
               (free_grant & ~head_sop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open          <= 1'b0;
      discard       <= 1'b0;
      claim_pending <= 1'b0;
      word          <= '0;
    end else begin
      if (claim_select) begin
        claim_pending <= 1'b1;
      end

      if (claim_done) begin
        claim_pending <= 1'b0;
        open          <= 1'b1;
        discard       <= ~claim_ok;
        word          <= 2'd1;
      end else if (free_grant || close_local) begin
        open <= 1'b0;
      end else if (written || dropping) begin
        word <= word + 2'd1;
        if (head_eop || word == 2'd3) begin
          open <= 1'b0;
        end
      end
    end
  end

  // SLOT OF THE OPEN WRITE
  always_ff @(posedge clk) begin
    if (claim_done) begin
      slot_flow    <= head_hdr[63:59];
      slot_index   <= head_hdr[50:47];
      flow_onehot  <= 32'd1 << head_hdr[63:59];
      index_onehot <= 16'd1 << head_hdr[50:47];
    end
  end

endmodule
