// Reset sequencing of the partition's core and half domains.
module rob_port_reset (
  input  logic clk_core,
  input  logic clk_half,
  input  logic rst_core_n,          // raw pin
  input  logic rst_half_n,          // raw pin

  output logic core_stop_n,         // core side takes no new work
  output logic core_clear_n,        // core registers take their reset values
  output logic core_run,            // core side running, a timed level for clk_half
  output logic core_half_stop_n,    // core side view of rst_half_n

  output logic half_stop_n,
  output logic half_clear_n,
  output logic half_run,            // half side running, a timed level for clk_core
  output logic half_core_stop_n     // half side view of rst_core_n
);

  localparam int CORE_CLEAR_DELAY = 7;   // clk_core cycles from stop to clear
  localparam int HALF_CLEAR_DELAY = 2;   // clk_half cycles from stop to clear

  logic [CORE_CLEAR_DELAY-1:0] core_delay;
  logic [HALF_CLEAR_DELAY-1:0] half_delay;

  // CORE DOMAIN
  rob_reset_sync #(.STAGES(2)) u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_stop_n)
  );

  rob_reset_sync #(.STAGES(2)) u_core_half_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_half_n),
    .rst_out_n (core_half_stop_n)
  );

  // The clear lags the stop so that the half side has sampled core_run low
  // and blocked its crossing before the read pointer is cleared.
  always_ff @(posedge clk_core) begin
    core_delay <= {core_delay[CORE_CLEAR_DELAY-2:0], core_stop_n};
    core_run   <= core_stop_n & core_clear_n;
  end

  assign core_clear_n = core_delay[CORE_CLEAR_DELAY-1];

  // HALF DOMAIN
  rob_reset_sync #(.STAGES(2)) u_half_reset_sync (
    .clk       (clk_half),
    .rst_in_n  (rst_half_n),
    .rst_out_n (half_stop_n)
  );

  rob_reset_sync #(.STAGES(2)) u_half_core_reset_sync (
    .clk       (clk_half),
    .rst_in_n  (rst_core_n),
    .rst_out_n (half_core_stop_n)
  );

  always_ff @(posedge clk_half) begin
    half_delay <= {half_delay[HALF_CLEAR_DELAY-2:0], half_stop_n};
    half_run   <= half_stop_n & half_clear_n;
  end

  assign half_clear_n = half_delay[HALF_CLEAR_DELAY-1];

endmodule
