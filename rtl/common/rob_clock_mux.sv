// Clock select between a functional clock and the scan clock.
(* keep_hierarchy = "yes" *)
module rob_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,          // 1 selects clk_scan
  output logic clk_out
);

  // The select is static (test_mode), so this mux needs no glitch protection.
  // Keeping the module whole lets the flow find it by instance and mark it dont_touch.
  assign clk_out = select ? clk_scan : clk_func;

endmodule
