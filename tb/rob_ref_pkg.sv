`timescale 1ns/1ps

package rob_ref_pkg;

  localparam int PORTS = 8;
  localparam int FLOWS = 32;
  localparam int WINDOW = 16;
  localparam int SEQ_SPACE = 4096;
  localparam int BEATS = 8;

  // A copy of a write can meet another copy or a reset inside these margins, in core cycles, and then its outcome is free.
  localparam int ORDER_MARGIN = 10;
  localparam int FREE_MARGIN = 24;
  localparam int RESET_MARGIN = 40;

  typedef enum int {
    COPY_GOOD,
    COPY_BAD_CRC,
    COPY_ABORTED,
    COPY_FREE                   // may or may not be taken, for example beats sent without credit
  } copy_kind_e;

  typedef enum int {
    FILTER_IN_WINDOW,
    FILTER_DUPLICATE,
    FILTER_OUT_OF_WINDOW
  } filter_e;

  // DATA AND FORMATS

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] write_key(int epoch, int flow, int useq, int beat);
    return {epoch[15:0], flow[7:0], useq[31:0], beat[7:0]};
  endfunction

  function automatic logic [63:0] data_beat(int epoch, int flow, int useq, int beat);
    return mix64(write_key(epoch, flow, useq, beat));
  endfunction

  function automatic logic [46:0] write_addr(int epoch, int flow, int useq);
    logic [63:0] hash;
    hash = mix64(write_key(epoch, flow, useq, 32'hA5));
    return hash[46:0];
  endfunction

  function automatic logic [11:0] wire_seq(int useq);
    return useq[11:0];
  endfunction

  function automatic logic [63:0] header_word(int flow, logic [11:0] seq, logic [46:0] addr);
    logic [4:0] flow_bits;
    flow_bits = flow[4:0];
    return {flow_bits, seq, addr};
  endfunction

  // Reflected CRC-32 (zlib crc32), each 64-bit word taken least significant byte first.
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 64; i++) begin
      if (c[0] ^ word[i])
        c = (c >> 1) ^ 32'hEDB8_8320;
      else
        c = c >> 1;
    end
    return c;
  endfunction

  function automatic logic [31:0] write_crc(logic [63:0] header, logic [63:0] data [BEATS]);
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    c = crc32_word(c, header);
    for (int b = 0; b < BEATS; b++)
      c = crc32_word(c, data[b]);
    return c ^ 32'hFFFF_FFFF;
  endfunction

  function automatic int seq_distance(int seq, int head);
    return (seq - head + SEQ_SPACE) % SEQ_SPACE;
  endfunction

  function automatic filter_e filter_verdict(int seq, int head);
    int d;
    d = seq_distance(seq, head);
    if (d < WINDOW)
      return FILTER_IN_WINDOW;
    if (d >= SEQ_SPACE / 2)
      return FILTER_DUPLICATE;
    return FILTER_OUT_OF_WINDOW;
  endfunction

  // COPY AND WRITE RECORDS

  class rob_copy;
    int port;
    int first_cycle;            // core edge that captured beat 0
    int last_cycle;             // core edge that captured the last beat
    copy_kind_e kind;
  endclass

  class rob_write;
    int epoch;
    int flow;
    int useq;
    rob_copy copies[$];
    bit good_offered;
    int ready_cycle;            // end of the first copy that must be taken, -1 while none
    bit delivered;
    bit acked;
  endclass

  class rob_flow;
    int epoch;
    int next_delivery;          // unwrapped sequence of the next delivery
    int next_ack;
    int head_since;             // cycle from which the head write has been due
    rob_write writes[int];
  endclass

  // MODEL

  class rob_ref_model;
    rob_flow flows[FLOWS];
    int reset_start[$];
    int reset_end[$];
    bit deliveries_closed;      // set once the design has taken a core reset in
    int errors;
    string last_error;
    int delivered_total;

    function new();
      for (int f = 0; f < FLOWS; f++) begin
        flows[f] = new();
        flows[f].epoch = 0;
        flows[f].next_delivery = 0;
        flows[f].next_ack = 0;
        flows[f].head_since = 0;
      end
      deliveries_closed = 0;
      errors = 0;
      last_error = "";
      delivered_total = 0;
    endfunction

    function void fail(string message);
      errors++;
      last_error = message;
    endfunction

    function rob_write lookup(int flow, int useq);
      rob_flow fl;
      fl = flows[flow];
      if (!fl.writes.exists(useq)) begin
        rob_write w;
        w = new();
        w.epoch = fl.epoch;
        w.flow = flow;
        w.useq = useq;
        w.good_offered = 0;
        w.ready_cycle = -1;
        w.delivered = 0;
        w.acked = 0;
        fl.writes[useq] = w;
      end
      return fl.writes[useq];
    endfunction

    // A copy near a reset or a reset window that is still open never has to be taken.
    function bit near_reset(int first_cycle, int last_cycle);
      for (int i = 0; i < reset_start.size(); i++) begin
        int stop;
        stop = (i < reset_end.size()) ? reset_end[i] + RESET_MARGIN : 32'h7FFF_FFFF;
        if (first_cycle <= stop && last_cycle + RESET_MARGIN >= reset_start[i])
          return 1;
      end
      return 0;
    endfunction

    // A good copy must be taken unless a failed copy of the same write could have claimed the slot ahead of it.
    function bit copy_must_be_taken(rob_write w, rob_copy good);
      if (near_reset(good.first_cycle, good.last_cycle))
        return 0;
      foreach (w.copies[i]) begin
        rob_copy other;
        other = w.copies[i];
        if (other.kind != COPY_GOOD) begin
          if (!(other.last_cycle + FREE_MARGIN < good.first_cycle || other.first_cycle > good.first_cycle + ORDER_MARGIN))
            return 0;
        end
      end
      return 1;
    endfunction

    function void update_ready(rob_write w);
      w.ready_cycle = -1;
      foreach (w.copies[i]) begin
        if (w.copies[i].kind == COPY_GOOD && copy_must_be_taken(w, w.copies[i])) begin
          if (w.ready_cycle < 0 || w.copies[i].last_cycle < w.ready_cycle)
            w.ready_cycle = w.copies[i].last_cycle;
        end
      end
    endfunction

    // Called once the last beat of a copy has been captured; a copy outside the window of its flow is not recorded.
    function void offer(int port, int flow, int useq, int epoch, copy_kind_e kind, int first_cycle, int last_cycle);
      rob_write w;
      rob_copy c;
      if (epoch != flows[flow].epoch)
        return;
      if (useq < flows[flow].next_ack || useq >= flows[flow].next_ack + 2 * WINDOW)
        return;
      w = lookup(flow, useq);
      c = new();
      c.port = port;
      c.first_cycle = first_cycle;
      c.last_cycle = last_cycle;
      c.kind = kind;
      w.copies.push_back(c);
      if (kind == COPY_GOOD || kind == COPY_FREE)
        w.good_offered = 1;
      update_ready(w);
    endfunction

    // DELIVERY AND ACKS

    function void deliver(int flow, logic [11:0] seq, logic [46:0] addr, logic [63:0] data [BEATS], int cycle);
      rob_flow fl;
      int epoch;
      int useq;
      fl = flows[flow];
      epoch = fl.epoch;
      useq = fl.next_delivery;
      if (deliveries_closed > 0) begin
        fail($sformatf("flow %0d seq %0d delivered while the core domain is in reset", flow, seq));
        return;
      end
      if (seq != wire_seq(useq)) begin
        fail($sformatf("flow %0d delivered seq %0d, expected %0d", flow, seq, wire_seq(useq)));
        return;
      end
      if (!fl.writes.exists(useq) || !fl.writes[useq].good_offered) begin
        fail($sformatf("flow %0d seq %0d delivered but no good copy was offered", flow, seq));
        return;
      end
      if (addr != write_addr(epoch, flow, useq))
        fail($sformatf("flow %0d seq %0d address %h, expected %h", flow, seq, addr, write_addr(epoch, flow, useq)));
      for (int b = 0; b < BEATS; b++) begin
        if (data[b] != data_beat(epoch, flow, useq, b)) begin
          fail($sformatf("flow %0d seq %0d data beat %0d is %h, expected %h", flow, seq, b, data[b], data_beat(epoch, flow, useq, b)));
          break;
        end
      end
      fl.writes[useq].delivered = 1;
      fl.next_delivery++;
      delivered_total++;
      if (fl.next_delivery > fl.next_ack + WINDOW)
        fail($sformatf("flow %0d delivered seq %0d more than a window ahead of its acks", flow, seq));
      retire(flow);
    endfunction

    // Returns the unwrapped sequence that the ack covers, or -1 when it is wrong.
    function int ack(int flow, logic [11:0] seq, int cycle);
      rob_flow fl;
      int useq;
      fl = flows[flow];
      useq = fl.next_ack;
      if (seq != wire_seq(useq)) begin
        fail($sformatf("flow %0d acked seq %0d, expected %0d", flow, seq, wire_seq(useq)));
        return -1;
      end
      if (!fl.writes.exists(useq) || !fl.writes[useq].good_offered) begin
        fail($sformatf("flow %0d seq %0d acked but no good copy was offered", flow, seq));
        return -1;
      end
      fl.writes[useq].acked = 1;
      fl.next_ack++;
      fl.head_since = cycle;
      retire(flow);
      return useq;
    endfunction

    function void retire(int flow);
      rob_flow fl;
      int oldest;
      int key;
      fl = flows[flow];
      oldest = (fl.next_ack < fl.next_delivery) ? fl.next_ack : fl.next_delivery;
      while (fl.writes.first(key) == 1 && key < oldest)
        fl.writes.delete(key);
    endfunction

    // The head write of a flow that had a copy which must be taken, and no ack for too long, was lost.
    function void check_progress(int cycle, int limit);
      for (int f = 0; f < FLOWS; f++) begin
        rob_flow fl;
        rob_write w;
        int since;
        fl = flows[f];
        if (fl.writes.exists(fl.next_ack)) begin
          w = fl.writes[fl.next_ack];
          if (w.ready_cycle >= 0) begin
            since = (w.ready_cycle > fl.head_since) ? w.ready_cycle : fl.head_since;
            if (cycle - since > limit) begin
              fail($sformatf("flow %0d seq %0d: a good copy ended at cycle %0d and the write was not taken by cycle %0d",
                             f, wire_seq(fl.next_ack), w.ready_cycle, cycle));
              w.ready_cycle = -1;
            end
          end
        end
      end
    endfunction

    function void hold_progress(int cycle);
      for (int f = 0; f < FLOWS; f++)
        flows[f].head_since = cycle;
    endfunction

    // RESETS

    function void reset_assert(int cycle);
      reset_start.push_back(cycle);
    endfunction

    function void reset_release(int cycle);
      reset_end.push_back(cycle);
    endfunction

    // The core reset moves every head to 0, so the senders start a new epoch and writes of the old one may be lost.
    function void core_reset_assert(int cycle);
      reset_assert(cycle);
    endfunction

    function void core_reset_entered();
      deliveries_closed = 1;
    endfunction

    function void core_reset_release(int cycle);
      reset_release(cycle);
      deliveries_closed = 0;
      for (int f = 0; f < FLOWS; f++) begin
        flows[f].epoch++;
        flows[f].next_delivery = 0;
        flows[f].next_ack = 0;
        flows[f].head_since = cycle;
        flows[f].writes.delete();
      end
    endfunction

    function bit quiet_flow_done(int flow, int last_useq);
      return flows[flow].next_delivery == last_useq && flows[flow].next_ack == last_useq;
    endfunction

  endclass

  // CREDITS

  class rob_credit_model;
    int depth;
    int available[PORTS];
    int errors;
    string last_error;

    function new(int fifo_depth);
      depth = fifo_depth;
      errors = 0;
      last_error = "";
      for (int p = 0; p < PORTS; p++) begin
        available[p] = 0;
      end
    endfunction

    function void link_reset(int port);
      available[port] = 0;
    endfunction

    function void give(int port, int count);
      available[port] += count;
      if (available[port] > depth) begin
        errors++;
        last_error = $sformatf("port %0d holds %0d credits, above the FIFO depth of %0d", port, available[port], depth);
      end
    endfunction

    // Beats sent without credit on purpose take the count below zero, so that their later return still balances.
    function void take(int port);
      available[port]--;
    endfunction

    function bit full(int port);
      return available[port] == depth;
    endfunction
  endclass

  // LINK FRAMES

  // The partition's framing of the beats as they arrive. Every frame beat 0, 2, 4 and 6 opens a word slot whose
  // credit comes back once. Errors are the framing errors only, so a word that meets a full FIFO is not counted.
  class rob_frame_model;
    int position [PORTS];       // frame beat of the next beat, -1 while no frame is open
    bit write_open [PORTS];
    int slots [PORTS];
    int errors [PORTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        reset(p);
        slots[p] = 0;
        errors[p] = 0;
      end
    endfunction

    function void reset(int port);
      position[port] = -1;
      write_open[port] = 0;
    endfunction

    // Returns 1 when the beat is counted as a protocol error.
    function bit beat(int port, bit sop, bit eop);
      int at;
      bit error;
      at = position[port];
      error = 0;

      // a sop on an even beat of an open write, or anywhere in the frame of a cut write, starts a new frame
      if (at >= 0 && sop && !(write_open[port] && at % 2 == 1)) begin
        error = write_open[port];
        at = -1;
      end

      if (at < 0) begin
        at = 0;
        write_open[port] = sop && !eop;
        if (!sop || eop)
          error = 1;
      end
      else if (write_open[port] && (sop || (eop && at < BEATS - 1) || (!eop && at == BEATS - 1))) begin
        error = 1;
        write_open[port] = 0;
      end

      if (at % 2 == 0)
        slots[port]++;
      if (at == BEATS - 1) begin
        position[port] = -1;
        write_open[port] = 0;
      end
      else begin
        position[port] = at + 1;
      end
      errors[port] += error;
      return error;
    endfunction
  endclass

endpackage
