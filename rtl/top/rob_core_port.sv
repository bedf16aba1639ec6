// Bank-side word queue and write state of one ingress port.
module rob_core_port (
  input  logic         clk,
  input  logic         rst_n,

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
  input  logic         free_grant,

  output logic         credit_return    // an entry was freed at the last edge
);

  // WORD QUEUE
  // Two entries, a head and a spare behind it. The banks and the claim unit read the head straight
  // from its registers, so no read pointer sits ahead of the bank multiplexers.
  logic         head_valid;
  logic [127:0] head_data;
  logic [63:0]  head_hdr;
  logic         head_sop;
  logic         head_eop;
  logic         head_good;
  logic         head_abort;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [63:0]  spare_hdr;
  logic [3:0]   spare_flags;
  logic         pop;
  logic         head_load;
  logic         spare_load;

  assign head_load  = pop ? (spare_valid | word_valid) : (~head_valid & word_valid);
  assign spare_load = word_valid & (spare_valid ? pop : (head_valid & ~pop));

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (spare_valid) begin
        head_data <= spare_data;
        head_hdr  <= spare_hdr;
        {head_sop, head_eop, head_good, head_abort} <= spare_flags;
      end else begin
        head_data <= word_data;
        head_hdr  <= word_hdr;
        {head_sop, head_eop, head_good, head_abort} <= {word_sop, word_eop, word_good, word_abort};
      end
    end
    if (spare_load) begin
      spare_data  <= word_data;
      spare_hdr   <= word_hdr;
      spare_flags <= {word_sop, word_eop, word_good, word_abort};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      head_valid    <= pop ? (spare_valid | word_valid) : (head_valid | word_valid);
      spare_valid   <= spare_valid ? (~pop | word_valid) : (head_valid & ~pop & word_valid);
      credit_return <= pop;
    end
  end

  // WRITE STATE
  logic       open;            // a sop was taken and its eop or abort has not
  logic       discard;         // words of the open write are dropped
  logic       claim_pending;   // the sop at the head is with the claim unit
  logic [4:0] slot_flow;
  logic [3:0] slot_index;      // seq[3:0]
  logic [1:0] word;            // word index of the next data word

  logic is_data;
  logic well_formed;
  logic dropping;
  logic close_local;
  logic written;

  assign is_data     = head_valid & ~head_sop & ~head_abort;
  assign well_formed = head_eop == (word == 2'd3);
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

  // HEAD REMOVAL
  assign pop = written | dropping | claim_done |
               (head_valid & head_abort & ~open) |
               (close_local & head_abort) |
               (free_grant & ~head_sop);

  // NEXT STATE
  logic       open_next;
  logic       discard_next;
  logic [1:0] word_next;
  logic       group_next;

  always_comb begin
    open_next    = open;
    discard_next = discard;
    word_next    = word;
    if (claim_done) begin
      open_next    = 1'b1;
      discard_next = ~claim_ok;
      word_next    = 2'd1;
    end else if (free_grant || close_local) begin
      open_next = 1'b0;
    end else if (written || dropping) begin
      word_next = word + 2'd1;
      if (head_eop || word == 2'd3) begin
        open_next = 1'b0;
      end
    end
  end

  assign group_next = claim_done ? head_hdr[47] : slot_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open          <= 1'b0;
      discard       <= 1'b0;
      claim_pending <= 1'b0;
      word          <= '0;
    end else begin
      open    <= open_next;
      discard <= discard_next;
      word    <= word_next;
      if (claim_done) begin
        claim_pending <= 1'b0;
      end else if (claim_select) begin
        claim_pending <= 1'b1;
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

  // BANK REQUEST
  // The request is registered from the next state, so the bank arbiters start from a register. It
  // names bank (g,w) for a data word of an open write that holds its claim, with eop on word 3 only.
  logic head_valid_next;
  logic sop_next;
  logic eop_next;
  logic abort_next;
  logic writing_next;

  assign head_valid_next = pop ? (spare_valid | word_valid) : (head_valid | word_valid);

  always_comb begin
    {sop_next, eop_next, abort_next} = {head_sop, head_eop, head_abort};
    if (head_load) begin
      if (spare_valid) begin
        {sop_next, eop_next, abort_next} = {spare_flags[3], spare_flags[2], spare_flags[0]};
      end else begin
        {sop_next, eop_next, abort_next} = {word_sop, word_eop, word_abort};
      end
    end
  end

  assign writing_next = head_valid_next & ~sop_next & ~abort_next & open_next & ~discard_next &
                        (eop_next == (word_next == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= '0;
      request[{group_next, word_next}] <= writing_next;
    end
  end

  // BANK WRITES
  // A grant only comes for a requested bank, so it needs no check of the head here.
  assign written    = |(grant & request);
  assign write_addr = {slot_flow, slot_index[3:1]};
  assign write_data = head_data;
  assign write_hdr  = head_hdr;
  assign eop_write  = {grant[7], grant[3]} & {2{head_eop}};
  assign eop_good   = head_good;

endmodule
