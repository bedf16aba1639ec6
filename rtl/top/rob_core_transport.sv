// Ingress word register and credit counter placed beside one port partition.
module rob_core_transport #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         iw_valid,
  output logic         iw_ready,
  input  logic [127:0] iw_data,
  input  logic [63:0]  iw_hdr,
  input  logic         iw_sop,
  input  logic         iw_eop,
  input  logic         iw_good,
  input  logic         iw_abort,

  input  logic         credit_return,   // one queue entry freed at the bank side

  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [63:0]  word_hdr,
  output logic         word_sop,
  output logic         word_eop,
  output logic         word_good,
  output logic         word_abort
);

  localparam int CREDIT_W = $clog2(DEPTH + 1);

  logic transfer;

  assign transfer = iw_valid & iw_ready;

  // CREDITS
  // A credit is a free entry of the bank-side queue. The count and iw_ready stay beside the partition and
  // depend only on registers, so the return crosses the SRAM band in a cycle of its own.
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;

  assign credits_next = credits - CREDIT_W'(transfer) + CREDIT_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= CREDIT_W'(DEPTH);
      iw_ready <= 1'b0;
    end else begin
      credits  <= credits_next;
      iw_ready <= credits_next != '0;
    end
  end

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      word_data  <= iw_data;
      word_hdr   <= iw_hdr;
      word_sop   <= iw_sop;
      word_eop   <= iw_eop;
      word_good  <= iw_good;
      word_abort <= iw_abort;
    end
  end

endmodule
