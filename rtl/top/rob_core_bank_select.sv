// Access multiplexer and input register of one bank, a delivery read ahead of any write.
module rob_core_bank_select #(
  parameter int WIDTH = 128,
  parameter int PORTS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        read,
  input  logic [7:0]                  read_addr,
  input  logic [PORTS-1:0]            grant,      // one-hot write grant, zero while read
  input  logic [PORTS-1:0]            select,     // one-hot data source, known before the grant
  input  logic [PORTS-1:0][7:0]       port_addr,
  input  logic [PORTS-1:0][WIDTH-1:0] port_data,

  // registered bank inputs, one cycle after the grant
  output logic                        ce,
  output logic                        we,
  output logic [7:0]                  addr,
  output logic [WIDTH-1:0]            wdata
);

  logic [7:0]       write_addr;
  logic [WIDTH-1:0] write_data;
  logic             access;

  // WRITE MULTIPLEXER
  always_comb begin
    write_addr = '0;
    write_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      write_addr = write_addr | ({8{select[p]}} & port_addr[p]);
      write_data = write_data | ({WIDTH{select[p]}} & port_data[p]);
    end
  end

  assign access = read | (|grant);

  // INPUT REGISTER
  // The register is placed beside the macro, so the wire from the ports and the arbiter to the bank is
  // split over two cycles. Accesses keep their grant order, so a read granted ahead of a write to the
  // same word still returns the old data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= access;
      we <= ~read & (|grant);
    end
  end

  // Address and data load in every cycle, from a source chosen ahead of the grant, so the grant only
  // reaches ce and we. The macro ignores address and data while ce is low.
  always_ff @(posedge clk) begin
    addr  <= read ? read_addr : write_addr;
    wdata <= write_data;
  end

endmodule
