// Four-state check that both divided clocks take the sync phase in time and never emit a short phase.

`timescale 1ps/1ps

module rob_clock_unit_tb;

  localparam int CORE_PERIOD     = 1000;
  localparam int DRIVE_DELAY     = 100;
  localparam int ALIGN_LIMIT     = 8;    // core cycles after a pulse or the end of a full reset
  localparam int RESET_SYNC_LAG  = 2;    // core edges from the reset pins to the full-reset flag
  localparam int FULL_RESET_HOLD = 14;   // core cycles from the pulse edge to the first release
  localparam int START_STATES    = 32;   // phase counter, clk_half count and clk_quarter count
  localparam int FIRST_PULSE     = 3;    // core edges from the fall of the pins to the pulse edge
  localparam int LAST_PULSE      = 6;
  localparam int SWEEP_CASES     = (LAST_PULSE - FIRST_PULSE + 1) * START_STATES;
  localparam int SHOWN_ERRORS    = 8;
  localparam int HALF            = 0;
  localparam int QUARTER         = 1;

  // DUT
  logic clk_core      = 1'b0;
  logic div_sync      = 1'b0;
  logic rst_core_n    = 1'b0;
  logic rst_half_n    = 1'b0;
  logic rst_quarter_n = 1'b0;

`ifdef DIVIDER_NETLIST
  localparam int HALF_TAPS    = 9;
  localparam int QUARTER_TAPS = 1;
  logic [HALF_TAPS-1:0]    half_taps;
  logic [QUARTER_TAPS-1:0] quarter_taps;

  // The routed top runs in functional mode. Its other inputs are left open, because none of them reaches the
  // clock unit.
  rob_top dut (
    .clk_core      (clk_core),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0)
  );

  // clk_half is taken at the pin of every partition and at the root of the top's own branch, clk_quarter at the
  // root of its branch. The branch nets are named by the clock tree stage.
  assign half_taps = {dut.u_port7.clk_half, dut.u_port6.clk_half, dut.u_port5.clk_half, dut.u_port4.clk_half,
                      dut.u_port3.clk_half, dut.u_port2.clk_half, dut.u_port1.clk_half, dut.u_port0.clk_half,
                      dut.clk_half_registers};
  assign quarter_taps = dut.clk_quarter_registers;
