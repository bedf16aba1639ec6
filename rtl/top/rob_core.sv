// Datapath of the top from the ingress words to delivery, acks and head broadcast.
module rob_core (
  input  logic                clk,
  input  logic                rst_n,

  // ingress words from the partitions
  input  logic [7:0]          iw_valid,
  input  logic [7:0][127:0]   iw_data,
  input  logic [7:0][63:0]    iw_hdr,
  input  logic [7:0]          iw_sop,
  input  logic [7:0]          iw_eop,
  input  logic [7:0]          iw_good,
  input  logic [7:0]          iw_abort,
  output logic [7:0]          iw_ready,

  // head broadcast
  output logic [7:0]          hb_valid,
  output logic [7:0][4:0]     hb_flow,
  output logic [7:0][11:0]    hb_head,

  // delivery and acks
  output logic                dlv_valid,
  output logic [255:0]        dlv_data,
  output logic [46:0]         dlv_addr,
  output logic [4:0]          dlv_flow,
  output logic [11:0]         dlv_seq,
  output logic                dlv_last,
  input  logic                dlv_ready,
  output logic                ack_valid,
  output logic [4:0]          ack_flow,
  output logic [11:0]         ack_seq,

  // register block
  input  logic                pick_enable,
  input  logic                counter_clear_toggle,
  input  logic [6:0]          reg_addr,
  output logic [31:0]         reg_rdata,

  // banks, index 4*g+w
  output logic [7:0]          bank_ce,
  output logic [7:0]          bank_we,
  output logic [7:0][7:0]     bank_addr,
  output logic [7:0][127:0]   bank_wdata,
  input  logic [7:0][127:0]   bank_rdata,
  output logic [1:0]          addr_ce,
  output logic [1:0]          addr_we,
  output logic [1:0][7:0]     addr_addr,
  output logic [1:0][63:0]    addr_wdata,
  input  logic [1:0][63:0]    addr_rdata
);

  localparam int PORTS = 8;
  localparam int QUEUE_DEPTH = 2;   // entries of the bank-side queue in rob_core_port

  // PORT SIGNALS
  logic [PORTS-1:0]        word_valid;
  logic [PORTS-1:0][127:0] word_data;
  logic [PORTS-1:0][63:0]  word_hdr;
  logic [PORTS-1:0]        word_sop;
  logic [PORTS-1:0]        word_eop;
  logic [PORTS-1:0]        word_good;
  logic [PORTS-1:0]        word_abort;
  logic [PORTS-1:0]        credit_return;

  logic [PORTS-1:0][7:0]   port_request;
  logic [PORTS-1:0][7:0]   port_grant;
  logic [PORTS-1:0][7:0]   port_addr;
  logic [PORTS-1:0][127:0] port_data;
  logic [PORTS-1:0][63:0]  port_hdr;
  logic [PORTS-1:0][1:0]   eop_write;
  logic [PORTS-1:0]        eop_good;
  logic [PORTS-1:0][31:0]  flow_onehot;
  logic [PORTS-1:0][15:0]  index_onehot;

  logic [PORTS-1:0][1:0]   claim_request;
  logic [PORTS-1:0][4:0]   claim_flow;
  logic [PORTS-1:0][11:0]  claim_seq;
  logic [PORTS-1:0]        claim_select;
  logic [PORTS-1:0]        claim_done;
  logic [PORTS-1:0]        claim_ok;
  logic [PORTS-1:0]        free_request;
  logic [PORTS-1:0]        free_grant;

  // BANK, CLAIM AND SLOT SIGNALS
  logic [7:0]              bank_read;
  logic [1:0]              addr_read;
  logic [7:0]              read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][PORTS-1:0]   bank_request;   // banks (g,0) take no port requests
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][PORTS-1:0]   bank_grant;

  logic [1:0][PORTS-1:0]  group_request;
  logic [1:0][PORTS-1:0]  group_select;
  logic [1:0][PORTS-1:0]  group_done;
  logic [1:0]             group_ok;
  logic [1:0][PORTS-1:0]  claim_write;
  logic [1:0][PORTS-1:0]  claim_source;
  logic [1:0][7:0]        claim_addr;
  logic [1:0]             claim_commit;
  logic [1:0][31:0]       claim_commit_flow;
  logic [1:0][15:0]       claim_commit_index;
  logic [1:0]             event_free;
  logic [1:0][31:0]       event_flow;
  logic [1:0][15:0]       event_index;
  logic [1:0]             held_duplicate;
  logic [1:0]             late;

  logic [31:0]       ready;
  logic [31:0][11:0] head;
  logic [31:0][15:0] claimed;
  logic [31:0][15:0] valid;
  logic [1:0]        freed;
  logic              pick_valid;
  logic [31:0]       pick_onehot;
  logic [4:0]        pick_flow;
  logic [11:0]       pick_seq;

  // TRANSPORT AND BANK-SIDE STAGES
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rob_core_transport #(.DEPTH(QUEUE_DEPTH)) u_transport (
      .clk           (clk),
      .rst_n         (rst_n),
      .iw_valid      (iw_valid[p]),
      .iw_ready      (iw_ready[p]),
      .iw_data       (iw_data[p]),
      .iw_hdr        (iw_hdr[p]),
      .iw_sop        (iw_sop[p]),
      .iw_eop        (iw_eop[p]),
      .iw_good       (iw_good[p]),
      .iw_abort      (iw_abort[p]),
      .credit_return (credit_return[p]),
      .word_valid    (word_valid[p]),
      .word_data     (word_data[p]),
      .word_hdr      (word_hdr[p]),
      .word_sop      (word_sop[p]),
      .word_eop      (word_eop[p]),
      .word_good     (word_good[p]),
      .word_abort    (word_abort[p])
    );

    rob_core_port u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .word_valid   (word_valid[p]),
      .word_data    (word_data[p]),
      .word_hdr     (word_hdr[p]),
      .word_sop     (word_sop[p]),
      .word_eop     (word_eop[p]),
      .word_good    (word_good[p]),
      .word_abort   (word_abort[p]),
      .request      (port_request[p]),
      .grant        (port_grant[p]),
      .write_addr   (port_addr[p]),
      .write_data   (port_data[p]),
      .write_hdr    (port_hdr[p]),
      .eop_write    (eop_write[p]),
      .eop_good     (eop_good[p]),
      .flow_onehot  (flow_onehot[p]),
      .index_onehot (index_onehot[p]),
      .claim_request (claim_request[p]),
      .claim_flow    (claim_flow[p]),
      .claim_seq     (claim_seq[p]),
      .claim_select  (claim_select[p]),
      .claim_done    (claim_done[p]),
      .claim_ok      (claim_ok[p]),
      .free_request  (free_request[p]),
      .free_grant    (free_grant[p]),
      .credit_return (credit_return[p])
    );
  end

  // BANK ARBITRATION

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_request[b][p] = port_request[p][b];
        port_grant[p][b]   = bank_grant[b][p];
      end
    end
  end

  // Words 1 to 3 are arbitrated at their banks. Word 0 and the header are written by the claim unit
  // of the group, at the claim.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    if (b % 4 == 0) begin : g_claim_bank
      rob_core_bank_select #(.WIDTH(128), .PORTS(PORTS)) u_select (
        .clk       (clk),
        .rst_n     (rst_n),
        .read      (bank_read[b]),
        .read_addr (read_addr),
        .grant     (claim_write[b/4]),
        .select    (claim_source[b/4]),
        .port_addr ({PORTS{claim_addr[b/4]}}),
        .port_data (port_data),
        .ce        (bank_ce[b]),
        .we        (bank_we[b]),
        .addr      (bank_addr[b]),
        .wdata     (bank_wdata[b])
      );
      // A claimed word 0 leaves its queue through claim_done, so the port sees no grant here.
      assign bank_grant[b] = '0;
    end else begin : g_word_bank
      rob_core_bank #(.PORTS(PORTS)) u_bank (
        .clk       (clk),
        .rst_n     (rst_n),
        .read      (bank_read[b]),
        .read_addr (read_addr),
        .request   (bank_request[b]),
        .port_addr (port_addr),
        .port_data (port_data),
        .grant     (bank_grant[b]),
        .ce        (bank_ce[b]),
        .we        (bank_we[b]),
        .addr      (bank_addr[b]),
        .wdata     (bank_wdata[b])
      );
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_addr
    rob_core_bank_select #(.WIDTH(64), .PORTS(PORTS)) u_addr (
      .clk       (clk),
      .rst_n     (rst_n),
      .read      (addr_read[g]),
      .read_addr (read_addr),
      .grant     (claim_write[g]),
      .select    (claim_source[g]),
      .port_addr ({PORTS{claim_addr[g]}}),
      .port_data (port_hdr),
      .ce        (addr_ce[g]),
      .we        (addr_we[g]),
      .addr      (addr_addr[g]),
      .wdata     (addr_wdata[g])
    );
  end

  // CLAIMS
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < 2; g++) begin
        group_request[g][p] = claim_request[p][g];
      end
      claim_select[p] = group_select[0][p] | group_select[1][p];
      claim_done[p]   = group_done[0][p] | group_done[1][p];
      claim_ok[p]     = group_done[1][p] ? group_ok[1] : group_ok[0];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_claim
    rob_core_claim #(.PORTS(PORTS)) u_claim (
      .clk            (clk),
      .rst_n          (rst_n),
      .claim_request  (group_request[g]),
      .claim_flow     (claim_flow),
      .claim_seq      (claim_seq),
      .claim_select   (group_select[g]),
      .claimed        (claimed),
      .valid          (valid),
      .head           (head),
      .pick_valid     (pick_valid),
      .pick_onehot    (pick_onehot),
      .event_free     (event_free[g]),
      .event_flow     (event_flow[g]),
      .event_index    (event_index[g]),
      .read           (bank_read[4*g]),
      .write_grant    (claim_write[g]),
      .write_select   (claim_source[g]),
      .write_addr     (claim_addr[g]),
      .claim_done     (group_done[g]),
      .claim_ok       (group_ok[g]),
      .commit_valid   (claim_commit[g]),
      .commit_flow    (claim_commit_flow[g]),
      .commit_index   (claim_commit_index[g]),
      .held_duplicate (held_duplicate[g]),
      .late           (late[g])
    );
  end

  // SLOT STATE
  rob_core_slot_state #(.PORTS(PORTS)) u_slot_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit_valid   (claim_commit),
    .commit_flow    (claim_commit_flow),
    .commit_index   (claim_commit_index),
    .eop_write      (eop_write),
    .eop_good       (eop_good),
    .flow_onehot    (flow_onehot),
    .index_onehot   (index_onehot),
    .free_request   (free_request),
    .free_grant     (free_grant),
    .pick_valid     (pick_valid),
    .pick_onehot    (pick_onehot),
    .pick_seq       (pick_seq),
    .event_free     (event_free),
    .event_flow     (event_flow),
    .event_index    (event_index),
    .ready          (ready),
    .claimed        (claimed),
    .valid          (valid),
    .head           (head),
    .freed          (freed)
  );

  // HEAD SCAN
  logic room;

  rob_core_head_scan u_head_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready       (ready),
    .head        (head),
    .pick_enable (pick_enable),
    .room        (room),
    .pick_valid  (pick_valid),
    .pick_onehot (pick_onehot),
    .pick_flow   (pick_flow),
    .pick_seq    (pick_seq)
  );

  // DELIVERY
  logic        commit_valid;
  logic [4:0]  commit_flow;
  logic [11:0] commit_seq;
  logic        delivered;
  logic        backpressured;

  rob_core_delivery u_delivery (
    .clk           (clk),
    .rst_n         (rst_n),
    .pick_valid    (pick_valid),
    .pick_flow     (pick_flow),
    .pick_seq      (pick_seq),
    .bank_read     (bank_read),
    .addr_read     (addr_read),
    .read_addr     (read_addr),
    .bank_rdata    (bank_rdata),
    .addr_rdata    (addr_rdata),
    .commit_valid  (commit_valid),
    .commit_flow   (commit_flow),
    .commit_seq    (commit_seq),
    .dlv_ready     (dlv_ready),
    .dlv_valid     (dlv_valid),
    .dlv_data      (dlv_data),
    .dlv_addr      (dlv_addr),
    .dlv_flow      (dlv_flow),
    .dlv_seq       (dlv_seq),
    .dlv_last      (dlv_last),
    .room          (room),
    .delivered     (delivered),
    .backpressured (backpressured)
  );

  // BROADCAST AND ACKS
  rob_core_ack #(.PORTS(PORTS)) u_ack (
    .clk          (clk),
    .rst_n        (rst_n),
    .commit_valid (commit_valid),
    .commit_flow  (commit_flow),
    .commit_seq   (commit_seq),
    .hb_valid     (hb_valid),
    .hb_flow      (hb_flow),
    .hb_head      (hb_head),
    .ack_valid    (ack_valid),
    .ack_flow     (ack_flow),
    .ack_seq      (ack_seq)
  );

  // COUNTERS AND REGISTER READS
  rob_core_status u_status (
    .clk                  (clk),
    .rst_n                (rst_n),
    .delivered            (delivered),
    .held_duplicate       (held_duplicate),
    .late                 (late),
    .freed                (freed),
    .counter_clear_toggle (counter_clear_toggle),
    .head                 (head),
    .claimed              (claimed),
    .valid                (valid),
    .backpressured        (backpressured),
    .reg_addr             (reg_addr),
    .reg_rdata            (reg_rdata)
  );

endmodule
