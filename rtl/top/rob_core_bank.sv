// Arbitration and registered access of one data bank.
module rob_core_bank #(
  parameter int PORTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    read,
  input  logic [7:0]              read_addr,
  input  logic [PORTS-1:0]        request,
  input  logic [PORTS-1:0][7:0]   port_addr,
  input  logic [PORTS-1:0][127:0] port_data,

  output logic [PORTS-1:0]        grant,
  output logic                    ce,
  output logic                    we,
  output logic [7:0]              addr,
  output logic [127:0]            wdata
);

  logic [PORTS-1:0] rr_grant;

  // WRITE ARBITRATION
  rob_core_round_robin #(.WIDTH(PORTS)) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (~read),
    .grant   (rr_grant)
  );

  assign grant = read ? '0 : rr_grant;

  // BANK ACCESS
  rob_core_bank_select #(.WIDTH(128), .PORTS(PORTS)) u_select (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (read),
    .read_addr (read_addr),
    .grant     (grant),
    .select    (rr_grant),
    .port_addr (port_addr),
    .port_data (port_data),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata)
  );

endmodule
