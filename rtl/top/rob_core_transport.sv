// Ingress word register placed beside one port partition.
module rob_core_transport (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         iw_valid,
  input  logic         iw_ready,
  input  logic [127:0] iw_data,
  input  logic [63:0]  iw_hdr,
  input  logic         iw_sop,
  input  logic         iw_eop,
  input  logic         iw_good,
  input  logic         iw_abort,

  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [63:0]  word_hdr,
  output logic         word_sop,
  output logic         word_eop,
  output logic         word_good,
  output logic         word_abort
);

  logic transfer;

  assign transfer = iw_valid & iw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= transfer;
    end
  end

  // WORD FIELDS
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
