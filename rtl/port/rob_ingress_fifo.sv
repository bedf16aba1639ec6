// Ingress FIFO entries, written on clk_half and read on clk_core.
module rob_ingress_fifo
  import rob_port_pkg::*;
(
  input  logic                  clk,          // clk_half

  input  logic                  write_enable,
  input  logic [FIFO_DEPTH-1:0] write_select,
  input  logic [127:0]          write_word,
  input  logic [63:0]           write_header,
  input  logic                  write_sop,
  input  logic                  write_eop,
  input  logic                  write_good,

  input  logic [FIFO_DEPTH-1:0] read_select,  // clk_core, one-hot, for the word and header
  input  logic [FIFO_DEPTH-1:0] flag_select,  // copy of read_select for sop, eop and verdict
  output logic [127:0]          read_word,
  output logic [63:0]           read_header,
  output logic                  read_sop,
  output logic                  read_eop,
  output logic                  read_good
);

  typedef struct packed {
    logic [127:0] word;
    logic [63:0]  header;
    logic         sop;
    logic         eop;
    logic         good;
  } entry_t;

  entry_t entry [FIFO_DEPTH];
  entry_t selected;

  // WRITE
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (write_enable && write_select[i]) begin
        entry[i] <= '{word: write_word, header: write_header, sop: write_sop,
                      eop: write_eop, good: write_good};
      end
    end
  end

  // READ
  // Both selects are one-hot registers, so each mux is a single AND-OR level
  // and an entry written at a clk_half edge reaches the output register at the
  // next clk_core edge. The flags have a select of their own because the pop
  // decision depends on them and cannot wait for the buffer tree of a select
  // that drives 192 data bits per entry.
  always_comb begin
    selected = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      selected.word   = selected.word | (entry[i].word & {128{read_select[i]}});
      selected.header = selected.header | (entry[i].header & {64{read_select[i]}});
      selected.sop    = selected.sop | (entry[i].sop & flag_select[i]);
      selected.eop    = selected.eop | (entry[i].eop & flag_select[i]);
      selected.good   = selected.good | (entry[i].good & flag_select[i]);
    end
  end

  assign read_word   = selected.word;
  assign read_header = selected.header;
  assign read_sop    = selected.sop;
  assign read_eop    = selected.eop;
  assign read_good   = selected.good;

endmodule
