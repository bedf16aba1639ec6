// CRC-32 of a write, one link beat per clk_half cycle.
module rob_crc32 (
  input  logic        clk,

  input  logic        beat_valid,
  input  logic        beat_sop,
  input  logic [63:0] beat_data,
  input  logic [63:0] beat_hdr,

  output logic        crc_good      // for the beat in the input register, used at beat 7
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] INITIAL    = 32'hFFFF_FFFF;

  // BIT-SERIAL DEFINITION
  // Bits go in from bit 0 upward, which is byte 0 first with each byte least
  // significant bit first, as the reflected CRC takes them.
  function automatic logic [31:0] crc_word(logic [31:0] state, logic [63:0] word);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 64; i++) begin
      next = (next >> 1) ^ ({32{next[0] ^ word[i]}} & POLYNOMIAL);
    end
    return next;
  endfunction

  // PARALLEL MASKS
  // The serial loop is turned into one mask per remainder bit when the design
  // is elaborated, so that synthesis builds balanced XOR trees instead of a
  // chain of 64 steps.
  function automatic logic [31:0][95:0] step_masks();
    logic [31:0][95:0] masks;
    logic [95:0]       unit;
    logic [31:0]       column;
    for (int i = 0; i < 96; i++) begin
      unit   = 96'd1 << i;
      column = crc_word(unit[31:0], unit[95:32]);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][127:0] first_masks();
    logic [31:0][127:0] masks;
    logic [127:0]       unit;
    logic [31:0]        column;
    for (int i = 0; i < 128; i++) begin
      unit   = 128'd1 << i;
      column = crc_word(crc_word(32'd0, unit[63:0]), unit[127:64]);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][95:0]  STEP_MASKS     = step_masks();
  localparam logic [31:0][127:0] FIRST_MASKS    = first_masks();
  localparam logic [31:0]        FIRST_CONSTANT = crc_word(crc_word(INITIAL, 64'd0), 64'd0);

  logic [31:0] remainder;
  logic [31:0] with_beat;
  logic [31:0] first_beat;

  // NEXT REMAINDER
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      with_beat[j]  = ^({beat_data, remainder} & STEP_MASKS[j]);
      first_beat[j] = FIRST_CONSTANT[j] ^ (^({beat_data, beat_hdr} & FIRST_MASKS[j]));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      remainder <= beat_sop ? first_beat : with_beat;
    end
  end

  // VERDICT
  assign crc_good = ~with_beat == beat_hdr[31:0];

endmodule
