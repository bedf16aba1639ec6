`timescale 1ns/1ps

module rob_top_tb;

  import rob_ref_pkg::*;

  // BENCH SETTINGS

  localparam int FIFO_DEPTH = 14;             // ingress FIFO entries, one credit each
  localparam int RESET_CORE_CYCLES = 13;      // minimum rst_core_n length, core cycles
  localparam int RESET_HALF_CYCLES = 7;       // minimum rst_half_n length, clk_half cycles
  localparam int RESET_QUARTER_CYCLES = 1;    // minimum rst_quarter_n length, clk_quarter cycles
  localparam int SYNC_LEAD_CYCLES = 8;        // div_sync pulse ahead of the first release of a full reset
  localparam int SYNC_SETTLE_CYCLES = 8;      // dividers aligned this long after a div_sync pulse
  localparam int CORE_ENTRY_CYCLES = 4;       // delivery and acks stop this long after rst_core_n falls
  localparam int HALF_ENTRY_CYCLES = 4;       // credits stop this many clk_half cycles after a port reset falls
  localparam int PROGRESS_LIMIT = 600;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam logic [31:0] ID_VALUE = 32'h524F_4201;

  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_CTRL = 32'h004;
  localparam logic [31:0] REG_STATUS = 32'h008;
  localparam logic [31:0] REG_DELIVERED = 32'h010;
  localparam logic [31:0] REG_HELD_DUP = 32'h014;
  localparam logic [31:0] REG_LATE = 32'h018;
  localparam logic [31:0] REG_FREED = 32'h01C;
  localparam logic [31:0] REG_COUNTER_CLEAR = 32'h020;

  localparam int EVENT_ACCEPTED = 0;
  localparam int EVENT_CRC = 1;
  localparam int EVENT_DUPLICATE = 2;
  localparam int EVENT_OUT_OF_WINDOW = 3;
  localparam int EVENT_PROTOCOL = 4;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_EITHER = 2;

  function automatic logic [31:0] reg_port(int port, int event_code);
    return 32'h100 + 32'h20 * port + 4 * event_code;
  endfunction

  function automatic logic [31:0] reg_head(int flow);
    return 32'h200 + 4 * flow;
  endfunction

  function automatic logic [31:0] reg_slots(int flow);
    return 32'h300 + 4 * flow;
  endfunction

  // DUT

  logic clk_core;
  logic div_sync;
  logic rst_core_n;
  logic rst_half_n;
  logic rst_quarter_n;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic lnk_valid [PORTS];
  logic lnk_sop [PORTS];
  logic lnk_eop [PORTS];
  logic [63:0] lnk_data [PORTS];
  logic [63:0] lnk_hdr [PORTS];
  wire [1:0] lnk_credit [PORTS];
  logic [71:0] egr_in [PORTS];
  wire [71:0] egr_out [PORTS];

  wire dlv_valid;
  wire [255:0] dlv_data;
  wire [46:0] dlv_addr;
  wire [4:0] dlv_flow;
  wire [11:0] dlv_seq;
  wire dlv_last;
  logic dlv_ready;
  wire ack_valid;
  wire [4:0] ack_flow;
  wire [11:0] ack_seq;

  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Single slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  rob_top dut (
    .clk_core      (clk_core),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lnk0_valid  (lnk_valid[0]),
    .lnk0_sop    (lnk_sop[0]),
    .lnk0_eop    (lnk_eop[0]),
    .lnk0_data   (lnk_data[0]),
    .lnk0_hdr    (lnk_hdr[0]),
    .lnk0_credit (lnk_credit[0]),
    .egr0_in     (egr_in[0]),
    .egr0_out    (egr_out[0]),
    .lnk1_valid  (lnk_valid[1]),
    .lnk1_sop    (lnk_sop[1]),
    .lnk1_eop    (lnk_eop[1]),
    .lnk1_data   (lnk_data[1]),
    .lnk1_hdr    (lnk_hdr[1]),
    .lnk1_credit (lnk_credit[1]),
    .egr1_in     (egr_in[1]),
    .egr1_out    (egr_out[1]),
    .lnk2_valid  (lnk_valid[2]),
    .lnk2_sop    (lnk_sop[2]),
    .lnk2_eop    (lnk_eop[2]),
    .lnk2_data   (lnk_data[2]),
    .lnk2_hdr    (lnk_hdr[2]),
    .lnk2_credit (lnk_credit[2]),
    .egr2_in     (egr_in[2]),
    .egr2_out    (egr_out[2]),
    .lnk3_valid  (lnk_valid[3]),
    .lnk3_sop    (lnk_sop[3]),
    .lnk3_eop    (lnk_eop[3]),
    .lnk3_data   (lnk_data[3]),
    .lnk3_hdr    (lnk_hdr[3]),
    .lnk3_credit (lnk_credit[3]),
    .egr3_in     (egr_in[3]),
    .egr3_out    (egr_out[3]),
    .lnk4_valid  (lnk_valid[4]),
    .lnk4_sop    (lnk_sop[4]),
    .lnk4_eop    (lnk_eop[4]),
    .lnk4_data   (lnk_data[4]),
    .lnk4_hdr    (lnk_hdr[4]),
    .lnk4_credit (lnk_credit[4]),
    .egr4_in     (egr_in[4]),
    .egr4_out    (egr_out[4]),
    .lnk5_valid  (lnk_valid[5]),
    .lnk5_sop    (lnk_sop[5]),
    .lnk5_eop    (lnk_eop[5]),
    .lnk5_data   (lnk_data[5]),
    .lnk5_hdr    (lnk_hdr[5]),
    .lnk5_credit (lnk_credit[5]),
    .egr5_in     (egr_in[5]),
    .egr5_out    (egr_out[5]),
    .lnk6_valid  (lnk_valid[6]),
    .lnk6_sop    (lnk_sop[6]),
    .lnk6_eop    (lnk_eop[6]),
    .lnk6_data   (lnk_data[6]),
    .lnk6_hdr    (lnk_hdr[6]),
    .lnk6_credit (lnk_credit[6]),
    .egr6_in     (egr_in[6]),
    .egr6_out    (egr_out[6]),
    .lnk7_valid  (lnk_valid[7]),
    .lnk7_sop    (lnk_sop[7]),
    .lnk7_eop    (lnk_eop[7]),
    .lnk7_data   (lnk_data[7]),
    .lnk7_hdr    (lnk_hdr[7]),
    .lnk7_credit (lnk_credit[7]),
    .egr7_in     (egr_in[7]),
    .egr7_out    (egr_out[7]),
    .dlv_valid     (dlv_valid),
    .dlv_data      (dlv_data),
    .dlv_addr      (dlv_addr),
    .dlv_flow      (dlv_flow),
    .dlv_seq       (dlv_seq),
    .dlv_last      (dlv_last),
    .dlv_ready     (dlv_ready),
    .ack_valid     (ack_valid),
    .ack_flow      (ack_flow),
    .ack_seq       (ack_seq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // CLOCKS AND PHASE

  real period_ns;
  int cycle;                  // index of the last clk_core rising edge
  int sync_edge;              // edge at which div_sync was last sampled high
  int errors;
  int max_errors;
  int watchdog_cycles;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      report_state();
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  function automatic int phase_of(int at_edge);
    return ((at_edge - sync_edge) % 4 + 4) % 4;
  endfunction

  function automatic bit half_edge(int at_edge);
    return phase_of(at_edge) % 2 == 0;
  endfunction

  function automatic int next_half_edge_after(int at_edge);
    int e;
    e = at_edge + 1;
    while (!half_edge(e))
      e++;
    return e;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // REFERENCE MODEL

  rob_ref_model model;
  rob_credit_model credits;
  rob_frame_model frames;

  // RUN SETTINGS

  string test_name;
  bit engine_on;
  bit links_on;               // senders may start new copies
  bit egress_check;
  int ready_percent;
  bit ready_hold;             // dlv_ready forced low
  bit progress_check;
  int retry_timeout;
  bit registered_sender;
  int random_bad_percent;
  int random_dup_percent;

  // SENDER FLOWS

  int tx_epoch [FLOWS];
  int tx_base [FLOWS];        // oldest write that the sender has not seen acked
  int tx_next [FLOWS];
  int tx_limit [FLOWS];
  bit tx_enable [FLOWS];
  int tx_sent [FLOWS][WINDOW];
  int tx_pointer;
  bit flows_frozen;
  int retries;

  typedef struct {
    int flow;
    int useq;
    int epoch;
    int at_edge;
  } pending_ack_t;

  pending_ack_t pending_acks [$];

  // LINK SENDERS

  typedef enum int {
    SHAPE_NORMAL,
    SHAPE_BAD_CRC,
    SHAPE_BAD_DATA,
    SHAPE_NO_EOP,
    SHAPE_EARLY_EOP,
    SHAPE_LATE_EOP,
    SHAPE_NO_SOP,
    SHAPE_NO_CREDIT,
    SHAPE_NO_CREDIT_TAIL,       // words 0 and 1 on credits, words 2 and 3 without
    SHAPE_SOP_ONLY,             // beats 0 and 1, then the next sop cuts it
    SHAPE_SOP_FLIP,             // a whole write whose sop bit the link inverts on one beat
    SHAPE_EOP_FLIP              // a whole write whose eop bit the link inverts on one beat
  } shape_e;

  typedef struct {
    int flow;
    int useq;
    int epoch;
    shape_e shape;
    bit record;               // offered to the model
    int after_ticket;         // starts once that copy has ended, -1 for none
    int offset;               // core cycles from that end to beat 0
    int ticket;
    int flip_beat;            // beat of a flip shape
    bit spaced;               // one idle half cycle before each beat after beat 0
  } copy_t;

  copy_t directed [PORTS][$];
  bit auto_port [PORTS];
  shape_e inject_shape [PORTS];
  bit inject_pending [PORTS];

  bit link_busy [PORTS];
  int link_beat [PORTS];
  copy_t link_copy [PORTS];
  logic [63:0] link_words [PORTS][BEATS];
  logic [63:0] link_header [PORTS];
  logic [31:0] link_crc [PORTS];
  int link_first [PORTS];
  bit link_paused [PORTS];
  int ticket_count;
  int ticket_end [int];
  int copies_sent;
  int normal_copies [PORTS];
  int probe_port;
  int probe_beat;
  int cut_left [PORTS];       // cut writes still to send, the last one closed by an early eop
  int cut_sent [PORTS];
  int cut_stride;             // sequence step between cut writes, 2 keeps them in group 0
  bit overrun_watch [PORTS];
  int credit_in_edge [PORTS];   // last edge at which the port returned credits
  int credit_out_edge [PORTS];  // last edge at which a beat went out on a credit
  int credit_waits [PORTS];     // half cycles in which a beat waited for a credit

  logic [71:0] egr_history [PORTS][2];
  int egr_steps [PORTS];
  bit egress_hold;            // egr_in driven by the sequencer

  // RESET STATE

  int core_fell;
  int half_fell;
  bit core_entered;

  // DELIVERY MONITOR

  bit held_valid;
  logic [255:0] held_data;
  logic [46:0] held_addr;
  logic [4:0] held_flow;
  logic [11:0] held_seq;
  logic held_last;
  bit beat0_seen;
  logic [63:0] beat0_words [4];
  logic [46:0] beat0_addr;
  logic [4:0] beat0_flow;
  logic [11:0] beat0_seq;
  int delivered_edges [$];
  int first_beat_edge;

  // AHB MASTER

  typedef struct {
    bit write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    int expect_resp;
    int ticket;
  } ahb_item_t;

  ahb_item_t ahb_queue [$];
  ahb_item_t ahb_current;
  bit ahb_in_data;
  bit ahb_first_data;
  bit ahb_error_first;
  int ahb_tickets;
  int ahb_done;
  logic [31:0] ahb_result_data;
  bit ahb_result_error;
  bit quarter_assert_request;
  bit quarter_release_request;
  bit quarter_probe;          // CTRL writes offered while rst_quarter_n is asserted
  bit ahb_stream;             // back-to-back reads of ID with the bus inputs held still
  bit quarter_watch;
  logic quarter_level;
  int quarter_edges [$];      // core edges after which ahb_hreadyout changed

  // SENDER SCHEDULER

  function automatic void apply_acks(int at_edge);
    while (pending_acks.size() > 0 && pending_acks[0].at_edge <= at_edge) begin
      pending_ack_t a;
      a = pending_acks.pop_front();
      if (a.epoch == tx_epoch[a.flow] && a.useq + 1 > tx_base[a.flow])
        tx_base[a.flow] = a.useq + 1;
    end
  endfunction

  function automatic bit pick_write(int at_edge, output copy_t c);
    c.shape = SHAPE_NORMAL;
    c.record = 1;
    c.after_ticket = -1;
    c.offset = 0;
    c.ticket = 0;
    c.flip_beat = 0;
    c.spaced = 0;
    if (flows_frozen)
      return 0;
    if (retry_timeout > 0) begin
      for (int i = 0; i < FLOWS; i++) begin
        int f;
        f = (tx_pointer + i) % FLOWS;
        if (tx_enable[f]) begin
          for (int u = tx_base[f]; u < tx_next[f]; u++) begin
            if (at_edge - tx_sent[f][u % WINDOW] > retry_timeout) begin
              tx_sent[f][u % WINDOW] = at_edge;
              c.flow = f;
              c.useq = u;
              c.epoch = tx_epoch[f];
              retries++;
              tx_pointer = (f + 1) % FLOWS;
              return 1;
            end
          end
        end
      end
    end
    for (int i = 0; i < FLOWS; i++) begin
      int f;
      f = (tx_pointer + i) % FLOWS;
      if (tx_enable[f] && tx_next[f] < tx_base[f] + WINDOW && tx_next[f] < tx_limit[f]) begin
        c.flow = f;
        c.useq = tx_next[f];
        c.epoch = tx_epoch[f];
        tx_sent[f][tx_next[f] % WINDOW] = at_edge;
        tx_next[f]++;
        tx_pointer = (f + 1) % FLOWS;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void tx_flow_start(int f, int first_useq, int limit);
    tx_base[f] = first_useq;
    tx_next[f] = first_useq;
    tx_limit[f] = limit;
    tx_enable[f] = 1;
    for (int i = 0; i < WINDOW; i++)
      tx_sent[f][i] = cycle;
  endfunction

  // Takes the next write of a flow for a directed copy, as if the scheduler had sent it.
  function automatic int claim_write(int f);
    int u;
    u = tx_next[f];
    tx_sent[f][u % WINDOW] = cycle;
    tx_next[f]++;
    return u;
  endfunction

  // LINK STEP

  function automatic void build_copy(int p, copy_t c);
    logic [46:0] addr;
    logic [63:0] words [BEATS];
    addr = write_addr(c.epoch, c.flow, c.useq);
    link_header[p] = header_word(c.flow, wire_seq(c.useq), addr);
    for (int b = 0; b < BEATS; b++)
      words[b] = data_beat(c.epoch, c.flow, c.useq, b);
    link_crc[p] = write_crc(link_header[p], words);
    if (c.shape == SHAPE_BAD_CRC)
      link_crc[p] = link_crc[p] ^ (32'h1 << $urandom_range(31, 0));
    if (c.shape == SHAPE_BAD_DATA) begin
      int beat;
      int bit_index;
      beat = $urandom_range(7, 0);
      bit_index = $urandom_range(63, 0);
      words[beat][bit_index] = ~words[beat][bit_index];
    end
    for (int b = 0; b < BEATS; b++)
      link_words[p][b] = words[b];
    link_copy[p] = c;
    link_busy[p] = 1;
    if (c.shape == SHAPE_NORMAL)
      normal_copies[p]++;
    link_beat[p] = (c.shape == SHAPE_NO_SOP) ? 1 : 0;
    copies_sent++;
  endfunction

  function automatic int copy_last_beat(shape_e shape);
    if (shape == SHAPE_SOP_ONLY)
      return 1;
    if (shape == SHAPE_NO_EOP || shape == SHAPE_EARLY_EOP)
      return 3;
    return 7;
  endfunction

  function automatic void end_copy(int p, int at_edge);
    copy_t c;
    copy_kind_e kind;
    c = link_copy[p];
    link_busy[p] = 0;
    ticket_end[c.ticket] = at_edge;
    case (c.shape)
      SHAPE_NORMAL: kind = COPY_GOOD;
      SHAPE_BAD_CRC: kind = COPY_BAD_CRC;
      SHAPE_BAD_DATA: kind = COPY_BAD_CRC;
      SHAPE_NO_CREDIT: kind = COPY_FREE;
      default: kind = COPY_ABORTED;
    endcase
    if (c.record && c.shape != SHAPE_NO_SOP)
      model.offer(p, c.flow, c.useq, c.epoch, kind, link_first[p], at_edge);
  endfunction

  function automatic bit next_copy(int p, int at_edge);
    copy_t c;
    if (directed[p].size() > 0) begin
      c = directed[p][0];
      if (c.after_ticket >= 0) begin
        if (!ticket_end.exists(c.after_ticket))
          return 0;
        if (at_edge < ticket_end[c.after_ticket] + c.offset)
          return 0;
      end
      void'(directed[p].pop_front());
      build_copy(p, c);
      return 1;
    end
    if (cut_left[p] > 0) begin
      c = make_copy(p, (cut_sent[p] * cut_stride) % WINDOW, cut_left[p] == 1 ? SHAPE_EARLY_EOP : SHAPE_SOP_ONLY, 0);
      cut_left[p]--;
      cut_sent[p]++;
      build_copy(p, c);
      return 1;
    end
    if (!auto_port[p] || !links_on)
      return 0;
    apply_acks(at_edge);
    if (!pick_write(at_edge, c))
      return 0;
    c.ticket = ticket_count++;
    if (inject_pending[p]) begin
      c.shape = inject_shape[p];
      inject_pending[p] = 0;
    end
    else if ($urandom_range(99, 0) < random_bad_percent) begin
      c.shape = ($urandom_range(1, 0) == 0) ? SHAPE_BAD_CRC : SHAPE_BAD_DATA;
    end
    if (c.shape == SHAPE_NORMAL && $urandom_range(99, 0) < random_dup_percent) begin
      copy_t d;
      d = c;
      d.ticket = ticket_count++;
      directed[(p + 1 + $urandom_range(PORTS - 2, 0)) % PORTS].push_back(d);
    end
    build_copy(p, c);
    return 1;
  endfunction

  function automatic bit without_credit(shape_e shape, int beat);
    return shape == SHAPE_NO_CREDIT || (shape == SHAPE_NO_CREDIT_TAIL && beat >= 4);
  endfunction

  // The partition frames beats that arrive with no frame open from the first of them, so a copy without beat 0
  // opens its word slots on beats 1, 3, 5 and 7. The sender pays for those, as every slot returns one credit.
  function automatic bit opens_slot(shape_e shape, int beat);
    if (shape == SHAPE_NO_SOP)
      return beat % 2 == 1;
    return beat % 2 == 0;
  endfunction

  function automatic int first_free_beat(shape_e shape);
    case (shape)
      SHAPE_NO_CREDIT: return 0;
      SHAPE_NO_CREDIT_TAIL: return 4;
      default: return -1;
    endcase
  endfunction

  // A word sent without a credit can only be sure to meet a full FIFO if the sender holds no credit and no
  // credit has come back since its last credited beat. The check ends with the word's second beat, so a
  // credit for an entry freed in the last half cycle before the word is judged cannot be seen.
  function automatic void overrun_premise(int p, int beat, int at_edge);
    if (beat % 2 == 0 && credits.available[p] > 0)
      fail($sformatf("port %0d: word without credit sent at edge %0d while the sender held %0d credits", p, at_edge,
                     credits.available[p]));
    if (credit_in_edge[p] > credit_out_edge[p])
      fail($sformatf("port %0d: a credit came back at edge %0d, after the last credited beat at %0d, so the FIFO may have had room",
                     p, credit_in_edge[p], credit_out_edge[p]));
  endfunction

  task automatic link_idle(int p);
    lnk_valid[p] <= 1'b0;
    lnk_sop[p] <= 1'b0;
    lnk_eop[p] <= 1'b0;
    lnk_data[p] <= 64'h0;
    lnk_hdr[p] <= 64'h0;
  endtask

  // A whole good write sent while rst_half_n is asserted, which the port must ignore.
  task automatic probe_step(int p);
    logic [63:0] words [BEATS];
    logic [63:0] header;
    int f;
    f = FLOWS - 1;
    header = header_word(f, 12'h0, write_addr(tx_epoch[f], f, 0));
    for (int b = 0; b < BEATS; b++)
      words[b] = data_beat(tx_epoch[f], f, 0, b);
    lnk_valid[p] <= 1'b1;
    lnk_sop[p] <= (probe_beat == 0);
    lnk_eop[p] <= (probe_beat == BEATS - 1);
    lnk_data[p] <= words[probe_beat];
    if (probe_beat == 0)
      lnk_hdr[p] <= header;
    else if (probe_beat == BEATS - 1)
      lnk_hdr[p] <= {32'h0, write_crc(header, words)};
    else
      lnk_hdr[p] <= 64'h0;
    probe_beat++;
  endtask

  task automatic link_step(int p);
    int at_edge;
    int b;
    int last;
    shape_e shape;
    logic sop;
    logic eop;
    at_edge = cycle + 1;

    // credits
    if (!rst_half_n) begin
      if (cycle - half_fell >= 2 * HALF_ENTRY_CYCLES && lnk_credit[p] != 2'd0)
        fail($sformatf("port %0d returned %0d credits while rst_half_n is asserted", p, lnk_credit[p]));
      credits.link_reset(p);
      frames.reset(p);
      link_busy[p] = 0;
      if (p == probe_port && probe_beat < BEATS)
        probe_step(p);
      else
        link_idle(p);
      return;
    end
    if (!rst_core_n && cycle - core_fell >= 2 * HALF_ENTRY_CYCLES && lnk_credit[p] != 2'd0)
      fail($sformatf("port %0d returned %0d credits while rst_core_n is asserted", p, lnk_credit[p]));
    if (lnk_credit[p] != 2'd0) begin
      credits.give(p, int'(lnk_credit[p]));
      credit_in_edge[p] = at_edge;
    end

    // beats
    if (!link_busy[p]) begin
      if (!next_copy(p, at_edge)) begin
        link_idle(p);
        return;
      end
    end
    b = link_beat[p];
    shape = link_copy[p].shape;
    last = copy_last_beat(shape);
    if (link_copy[p].spaced && b > 0 && !link_paused[p]) begin
      link_paused[p] = 1;
      link_idle(p);
      return;
    end
    link_paused[p] = 0;
    if (overrun_watch[p] && first_free_beat(shape) >= 0 && (b == first_free_beat(shape) || b == first_free_beat(shape) + 1))
      overrun_premise(p, b, at_edge);
    if (opens_slot(shape, b)) begin
      if (!without_credit(shape, b)) begin
        if (credits.available[p] <= 0) begin
          credit_waits[p]++;
          link_idle(p);
          return;
        end
        credit_out_edge[p] = at_edge;
      end
      credits.take(p);
    end

    // framing bits, with the flip of a flip shape made on the wire
    sop = (b == 0);
    case (shape)
      SHAPE_NO_EOP: eop = 1'b0;
      SHAPE_LATE_EOP: eop = 1'b0;
      SHAPE_SOP_ONLY: eop = 1'b0;
      default: eop = (b == last);
    endcase
    if (shape == SHAPE_SOP_FLIP && b == link_copy[p].flip_beat)
      sop = ~sop;
    if (shape == SHAPE_EOP_FLIP && b == link_copy[p].flip_beat)
      eop = ~eop;
    void'(frames.beat(p, sop, eop));

    lnk_valid[p] <= 1'b1;
    lnk_sop[p] <= sop;
    lnk_eop[p] <= eop;
    lnk_data[p] <= link_words[p][b];
    if (b == 0)
      lnk_hdr[p] <= link_header[p];
    else if (b == 7)
      lnk_hdr[p] <= {32'h0, link_crc[p]};
    else
      lnk_hdr[p] <= 64'h0;
    if (b == 0 || (shape == SHAPE_NO_SOP && b == 1))
      link_first[p] = at_edge;
    if (b == last)
      end_copy(p, at_edge);
    else
      link_beat[p] = b + 1;
  endtask

  // EGRESS STEP

  task automatic egress_step(int p);
    logic [71:0] value;
    if (egress_check && egr_steps[p] >= 2 && egr_out[p] !== egr_history[p][1])
      fail($sformatf("egress %0d shows %h, expected %h from two clk_half cycles before", p, egr_out[p], egr_history[p][1]));
    value = {$urandom(), $urandom(), $urandom()};
    egr_history[p][1] = egr_history[p][0];
    egr_history[p][0] = value;
    egr_in[p] <= value;
    if (egr_steps[p] < 2)
      egr_steps[p]++;
  endtask

  task automatic egress_restart();
    for (int p = 0; p < PORTS; p++)
      egr_steps[p] = 0;
  endtask

  // DELIVERY AND ACK STEP

  task automatic core_step();
    bit ready;
    int at_edge;
    at_edge = cycle + 1;

    if (!rst_core_n && !core_entered && cycle - core_fell >= CORE_ENTRY_CYCLES) begin
      core_entered = 1;
      model.core_reset_entered();
      beat0_seen = 0;
      held_valid = 0;
    end

    // valid must hold with its data until taken, unless a core reset takes it away
    if (held_valid && rst_core_n) begin
      if (dlv_valid !== 1'b1)
        fail("dlv_valid fell before its beat was accepted");
      else if (dlv_data !== held_data || dlv_addr !== held_addr || dlv_flow !== held_flow || dlv_seq !== held_seq || dlv_last !== held_last)
        fail("delivery beat changed while dlv_valid waited for dlv_ready");
    end

    ready = !ready_hold && ($urandom_range(99, 0) < ready_percent);
    dlv_ready <= ready;

    if (core_entered && dlv_valid !== 1'b0)
      fail("dlv_valid is high while rst_core_n is asserted");
    if (core_entered && ack_valid !== 1'b0)
      fail("ack_valid is high while rst_core_n is asserted");

    held_valid = (dlv_valid === 1'b1) && !ready;
    held_data = dlv_data;
    held_addr = dlv_addr;
    held_flow = dlv_flow;
    held_seq = dlv_seq;
    held_last = dlv_last;

    if (dlv_valid === 1'b1 && ready && !core_entered) begin
      if (!beat0_seen) begin
        if (dlv_last !== 1'b0)
          fail($sformatf("flow %0d seq %0d: first delivery beat has dlv_last set", dlv_flow, dlv_seq));
        beat0_seen = 1;
        for (int w = 0; w < 4; w++)
          beat0_words[w] = dlv_data[64 * w +: 64];
        beat0_addr = dlv_addr;
        beat0_flow = dlv_flow;
        beat0_seq = dlv_seq;
        first_beat_edge = at_edge;
      end
      else begin
        logic [63:0] words [BEATS];
        if (dlv_last !== 1'b1)
          fail($sformatf("flow %0d seq %0d: second delivery beat has no dlv_last", dlv_flow, dlv_seq));
        if (dlv_addr !== beat0_addr || dlv_flow !== beat0_flow || dlv_seq !== beat0_seq)
          fail($sformatf("delivery beats disagree: flow %0d seq %0d then flow %0d seq %0d", beat0_flow, beat0_seq, dlv_flow, dlv_seq));
        for (int w = 0; w < 4; w++) begin
          words[w] = beat0_words[w];
          words[w + 4] = dlv_data[64 * w +: 64];
        end
        model.deliver(int'(dlv_flow), dlv_seq, dlv_addr, words, at_edge);
        delivered_edges.push_back(at_edge);
        beat0_seen = 0;
      end
    end

    if (ack_valid === 1'b1 && !core_entered) begin
      int useq;
      useq = model.ack(int'(ack_flow), ack_seq, at_edge);
      if (useq >= 0) begin
        pending_ack_t a;
        a.flow = int'(ack_flow);
        a.useq = useq;
        a.epoch = tx_epoch[ack_flow];
        a.at_edge = registered_sender ? next_half_edge_after(cycle + 1) + 2 : at_edge;
        pending_acks.push_back(a);
      end
    end

    if (model.errors > 0) begin
      fail(model.last_error);
      model.errors = 0;
    end
    if (credits.errors > 0) begin
      fail(credits.last_error);
      credits.errors = 0;
    end

    if (!progress_check || ready_hold || !rst_core_n || !rst_half_n)
      model.hold_progress(cycle);
    else if (cycle % 16 == 0)
      model.check_progress(cycle, PROGRESS_LIMIT);
  endtask

  // AHB STEP

  task automatic ahb_drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 32'h0;
    ahb_hsize <= 3'd2;
    ahb_hburst <= 3'd0;
    ahb_hprot <= 4'b0011;
  endtask

  task automatic ahb_step();
    bit asserting;
    asserting = 0;
    if (quarter_assert_request) begin
      quarter_assert_request = 0;
      rst_quarter_n <= 1'b0;
      asserting = 1;
      ahb_in_data = 0;
      ahb_queue.delete();
      ahb_done = ahb_tickets;
    end
    if (!rst_quarter_n || asserting) begin
      if (!asserting && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave is not ready and OKAY while rst_quarter_n is asserted");
      if (!quarter_release_request || asserting) begin
        ahb_drive_idle();
        if (quarter_probe && !asserting) begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_hwrite <= 1'b1;
          ahb_haddr <= REG_CTRL;
          ahb_hwdata <= 32'h0;
        end
        return;
      end
      quarter_release_request = 0;
      rst_quarter_n <= 1'b1;
    end

    // Inputs that never change stay valid wherever the clk_quarter edges fall, so the stream can
    // run while the dividers realign. Every read then toggles ahb_hreadyout at each clk_quarter edge.
    if (ahb_stream) begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b0;
      ahb_haddr <= REG_ID;
      ahb_hsize <= 3'd2;
      return;
    end

    // data phase
    if (ahb_in_data) begin
      if (ahb_first_data && ahb_current.write)
        ahb_hwdata <= ahb_current.wdata;
      ahb_first_data = 0;
      if (ahb_hreadyout === 1'b0) begin
        ahb_error_first = (ahb_hresp === 1'b1);
        ahb_drive_idle();
        return;
      end
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout is unknown");
      ahb_result_error = (ahb_hresp === 1'b1);
      ahb_result_data = ahb_hrdata;
      if (ahb_result_error && !ahb_error_first)
        fail($sformatf("AHB ERROR at %h without its first cycle", ahb_current.addr));
      if (ahb_current.expect_resp == AHB_OKAY && ahb_result_error)
        fail($sformatf("AHB %s at %h got ERROR, expected OKAY", ahb_current.write ? "write" : "read", ahb_current.addr));
      if (ahb_current.expect_resp == AHB_ERROR && !ahb_result_error)
        fail($sformatf("AHB %s at %h got OKAY, expected ERROR", ahb_current.write ? "write" : "read", ahb_current.addr));
      if (!ahb_current.write && !ahb_result_error && $isunknown(ahb_hrdata))
        fail($sformatf("AHB read at %h returned unknown bits", ahb_current.addr));
      ahb_in_data = 0;
      ahb_done = ahb_current.ticket;
    end

    // address phase
    ahb_drive_idle();
    if (ahb_queue.size() > 0) begin
      ahb_current = ahb_queue.pop_front();
      ahb_hsel <= 1'b1;
      ahb_htrans <= ahb_current.trans;
      ahb_haddr <= ahb_current.addr;
      ahb_hwrite <= ahb_current.write;
      ahb_hsize <= ahb_current.size;
      ahb_in_data = 1;
      ahb_first_data = 1;
      ahb_error_first = 0;
    end
  endtask

  // CLK_QUARTER EDGE MONITOR

  task automatic quarter_monitor_step();
    if (ahb_hreadyout !== quarter_level) begin
      quarter_edges.push_back(cycle);
      if (ahb_hreadyout === 1'b1 && ahb_hrdata !== ID_VALUE)
        fail($sformatf("a streamed read of ID returned %h", ahb_hrdata));
      quarter_level = ahb_hreadyout;
    end
  endtask

  // ENGINE

  int first_port;

  always @(negedge clk_core) begin
    if (engine_on) begin
      if (quarter_watch)
        quarter_monitor_step();
      core_step();
      // The senders take turns from a random port, so that every flow crosses every partition.
      if (half_edge(cycle + 1)) begin
        first_port = $urandom_range(PORTS - 1, 0);
        for (int i = 0; i < PORTS; i++) begin
          link_step((first_port + i) % PORTS);
          if (!egress_hold)
            egress_step((first_port + i) % PORTS);
        end
      end
      if (phase_of(cycle) == 2)
        ahb_step();
    end
  end

  // SEQUENCER HELPERS

  function automatic void report_state();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: credits %0d, busy %0d, beat %0d, queued %0d, cut writes left %0d", p, credits.available[p], link_busy[p],
               link_beat[p], directed[p].size(), cut_left[p]);
    for (int f = 0; f < FLOWS; f++)
      if (tx_enable[f])
        $display("flow %0d: sent %0d of %0d, sender base %0d, delivered %0d, acked %0d", f, tx_next[f], tx_limit[f], tx_base[f],
                 model.flows[f].next_delivery, model.flows[f].next_ack);
  endfunction

  // The sequencer acts a quarter period after a rising edge, clear of both the design and the engine.
  task automatic wait_cycles(int count);
    if (count <= 0)
      return;
    repeat (count) @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic wait_until_edge(int at_edge);
    while (cycle < at_edge)
      wait_cycles(1);
  endtask

  task automatic pulse_sync(int offset);
    int target;
    target = cycle + 1;
    while (((target - sync_edge) % 4 + 4) % 4 != offset % 4)
      target++;
    wait_until_edge(target - 1);
    div_sync = 1'b1;
    wait_cycles(1);
    div_sync = 1'b0;
    sync_edge = target;
  endtask

  task automatic ahb_push(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size, int expect_resp, output int ticket);
    ahb_item_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.size = size;
    item.trans = 2'b10;
    item.expect_resp = expect_resp;
    item.ticket = ++ahb_tickets;
    ticket = item.ticket;
    ahb_queue.push_back(item);
  endtask

  task automatic ahb_wait(int ticket);
    int limit;
    limit = cycle + 400;
    while (ahb_done < ticket) begin
      if (cycle > limit) begin
        fail($sformatf("AHB transfer %0d never completed", ticket));
        ahb_done = ticket;
      end
      wait_cycles(1);
    end
  endtask

  task automatic ahb_access(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size, int expect_resp,
                            output logic [31:0] rdata, output bit error);
    int ticket;
    ahb_push(write, addr, wdata, size, expect_resp, ticket);
    ahb_wait(ticket);
    rdata = ahb_result_data;
    error = ahb_result_error;
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] value, int expect_resp = AHB_OKAY);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, addr, value, 3'd2, expect_resp, rdata, error);
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] value, input int expect_resp = AHB_OKAY);
    bit error;
    ahb_access(1'b0, addr, 32'h0, 3'd2, expect_resp, value, error);
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, rdata, value, mask));
  endtask

  function automatic copy_t make_copy(int flow, int useq, shape_e shape, bit record);
    copy_t c;
    c.flow = flow;
    c.useq = useq;
    c.epoch = tx_epoch[flow];
    c.shape = shape;
    c.record = record;
    c.after_ticket = -1;
    c.offset = 0;
    c.ticket = ticket_count++;
    c.flip_beat = 0;
    c.spaced = 0;
    return c;
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++)
      if (link_busy[p] || directed[p].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit credits_full();
    for (int p = 0; p < PORTS; p++)
      if (!credits.full(p))
        return 0;
    return 1;
  endfunction

  function automatic bit flows_done();
    for (int f = 0; f < FLOWS; f++)
      if (tx_enable[f] && !model.quiet_flow_done(f, tx_limit[f]))
        return 0;
    return 1;
  endfunction

  function automatic void disable_flows();
    for (int f = 0; f < FLOWS; f++)
      tx_enable[f] = 0;
  endfunction

  function automatic void set_auto_ports(bit value);
    for (int p = 0; p < PORTS; p++)
      auto_port[p] = value;
  endfunction

  // Lets every enabled flow run to its limit and waits until the bridge and the links are quiet.
  task automatic drain(string what, int limit_cycles);
    int limit;
    limit = cycle + limit_cycles;
    while (!(flows_done() && ports_idle())) begin
      if (cycle > limit) begin
        for (int f = 0; f < FLOWS; f++)
          if (tx_enable[f] && !model.quiet_flow_done(f, tx_limit[f]))
            fail($sformatf("%s: flow %0d stopped at delivery %0d, ack %0d, sent %0d of %0d", what, f,
                           model.flows[f].next_delivery, model.flows[f].next_ack, tx_next[f], tx_limit[f]));
        if (!ports_idle())
          fail($sformatf("%s: links still busy", what));
        return;
      end
      wait_cycles(1);
    end
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++)
      if (!credits.full(p))
        fail($sformatf("%s: port %0d holds %0d credits at rest, expected %0d", what, p, credits.available[p], FIFO_DEPTH));
    if (beat0_seen || dlv_valid === 1'b1)
      fail($sformatf("%s: a delivery is still pending at rest", what));
  endtask

  task automatic wait_flow(int flow, int useq, int limit_cycles);
    int limit;
    limit = cycle + limit_cycles;
    while (model.flows[flow].next_delivery < useq) begin
      if (cycle > limit) begin
        fail($sformatf("flow %0d seq %0d was not delivered", flow, useq - 1));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_copy_start(int port);
    int begin_edge;
    int limit;
    begin_edge = link_first[port];
    limit = cycle + 1000;
    while (link_first[port] == begin_edge) begin
      if (cycle > limit) begin
        report_state();
        fail($sformatf("port %0d started no copy for 1000 cycles", port));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_ticket(int ticket);
    int limit;
    limit = cycle + 2000;
    while (!ticket_end.exists(ticket)) begin
      if (cycle > limit) begin
        fail($sformatf("copy %0d was never sent", ticket));
        return;
      end
      wait_cycles(1);
    end
  endtask

  // CLK_QUARTER PHASE CHECK

  task automatic quarter_watch_start();
    ahb_stream = 1;
    wait_cycles(12);
    quarter_edges.delete();
    quarter_level = ahb_hreadyout;
    quarter_watch = 1;
  endtask

  // A realigning divider may only lengthen a phase, so no two clk_quarter edges are closer than 4 core
  // cycles, and from 8 core cycles after the pulse every edge is in the new sync phase.
  task automatic quarter_watch_stop(string what, int pulse_edge);
    int aligned;
    quarter_watch = 0;
    aligned = 0;
    for (int i = 1; i < quarter_edges.size(); i++)
      if (quarter_edges[i] - quarter_edges[i - 1] < 4)
        fail($sformatf("%s: clk_quarter edges at %0d and %0d, a short phase", what, quarter_edges[i - 1], quarter_edges[i]));
    foreach (quarter_edges[i]) begin
      if (quarter_edges[i] >= pulse_edge + SYNC_SETTLE_CYCLES) begin
        aligned++;
        if (phase_of(quarter_edges[i]) != 0)
          fail($sformatf("%s: clk_quarter edge at %0d, %0d core cycles after the pulse at %0d, is out of phase", what,
                         quarter_edges[i], quarter_edges[i] - pulse_edge, pulse_edge));
      end
    end
    if (aligned < 3)
      fail($sformatf("%s: %0d clk_quarter edges seen after the pulse settled", what, aligned));
    ahb_stream = 0;
    wait_cycles(12);
  endtask

  // RESETS

  function automatic void new_epoch();
    for (int f = 0; f < FLOWS; f++) begin
      int limit;
      tx_epoch[f]++;
      limit = tx_limit[f] - tx_base[f];
      tx_base[f] = 0;
      tx_next[f] = 0;
      tx_limit[f] = limit > 0 ? limit : 0;
      for (int i = 0; i < WINDOW; i++)
        tx_sent[f][i] = cycle;
    end
    pending_acks.delete();
    for (int p = 0; p < PORTS; p++)
      directed[p].delete();
  endfunction

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_fell = cycle + 1;
    core_entered = 0;
    flows_frozen = 1;
    model.core_reset_assert(cycle);
  endtask

  // The senders start every flow again from sequence 0, as the heads do.
  task automatic core_reset_release();
    rst_core_n = 1'b1;
    core_entered = 0;
    model.core_reset_release(cycle);
    new_epoch();
    flows_frozen = 0;
  endtask

  task automatic half_reset_assert();
    rst_half_n = 1'b0;
    half_fell = cycle + 1;
    model.reset_assert(cycle);
  endtask

  task automatic half_reset_release();
    rst_half_n = 1'b1;
    model.reset_release(cycle);
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    wait_cycles(length);
    core_reset_release();
  endtask

  task automatic half_reset(int length_half);
    half_reset_assert();
    wait_cycles(2 * length_half);
    half_reset_release();
  endtask

  task automatic quarter_reset(int length_quarter, bit first_write);
    quarter_assert_request = 1;
    while (quarter_assert_request)
      wait_cycles(1);
    wait_cycles(4 * length_quarter - 2);
    if (first_write) begin
      int ticket;
      ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, AHB_OKAY, ticket);
    end
    quarter_release_request = 1;
    while (quarter_release_request)
      wait_cycles(1);
  endtask

  // All three resets at once, with the div_sync pulse that a full reset needs ahead of the first release.
  task automatic full_reset(int length, int sync_offset);
    int start;
    start = cycle;
    rst_quarter_n <= 1'b0;
    ahb_in_data = 0;
    ahb_queue.delete();
    ahb_done = ahb_tickets;
    half_reset_assert();
    core_reset_assert();
    egress_check = 0;
    pulse_sync(sync_offset);
    wait_cycles(SYNC_LEAD_CYCLES);
    wait_until_edge(start + length);
    half_reset_release();
    core_reset_release();
    egress_restart();
    egress_check = 1;
    quarter_release_request = 1;
    while (quarter_release_request)
      wait_cycles(1);
  endtask

  task automatic egress_expect(string what, logic [71:0] value [PORTS]);
    for (int p = 0; p < PORTS; p++)
      if (egr_out[p] !== value[p])
        fail($sformatf("%s: egress %0d shows %h, expected %h", what, p, egr_out[p], value[p]));
  endtask

  // With test_mode set, every root runs on scan_clk, so the egress stages move once per scan_clk
  // cycle. The check runs inside a full reset, and the pulse that ends it sets the divider phase again.
  task automatic scan_clock_check();
    logic [71:0] first [PORTS];
    logic [71:0] second [PORTS];
    rst_quarter_n <= 1'b0;
    ahb_in_data = 0;
    ahb_queue.delete();
    ahb_done = ahb_tickets;
    half_reset_assert();
    core_reset_assert();
    egress_check = 0;
    egress_hold = 1;
    wait_cycles(RESET_CORE_CYCLES);
    test_mode = 1'b1;

    @(posedge scan_clk);
    #1.25;
    for (int p = 0; p < PORTS; p++) begin
      first[p] = {$urandom(), $urandom(), $urandom()};
      second[p] = ~first[p];
      egr_in[p] = first[p];
    end
    repeat (2) @(posedge scan_clk);
    #1.25;
    egress_expect("two scan_clk cycles after the first value", first);
    for (int p = 0; p < PORTS; p++)
      egr_in[p] = second[p];
    @(posedge scan_clk);
    #1.25;
    egress_expect("one scan_clk cycle after the second value", first);
    @(posedge scan_clk);
    #1.25;
    egress_expect("two scan_clk cycles after the second value", second);

    test_mode = 1'b0;
    egress_hold = 0;
    wait_cycles(4);
    pulse_sync(0);
    wait_cycles(SYNC_LEAD_CYCLES + 2 * RESET_HALF_CYCLES);
    half_reset_release();
    core_reset_release();
    egress_restart();
    egress_check = 1;
    quarter_release_request = 1;
    while (quarter_release_request)
      wait_cycles(1);
  endtask

  // RUNS

  task automatic start_traffic(int flows, int limit);
    for (int f = 0; f < FLOWS; f++) begin
      if (f < flows)
        tx_flow_start(f, tx_next[f], tx_next[f] + limit);
      else
        tx_enable[f] = 0;
    end
    set_auto_ports(1);
    links_on = 1;
  endtask

  function automatic void extend_flows(int count);
    for (int f = 0; f < FLOWS; f++)
      if (tx_enable[f])
        tx_limit[f] = tx_next[f] + count;
  endfunction

  task automatic run_workload();
    int start;
    int count;
    real rate;
    ready_percent = 100;
    retry_timeout = 0;
    start_traffic(FLOWS, 48);
    wait_cycles(400);
    start = cycle;
    count = delivered_edges.size();
    wait_cycles(2048);
    count = delivered_edges.size() - count;
    rate = real'(count) * 32.0 / real'(cycle - start);
    $display("FIGURE writes_per_32_cycles %0.2f", rate);
    drain("workload", 4000);
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(reg_port(p, EVENT_ACCEPTED), normal_copies[p], 32'hFFFF);
      for (int e = EVENT_CRC; e <= EVENT_PROTOCOL; e++)
        reg_expect(reg_port(p, e), 32'h0, 32'hFFFF);
    end
    reg_expect(REG_HELD_DUP, 32'h0, 32'hFFFF);
    reg_expect(REG_LATE, 32'h0, 32'hFFFF);
    reg_expect(REG_FREED, 32'h0, 32'hFFFF);
    check_rest_registers(1);
  endtask

  task automatic run_latency();
    int worst;
    ready_percent = 100;
    retry_timeout = 0;
    worst = 0;
    set_auto_ports(0);
    for (int i = 0; i < 2 * PORTS; i++) begin
      copy_t c;
      int f;
      int p;
      int latency;
      f = i % PORTS;
      p = (i + 3 * (i / PORTS)) % PORTS;
      tx_flow_start(f, tx_next[f], tx_next[f] + 1);
      tx_enable[f] = 0;
      c = make_copy(f, claim_write(f), SHAPE_NORMAL, 1);
      directed[p].push_back(c);
      wait_ticket(c.ticket);
      wait_flow(f, tx_next[f], 200);
      latency = first_beat_edge - ticket_end[c.ticket];
      $display("latency port %0d flow %0d seq %0d: %0d cycles", p, f, tx_next[f] - 1, latency);
      if (latency > worst)
        worst = latency;
      wait_cycles(30);
    end
    $display("FIGURE latency_cycles %0d", worst);
    drain("latency", 400);
    check_rest_registers(1);
  endtask

  task automatic run_single_flow();
    int first;
    int last;
    ready_percent = 100;
    retry_timeout = 0;
    registered_sender = 1;
    start_traffic(1, 640);
    while (delivered_edges.size() < 600)
      wait_cycles(16);
    first = delivered_edges[100];
    last = delivered_edges[580];
    $display("FIGURE single_flow_cycles_per_write %0.3f", real'(last - first) / 480.0);
    drain("single_flow", 2000);
    check_rest_registers(1);
  endtask

  // Port and top counters read together, so that a phase can check what it added.
  int counter_snapshot [PORTS][5];
  int top_snapshot [4];
  int frame_snapshot [PORTS];   // framing errors of the reference model at the snapshot

  task automatic read_port_counters(int port, output int values [5]);
    logic [31:0] value;
    for (int e = 0; e < 5; e++) begin
      reg_read(reg_port(port, e), value);
      values[e] = int'(value[15:0]);
    end
  endtask

  task automatic read_top_counters(output int values [4]);
    logic [31:0] value;
    for (int t = 0; t < 4; t++) begin
      reg_read(REG_DELIVERED + 4 * t, value);
      values[t] = int'(value[15:0]);
    end
  endtask

  task automatic read_counters(output int port_values [PORTS][5], output int top_values [4]);
    for (int p = 0; p < PORTS; p++)
      read_port_counters(p, port_values[p]);
    read_top_counters(top_values);
  endtask

  task automatic take_snapshot();
    read_counters(counter_snapshot, top_snapshot);
    for (int p = 0; p < PORTS; p++)
      frame_snapshot[p] = frames.errors[p];
  endtask

  // One port's counters and the top counters, for a phase that moves only that port.
  task automatic take_port_snapshot(int port);
    read_port_counters(port, counter_snapshot[port]);
    read_top_counters(top_snapshot);
    frame_snapshot[port] = frames.errors[port];
  endtask

  task automatic check_delta(string what, int port, int event_code, int low, int high);
    logic [31:0] value;
    int delta;
    reg_read(reg_port(port, event_code), value);
    delta = int'(value[15:0]) - counter_snapshot[port][event_code];
    if (delta < low || delta > high)
      fail($sformatf("%s: port %0d counter %0d went up by %0d, expected %0d to %0d", what, port, event_code, delta, low, high));
  endtask

  // The protocol-error counter against the framing errors of the beats sent since the snapshot, plus the words
  // that may have met a full FIFO.
  task automatic check_framing(string what, int port, int full_low = 0, int full_high = 0);
    int framed;
    framed = frames.errors[port] - frame_snapshot[port];
    check_delta(what, port, EVENT_PROTOCOL, framed + full_low, framed + full_high);
  endtask

  task automatic check_top_delta(string what, int index, int expected);
    logic [31:0] value;
    reg_read(REG_DELIVERED + 4 * index, value);
    if (int'(value[15:0]) - top_snapshot[index] != expected)
      fail($sformatf("%s: top counter %0d went up by %0d, expected %0d", what, index, int'(value[15:0]) - top_snapshot[index],
                     expected));
  endtask

  // Registers at rest agree with the model: heads, empty slots and, where no reset or clear came between, DELIVERED.
  task automatic check_rest_registers(bit delivered_known);
    for (int f = 0; f < FLOWS; f++) begin
      reg_expect(reg_head(f), model.flows[f].next_ack % SEQ_SPACE, 32'hFFF);
      reg_expect(reg_slots(f), 32'h0);
    end
    if (delivered_known)
      reg_expect(REG_DELIVERED, model.delivered_total > 32'hFFFF ? 32'hFFFF : model.delivered_total, 32'hFFFF);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
  endtask

  // Late copies of a delivered write, on another port and back to back on the same one (review DR-1).
  task automatic late_copy_sweep();
    int late_copies;
    int writes;
    int port_now [PORTS][5];
    int top_now [4];
    int accepted;
    int dropped_at_ports;
    int dropped_at_top;
    retry_timeout = 0;
    late_copies = 0;
    writes = 0;
    take_snapshot();
    for (int variant = 0; variant < 2; variant++) begin
      for (int k = variant; k <= 16; k++) begin
        copy_t first_copy;
        copy_t late_copy;
        int f;
        int s;
        f = (17 * variant + k) % 16;
        disable_flows();
        auto_port[0] = 0;
        auto_port[3] = 0;
        s = claim_write(f);
        first_copy = make_copy(f, s, SHAPE_NORMAL, 1);
        late_copy = make_copy(f, s, SHAPE_NORMAL, 1);
        late_copy.after_ticket = first_copy.ticket;
        late_copy.offset = 2 * k;
        directed[0].push_back(first_copy);
        directed[variant == 0 ? 3 : 0].push_back(late_copy);
        tx_base[f] = s;
        tx_limit[f] = s + WINDOW + 1;
        tx_enable[f] = 1;
        drain($sformatf("late copy %0d half cycles after on %s port", k, variant == 0 ? "another" : "the same"), 1500);
        late_copies++;
        writes += WINDOW + 1;
      end
    end
    set_auto_ports(1);

    // every late copy is dropped once, at a filter or at the top
    read_counters(port_now, top_now);
    accepted = 0;
    dropped_at_ports = 0;
    for (int p = 0; p < PORTS; p++) begin
      accepted += port_now[p][EVENT_ACCEPTED] - counter_snapshot[p][EVENT_ACCEPTED];
      dropped_at_ports += port_now[p][EVENT_DUPLICATE] - counter_snapshot[p][EVENT_DUPLICATE];
      for (int e = EVENT_CRC; e <= EVENT_PROTOCOL; e++)
        if (e != EVENT_DUPLICATE && port_now[p][e] != counter_snapshot[p][e])
          fail($sformatf("late copies: port %0d counter %0d moved", p, e));
    end
    dropped_at_top = (top_now[1] - top_snapshot[1]) + (top_now[2] - top_snapshot[2]);
    if (dropped_at_ports + dropped_at_top != late_copies)
      fail($sformatf("late copies: %0d sent, %0d dropped by filters and %0d by the top", late_copies, dropped_at_ports, dropped_at_top));
    if (accepted != writes + dropped_at_top)
      fail($sformatf("late copies: %0d accepted at the ports, expected %0d", accepted, writes + dropped_at_top));
    if (top_now[0] - top_snapshot[0] != writes)
      fail($sformatf("late copies: DELIVERED went up by %0d, expected %0d", top_now[0] - top_snapshot[0], writes));
    if (top_now[3] != top_snapshot[3])
      fail("late copies: FREED moved");
    $display("late copies: %0d dropped by filters, %0d held duplicates, %0d late at the top", dropped_at_ports,
             top_now[1] - top_snapshot[1], top_now[2] - top_snapshot[2]);
  endtask

  // A bad write frees slot {21, g} while a copy of the valid write in slot {20, g} is checked, with the
  // copy started 0 to 12 clk_half cycles after the bad one, alone or behind a claim of flow 22 that
  // holds the claim check for a cycle. The copy always finds its slot valid, so it is a held duplicate.
  task automatic free_meets_duplicate_sweep();
    int flow_valid;
    int flow_bad;
    int flow_other;
    int sweeps;
    int others;
    int port_now [PORTS][5];
    int top_now [4];
    flow_valid = 20;
    flow_bad = 21;
    flow_other = 22;
    sweeps = 0;
    others = 0;
    set_auto_ports(0);
    disable_flows();
    progress_check = 0;
    reg_write(REG_CTRL, 32'h0);
    tx_flow_start(flow_valid, 0, 2);
    tx_enable[flow_valid] = 0;
    for (int i = 0; i < 2; i++) begin
      copy_t c;
      c = make_copy(flow_valid, claim_write(flow_valid), SHAPE_NORMAL, 1);
      directed[i].push_back(c);
      wait_ticket(c.ticket);
    end
    wait_cycles(60);
    reg_expect(reg_slots(flow_valid), 32'h0000_0003);
    take_snapshot();

    for (int g = 0; g < 2; g++) begin
      for (int behind = 0; behind < 2; behind++) begin
        for (int k = 0; k <= 12; k++) begin
          copy_t bad;
          copy_t copy;
          bad = make_copy(flow_bad, g, SHAPE_BAD_CRC, 1);
          copy = make_copy(flow_valid, g, SHAPE_NORMAL, 1);
          directed[0].push_back(bad);
          wait_cycles(2 * k);
          if (behind) begin
            directed[2].push_back(make_copy(flow_other, 2 + g, SHAPE_NORMAL, 1));
            others++;
          end
          directed[1].push_back(copy);
          wait_ticket(copy.ticket);
          wait_ticket(bad.ticket);
          wait_cycles(60);
          sweeps++;
        end
      end
    end

    read_counters(port_now, top_now);
    if (top_now[1] - top_snapshot[1] != sweeps + others - 2)
      fail($sformatf("free meets duplicate: HELD_DUP went up by %0d, expected %0d", top_now[1] - top_snapshot[1], sweeps + others - 2));
    if (top_now[3] - top_snapshot[3] != sweeps)
      fail($sformatf("free meets duplicate: FREED went up by %0d, expected %0d", top_now[3] - top_snapshot[3], sweeps));
    if (port_now[0][EVENT_CRC] - counter_snapshot[0][EVENT_CRC] != sweeps)
      fail("free meets duplicate: port 0 did not count every bad CRC");
    reg_expect(reg_slots(flow_valid), 32'h0000_0003);
    reg_expect(reg_slots(flow_bad), 32'h0);
    reg_expect(reg_slots(flow_other), 32'h0000_000C);
    reg_write(REG_CTRL, 32'h1);
    progress_check = 1;
    wait_flow(flow_valid, 2, 200);
    set_auto_ports(1);
  endtask

  // Window edges around the wrap of the sequence space, checked on a quiet flow whose head is known.
  task automatic window_edge_checks(int f);
    int h;
    int distances [5] = '{16, 2047, 2048, 4095, 15};
    int ports [5] = '{1, 2, 3, 4, 5};
    copy_t c;
    h = tx_next[f];
    disable_flows();
    take_snapshot();
    for (int i = 0; i < 5; i++) begin
      int useq;
      useq = (distances[i] >= 2048) ? h + distances[i] - SEQ_SPACE : h + distances[i];
      c = make_copy(f, useq, SHAPE_NORMAL, distances[i] < WINDOW);
      directed[ports[i]].push_back(c);
    end
    wait_ticket(c.ticket);
    wait_cycles(60);
    if (model.flows[f].next_delivery != h)
      fail("a write outside the window was delivered");
    for (int i = 0; i < 5; i++) begin
      int event_code;
      case (filter_verdict((h + distances[i]) % SEQ_SPACE, h % SEQ_SPACE))
        FILTER_IN_WINDOW: event_code = EVENT_ACCEPTED;
        FILTER_DUPLICATE: event_code = EVENT_DUPLICATE;
        default: event_code = EVENT_OUT_OF_WINDOW;
      endcase
      check_delta($sformatf("distance %0d from head %0d", distances[i], h % SEQ_SPACE), ports[i], event_code, 1, 1);
    end
    tx_flow_start(f, h, h + 40);
    drain("window boundaries", 2000);
  endtask

  task automatic protocol_errors();
    shape_e shapes [5] = '{SHAPE_NO_EOP, SHAPE_EARLY_EOP, SHAPE_LATE_EOP, SHAPE_NO_SOP, SHAPE_NO_CREDIT};
    random_bad_percent = 0;
    random_dup_percent = 0;
    retry_timeout = 300;
    start_traffic(FLOWS, 1000);
    take_snapshot();
    for (int i = 0; i < 5; i++) begin
      int p;
      p = (i == 4) ? 6 : 5;
      inject_shape[p] = shapes[i];
      inject_pending[p] = 1;
      while (inject_pending[p])
        wait_cycles(1);
      wait_cycles(60);
    end
    extend_flows(20);
    drain("protocol errors", 6000);
    check_delta("protocol errors", 5, EVENT_PROTOCOL, 4, 4);
    check_framing("protocol errors", 5);
    check_framing("write without credit", 6, 0, 1);
    check_rest_registers(1);
  endtask

  // Good writes whose beats come one idle half cycle apart, without retries, so each must arrive whole the first
  // time.
  task automatic spaced_writes();
    int useq [PORTS];
    retry_timeout = 0;
    take_snapshot();
    for (int p = 0; p < PORTS; p++) begin
      copy_t c;
      useq[p] = claim_write(p);
      c = make_copy(p, useq[p], SHAPE_NORMAL, 1);
      c.spaced = 1;
      directed[p].push_back(c);
    end
    for (int p = 0; p < PORTS; p++)
      wait_flow(p, useq[p] + 1, 1000);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      check_delta("spaced writes", p, EVENT_ACCEPTED, 1, 1);
      check_delta("spaced writes", p, EVENT_PROTOCOL, 0, 0);
    end
    check_top_delta("spaced writes", 0, PORTS);
    check_rest_registers(1);
  endtask

  task automatic run_errors();
    int f;
    ready_percent = 100;

    // wrap of the sequence space on one flow
    f = FLOWS - 1;
    retry_timeout = 0;
    start_traffic(0, 0);
    tx_flow_start(f, 0, SEQ_SPACE - 10);
    drain("wrap stream", 12000);
    window_edge_checks(f);

    late_copy_sweep();
    free_meets_duplicate_sweep();

    // bad copies, duplicates and backpressure
    random_bad_percent = 8;
    random_dup_percent = 8;
    retry_timeout = 300;
    ready_percent = 50;
    start_traffic(FLOWS, 1000);
    wait_cycles(800);
    ready_hold = 1;
    wait_cycles(150);
    ready_hold = 0;
    wait_cycles(800);
    ready_hold = 1;
    wait_cycles(150);
    ready_hold = 0;
    random_bad_percent = 0;
    random_dup_percent = 0;
    ready_percent = 100;
    extend_flows(8);
    drain("random errors", 6000);

    protocol_errors();
    spaced_writes();
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    int flow_a;
    copy_t c;
    ready_percent = 100;
    retry_timeout = 0;
    set_auto_ports(0);
    disable_flows();

    // identity and control
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1, 32'h1);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    begin
      int ticket;
      ahb_push(1'b0, REG_ID, 32'h0, 3'd2, AHB_OKAY, ticket);
      ahb_queue[ahb_queue.size() - 1].trans = 2'b11;
      ahb_wait(ticket);
      if (ahb_result_data !== ID_VALUE)
        fail("a SEQ read of ID did not return it");
    end
    take_snapshot();

    // held writes with the head scan stopped
    progress_check = 0;
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, 32'h1);
    flow_a = 2;
    tx_flow_start(flow_a, 0, 4);
    tx_enable[flow_a] = 0;
    for (int i = 0; i < 4; i++) begin
      c = make_copy(flow_a, claim_write(flow_a), SHAPE_NORMAL, 1);
      directed[i].push_back(c);
    end
    wait_ticket(c.ticket);
    wait_cycles(60);
    if (model.delivered_total != 0)
      fail("a write was delivered while pick_enable is 0");
    reg_expect(reg_slots(flow_a), 32'h0000_000F, 32'h0000_FFFF);
    reg_read(reg_slots(flow_a), value);
    if (value[31:16] != 16'h0 && value[31:16] != 16'h000F)
      fail($sformatf("SLOTS[%0d] claimed bits %h with slots 0 to 3 valid", flow_a, value[31:16]));
    reg_expect(reg_head(flow_a), 32'h0, 32'hFFF);

    // a held duplicate and a failed copy in a free slot
    c = make_copy(flow_a, 1, SHAPE_NORMAL, 1);
    directed[4].push_back(c);
    wait_ticket(c.ticket);
    c = make_copy(flow_a, 5, SHAPE_BAD_CRC, 1);
    directed[3].push_back(c);
    wait_ticket(c.ticket);
    wait_cycles(60);
    reg_expect(REG_HELD_DUP, top_snapshot[1] + 1, 32'hFFFF);
    reg_expect(REG_FREED, top_snapshot[3] + 1, 32'hFFFF);
    reg_expect(reg_slots(flow_a), 32'h0000_000F, 32'h0000_FFFF);
    check_delta("bad CRC", 3, EVENT_CRC, 1, 1);

    // delivery after the scan starts again
    reg_write(REG_CTRL, 32'h1);
    progress_check = 1;
    wait_flow(flow_a, 4, 200);
    wait_cycles(20);
    reg_expect(reg_head(flow_a), 32'h4, 32'hFFF);
    reg_expect(reg_slots(flow_a), 32'h0);
    reg_expect(REG_DELIVERED, top_snapshot[0] + 4, 32'hFFFF);

    // drops at the partition filter
    c = make_copy(flow_a, 4 + 40, SHAPE_NORMAL, 0);
    directed[6].push_back(c);
    c = make_copy(flow_a, 4 - 5, SHAPE_NORMAL, 0);
    directed[7].push_back(c);
    c = make_copy(flow_a, 4, SHAPE_NO_SOP, 0);
    directed[1].push_back(c);
    wait_ticket(c.ticket);
    wait_cycles(60);
    check_delta("out of window", 6, EVENT_OUT_OF_WINDOW, 1, 1);
    check_delta("duplicate", 7, EVENT_DUPLICATE, 1, 1);
    check_delta("beats without sop", 1, EVENT_PROTOCOL, 1, 1);
    for (int p = 0; p < PORTS; p++) begin
      check_delta("accepted", p, EVENT_ACCEPTED, (p < 5) ? 1 : 0, (p < 5) ? 1 : 0);
      if (p != 3)
        check_delta("no CRC error", p, EVENT_CRC, 0, 0);
    end

    // backpressure seen in STATUS
    ready_hold = 1;
    tx_flow_start(3, 0, 1);
    tx_enable[3] = 0;
    c = make_copy(3, claim_write(3), SHAPE_NORMAL, 1);
    directed[5].push_back(c);
    wait_ticket(c.ticket);
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    ready_hold = 0;
    wait_flow(3, 1, 200);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0, 32'h7);

    // counter clear
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    wait_cycles(40);
    for (int t = 0; t < 4; t++)
      reg_expect(REG_DELIVERED + 4 * t, 32'h0, 32'hFFFF);

    // error responses
    begin
      bit error;
      ahb_access(1'b0, REG_ID, 32'h0, 3'd0, AHB_ERROR, value, error);
      ahb_access(1'b0, REG_ID, 32'h0, 3'd1, AHB_ERROR, value, error);
      ahb_access(1'b0, 32'h002, 32'h0, 3'd2, AHB_ERROR, value, error);
      ahb_access(1'b1, REG_CTRL, 32'h0, 3'd0, AHB_ERROR, value, error);
    end
    reg_expect(REG_CTRL, 32'h1, 32'h1);
    reg_read(32'h00C, value, AHB_ERROR);
    reg_read(32'h024, value, AHB_ERROR);
    reg_read(32'h0FC, value, AHB_ERROR);
    reg_read(32'h280, value, AHB_ERROR);
    reg_read(32'h380, value, AHB_ERROR);
    reg_read(32'h400, value, AHB_ERROR);
    reg_read(32'hFFFC, value, AHB_ERROR);
    reg_write(32'h00C, 32'h1, AHB_ERROR);
    reg_read(reg_port(0, 5), value, AHB_ERROR);
    reg_read(reg_port(7, 7), value, AHB_ERROR);
    reg_expect(REG_COUNTER_CLEAR, 32'h0);

    // accesses to a domain in reset
    core_reset_assert();
    wait_cycles(12);
    reg_read(REG_DELIVERED, value, AHB_ERROR);
    reg_read(reg_head(0), value, AHB_ERROR);
    reg_read(reg_slots(0), value, AHB_ERROR);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    reg_expect(REG_ID, ID_VALUE);
    reg_read(reg_port(0, EVENT_ACCEPTED), value);
    reg_write(REG_COUNTER_CLEAR, 32'h1, AHB_ERROR);
    reg_write(reg_head(0), 32'h5, AHB_ERROR);
    begin
      int ticket;
      ahb_push(1'b0, reg_head(0), 32'h0, 3'd2, AHB_EITHER, ticket);
      core_reset_release();
      ahb_wait(ticket);
      if (!ahb_result_error && ahb_result_data[11:0] != 12'h0)
        fail("HEAD[0] is not 0 in the first access after rst_core_n");
    end
    wait_cycles(20);
    reg_expect(reg_head(0), 32'h0, 32'hFFF);
    reg_expect(REG_STATUS, 32'h0, 32'h3);

    half_reset_assert();
    wait_cycles(20);
    reg_read(reg_port(2, EVENT_ACCEPTED), value, AHB_ERROR);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    reg_expect(REG_DELIVERED, 32'h0, 32'h0);
    begin
      int ticket;
      ahb_push(1'b0, reg_port(2, EVENT_ACCEPTED), 32'h0, 3'd2, AHB_EITHER, ticket);
      half_reset_release();
      ahb_wait(ticket);
    end
    wait_cycles(20);
    reg_read(reg_port(2, EVENT_ACCEPTED), value);
    reg_expect(REG_STATUS, 32'h0, 32'h3);

    // the first transfer after rst_quarter_n (review DR-5)
    reg_write(REG_CTRL, 32'h0);
    quarter_probe = 1;
    quarter_reset(RESET_QUARTER_CYCLES + 2, 0);
    quarter_probe = 0;
    reg_expect(REG_CTRL, 32'h1, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    quarter_reset(RESET_QUARTER_CYCLES, 0);
    begin
      int ticket;
      quarter_assert_request = 1;
      while (quarter_assert_request)
        wait_cycles(1);
      wait_cycles(4 * RESET_QUARTER_CYCLES - 2);
      ahb_push(1'b1, REG_CTRL, 32'h0, 3'd2, AHB_OKAY, ticket);
      quarter_release_request = 1;
      ahb_wait(ticket);
      reg_expect(REG_CTRL, 32'h0, 32'h1);
      reg_write(REG_CTRL, 32'h1);
    end

    // traffic after all of it
    start_traffic(FLOWS, 6);
    drain("ahb traffic", 3000);
  endtask

  // Each reset alone in mid-traffic, at its minimum length, at every core cycle of a write on port 0 (review DR-2).
  task automatic run_resets_alone();
    ready_percent = 90;
    retry_timeout = 250;
    start_traffic(FLOWS - 1, 100000);
    wait_cycles(300);
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k < 16; k++) begin
        wait_copy_start(0);
        wait_until_edge(link_first[0] + k - 1);
        case (which)
          0: half_reset(RESET_HALF_CYCLES);
          1: core_reset(RESET_CORE_CYCLES);
          default: quarter_reset(RESET_QUARTER_CYCLES, 1);
        endcase
        // first access after the reset ends
        begin
          int ticket;
          ahb_push(1'b0, which == 0 ? reg_port(0, EVENT_ACCEPTED) : reg_head(0), 32'h0, 3'd2,
                   which == 2 ? AHB_OKAY : AHB_EITHER, ticket);
        end
        wait_cycles(110 + 7 * k);
      end
    end
    // a port in reset takes nothing
    probe_port = 2;
    probe_beat = 0;
    half_reset(RESET_HALF_CYCLES + 4);
    wait_cycles(100);
    if (model.flows[FLOWS - 1].next_delivery != 0)
      fail("a write sent while rst_half_n was asserted was delivered");
    tx_flow_start(FLOWS - 1, 0, 0);
    extend_flows(24);
    drain("resets alone", 8000);
    reg_expect(REG_CTRL, 32'h1, 32'h1);
  endtask

  // All resets together at their minimum length, at every core cycle of a write, each with a new divider phase.
  task automatic run_resets_all();
    ready_percent = 90;
    retry_timeout = 250;
    start_traffic(FLOWS, 100000);
    wait_cycles(300);
    for (int k = 0; k < 16; k++) begin
      wait_copy_start(0);
      wait_until_edge(link_first[0] + k - 1);
      full_reset(RESET_CORE_CYCLES > 2 * RESET_HALF_CYCLES ? RESET_CORE_CYCLES : 2 * RESET_HALF_CYCLES, $urandom_range(3, 0));
      begin
        int ticket;
        ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, AHB_OKAY, ticket);
        ahb_push(1'b0, reg_head(k), 32'h0, 3'd2, AHB_EITHER, ticket);
      end
      wait_cycles(150 + 5 * k);
    end
    extend_flows(24);
    drain("resets together", 8000);
  endtask

  // div_sync at the current phase in full traffic, then at the other phases with the links at rest.
  task automatic run_div_sync();
    ready_percent = 70;
    retry_timeout = 400;
    start_traffic(FLOWS, 100000);
    wait_cycles(300);
    for (int i = 0; i < 4; i++) begin
      quarter_watch_start();
      pulse_sync(0);
      wait_cycles(24);
      quarter_watch_stop("div_sync in the current phase", sync_edge);
      wait_cycles(150 + 13 * i);
    end
    for (int i = 0; i < 6; i++) begin
      int limit;
      links_on = 0;
      limit = cycle + 1000;
      while (!(ports_idle() && credits_full() && ahb_queue.size() == 0 && !ahb_in_data)) begin
        if (cycle > limit) begin
          fail("links did not come to rest before div_sync");
          break;
        end
        wait_cycles(1);
      end
      egress_check = 0;
      quarter_watch_start();
      pulse_sync(1 + i % 3);
      wait_cycles(24);
      quarter_watch_stop($sformatf("div_sync %0d core cycles off the phase", 1 + i % 3), sync_edge);
      egress_restart();
      egress_check = 1;
      links_on = 1;
      reg_expect(REG_ID, ID_VALUE);
      wait_cycles(200);
    end

    // scan clock in a full reset
    links_on = 0;
    while (!(ports_idle() && credits_full() && ahb_queue.size() == 0 && !ahb_in_data))
      wait_cycles(1);
    scan_clock_check();
    links_on = 1;
    reg_expect(REG_CTRL, 32'h1, 32'h1);
    extend_flows(24);
    drain("div_sync", 8000);
  endtask

  // Head copies just out of reset on every port, then enough cut writes to saturate FREED.
  task automatic run_saturation();
    int tickets [PORTS];
    int cut_writes;
    int limit;
    ready_percent = 100;
    retry_timeout = 0;
    set_auto_ports(0);
    disable_flows();
    take_snapshot();

    // window edges against a head copy of 0
    for (int p = 0; p < PORTS; p++) begin
      copy_t c;
      int f;
      f = 16 + p;
      tx_flow_start(f, 0, 0);
      tx_enable[f] = 0;
      directed[p].push_back(make_copy(f, WINDOW - 1, SHAPE_NORMAL, 1));
      directed[p].push_back(make_copy(f, WINDOW, SHAPE_NORMAL, 0));
      c = make_copy(f, -1, SHAPE_NORMAL, 0);
      directed[p].push_back(c);
      tickets[p] = c.ticket;
    end
    for (int p = 0; p < PORTS; p++)
      wait_ticket(tickets[p]);
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      check_delta("seq 15 at head 0", p, EVENT_ACCEPTED, 1, 1);
      check_delta("seq 16 at head 0", p, EVENT_OUT_OF_WINDOW, 1, 1);
      check_delta("seq 4095 at head 0", p, EVENT_DUPLICATE, 1, 1);
    end
    reg_expect(reg_slots(16), 32'h0000_8000);

    // cut writes on flows 0 to 7, each claiming a free slot that its abort frees again
    watchdog_cycles = cycle + 3 * WATCHDOG_CYCLES;
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    wait_cycles(20);
    take_snapshot();
    for (int t = 0; t < 4; t++)
      if (top_snapshot[t] != 0)
        fail($sformatf("top counter %0d reads %0d after COUNTER_CLEAR", t, top_snapshot[t]));
    cut_writes = 8193;
    for (int p = 0; p < PORTS; p++) begin
      cut_sent[p] = p;
      cut_left[p] = cut_writes;
    end
    limit = cycle + 200000;
    while (!ports_idle() || cut_left.sum() != 0) begin
      if (cycle > limit) begin
        fail("cut writes did not finish");
        break;
      end
      wait_cycles(64);
    end
    // The FIFOs are full at the end, and the top works through them at about one write a cycle.
    wait_cycles(400);
    reg_expect(REG_FREED, 32'hFFFF, 32'hFFFF);
    reg_expect(REG_HELD_DUP, 32'h0, 32'hFFFF);
    reg_expect(REG_LATE, 32'h0, 32'hFFFF);
    reg_expect(REG_DELIVERED, 32'h0, 32'hFFFF);
    for (int p = 0; p < PORTS; p++) begin
      check_delta("cut writes", p, EVENT_PROTOCOL, cut_writes, cut_writes);
      check_delta("cut writes", p, EVENT_ACCEPTED, 0, 0);
      check_delta("cut writes", p, EVENT_CRC, 0, 0);
      reg_expect(reg_slots(p), 32'h0);
    end

    // only a 1 written to COUNTER_CLEAR clears
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FREED, 32'hFFFF_FFFF);
    reg_write(reg_head(0), 32'hFFFF_FFFF);
    reg_write(reg_slots(0), 32'hFFFF_FFFF);
    reg_write(reg_port(0, EVENT_PROTOCOL), 32'hFFFF_FFFF);
    reg_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
    wait_cycles(40);
    reg_expect(REG_FREED, 32'hFFFF, 32'hFFFF);
    reg_expect(reg_head(0), 32'h0, 32'hFFF);
    reg_expect(reg_slots(0), 32'h0);
    reg_expect(REG_CTRL, 32'h1, 32'h1);
    check_delta("read-only write", 0, EVENT_PROTOCOL, cut_writes, cut_writes);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    wait_cycles(40);
    reg_expect(REG_FREED, 32'h0, 32'hFFFF);

    // the bridge still takes every flow
    start_traffic(FLOWS, 24);
    drain("after saturation", 6000);
    check_rest_registers(1);
  endtask

  // OVERRUN

  int overrun_fillers;        // cut writes sent on port 0 in this run

  // Cut writes fill port 0 until its FIFO holds nothing else, then a good write takes the last credits and
  // the overrun write follows at once. The good write must be delivered intact. The overrun write must be
  // dropped from the first word that found the FIFO full, with its credits returned and a protocol error.
  // With trailing cut writes after the good write, the good write is still unread when the FIFO fills, so a
  // word that found the FIFO full must leave it alone.
  task automatic overrun_trial(string what, shape_e shape, int good_flow, int over_flow, int fillers, int trailing = 0);
    copy_t good;
    copy_t over;
    int limit;
    logic [31:0] value;
    take_snapshot();
    tx_flow_start(good_flow, 0, 1);
    tx_flow_start(over_flow, 0, 1);
    tx_enable[good_flow] = 0;
    tx_enable[over_flow] = 0;
    for (int i = 0; i < fillers; i++) begin
      directed[0].push_back(make_copy(0, (2 * overrun_fillers) % WINDOW, SHAPE_SOP_ONLY, 0));
      overrun_fillers++;
    end
    good = make_copy(good_flow, claim_write(good_flow), SHAPE_NORMAL, 1);
    over = make_copy(over_flow, 0, shape, 0);
    directed[0].push_back(good);
    for (int i = 0; i < trailing; i++) begin
      directed[0].push_back(make_copy(0, (2 * overrun_fillers) % WINDOW, SHAPE_SOP_ONLY, 0));
      overrun_fillers++;
    end
    directed[0].push_back(over);
    wait_ticket(over.ticket);
    wait_flow(good_flow, 1, 1000);

    limit = cycle + 2000;
    while (credits.available[0] != FIFO_DEPTH) begin
      if (cycle > limit) begin
        fail($sformatf("%s: port 0 holds %0d credits after its FIFO drained, expected %0d", what, credits.available[0],
                       FIFO_DEPTH));
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(40);
    if (model.flows[over_flow].next_delivery != 0)
      fail($sformatf("%s: the write sent past the credits was delivered", what));

    // each filler is cut once by the next sop, and the overrun write once, by the first word that found the FIFO full
    check_delta(what, 0, EVENT_PROTOCOL, fillers + trailing + 1, fillers + trailing + 1);
    check_delta(what, 0, EVENT_ACCEPTED, 1, 1);
    check_delta(what, 0, EVENT_CRC, 0, 0);
    check_delta(what, 0, EVENT_DUPLICATE, 0, 0);
    check_delta(what, 0, EVENT_OUT_OF_WINDOW, 0, 0);
    reg_read(reg_port(0, EVENT_PROTOCOL), value);
    $display("%s: port 0 protocol errors up by %0d, %0d of them for the cut writes", what,
             int'(value[15:0]) - counter_snapshot[0][EVENT_PROTOCOL], fillers + trailing);
  endtask

  // A word sent past the credits into a full FIFO (review R2-5). Ports 1 to 7 keep claim unit 0 busy with cut
  // writes, so port 0 gets one claim in 16 core cycles and its FIFO frees one entry at a time.
  task automatic run_overrun();
    int start_ports [PORTS][5];
    int start_top [4];
    int now_ports [PORTS][5];
    int now_top [4];
    int over_flows [5] = '{9, 11, 13, 15, 17};
    int cut_total;
    int limit;
    ready_percent = 100;
    retry_timeout = 0;
    set_auto_ports(0);
    disable_flows();
    read_counters(start_ports, start_top);

    // cut writes in group 0 on the other ports
    cut_stride = 2;
    for (int p = 1; p < PORTS; p++) begin
      cut_sent[p] = 0;
      cut_left[p] = 1 << 20;
    end
    wait_cycles(200);

    overrun_watch[0] = 1;
    overrun_fillers = 0;
    overrun_trial("whole write without credit", SHAPE_NO_CREDIT, 8, 9, 32);
    overrun_trial("words 2 and 3 without credit", SHAPE_NO_CREDIT_TAIL, 10, 11, 32);
    overrun_trial("whole write without credit after 35 cut writes", SHAPE_NO_CREDIT, 12, 13, 35);
    overrun_trial("words 2 and 3 without credit after 35 cut writes", SHAPE_NO_CREDIT_TAIL, 14, 15, 35);
    overrun_trial("whole write without credit while a good write waits", SHAPE_NO_CREDIT, 16, 17, 8, 10);
    overrun_watch[0] = 0;

    // each other port ends with an early eop
    for (int p = 1; p < PORTS; p++)
      if (cut_left[p] > 1)
        cut_left[p] = 1;
    limit = cycle + 4000;
    while (!(ports_idle() && cut_left.sum() == 0 && credits_full())) begin
      if (cycle > limit) begin
        report_state();
        fail("overrun: links did not come to rest");
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(60);

    // Every stored sop word reached the top: each cut write claimed its slot and its abort freed it. The
    // tail overruns stored their sop words too, and the whole-write overruns stored nothing.
    read_counters(now_ports, now_top);
    cut_total = overrun_fillers + 2;
    for (int p = 1; p < PORTS; p++) begin
      cut_total += cut_sent[p];
      if (now_ports[p][EVENT_PROTOCOL] - start_ports[p][EVENT_PROTOCOL] != cut_sent[p])
        fail($sformatf("overrun: port %0d counted %0d protocol errors for %0d cut writes", p,
                       now_ports[p][EVENT_PROTOCOL] - start_ports[p][EVENT_PROTOCOL], cut_sent[p]));
    end
    if (now_top[3] - start_top[3] != cut_total)
      fail($sformatf("overrun: FREED went up by %0d, expected %0d", now_top[3] - start_top[3], cut_total));
    if (now_top[1] != start_top[1] || now_top[2] != start_top[2])
      fail($sformatf("overrun: HELD_DUP and LATE went up by %0d and %0d", now_top[1] - start_top[1], now_top[2] - start_top[2]));
    if (now_top[0] - start_top[0] != 5)
      fail($sformatf("overrun: DELIVERED went up by %0d, expected 5", now_top[0] - start_top[0]));
    for (int f = 0; f < PORTS; f++)
      reg_expect(reg_slots(f), 32'h0);
    $display("overrun: %0d cut writes freed, %0d on port 0", cut_total - 2, overrun_fillers);

    // the overrun writes go through when sent again on credits
    for (int i = 0; i < 5; i++)
      directed[1 + i].push_back(make_copy(over_flows[i], claim_write(over_flows[i]), SHAPE_NORMAL, 1));
    for (int i = 0; i < 5; i++)
      wait_flow(over_flows[i], 1, 400);
    wait_cycles(40);
    check_rest_registers(1);
  endtask

  // LINK FAULTS

  localparam int FAULT_RUN = 24;          // faults in a row on one port, more than the FIFO depth
  localparam int LINE_RATE_WRITES = 24;

  typedef struct {
    shape_e shape;
    int beat;
  } fault_t;

  int fault_flow;               // last flow used by a fault, never flow 0

  // Flow 0 stays at head 0 and is never sent, because a sop flipped on beat 2, 4 or 6 starts a write from the
  // zero header lane, which reads as flow 0, seq 0.
  function automatic int next_fault_flow();
    fault_flow = fault_flow % (FLOWS - 1) + 1;
    return fault_flow;
  endfunction

  // A faulty copy of a new write and then its clean copy, back to back on the port. Returns the clean copy.
  function automatic copy_t queue_fault_pair(int port, fault_t fault);
    int f;
    int s;
    copy_t c;
    f = next_fault_flow();
    s = claim_write(f);
    c = make_copy(f, s, fault.shape, 1);
    c.flip_beat = fault.beat;
    directed[port].push_back(c);
    c = make_copy(f, s, SHAPE_NORMAL, 1);
    directed[port].push_back(c);
    return c;
  endfunction

  function automatic string fault_name(fault_t fault);
    if (fault.shape == SHAPE_SOP_FLIP)
      return $sformatf("sop %s on beat %0d", fault.beat == 0 ? "cleared" : "set", fault.beat);
    return $sformatf("eop %s on beat %0d", fault.beat == BEATS - 1 ? "cleared" : "set", fault.beat);
  endfunction

  // A sop on beat 2, 4 or 6 cuts the write and starts one of flow 0, which the sender's eop then cuts as well.
  function automatic int fault_errors(fault_t fault);
    return (fault.shape == SHAPE_SOP_FLIP && fault.beat > 0 && fault.beat % 2 == 0) ? 2 : 1;
  endfunction

  // The cut write claimed its slot if its word 0 was stored, and the write of flow 0 started on beat 2 or 4 stores
  // its word 0 too. Each is freed by its abort.
  function automatic int fault_freed(fault_t fault);
    int freed;
    freed = (fault.beat >= 2) ? 1 : 0;
    if (fault.shape == SHAPE_SOP_FLIP && (fault.beat == 2 || fault.beat == 4))
      freed++;
    return freed;
  endfunction

  // The sender's credits come back to exactly the depth once the port is at rest.
  task automatic settle_credits(string what, int port);
    int limit;
    limit = cycle + 400;
    while (link_busy[port] || directed[port].size() > 0 || credits.available[port] != FIFO_DEPTH) begin
      if (cycle > limit) begin
        fail($sformatf("%s: port %0d holds %0d credits at rest, expected %0d", what, port, credits.available[port],
                       FIFO_DEPTH));
        return;
      end
      wait_cycles(1);
    end
    wait_cycles(40);
    if (credits.available[port] != FIFO_DEPTH)
      fail($sformatf("%s: port %0d holds %0d credits at rest, expected %0d", what, port, credits.available[port],
                     FIFO_DEPTH));
  endtask

  // One flipped write, followed at once by the next write of its flow. The cut write is neither delivered nor
  // left in its slot, the next write waits valid behind it, and both go out once the cut write is sent again.
  task automatic fault_case(int port, fault_t fault);
    copy_t cut;
    copy_t next;
    string what;
    int f;
    int s;
    what = fault_name(fault);
    f = next_fault_flow();
    s = claim_write(f);
    void'(claim_write(f));
    take_port_snapshot(port);

    cut = make_copy(f, s, fault.shape, 1);
    cut.flip_beat = fault.beat;
    next = make_copy(f, s + 1, SHAPE_NORMAL, 1);
    directed[port].push_back(cut);
    directed[port].push_back(next);
    wait_ticket(next.ticket);
    wait_cycles(60);

    if (model.flows[f].next_delivery != s)
      fail($sformatf("%s: flow %0d seq %0d was delivered from the cut write", what, f, s));
    reg_expect(reg_slots(f), 32'h1 << ((s + 1) % WINDOW));
    reg_expect(reg_slots(0), 32'h0);
    check_delta(what, port, EVENT_PROTOCOL, fault_errors(fault), fault_errors(fault));
    check_framing(what, port);
    check_delta(what, port, EVENT_ACCEPTED, 1, 1);
    check_delta(what, port, EVENT_CRC, 0, 0);
    check_delta(what, port, EVENT_DUPLICATE, 0, 0);
    check_delta(what, port, EVENT_OUT_OF_WINDOW, 0, 0);
    check_top_delta(what, 1, 0);
    check_top_delta(what, 2, 0);
    check_top_delta(what, 3, fault_freed(fault));

    directed[port].push_back(make_copy(f, s, SHAPE_NORMAL, 1));
    wait_flow(f, s + 2, 400);
    settle_credits(what, port);
  endtask

  // Flipped sop and eop bits on port 0, whose sender keeps the rules and cannot see the flips. Each cut write
  // must return exactly the credits spent on it, so that a run of faults longer than the depth leaves the port at
  // line rate.
  task automatic run_link_faults();
    fault_t faults [$];
    fault_t fault;
    copy_t c;
    copy_t first;
    int port;
    int errors_expected;
    int freed_expected;
    int waits;
    int span;
    port = 0;
    ready_percent = 100;
    retry_timeout = 0;
    set_auto_ports(0);
    disable_flows();
    fault_flow = 0;
    for (int f = 1; f < FLOWS; f++) begin
      tx_flow_start(f, 0, 0);
      tx_enable[f] = 0;
    end
    settle_credits("before the faults", port);

    // sop set on beat 1 and eop set on beat 3 first
    fault.shape = SHAPE_SOP_FLIP;
    fault.beat = 1;
    fault_case(port, fault);
    fault.shape = SHAPE_EOP_FLIP;
    fault.beat = 3;
    fault_case(port, fault);

    // every single flip
    for (int i = 0; i < 2 * BEATS; i++) begin
      fault.shape = (i % 2 == 0) ? SHAPE_EOP_FLIP : SHAPE_SOP_FLIP;
      fault.beat = i / 2;
      fault_case(port, fault);
      faults.push_back(fault);
    end

    // a run of mixed faults in random order, each followed by its write sent again
    for (int i = 2 * BEATS; i < FAULT_RUN; i++) begin
      fault.shape = (i % 2 == 0) ? SHAPE_EOP_FLIP : SHAPE_SOP_FLIP;
      fault.beat = (i % 2 == 0) ? 3 : 1;
      faults.push_back(fault);
    end
    for (int i = FAULT_RUN - 1; i > 0; i--) begin
      fault_t held;
      int j;
      j = $urandom_range(i, 0);
      held = faults[i];
      faults[i] = faults[j];
      faults[j] = held;
    end
    take_port_snapshot(port);
    errors_expected = 0;
    freed_expected = 0;
    foreach (faults[i]) begin
      c = queue_fault_pair(port, faults[i]);
      wait_flow(c.flow, c.useq + 1, 400);
      settle_credits($sformatf("fault %0d of the run, %s", i, fault_name(faults[i])), port);
      errors_expected += fault_errors(faults[i]);
      freed_expected += fault_freed(faults[i]);
    end

    // the same run back to back, with the link never idle
    for (int i = FAULT_RUN - 1; i >= 0; i--) begin
      c = queue_fault_pair(port, faults[i]);
      errors_expected += fault_errors(faults[i]);
      freed_expected += fault_freed(faults[i]);
    end
    wait_ticket(c.ticket);
    for (int f = 1; f < FLOWS; f++)
      wait_flow(f, tx_next[f], 400);
    settle_credits("back-to-back faults", port);
    wait_cycles(20);
    check_delta("fault run", port, EVENT_PROTOCOL, errors_expected, errors_expected);
    check_framing("fault run", port);
    check_delta("fault run", port, EVENT_ACCEPTED, 2 * FAULT_RUN, 2 * FAULT_RUN);
    check_delta("fault run", port, EVENT_CRC, 0, 0);
    check_delta("fault run", port, EVENT_DUPLICATE, 0, 0);
    check_delta("fault run", port, EVENT_OUT_OF_WINDOW, 0, 0);
    check_top_delta("fault run", 1, 0);
    check_top_delta("fault run", 2, 0);
    check_top_delta("fault run", 3, freed_expected);

    // clean writes at line rate, with no beat held back for a credit
    waits = credit_waits[port];
    for (int i = 0; i < LINE_RATE_WRITES; i++) begin
      int f;
      f = next_fault_flow();
      c = make_copy(f, claim_write(f), SHAPE_NORMAL, 1);
      if (i == 0)
        first = c;
      directed[port].push_back(c);
    end
    wait_ticket(c.ticket);
    span = ticket_end[c.ticket] - ticket_end[first.ticket] + 2 * (BEATS - 1);
    if (credit_waits[port] != waits)
      fail($sformatf("line rate after the faults: port %0d waited %0d half cycles for credits", port,
                     credit_waits[port] - waits));
    if (span != 2 * BEATS * LINE_RATE_WRITES - 2)
      fail($sformatf("line rate after the faults: %0d writes took %0d core cycles, expected %0d", LINE_RATE_WRITES, span,
                     2 * BEATS * LINE_RATE_WRITES - 2));
    for (int f = 1; f < FLOWS; f++)
      wait_flow(f, tx_next[f], 400);
    settle_credits("line rate after the faults", port);
    $display("link faults: %0d protocol errors and %0d freed slots in the run, %0d writes at line rate in %0d cycles",
             errors_expected, freed_expected, LINE_RATE_WRITES, span);
    drain("link faults", 2000);
    check_rest_registers(1);
  endtask

  // MAIN

  initial begin
    int seed;
    errors = 0;
    max_errors = 20;
    cycle = 0;
    watchdog_cycles = WATCHDOG_CYCLES;
    sync_edge = 0;
    engine_on = 0;
    links_on = 0;
    egress_check = 0;
    ready_percent = 100;
    ready_hold = 0;
    progress_check = 1;
    retry_timeout = 0;
    registered_sender = 0;
    random_bad_percent = 0;
    random_dup_percent = 0;
    flows_frozen = 0;
    retries = 0;
    tx_pointer = 0;
    cut_stride = 1;
    ticket_count = 0;
    copies_sent = 0;
    probe_port = -1;
    probe_beat = BEATS;
    core_fell = 0;
    half_fell = 0;
    core_entered = 0;
    held_valid = 0;
    beat0_seen = 0;
    first_beat_edge = 0;
    ahb_in_data = 0;
    ahb_first_data = 0;
    ahb_error_first = 0;
    ahb_tickets = 0;
    ahb_done = 0;
    ahb_result_data = 32'h0;
    ahb_result_error = 0;
    quarter_assert_request = 0;
    quarter_release_request = 0;
    quarter_probe = 0;
    ahb_stream = 0;
    quarter_watch = 0;
    quarter_level = 1'b1;
    egress_hold = 0;
    for (int f = 0; f < FLOWS; f++) begin
      tx_epoch[f] = 0;
      tx_base[f] = 0;
      tx_next[f] = 0;
      tx_limit[f] = 0;
      tx_enable[f] = 0;
      for (int i = 0; i < WINDOW; i++)
        tx_sent[f][i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      auto_port[p] = 0;
      inject_shape[p] = SHAPE_NORMAL;
      inject_pending[p] = 0;
      link_busy[p] = 0;
      link_beat[p] = 0;
      link_first[p] = 0;
      normal_copies[p] = 0;
      cut_left[p] = 0;
      cut_sent[p] = 0;
      overrun_watch[p] = 0;
      credit_in_edge[p] = 0;
      credit_out_edge[p] = 0;
      credit_waits[p] = 0;
      egr_steps[p] = 0;
      egr_history[p][0] = 72'h0;
      egr_history[p][1] = 72'h0;
      egr_in[p] <= 72'h0;
      link_idle(p);
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    model = new();
    credits = new(FIFO_DEPTH);
    frames = new();

    // full reset from power-up, with the div_sync pulse that loads the dividers
    div_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_quarter_n <= 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    dlv_ready <= 1'b0;
    ahb_hwdata <= 32'h0;
    ahb_drive_idle();
    half_fell = 1;
    core_fell = 1;
    model.core_reset_assert(0);
    model.reset_assert(0);
    wait_cycles(4);
    pulse_sync(0);
    wait_cycles(SYNC_LEAD_CYCLES + 4);
    engine_on = 1;
    wait_cycles(4);
    half_reset_release();
    core_reset_release();
    quarter_release_request = 1;
    while (quarter_release_request)
      wait_cycles(1);
    wait_cycles(20);
    egress_check = 1;

    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "single_flow": run_single_flow();
      "errors": run_errors();
      "ahb": run_ahb();
      "resets_alone": run_resets_alone();
      "resets_all": run_resets_all();
      "div_sync": run_div_sync();
      "saturation": run_saturation();
      "overrun": run_overrun();
      "link_faults": run_link_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d cycles, %0d copies sent, %0d retries, %0d writes delivered", test_name, cycle, copies_sent,
             retries, model.delivered_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
