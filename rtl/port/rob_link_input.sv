// Link input registers, one flit per clk_half cycle.
module rob_link_input (
  input  logic        clk,
  input  logic        stop_n,

  input  logic        lnk_valid,
  input  logic        lnk_sop,
  input  logic        lnk_eop,
  input  logic [63:0] lnk_data,
  input  logic [63:0] lnk_hdr,

  output logic        beat_valid,
  output logic        beat_sop,
  output logic        beat_eop,
  output logic [63:0] beat_data,
  output logic [63:0] beat_hdr
);

  // VALID
  always_ff @(posedge clk) begin
    if (!stop_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= lnk_valid;
    end
  end

  // FLIT
  always_ff @(posedge clk) begin
    beat_sop  <= lnk_sop;
    beat_eop  <= lnk_eop;
    beat_data <= lnk_data;
    beat_hdr  <= lnk_hdr;
  end

endmodule
