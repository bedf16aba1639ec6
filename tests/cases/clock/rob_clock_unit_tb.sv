// Four-state check of divider alignment, realignment by holding and recovery after scan shift.

module rob_clock_unit_tb;

  localparam int CORE_HALF_PERIOD = 500;
  localparam int SCAN_HALF_PERIOD = 5000;
  localparam int DRIVE_DELAY      = 100;
  localparam int ALIGN_LIMIT      = 8;

  // DUT SIGNALS
  logic clk_core      = 1'b0;
  logic scan_clk      = 1'b0;
  logic div_sync      = 1'b0;
  logic rst_core_n    = 1'b0;
  logic rst_half_n    = 1'b0;
  logic rst_quarter_n = 1'b0;
  logic test_mode     = 1'b0;
  logic core_clk;
  logic half_clk;
  logic quarter_clk;
  logic core_rst_n;
  logic half_rst_n;

  rob_clock_unit u_dut (
    .clk_core      (clk_core),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .core_rst_n    (core_rst_n),
    .half_rst_n    (half_rst_n)
  );

  // CLOCKS
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(SCAN_HALF_PERIOD) scan_clk = ~scan_clk;

  // EDGE NUMBERING
  // edge_count is the number of the last clk_core rising edge, so the level
  // sampled at the following falling edge belongs to the cycle that edge opens.
  int edge_count = 0;

  always @(posedge clk_core) begin
    edge_count++;
  end

  // CHECK STATE
  int  errors        = 0;
  int  pulses        = 0;
  int  sync_edge     = -1;   // E_s of the latest pulse
  int  known_from    = 0;    // first cycle with known divided clocks
  bit  synced        = 1'b0; // a pulse has set a known phase
  bit  recovering    = 1'b0; // after scan shift, until the next pulse
  int  worst_align   = 0;
  int  last_miss     = -1;   // last misaligned cycle since the latest pulse
  int  holds_seen [4];       // pulses by quarter offset

  function automatic bit full_reset_now();
    return !rst_core_n && !rst_half_n && !rst_quarter_n;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps, cycle %0d: %s", $time, edge_count, text);
  endtask

  // PHASE LENGTH TRACKING
  typedef struct {
    logic level;
    int   length;
    bit   judged;  // start of this run was seen
    bit   exempt;  // run overlaps a full reset
  } run_t;

  run_t half_run    = '{level: 1'bx, length: 0, judged: 1'b0, exempt: 1'b0};
  run_t quarter_run = '{level: 1'bx, length: 0, judged: 1'b0, exempt: 1'b0};

  task automatic track_run(inout run_t run, input logic level, input int nominal, input string name);
    if (test_mode || $isunknown(level)) begin
      run = '{level: level, length: 0, judged: 1'b0, exempt: 1'b0};
      return;
    end
    if (level === run.level) begin
      run.length++;
      run.exempt |= full_reset_now() | recovering;
      return;
    end
    if (run.judged && !run.exempt && run.length < nominal) begin
      fail($sformatf("%s %s phase of %0d core cycles, nominal %0d", name,
                     run.level ? "high" : "low", run.length, nominal));
    end
    run = '{level: level, length: 1, judged: !$isunknown(run.level),
           exempt: full_reset_now() | recovering};
  endtask

  // MONITOR
  always @(negedge clk_core) begin
    int  offset;
    bit  aligned;

    if (core_clk !== (test_mode ? scan_clk : clk_core)) begin
      fail("core_clk does not follow its selected source");
    end

    track_run(half_run, half_clk, 1, "clk_half");
    track_run(quarter_run, quarter_clk, 2, "clk_quarter");

    if (synced && !test_mode && !recovering && edge_count >= known_from) begin
      if ($isunknown(half_clk) || $isunknown(quarter_clk)) begin
        fail("divided clock unknown after a sync pulse");
      end
    end

    if (synced && !test_mode && !recovering && edge_count >= sync_edge) begin
      offset  = (edge_count - sync_edge) % 4;
      aligned = (half_clk === (offset % 2 == 0))
             && (quarter_clk === (offset < 2));
      if (!aligned) begin
        last_miss = edge_count;
        if (edge_count >= sync_edge + ALIGN_LIMIT) begin
          fail($sformatf("misaligned %0d cycles after the pulse at E%0d (half %b quarter %b)",
                         edge_count - sync_edge, sync_edge, half_clk, quarter_clk));
        end
      end
    end
  end

  // STIMULUS HELPERS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic close_pulse();
    int taken;
    if (sync_edge < 0) begin
      return;
    end
    taken = (last_miss < sync_edge) ? 0 : last_miss - sync_edge + 1;
    if (taken > worst_align) begin
      worst_align = taken;
    end
  endtask

  // Drive div_sync so that it is sampled high at the next core edge.
  task automatic pulse();
    int offset;
    close_pulse();
    offset = (sync_edge < 0) ? 0 : (edge_count + 1 - sync_edge) % 4;
    holds_seen[offset]++;
    if (!synced) begin
      known_from = edge_count + 2;
    end
    div_sync  = 1'b1;
    sync_edge = edge_count + 1;
    last_miss = -1;
    synced    = 1'b1;
    pulses++;
    cycles(1);
    div_sync = 1'b0;
  endtask

  // Wait until the next pulse would arrive at the given quarter offset.
  task automatic pulse_at_offset(input int offset);
    while ((edge_count + 1 - sync_edge) % 4 != offset) begin
      cycles(1);
    end
    pulse();
  endtask

  // rst_quarter_n is synchronous to clk_quarter and is released after E_(s+4j+2).
  task automatic release_quarter_reset();
    while ((edge_count - sync_edge) % 4 != 2) begin
      cycles(1);
    end
    rst_quarter_n = 1'b1;
  endtask

  task automatic full_reset_with_pulse(input int offset);
    rst_core_n    = 1'b0;
    rst_half_n    = 1'b0;
    rst_quarter_n = 1'b0;
    cycles(4);
    pulse_at_offset(offset);
    cycles(ALIGN_LIMIT + 4);
    rst_core_n = 1'b1;
    cycles(1);
    rst_half_n = 1'b1;
    release_quarter_reset();
    cycles(12);
  endtask

  // Scan shift loads arbitrary values into every register of the unit.
  task automatic scan_shift(input int shifts);
    test_mode = 1'b1;
    repeat (shifts) begin
      @(negedge scan_clk);
      force u_dut.sync_capture = 1'($urandom);
      force u_dut.phase = 2'($urandom);
      force u_dut.u_div_half.count = 1'($urandom);
      force u_dut.u_div_quarter.count = 2'($urandom);
      force u_dut.u_full_reset_sync.chain[0] = 1'($urandom);
      force u_dut.u_full_reset_sync.chain[1] = 1'($urandom);
      force u_dut.u_core_reset.chain = 3'($urandom);
      force u_dut.u_half_reset.chain = 3'($urandom);
      #1;
      release u_dut.sync_capture;
      release u_dut.phase;
      release u_dut.u_div_half.count;
      release u_dut.u_div_quarter.count;
      release u_dut.u_full_reset_sync.chain[0];
      release u_dut.u_full_reset_sync.chain[1];
      release u_dut.u_core_reset.chain;
      release u_dut.u_half_reset.chain;
      div_sync      = 1'($urandom);
      rst_core_n    = 1'($urandom);
      rst_half_n    = 1'($urandom);
      rst_quarter_n = 1'($urandom);
    end
    @(negedge scan_clk);
    div_sync   = 1'b0;
    recovering = 1'b1;
    test_mode  = 1'b0;
    cycles(1);
  endtask

  // Check that a reset synchronizer output follows its pin within the allowed cycles.
  task automatic check_reset_follow(input string name, input logic value, input logic expected);
    if (value !== expected) begin
      fail($sformatf("%s is %b, expected %b", name, value, expected));
    end
  endtask

  // SEQUENCE
  initial begin
    // Power-up with every reset asserted and no pulse
    cycles(20);
    if (!$isunknown(quarter_clk)) begin
      $display("NOTE clk_quarter known before any pulse: %b", quarter_clk);
    end

    // First pulse inside the full reset
    pulse();
    cycles(ALIGN_LIMIT + 4);
    check_reset_follow("core_rst_n", core_rst_n, 1'b0);
    check_reset_follow("half_rst_n", half_rst_n, 1'b0);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    release_quarter_reset();
    cycles(10);
    check_reset_follow("core_rst_n", core_rst_n, 1'b1);
    check_reset_follow("half_rst_n", half_rst_n, 1'b1);

    // Pulses needing three, two, one and no hold cycles
    for (int offset = 3; offset >= 0; offset--) begin
      cycles(5 + $urandom_range(0, 3));
      pulse_at_offset(offset);
      cycles(ALIGN_LIMIT + 4);
    end

    // Random pulses, some closer together than the alignment limit
    repeat (24) begin
      cycles(1 + $urandom_range(0, 14));
      pulse();
    end
    cycles(ALIGN_LIMIT + 4);

    // Each reset alone, and two together, with the counts running
    rst_core_n = 1'b0;
    cycles(6);
    check_reset_follow("core_rst_n", core_rst_n, 1'b0);
    cycles(14);
    rst_core_n = 1'b1;
    cycles(20);

    rst_half_n = 1'b0;
    cycles(10);
    check_reset_follow("half_rst_n", half_rst_n, 1'b0);
    cycles(10);
    rst_half_n = 1'b1;
    cycles(20);

    rst_quarter_n = 1'b0;
    cycles(20);
    release_quarter_reset();
    cycles(20);

    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    cycles(6);
    pulse_at_offset(2);
    cycles(ALIGN_LIMIT + 4);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    cycles(20);

    // A pulse at a wrong phase inside a single reset still realigns by holding
    rst_half_n = 1'b0;
    cycles(3);
    pulse_at_offset(3);
    cycles(ALIGN_LIMIT + 4);
    rst_half_n = 1'b1;
    cycles(20);

    // Full reset with a pulse from a wrong phase
    full_reset_with_pulse(1);
    full_reset_with_pulse(3);

    // Scan shift of random data, then the full reset it requires
    scan_shift(12 + $urandom_range(0, 8));
    cycles(5);
    recovering = 1'b0;
    synced     = 1'b0;
    full_reset_with_pulse(2);
    cycles(20);

    scan_shift(7);
    recovering = 1'b0;
    synced     = 1'b0;
    full_reset_with_pulse(0);
    cycles(20);

    close_pulse();

    // RESULT
    $display("pulses %0d, by quarter offset 0:%0d 1:%0d 2:%0d 3:%0d, slowest alignment %0d core cycles after E_s",
             pulses, holds_seen[0], holds_seen[1], holds_seen[2], holds_seen[3], worst_align);
    if (errors == 0) begin
      $display("rob_clock_unit_tb PASS");
    end else begin
      $display("rob_clock_unit_tb FAIL (%0d errors)", errors);
      $error("divider simulation failed");
    end
    $finish;
  end

endmodule
