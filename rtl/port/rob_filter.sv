// Window check of a write's sequence number against the head copy.
module rob_filter (
  input  logic        clk,

  input  logic        beat_valid,
  input  logic [11:0] beat_seq,
  input  logic [11:0] head,         // head copy entry of the beat's flow

  output logic        in_window,    // for beat 0, valid while beat 1 is in the input register
  output logic        duplicate,
  output logic        out_of_window
);

  logic [11:0] sequence_number;
  logic [11:0] head_sample;
  logic [11:0] distance;

  // BEAT 0 SAMPLE
  // The head copy is on clk_core and can change at the edge that takes this
  // sample. Either value gives a correct early drop, since the top repeats the
  // window check at the claim.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      sequence_number <= beat_seq;
      head_sample     <= head;
    end
  end

  // WINDOW
  assign distance      = sequence_number - head_sample;
  assign in_window     = distance < 12'd16;
  assign duplicate     = distance >= 12'd2048;
  assign out_of_window = !in_window && !duplicate;

endmodule
