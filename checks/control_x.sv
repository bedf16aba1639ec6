`timescale 1ns/1ps

module control_x;

  localparam int SYNC_EDGE = 6;              // core edge at which div_sync is sampled high
  localparam int SAMPLE_FROM = 48;           // core cycles after the pulse, beyond every reset's minimum length
  localparam int RELEASE_AFTER = 64;         // core cycles from the pulse to the release of rst_core_n and rst_half_n
  localparam int RUN_CYCLES = 600;

  // DUT
  logic              clk_core = 1'b0;
  logic              scan_clk = 1'b0;
  logic              div_sync = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_half_n = 1'b0;
  logic              rst_quarter_n = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [7:0]        scan_in = '0;
  logic [7:0]        scan_out;
  logic [7:0]        lnk_valid = '0;
  logic [7:0]        lnk_sop = '0;
  logic [7:0]        lnk_eop = '0;
  logic [7:0][63:0]  lnk_data = '0;
  logic [7:0][63:0]  lnk_hdr = '0;
  logic [7:0][1:0]   lnk_credit;
  logic [7:0][71:0]  egr_in = '0;
  logic [7:0][71:0]  egr_out;
  logic              dlv_valid;
  logic [255:0]      dlv_data;
  logic [46:0]       dlv_addr;
  logic [4:0]        dlv_flow;
  logic [11:0]       dlv_seq;
  logic              dlv_last;
  logic              dlv_ready = 1'b1;
  logic              ack_valid;
  logic [4:0]        ack_flow;
  logic [11:0]       ack_seq;
  logic              ahb_hsel = 1'b0;
  logic [31:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = '0;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize = 3'd2;
  logic [2:0]        ahb_hburst = '0;
  logic [3:0]        ahb_hprot = 4'b0011;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hready = 1'b1;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;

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

  // CLOCKS
  always #0.5 clk_core = ~clk_core;
  always #5 scan_clk = ~scan_clk;

  int edge_count = 0;
  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  // Inputs change shortly after a core edge, on the edges that the specification gives each interface.
  task automatic after_edge(int period, int offset);
    do begin
      @(posedge clk_core);
    end while (((edge_count - SYNC_EDGE) % period + period) % period != offset);
    #0.1;
  endtask

  // CONTROL OUTPUTS
  int samples = 0;
  int unknown = 0;

  function automatic string control_word();
    return $sformatf("credit %h dlv_valid %b dlv_last %b ack_valid %b hreadyout %b hresp %b scan_out %b",
      lnk_credit, dlv_valid, dlv_last, ack_valid, ahb_hreadyout, ahb_hresp, scan_out);
  endfunction

  always @(negedge clk_core) begin
    if (edge_count >= SYNC_EDGE + SAMPLE_FROM) begin
      samples++;
      if ($isunknown({lnk_credit, dlv_valid, dlv_last, ack_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("FAIL control_x: unknown control output after core edge %0d: %s", edge_count, control_word());
        end
      end
    end
  end

  // CREDITS AND DELIVERIES
  int credits [8];
  int delivered = 0;
  int acked = 0;

  always @(posedge clk_core) begin
    if (dlv_valid === 1'b1 && dlv_ready === 1'b1 && dlv_last === 1'b1) begin
      delivered++;
    end
    if (ack_valid === 1'b1) begin
      acked++;
    end
  end

  // LINK WRITES
  function automatic logic [31:0] crc32(logic [8:0][63:0] words);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int word = 0; word < 9; word++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        crc = (crc >> 1) ^ ((crc[0] ^ words[word][bit_index]) ? 32'hEDB8_8320 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  task automatic link_write(int port, int flow, int seq);
    logic [63:0] header;
    logic [8:0][63:0] message;
    header = {flow[4:0], seq[11:0], 47'(64'h1000 + port)};
    message[0] = header;
    for (int beat = 0; beat < 8; beat++) begin
      message[beat + 1] = {port[7:0], seq[7:0], beat[15:0], 32'hA5A5_0000 + beat};
    end
    wait (credits[port] >= 4);
    credits[port] -= 4;
    for (int beat = 0; beat < 8; beat++) begin
      after_edge(2, 1);
      lnk_valid[port] = 1'b1;
      lnk_sop[port] = beat == 0;
      lnk_eop[port] = beat == 7;
      lnk_data[port] = message[beat + 1];
      lnk_hdr[port] = beat == 0 ? header : beat == 7 ? 64'(crc32(message)) : 64'h0;
    end
    after_edge(2, 1);
    lnk_valid[port] = 1'b0;
    lnk_sop[port] = 1'b0;
    lnk_eop[port] = 1'b0;
  endtask

  // Credits are counted where the link inputs change, once per clk_half cycle.
  initial begin
    forever begin
      after_edge(2, 1);
      for (int port = 0; port < 8; port++) begin
        if (!$isunknown(lnk_credit[port])) begin
          credits[port] += lnk_credit[port];
        end
      end
    end
  end

  // AHB-LITE
  task automatic ahb_transfer(logic write, logic [31:0] address, logic [31:0] data);
    after_edge(4, 2);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    after_edge(4, 2);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) begin
      after_edge(4, 2);
    end
    after_edge(4, 2);
  endtask

  // SEQUENCE
  // All resets are asserted from time zero. One div_sync pulse loads the dividers, the core and half resets
  // are released together and rst_quarter_n on the edge that the specification allows.
  initial begin
    repeat (SYNC_EDGE - 1) @(posedge clk_core);
    #0.1;
    div_sync = 1'b1;
    @(posedge clk_core);
    #0.1;
    div_sync = 1'b0;

    after_edge(2, 1);
    while (edge_count < SYNC_EDGE + RELEASE_AFTER) begin
      after_edge(2, 1);
    end
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    after_edge(4, 2);
    rst_quarter_n = 1'b1;

    fork
      for (int port = 0; port < 8; port++) begin
        automatic int link = port;
        fork
          begin
            link_write(link, link, 0);
            link_write(link, link + 8, 0);
          end
        join_none
      end
      begin
        ahb_transfer(1'b0, 32'h000, 32'h0);
        ahb_transfer(1'b0, 32'h008, 32'h0);
        ahb_transfer(1'b1, 32'h004, 32'h1);
        ahb_transfer(1'b0, 32'h010, 32'h0);
        ahb_transfer(1'b1, 32'h0FC, 32'h0);
      end
    join_none

    // Backpressure on delivery for a while, then free again.
    repeat (200) @(posedge clk_core);
    dlv_ready = 1'b0;
    repeat (40) @(posedge clk_core);
    dlv_ready = 1'b1;

    while (edge_count < SYNC_EDGE + RUN_CYCLES) begin
      @(posedge clk_core);
    end
    #0.1;
    $display("control_x: %0d samples, %0d with an unknown control output, %0d writes delivered, %0d acks",
      samples, unknown, delivered, acked);
    if (samples == 0) begin
      $display("FAIL control_x: no sample was taken");
      $error("control outputs not sampled");
    end else if (credits.sum() == 0 && delivered == 0) begin
      $display("FAIL control_x: no credit was returned and nothing was delivered, so the run never left reset");
      $error("no traffic");
    end else if (unknown > 0) begin
      $display("CONTROL X FAIL: %0d of %0d samples had an unknown control output", unknown, samples);
      $error("unknown control outputs");
    end else begin
      $display("CONTROL X PASS: %0d samples of every control output, none unknown", samples);
    end
    $finish;
  end

endmodule
