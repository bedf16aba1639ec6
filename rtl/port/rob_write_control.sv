// Write framing, filter decision, word assembly and the FIFO write pointer.
module rob_write_control
  import rob_port_pkg::*;
(
  input  logic                  clk,
  input  logic                  clear_n,

  input  logic                  beat_valid,
  input  logic                  beat_sop,
  input  logic                  beat_eop,
  input  logic [63:0]           beat_data,
  input  logic [63:0]           beat_hdr,

  input  logic                  crc_good,
  input  logic                  in_window,
  input  logic                  duplicate,
  input  logic                  out_of_window,

  input  logic                  core_ready,     // core side running and crossing open
  input  logic                  core_stopped,   // core side in reset, FIFO discarded
  input  pointer_t              read_seen,

  output logic                  write_enable,
  output logic [FIFO_DEPTH-1:0] write_select,
  output logic [127:0]          write_word,
  output logic [63:0]           write_header,
  output logic                  write_sop,
  output logic                  write_eop,
  output logic                  write_good,

  output pointer_t              write_pointer,
  output logic                  write_open,     // sop word in the FIFO, write can still complete

  output logic [1:0]            slot_return,

  output logic                  count_accepted,
  output logic                  count_crc_error,
  output logic                  count_duplicate,
  output logic                  count_out_of_window,
  output logic                  count_protocol_error
);

  logic        in_frame;
  logic        in_write;         // the frame's write is open, not cut
  logic [2:0]  beat_next;        // index of the next beat of the frame
  logic        keep;
  logic [63:0] low_data;
  logic [63:0] header;

  logic        frame_start;
  logic        first;
  logic        headless;
  logic        continuing;
  logic        last_beat;
  logic        deciding;
  logic        framing_error;
  logic        word_end;
  logic        word_done;
  logic        open_slot;
  logic        eligible;
  logic        keep_word;
  logic        fifo_full;
  logic        overrun;

  // BEAT CLASS
  // Frames of eight beats follow the sender's beat positions, so a sop or eop
  // flipped on the link cannot move a credit. Only a sop on an even beat of an
  // open write, or any sop in the frame of a cut write, starts a new frame.
  assign open_slot     = in_frame && beat_next[0];
  assign frame_start   = beat_valid && (!in_frame || (beat_sop && !(in_write && beat_next[0])));
  assign first         = frame_start && beat_sop && !beat_eop;
  assign headless      = frame_start && !first;
  assign continuing    = beat_valid && in_frame && !frame_start;
  assign last_beat     = beat_next == 3'd7;
  assign deciding      = beat_next == 3'd1;
  assign framing_error = continuing && in_write && (beat_sop || beat_eop != last_beat);
  assign word_end      = continuing && beat_next[0];
  assign word_done     = word_end && in_write && !framing_error;

  // FILTER AND ROOM
  assign eligible  = keep && core_ready;
  assign keep_word = word_done && eligible && (!deciding || in_window);
  assign fifo_full = write_pointer[INDEX_BITS-1:0] == read_seen[INDEX_BITS-1:0]
                  && write_pointer[INDEX_BITS] != read_seen[INDEX_BITS];
  assign overrun   = keep_word && fifo_full;

  // ENTRY WRITE
  assign write_enable = keep_word && !fifo_full;
  assign write_word   = {beat_data, low_data};
  assign write_header = header;
  assign write_sop    = deciding;
  assign write_eop    = last_beat;
  assign write_good   = last_beat && crc_good;

  // SLOT CREDITS
  // Every frame beat that opens a word slot (0, 2, 4 and 6) was sent on a
  // credit. A slot that never reaches the FIFO gives its credit back with its
  // second beat, even one that found the FIFO full, so that a sender that
  // overran its credits gets back exactly what it spent. A slot cut short by
  // a new frame gives it back with the frame's first beat.
  assign slot_return = {1'b0, (frame_start && open_slot) || (word_end && !write_enable)};

  // EVENTS
  assign count_accepted       = write_enable && last_beat && crc_good;
  assign count_crc_error      = write_enable && last_beat && !crc_good;
  assign count_duplicate      = word_done && deciding && eligible && duplicate;
  assign count_out_of_window  = word_done && deciding && eligible && out_of_window;
  assign count_protocol_error = (frame_start && in_write) || headless || framing_error || overrun;

  // LOW BEAT AND HEADER
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      low_data <= beat_data;
      header   <= beat_hdr;
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      in_frame  <= 1'b0;
      in_write  <= 1'b0;
      beat_next <= 3'd0;
    end else if (frame_start) begin
      in_frame  <= 1'b1;
      in_write  <= first;
      beat_next <= 3'd1;
    end else if (continuing) begin
      in_frame  <= !last_beat;
      in_write  <= in_write && !framing_error && !overrun && !last_beat;
      beat_next <= beat_next + 3'd1;
    end
  end

  // KEEP AND OPEN
  always_ff @(posedge clk) begin
    if (!clear_n || !core_ready) begin
      keep <= 1'b0;
    end else if (frame_start) begin
      keep <= first;
    end else if (framing_error || word_done) begin
      keep <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n || !core_ready || frame_start || framing_error || overrun) begin
      write_open <= 1'b0;
    end else if (write_enable) begin
      write_open <= !last_beat;
    end
  end

  // WRITE POINTER
  always_ff @(posedge clk) begin
    if (!clear_n || core_stopped) begin
      write_pointer <= '0;
      write_select  <= FIFO_DEPTH'(1);
    end else if (write_enable) begin
      write_pointer <= pointer_next(write_pointer);
      write_select  <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
    end
  end

endmodule
