// FIFO read side, aborts and the partition output register on clk_core.
module rob_read_control
  import rob_port_pkg::*;
(
  input  logic                  clk,
  input  logic                  stop_n,
  input  logic                  clear_n,

  input  logic                  half_stop_view_n,   // own synchronizer of rst_half_n
  input  logic                  half_run,           // clk_half level
  input  pointer_t              write_pointer,      // clk_half level
  input  logic                  write_open,         // clk_half level, crosses with the pointer

  input  logic [127:0]          read_word,
  input  logic [63:0]           read_header,
  input  logic                  read_sop,
  input  logic                  read_eop,
  input  logic                  read_good,
  output logic [FIFO_DEPTH-1:0] read_select,
  output logic [FIFO_DEPTH-1:0] flag_select,
  output pointer_t              read_pointer,

  output logic                  iw_valid,
  output logic [127:0]          iw_data,
  output logic [63:0]           iw_hdr,
  output logic                  iw_sop,
  output logic                  iw_eop,
  output logic                  iw_good,
  output logic                  iw_abort,
  input  logic                  iw_ready
);

  logic half_ready;
  logic available;
  logic more_coming;
  logic register_free;
  logic go;
  logic send_abort;
  logic pop;
  logic read_open;               // sop word sent to the top, no eop or abort yet

  // FIFO STATE
  assign half_ready  = half_stop_view_n && half_run;
  assign available   = half_ready && write_pointer != read_pointer;
  assign more_coming = half_ready && write_open;

  // POP OR ABORT
  // An open write is closed by an abort before a new sop word goes out, or
  // once the FIFO is empty and the write side holds no open write, which
  // includes the time that the write side is in reset.
  assign register_free = !iw_valid || iw_ready;
  assign go            = stop_n && register_free;
  assign send_abort    = go && read_open && (available ? read_sop : !more_coming);
  assign pop           = go && available && !(read_sop && read_open);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      iw_valid <= 1'b0;
      iw_sop   <= 1'b0;
      iw_eop   <= 1'b0;
      iw_good  <= 1'b0;
      iw_abort <= 1'b0;
    end else if (register_free) begin
      iw_valid <= pop || send_abort;
      iw_sop   <= pop && read_sop;
      iw_eop   <= pop && read_eop;
      iw_good  <= pop && read_good;
      iw_abort <= send_abort;
    end
  end

  // The word is loaded whenever the register is free, valid or not, so that
  // the write pointer compare drives only the control flops and not the 192
  // data enables.
  always_ff @(posedge clk) begin
    if (register_free) begin
      iw_data <= read_word;
      iw_hdr  <= read_header;
    end
  end

  // OPEN WRITE
  // rst_half_n leaves this flag alone, so a write cut by it still gets its abort.
  always_ff @(posedge clk) begin
    if (!clear_n || send_abort) begin
      read_open <= 1'b0;
    end else if (pop && read_sop) begin
      read_open <= 1'b1;
    end else if (pop && read_eop) begin
      read_open <= 1'b0;
    end
  end

  // READ POINTER
  always_ff @(posedge clk) begin
    if (!clear_n || !half_run) begin
      read_pointer <= '0;
      read_select  <= FIFO_DEPTH'(1);
      flag_select  <= FIFO_DEPTH'(1);
    end else if (pop) begin
      read_pointer <= pointer_next(read_pointer);
      read_select  <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      flag_select  <= {flag_select[FIFO_DEPTH-2:0], flag_select[FIFO_DEPTH-1]};
    end
  end

endmodule