`else
  localparam int HALF_TAPS    = 1;
  localparam int QUARTER_TAPS = 1;
  logic [HALF_TAPS-1:0]    half_taps;
  logic [QUARTER_TAPS-1:0] quarter_taps;

  rob_clock_unit dut (
    .clk_core      (clk_core),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .core_clk      (),
    .half_clk      (half_taps[0]),
    .quarter_clk   (quarter_taps[0]),
    .core_rst_n    (),
    .half_rst_n    ()
  );
`endif

  // CORE CLOCK AND EDGE NUMBERS
  // edge_count is the number of the last clk_core rising edge, so a level sampled at the falling edge belongs
  // to the cycle that this edge opens.
  int edge_count = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    edge_count++;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("FAIL %s (%0t ps, cycle %0d)", text, $time, edge_count);
    end
  endfunction

  // SYNC PHASE
  // The latest pulse, sampled at edge E_s, sets the phase: clk_half high in the cycles from E_(s+2j) and
  // clk_quarter high in those from E_(s+4j) and E_(s+4j+1). The latest pulse or full-reset end sets the cycle
  // from which the phase must hold.
  bit synced        = 1'b0;  // a pulse has set the phase since the last start state
  int sync_edge     = 0;
  int deadline      = 0;
  int event_edge    = -1;
  bit event_pulse   = 1'b0;
  int last_miss     = -1;
  int worst_pulse   = 0;
  int worst_release = 0;
  int releases      = 0;
  int checked       = 0;

  always @(negedge clk_core) begin
    int   offset;
    logic half_expected;
    logic quarter_expected;

    if (synced) begin
      offset           = (edge_count - sync_edge) % 4;
      half_expected    = (offset % 2 == 0);
      quarter_expected = (offset < 2);
      if (half_taps !== {HALF_TAPS{half_expected}} || quarter_taps !== {QUARTER_TAPS{quarter_expected}}) begin
        last_miss = edge_count;
        if (edge_count >= deadline) begin
          fail($sformatf("align: clk_half %b clk_quarter %b, expected %b %b, %0d cycles after the pulse at E%0d",
                         half_taps, quarter_taps, half_expected, quarter_expected, edge_count - sync_edge,
                         sync_edge));
        end
      end
      checked++;
    end
  end

  // A new pulse or reset end closes the previous one with the number of cycles the phase took after it.
  function automatic void close_event();
    int taken;
    if (event_edge < 0) begin
      return;
    end
    taken = (last_miss < event_edge) ? 0 : last_miss - event_edge + 1;
    if (event_pulse && taken > worst_pulse) begin
      worst_pulse = taken;
    end
    if (!event_pulse && taken > worst_release) begin
      worst_release = taken;
    end
  endfunction

  function automatic void open_event(input int edge_number, input bit is_pulse);
    close_event();
    event_edge  = edge_number;
    event_pulse = is_pulse;
    deadline    = edge_number + ALIGN_LIMIT;
  endfunction

  // PHASE LENGTHS
  // Every high and low phase lasts at least its nominal length, in a full reset or outside it. The phase that
  // runs when the simulation starts from X, or from a deposited start state, is not a full phase, so judging
  // starts at the first edge between known levels after it.
  localparam int MAX_TAPS = HALF_TAPS;

  logic    phase_level [2][MAX_TAPS];
  realtime phase_start [2][MAX_TAPS];
  bit      phase_judged [2][MAX_TAPS];
  int      phases_seen [2];
  realtime shortest [2];
  bit      depositing = 1'b0;

  // SWEEP RESULTS
  int      sweep_case  = -1;
  string   case_text   = "";
  int      sweep_cases = 0;
  bit      case_short [2];
  int      cases_short [2];
  realtime sweep_shortest [2];

  initial begin
    for (int clock = 0; clock < 2; clock++) begin
      shortest[clock]       = 1.0e9;
      sweep_shortest[clock] = 1.0e9;
      for (int tap = 0; tap < MAX_TAPS; tap++) begin
        phase_level[clock][tap]  = 1'bx;
        phase_judged[clock][tap] = 1'b0;
      end
    end
  end

  function automatic void phase_change(input int clock, input int tap, input logic level);
    realtime length;
    string   name;
    int      nominal;
    logic    previous;

    if (level === phase_level[clock][tap]) begin
      return;
    end
    name     = (clock == HALF) ? "clk_half" : "clk_quarter";
    nominal  = (clock == HALF) ? 1 : 2;
    previous = phase_level[clock][tap];
    length   = $realtime - phase_start[clock][tap];

    if (phase_judged[clock][tap]) begin
      phases_seen[clock]++;
      if (length < shortest[clock]) begin
        shortest[clock] = length;
      end
      if (sweep_case >= 0 && length < sweep_shortest[clock]) begin
        sweep_shortest[clock] = length;
      end
      if (length < nominal * CORE_PERIOD) begin
        fail($sformatf("phase: %s tap %0d %s phase of %0.0f ps, nominal %0d ps%s", name, tap,
                       previous ? "high" : "low", length, nominal * CORE_PERIOD, case_text));
        if (sweep_case >= 0) begin
          case_short[clock] = 1'b1;
        end
      end
    end

    phase_judged[clock][tap] = !$isunknown(previous) && !$isunknown(level) && !depositing;
    phase_level[clock][tap]  = level;
    phase_start[clock][tap]  = $realtime;
  endfunction

  for (genvar tap = 0; tap < HALF_TAPS; tap++) begin : g_half_tap
    always @(half_taps[tap]) begin
      phase_change(HALF, tap, half_taps[tap]);
    end
  end

  for (genvar tap = 0; tap < QUARTER_TAPS; tap++) begin : g_quarter_tap
    always @(quarter_taps[tap]) begin
      phase_change(QUARTER, tap, quarter_taps[tap]);
    end
  end

  // STIMULUS HELPERS
  int pulses_running [4];
  int pulses_single [4];
  int pulses_full [4];
  int pulses_unknown = 0;
  int start_states = 0;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  // div_sync is driven so that the next core edge samples it high.
  task automatic pulse();
    int offset;
    offset = (edge_count + 1 - sync_edge) % 4;
    if (!synced) begin
      pulses_unknown++;
    end else if (!rst_core_n && !rst_half_n && !rst_quarter_n) begin
      pulses_full[offset]++;
    end else if (!rst_core_n || !rst_half_n || !rst_quarter_n) begin
      pulses_single[offset]++;
    end else begin
      pulses_running[offset]++;
    end
    div_sync  = 1'b1;
    sync_edge = edge_count + 1;
    synced    = 1'b1;
    open_event(sync_edge, 1'b1);
    cycles(1);
    div_sync = 1'b0;
  endtask

  // Waits until the next pulse falls at the given offset from the current sync phase.
  task automatic pulse_at_offset(input int offset);
    while ((edge_count + 1 - sync_edge) % 4 != offset) begin
      cycles(1);
    end
    pulse();
  endtask

  // rst_quarter_n is synchronous to clk_quarter, so it is released just after a clk_quarter rising edge.
  task automatic release_quarter_reset();
    while ((edge_count - sync_edge) % 4 != 0) begin
      cycles(1);
    end
    rst_quarter_n = 1'b1;
  endtask

  task automatic start_full_reset();
    rst_core_n    = 1'b0;
    rst_half_n    = 1'b0;
    rst_quarter_n = 1'b0;
  endtask

  // The full reset ends at the first pin released, with the pins in one of three orders.
  task automatic end_full_reset(input int order);
    case (order % 3)
      0: begin
        rst_core_n = 1'b1;
        open_event(edge_count + 1, 1'b0);
        cycles(1);
        rst_half_n = 1'b1;
        release_quarter_reset();
      end
      1: begin
        rst_half_n = 1'b1;
        open_event(edge_count + 1, 1'b0);
        cycles(2);
        release_quarter_reset();
        cycles(1);
        rst_core_n = 1'b1;
      end
      default: begin
        release_quarter_reset();
        open_event(edge_count + 1, 1'b0);
        cycles(3);
        rst_core_n = 1'b1;
        rst_half_n = 1'b1;
      end
    endcase
    releases++;
  endtask

  // START STATES
  // A deposit stands for the arbitrary contents that power-up or a scan shift leaves in the phase counter and
  // the divider counts. They hold it from the next core edge, and the sync phase is unknown until a pulse.
  logic [1:0] load_phase;
  logic       load_half;
  logic [1:0] load_quarter;

  task automatic load_state(input logic [1:0] phase, input logic half, input logic [1:0] quarter);
    load_phase   = phase;
    load_half    = half;
    load_quarter = quarter;
    depositing   = 1'b1;
    synced       = 1'b0;
    for (int clock = 0; clock < 2; clock++) begin
      for (int tap = 0; tap < MAX_TAPS; tap++) begin
        phase_judged[clock][tap] = 1'b0;
      end
    end
`ifdef DIVIDER_NETLIST
    force dut.\u_clock.phase[0]$_DFF_P_ .D = load_phase[0];
    force dut.\u_clock.phase[1]$_DFF_P_ .D = load_phase[1];
    force dut.\u_clock.u_div_half.count$_DFF_P_ .D = load_half;
    force dut.\u_clock.u_div_quarter.count[0]$_DFFE_PP_ .D = load_quarter[0];
    force dut.\u_clock.u_div_quarter.count[1]$_DFFE_PP_ .D = load_quarter[1];
    @(posedge clk_core);
    #(DRIVE_DELAY);
    release dut.\u_clock.phase[0]$_DFF_P_ .D;
    release dut.\u_clock.phase[1]$_DFF_P_ .D;
    release dut.\u_clock.u_div_half.count$_DFF_P_ .D;
    release dut.\u_clock.u_div_quarter.count[0]$_DFFE_PP_ .D;
    release dut.\u_clock.u_div_quarter.count[1]$_DFFE_PP_ .D;
`else
    @(posedge clk_core);
    force dut.phase = load_phase;
    force dut.u_div_half.count = load_half;
    force dut.u_div_quarter.count = load_quarter;
    #(DRIVE_DELAY);
    release dut.phase;
    release dut.u_div_half.count;
    release dut.u_div_quarter.count;
`endif
    depositing = 1'b0;
    start_states++;
  endtask

  task automatic open_case(input int pulse_edge);
    sweep_case          = sweep_cases;
    case_short[HALF]    = 1'b0;
    case_short[QUARTER] = 1'b0;
    case_text = $sformatf(" (start state phase %0d, clk_quarter count %0d, clk_half count %0d, pulse at edge %0d)",
                          load_phase, load_quarter, load_half, pulse_edge);
  endtask

  task automatic close_case();
    for (int clock = 0; clock < 2; clock++) begin
      if (case_short[clock]) begin
        cases_short[clock]++;
      end
    end
    sweep_cases++;
    sweep_case = -1;
    case_text  = "";
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Power-up in full reset with every register unknown, then one pulse
    cycles(12);
    pulse();
    cycles(ALIGN_LIMIT);
    end_full_reset(0);
    cycles(12);

    // Running pulses at each offset
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset < 4; offset++) begin
        cycles(2 + $urandom_range(0, 3));
        pulse_at_offset(offset);
        cycles(ALIGN_LIMIT + 2);
      end
    end

    // Pulses closer together than the alignment limit
    repeat (24) begin
      cycles($urandom_range(0, 11));
      pulse();
    end
    cycles(ALIGN_LIMIT + 2);

    // Pulses at each offset inside each single reset
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 4; offset++) begin
        case (which)
          0: rst_core_n = 1'b0;
          1: rst_half_n = 1'b0;
          default: rst_quarter_n = 1'b0;
        endcase
        cycles(2 + $urandom_range(0, 3));
        pulse_at_offset(offset);
        cycles(ALIGN_LIMIT + 2);
        rst_core_n = 1'b1;
        rst_half_n = 1'b1;
        release_quarter_reset();
        cycles(4);
      end
    end

    // Full resets from the running phase, with the pulse at each offset
    for (int offset = 0; offset < 4; offset++) begin
      start_full_reset();
      cycles(RESET_SYNC_LAG + offset);
      pulse_at_offset(offset);
      cycles(ALIGN_LIMIT);
      end_full_reset(offset);
      cycles(ALIGN_LIMIT + 4);
    end

    // Full resets from every start state of the phase counter and both dividers
    // The pins fall just after the deposit.
    for (int pulse_edge = FIRST_PULSE; pulse_edge <= LAST_PULSE; pulse_edge++) begin
      for (int state = 0; state < START_STATES; state++) begin
        load_state(2'(state), state[2], 2'(state >> 3));
        open_case(pulse_edge);
        start_full_reset();
        cycles(pulse_edge - 1);
        pulse();
        cycles(FULL_RESET_HOLD);
        end_full_reset(state + pulse_edge);
        cycles(ALIGN_LIMIT + 4);
        close_case();
      end
    end

    close_event();

    // RESULT
    for (int clock = 0; clock < 2; clock++) begin
      if (phases_seen[clock] == 0) begin
        fail($sformatf("phase: no whole %s phase was seen", clock == HALF ? "clk_half" : "clk_quarter"));
      end
      if (sweep_shortest[clock] > CORE_PERIOD * 1000) begin
        fail($sformatf("sweep: no whole %s phase was seen", clock == HALF ? "clk_half" : "clk_quarter"));
      end
    end
    if (sweep_cases != SWEEP_CASES) begin
      fail($sformatf("sweep: %0d of %0d start-state cases ran", sweep_cases, SWEEP_CASES));
    end
    if (checked == 0) begin
      fail("align: the sync phase was never checked");
    end

    $display("pulses by offset 0 to 3 from the running phase: running %0d %0d %0d %0d, in a single reset %0d %0d %0d %0d, in a full reset %0d %0d %0d %0d",
             pulses_running[0], pulses_running[1], pulses_running[2], pulses_running[3],
             pulses_single[0], pulses_single[1], pulses_single[2], pulses_single[3],
             pulses_full[0], pulses_full[1], pulses_full[2], pulses_full[3]);
    $display("pulses from an unknown or loaded start %0d, start states %0d, full-reset ends %0d, cycles checked %0d",
             pulses_unknown, start_states, releases, checked);
    $display("slowest alignment %0d core cycles after a pulse and %0d after a full-reset end, limit %0d",
             worst_pulse, worst_release, ALIGN_LIMIT);
    $display("shortest phase %0.0f ps on clk_half (%0d taps, %0d phases), %0.0f ps on clk_quarter (%0d taps, %0d phases)",
             shortest[HALF], HALF_TAPS, phases_seen[HALF], shortest[QUARTER], QUARTER_TAPS, phases_seen[QUARTER]);
    $display("sweep of %0d full resets from %0d start states with the pulse at core edge %0d to %0d: %0d with a short clk_half phase, %0d with a short clk_quarter phase, shortest %0.0f ps on clk_half and %0.0f ps on clk_quarter",
             sweep_cases, START_STATES, FIRST_PULSE, LAST_PULSE, cases_short[HALF], cases_short[QUARTER],
             sweep_shortest[HALF], sweep_shortest[QUARTER]);
    if (errors == 0) begin
      $display("DIVIDER SIM PASS");
    end else begin
      $error("divider simulation failed");
      $display("DIVIDER SIM FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
