// Access multiplexer in front of one bank, a delivery read ahead of any write.
module rob_core_bank_select #(
  parameter int WIDTH = 128,
  parameter int PORTS = 8
) (
  input  logic                        read,
  input  logic [7:0]                  read_addr,
  input  logic [PORTS-1:0]            grant,      // one-hot write grant, zero while read
  input  logic [PORTS-1:0][7:0]       port_addr,
  input  logic [PORTS-1:0][WIDTH-1:0] port_data,

  output logic                        ce,
  output logic                        we,
  output logic [7:0]                  addr,
  output logic [WIDTH-1:0]            wdata
);

  logic [7:0] write_addr;

  always_comb begin
    write_addr = '0;
    wdata      = '0;
    for (int p = 0; p < PORTS; p++) begin
      write_addr = write_addr | ({8{grant[p]}} & port_addr[p]);
      wdata      = wdata | ({WIDTH{grant[p]}} & port_data[p]);
    end
  end

  assign ce   = read | (|grant);
  assign we   = ~read & (|grant);
  assign addr = read ? read_addr : write_addr;

endmodule
