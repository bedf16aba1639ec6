`timescale 1ns/1ps

module scan_shift;

  localparam real HALF_PERIOD = 5.0;         // scan_clk at 100 MHz
  localparam real SAMPLE_AHEAD = 1.0;        // outputs read and inputs changed this long before a rising edge
  localparam int  EXTRA_BITS = 64;           // pattern bits beyond the longest chain
  localparam int  SHOWN_ERRORS = 4;

  // DUT
  // Shift mode as the shift constraints give it: test_mode and scan_en high, every register on scan_clk.
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // The PLL clock is held low while the chains shift. Functional inputs are left open, since a scan flop
  // with scan_en high takes only its scan input.
  rob_top dut (
    .clk_core      (1'b0),
    .div_sync      (1'b0),
    .rst_core_n    (1'b0),
    .rst_half_n    (1'b0),
    .rst_quarter_n (1'b0),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  localparam int CHAINS = 2;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  // In shift mode the top's clock muxes pass scan_clk to both clock pins of the partition.
  rob_port dut (
    .clk_core   (scan_clk),
    .clk_half   (scan_clk),
    .rst_core_n (1'b0),
    .rst_half_n (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAINS FROM THE NETLIST
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int bits;

  initial begin
    int count;
    if (!$value$plusargs("chain_count=%d", count)) begin
      $fatal(1, "FAIL scan_shift: no chain count given");
    end
    if (count != CHAINS) begin
      $fatal(1, "FAIL scan_shift: the netlist has %0d chains, the design %0d", count, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value)) begin
        $fatal(1, "FAIL scan_shift: no length or parity given for chain %0d", chain);
      end
      inverted[chain] = value[0];
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    bits = longest + EXTRA_BITS;
  end

  // SCAN CLOCK
  initial begin
    #(HALF_PERIOD);
    forever begin
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  // SHIFT
  // Rising edge e takes pattern bit e into the first flop, so after edge e the output of a chain of length L
  // shows bit e - L + 1, inverted where the chain has odd parity.
  bit       pattern [CHAINS][];
  logic     seen [CHAINS][];
  int       failed_chains;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[bits];
      seen[chain] = new[bits];
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom_range(1));
      end
    end

    #(HALF_PERIOD - SAMPLE_AHEAD);
    for (int edge_index = -1; edge_index < bits + longest; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - lengths[chain] + 1;
        if (edge_index >= 0 && bit_index >= 0 && bit_index < bits) begin
          seen[chain][bit_index] = scan_out[chain];
        end
        scan_in[chain] = (edge_index + 1 < bits) ? pattern[chain][edge_index + 1] : 1'($urandom_range(1));
      end
      #(2 * HALF_PERIOD);
    end

    // CHECK
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      errors = 0;
      unknown = 0;
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        logic expected;
        expected = pattern[chain][bit_index] ^ inverted[chain];
        if (seen[chain][bit_index] !== expected) begin
          if ($isunknown(seen[chain][bit_index])) begin
            unknown++;
          end
          if (errors < SHOWN_ERRORS) begin
            $display("scan_shift: chain %0d bit %0d is %b, expected %b", chain, bit_index,
                     seen[chain][bit_index], expected);
          end
          errors++;
        end
      end
      if (errors == 0) begin
        $display("PASS scan_shift   chain %0d: %0d flops, %0s, %0d bits shifted through", chain, lengths[chain],
                 inverted[chain] ? "inverted" : "not inverted", bits);
      end else begin
        failed_chains++;
        $display("FAIL scan_shift   chain %0d: %0d of %0d bits wrong (%0d unknown); %0s", chain, errors, bits,
                 unknown, diagnose(chain));
      end
    end
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  // Looks for the length and parity that the chain shows instead, from the bits that it did shift out.
  function automatic string diagnose(int chain);
    for (int offset = -EXTRA_BITS / 2; offset <= EXTRA_BITS / 2; offset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int agreeing;
        int compared;
        agreeing = 0;
        compared = 0;
        for (int bit_index = EXTRA_BITS / 2; bit_index < bits - EXTRA_BITS / 2; bit_index++) begin
          compared++;
          if (seen[chain][bit_index] === (pattern[chain][bit_index - offset] ^ parity[0])) begin
            agreeing++;
          end
        end
        if (agreeing == compared && (offset != 0 || parity[0] != inverted[chain])) begin
          return $sformatf("it shifts as %0d flops, %0s, against %0d flops, %0s in the netlist",
                           lengths[chain] + offset, parity ? "inverted" : "not inverted", lengths[chain],
                           inverted[chain] ? "inverted" : "not inverted");
        end
      end
    end
    return "no length or parity explains it, so a stage is broken";
  endfunction

endmodule
