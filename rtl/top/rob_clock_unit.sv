// Clock dividers, sync alignment, test clock muxes, phase enables and reset synchronizers of the top.
module rob_clock_unit (
  input  logic clk_core,
  input  logic div_sync,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_quarter_n,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk,
  output logic half_clk,
  output logic quarter_clk,
  output logic core_rst_n,
  output logic half_rst_n
);

  logic       sync_capture;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       full_reset_raw;
  logic       full_reset;
  logic       load_pending;
  logic       divider_load;
  logic       half_div;
  logic       quarter_div;

  // CORE ROOT
  rob_clock_mux u_mux_core (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  // SYNC CAPTURE
  // The only register that samples div_sync. With div_sync high at edge E_s,
  // the phase counter reads 1 from E_(s+1), so phase 0 starts at E_(s+4j).
  always_ff @(posedge core_clk) begin
    sync_capture <= div_sync;
  end

  // PHASE COUNTER
  assign phase_next = sync_capture ? 2'd1 : phase + 2'd1;

  always_ff @(posedge core_clk) begin
    phase <= phase_next;
  end

  // FULL RESET DETECT
  assign full_reset_raw = ~rst_core_n & ~rst_half_n & ~rst_quarter_n;

  rob_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_full_reset_sync (
    .clk (core_clk),
    .d   (full_reset_raw),
    .q   (full_reset)
  );

  // LOAD IN A FULL RESET
  // A pulse captured in a full reset loads the clk_quarter divider one edge
  // after the phase counter takes it, unless a newer pulse has come. By then
  // the hold rule has brought any known count into phase, so the load cuts no
  // phase in silicon and serves only to end an unknown count in simulation.
  always_ff @(posedge core_clk) begin
    load_pending <= full_reset & sync_capture;
  end

  assign divider_load = load_pending & ~sync_capture;

  // DIVIDERS
  // These registers sit on an early branch of clk_core and drive only the muxes.
  // A divider count is the phase plus half its period, so its top bit rises
  // at the start of phase 0.
  rob_clock_divider #(
    .WIDTH (1)
  ) u_div_half (
    .clk     (core_clk),
    .load    (divider_load),
    .target  (~phase_next[0]),
    .clk_div (half_div)
  );

  rob_clock_divider #(
    .WIDTH (2)
  ) u_div_quarter (
    .clk     (core_clk),
    .load    (divider_load),
    .target  (phase_next + 2'd2),
    .clk_div (quarter_div)
  );

  // DIVIDED ROOTS
  rob_clock_mux u_mux_half (
    .clk_func (half_div),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (half_clk)
  );

  rob_clock_mux u_mux_quarter (
    .clk_func (quarter_div),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (quarter_clk)
  );

  // RESET SYNCHRONIZERS
  rob_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  rob_reset_sync #(
    .STAGES (3)
  ) u_half_reset (
    .clk       (half_clk),
    .rst_in_n  (rst_half_n),
    .rst_out_n (half_rst_n)
  );

endmodule
