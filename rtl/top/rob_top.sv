// Top level of Lobster-ROB with its port partitions, datapath, banks, registers and clock unit.
module rob_top (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_core,
  input  logic         div_sync,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_quarter_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // LINK AND EGRESS 0
  input  logic         lnk0_valid,
  input  logic         lnk0_sop,
  input  logic         lnk0_eop,
  input  logic [63:0]  lnk0_data,
  input  logic [63:0]  lnk0_hdr,
  output logic [1:0]   lnk0_credit,
  input  logic [71:0]  egr0_in,
  output logic [71:0]  egr0_out,

  // LINK AND EGRESS 1
  input  logic         lnk1_valid,
  input  logic         lnk1_sop,
  input  logic         lnk1_eop,
  input  logic [63:0]  lnk1_data,
  input  logic [63:0]  lnk1_hdr,
  output logic [1:0]   lnk1_credit,
  input  logic [71:0]  egr1_in,
  output logic [71:0]  egr1_out,

  // LINK AND EGRESS 2
  input  logic         lnk2_valid,
  input  logic         lnk2_sop,
  input  logic         lnk2_eop,
  input  logic [63:0]  lnk2_data,
  input  logic [63:0]  lnk2_hdr,
  output logic [1:0]   lnk2_credit,
  input  logic [71:0]  egr2_in,
  output logic [71:0]  egr2_out,

  // LINK AND EGRESS 3
  input  logic         lnk3_valid,
  input  logic         lnk3_sop,
  input  logic         lnk3_eop,
  input  logic [63:0]  lnk3_data,
  input  logic [63:0]  lnk3_hdr,
  output logic [1:0]   lnk3_credit,
  input  logic [71:0]  egr3_in,
  output logic [71:0]  egr3_out,

  // LINK AND EGRESS 4
  input  logic         lnk4_valid,
  input  logic         lnk4_sop,
  input  logic         lnk4_eop,
  input  logic [63:0]  lnk4_data,
  input  logic [63:0]  lnk4_hdr,
  output logic [1:0]   lnk4_credit,
  input  logic [71:0]  egr4_in,
  output logic [71:0]  egr4_out,

  // LINK AND EGRESS 5
  input  logic         lnk5_valid,
  input  logic         lnk5_sop,
  input  logic         lnk5_eop,
  input  logic [63:0]  lnk5_data,
  input  logic [63:0]  lnk5_hdr,
  output logic [1:0]   lnk5_credit,
  input  logic [71:0]  egr5_in,
  output logic [71:0]  egr5_out,

  // LINK AND EGRESS 6
  input  logic         lnk6_valid,
  input  logic         lnk6_sop,
  input  logic         lnk6_eop,
  input  logic [63:0]  lnk6_data,
  input  logic [63:0]  lnk6_hdr,
  output logic [1:0]   lnk6_credit,
  input  logic [71:0]  egr6_in,
  output logic [71:0]  egr6_out,

  // LINK AND EGRESS 7
  input  logic         lnk7_valid,
  input  logic         lnk7_sop,
  input  logic         lnk7_eop,
  input  logic [63:0]  lnk7_data,
  input  logic [63:0]  lnk7_hdr,
  output logic [1:0]   lnk7_credit,
  input  logic [71:0]  egr7_in,
  output logic [71:0]  egr7_out,

  // DELIVERY AND ACKS
  output logic         dlv_valid,
  output logic [255:0] dlv_data,
  output logic [46:0]  dlv_addr,
  output logic [4:0]   dlv_flow,
  output logic [11:0]  dlv_seq,
  output logic         dlv_last,
  input  logic         dlv_ready,
  output logic         ack_valid,
  output logic [4:0]   ack_flow,
  output logic [11:0]  ack_seq,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // CLOCK UNIT
  logic core_clk;
  logic half_clk;
  logic quarter_clk;
  logic core_rst_n;
  logic half_rst_n;

  // Nothing in the top reads the phase enables, so they are left open here and
  // synthesis removes them.
  // verilator lint_off PINCONNECTEMPTY
  rob_clock_unit u_clock (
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
  // verilator lint_on PINCONNECTEMPTY

  // REGISTERS
  logic             pick_enable;
  logic             counter_clear_toggle;
  logic [6:0]       reg_addr;
  logic [31:0]      reg_rdata;
  logic [2:0]       st_sel;
  logic [7:0][15:0] st_data;

  rob_ahb_regs u_ahb (
    .hclk                 (quarter_clk),
    .hresetn              (rst_quarter_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
    .core_rst_n           (core_rst_n),
    .half_rst_n           (half_rst_n),
    .reg_rdata            (reg_rdata),
    .st_data              (st_data),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .pick_enable          (pick_enable),
    .counter_clear_toggle (counter_clear_toggle),
    .reg_addr             (reg_addr),
    .st_sel               (st_sel)
  );

  // DATAPATH
  logic [7:0]          iw_valid;
  logic [7:0][127:0]   iw_data;
  logic [7:0][63:0]    iw_hdr;
  logic [7:0]          iw_sop;
  logic [7:0]          iw_eop;
  logic [7:0]          iw_good;
  logic [7:0]          iw_abort;
  logic [7:0]          iw_ready;
  logic [7:0]          hb_valid;
  logic [7:0][4:0]     hb_flow;
  logic [7:0][11:0]    hb_head;
  logic [7:0]          bank_ce;
  logic [7:0]          bank_we;
  logic [7:0][7:0]     bank_addr;
  logic [7:0][127:0]   bank_wdata;
  logic [7:0][127:0]   bank_rdata;
  logic [1:0]          addr_ce;
  logic [1:0]          addr_we;
  logic [1:0][7:0]     addr_addr;
  logic [1:0][63:0]    addr_wdata;
  logic [1:0][63:0]    addr_rdata;

  rob_core u_core (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .iw_valid             (iw_valid),
    .iw_data              (iw_data),
    .iw_hdr               (iw_hdr),
    .iw_sop               (iw_sop),
    .iw_eop               (iw_eop),
    .iw_good              (iw_good),
    .iw_abort             (iw_abort),
    .iw_ready             (iw_ready),
    .hb_valid             (hb_valid),
    .hb_flow              (hb_flow),
    .hb_head              (hb_head),
    .dlv_valid            (dlv_valid),
    .dlv_data             (dlv_data),
    .dlv_addr             (dlv_addr),
    .dlv_flow             (dlv_flow),
    .dlv_seq              (dlv_seq),
    .dlv_last             (dlv_last),
    .dlv_ready            (dlv_ready),
    .ack_valid            (ack_valid),
    .ack_flow             (ack_flow),
    .ack_seq              (ack_seq),
    .pick_enable          (pick_enable),
    .counter_clear_toggle (counter_clear_toggle),
    .reg_addr             (reg_addr),
    .reg_rdata            (reg_rdata),
    .bank_ce              (bank_ce),
    .bank_we              (bank_we),
    .bank_addr            (bank_addr),
    .bank_wdata           (bank_wdata),
    .bank_rdata           (bank_rdata),
    .addr_ce              (addr_ce),
    .addr_we              (addr_we),
    .addr_addr            (addr_addr),
    .addr_wdata           (addr_wdata),
    .addr_rdata           (addr_rdata)
  );

  // DATA BANKS
  rob_sram_256x128 u_bank_g0w0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rob_sram_256x128 u_bank_g0w1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  rob_sram_256x128 u_bank_g0w2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  rob_sram_256x128 u_bank_g0w3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  rob_sram_256x128 u_bank_g1w0 (
    .clk   (core_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  rob_sram_256x128 u_bank_g1w1 (
    .clk   (core_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  rob_sram_256x128 u_bank_g1w2 (
    .clk   (core_clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  rob_sram_256x128 u_bank_g1w3 (
    .clk   (core_clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // ADDRESS BANKS
  rob_sram_256x64 u_addr_g0 (
    .clk   (core_clk),
    .ce    (addr_ce[0]),
    .we    (addr_we[0]),
    .addr  (addr_addr[0]),
    .wdata (addr_wdata[0]),
    .rdata (addr_rdata[0])
  );

  rob_sram_256x64 u_addr_g1 (
    .clk   (core_clk),
    .ce    (addr_ce[1]),
    .we    (addr_we[1]),
    .addr  (addr_addr[1]),
    .wdata (addr_wdata[1]),
    .rdata (addr_rdata[1])
  );

  // PORT PARTITIONS
  // Scan chains are stitched in the layout, so the partition scan outputs are left open here.
  // verilator lint_off PINCONNECTEMPTY

  rob_port u_port0 (
    .clk_core   (core_clk),
    .clk_half   (half_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({2{scan_in[0]}}),
    .scan_out   (),
    .lnk_valid  (lnk0_valid),
    .lnk_sop    (lnk0_sop),
    .lnk_eop    (lnk0_eop),
    .lnk_data   (lnk0_data),
    .lnk_hdr    (lnk0_hdr),
    .credit     (lnk0_credit),
    .egr_in     (egr0_in),
    .egr_out    (egr0_out),
    .iw_valid   (iw_valid[0]),
    .iw_data    (iw_data[0]),
    .iw_hdr     (iw_hdr[0]),
    .iw_sop     (iw_sop[0]),
    .iw_eop     (iw_eop[0]),
    .iw_good    (iw_good[0]),
    .iw_abort   (iw_abort[0]),
    .iw_ready   (iw_ready[0]),
    .hb_valid   (hb_valid[0]),
    .hb_flow    (hb_flow[0]),
    .hb_head    (hb_head[0]),
    .st_sel     (st_sel),
    .st_data    (st_data[0])
  );

  rob_port u_port1 (
    .clk_core   (core_clk),
    .clk_half   (half_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({2{scan_in[1]}}),
    .scan_out   (),
    .lnk_valid  (lnk1_valid),
    .lnk_sop    (lnk1_sop),
    .lnk_eop    (lnk1_eop),
    .lnk_data   (lnk1_data),
    .lnk_hdr    (lnk1_hdr),
    .credit     (lnk1_credit),
    .egr_in     (egr1_in),
    .egr_out    (egr1_out),
    .iw_valid   (iw_valid[1]),
    .iw_data    (iw_data[1]),
    .iw_hdr     (iw_hdr[1]),
    .iw_sop     (iw_sop[1]),
    .iw_eop     (iw_eop[1]),
    .iw_good    (iw_good[1]),
    .iw_abort   (iw_abort[1]),
    .iw_ready   (iw_ready[1]),
    .hb_valid   (hb_valid[1]),
    .hb_flow    (hb_flow[1]),
    .hb_head    (hb_head[1]),
    .st_sel     (st_sel),
    .st_data    (st_data[1])
  );

  rob_port u_port2 (
    .clk_core   (core_clk),
    .clk_half   (half_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({2{scan_in[2]}}),
    .scan_out   (),
    .lnk_valid  (lnk2_valid),
    .lnk_sop    (lnk2_sop),
    .lnk_eop    (lnk2_eop),
    .lnk_data   (lnk2_data),
    .lnk_hdr    (lnk2_hdr),
    .credit     (lnk2_credit),
    .egr_in     (egr2_in),
    .egr_out    (egr2_out),
    .iw_valid   (iw_valid[2]),
    .iw_data    (iw_data[2]),
    .iw_hdr     (iw_hdr[2]),
    .iw_sop     (iw_sop[2]),
    .iw_eop     (iw_eop[2]),
    .iw_good    (iw_good[2]),
    .iw_abort   (iw_abort[2]),
    .iw_ready   (iw_ready[2]),
    .hb_valid   (hb_valid[2]),
    .hb_flow    (hb_flow[2]),
    .hb_head    (hb_head[2]),
    .st_sel     (st_sel),
    .st_data    (st_data[2])
  );

  rob_port u_port3 (
    .clk_core   (core_clk),
    .clk_half   (half_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({2{scan_in[3]}}),
    .scan_out   (),
    .lnk_valid  (lnk3_valid),
    .lnk_sop    (lnk3_sop),
    .lnk_eop    (lnk3_eop),
    .lnk_data   (lnk3_data),
    .lnk_hdr    (lnk3_hdr),
    .credit     (lnk3_credit),
    .egr_in     (egr3_in),
    .egr_out    (egr3_out),
    .iw_valid   (iw_valid[3]),
    .iw_data    (iw_data[3]),
    .iw_hdr     (iw_hdr[3]),
    .iw_sop     (iw_sop[3]),
    .iw_eop     (iw_eop[3]),
    .iw_good    (iw_good[3]),
    .iw_abort   (iw_abort[3]),
    .iw_ready   (iw_ready[3]),
    .hb_valid   (hb_valid[3]),
    .hb_flow    (hb_flow[3]),
    .hb_head    (hb_head[3]),
    .st_sel     (st_sel),
    .st_data    (st_data[3])
  );

  rob_port u_port4 (
    .clk_core   (core_clk),
    .clk_half   (half_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({2{scan_in[4]}}),
    .scan_out   (),
    .lnk_valid  (lnk4_valid),
    .lnk_sop    (lnk4_sop),
    .lnk_eop    (lnk4_eop),
    .lnk_data   (lnk4_data),
    .lnk_hdr    (lnk4_hdr),
    .credit     (lnk4_credit),
    .egr_in     (egr4_in),
    .egr_out    (egr4_out),
    .iw_valid   (iw_valid[4]),
    .iw_data    (iw_data[4]),
    .iw_hdr     (iw_hdr[4]),
    .iw_sop     (iw_sop[4]),
    .iw_eop     (iw_eop[4]),
    .iw_good    (iw_good[4]),
    .iw_abort   (iw_abort[4]),
    .iw_ready   (iw_ready[4]),
    .hb_valid   (hb_valid[4]),
    .hb_flow    (hb_flow[4]),
    .hb_head    (hb_head[4]),
    .st_sel     (st_sel),
    .st_data    (st_data[4])
  );

  rob_port u_port5 (
    .clk_core   (core_clk),
    .clk_half   (half_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({2{scan_in[5]}}),
    .scan_out   (),
    .lnk_valid  (lnk5_valid),
    .lnk_sop    (lnk5_sop),
    .lnk_eop    (lnk5_eop),
    .lnk_data   (lnk5_data),
    .lnk_hdr    (lnk5_hdr),
    .credit     (lnk5_credit),
    .egr_in     (egr5_in),
    .egr_out    (egr5_out),
    .iw_valid   (iw_valid[5]),
    .iw_data    (iw_data[5]),
    .iw_hdr     (iw_hdr[5]),
    .iw_sop     (iw_sop[5]),
    .iw_eop     (iw_eop[5]),
    .iw_good    (iw_good[5]),
    .iw_abort   (iw_abort[5]),
    .iw_ready   (iw_ready[5]),
    .hb_valid   (hb_valid[5]),
    .hb_flow    (hb_flow[5]),
    .hb_head    (hb_head[5]),
    .st_sel     (st_sel),
    .st_data    (st_data[5])
  );

  rob_port u_port6 (
    .clk_core   (core_clk),
    .clk_half   (half_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({2{scan_in[6]}}),
    .scan_out   (),
    .lnk_valid  (lnk6_valid),
    .lnk_sop    (lnk6_sop),
    .lnk_eop    (lnk6_eop),
    .lnk_data   (lnk6_data),
    .lnk_hdr    (lnk6_hdr),
    .credit     (lnk6_credit),
    .egr_in     (egr6_in),
    .egr_out    (egr6_out),
    .iw_valid   (iw_valid[6]),
    .iw_data    (iw_data[6]),
    .iw_hdr     (iw_hdr[6]),
    .iw_sop     (iw_sop[6]),
    .iw_eop     (iw_eop[6]),
    .iw_good    (iw_good[6]),
    .iw_abort   (iw_abort[6]),
    .iw_ready   (iw_ready[6]),
    .hb_valid   (hb_valid[6]),
    .hb_flow    (hb_flow[6]),
    .hb_head    (hb_head[6]),
    .st_sel     (st_sel),
    .st_data    (st_data[6])
  );

  rob_port u_port7 (
    .clk_core   (core_clk),
    .clk_half   (half_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({2{scan_in[7]}}),
    .scan_out   (),
    .lnk_valid  (lnk7_valid),
    .lnk_sop    (lnk7_sop),
    .lnk_eop    (lnk7_eop),
    .lnk_data   (lnk7_data),
    .lnk_hdr    (lnk7_hdr),
    .credit     (lnk7_credit),
    .egr_in     (egr7_in),
    .egr_out    (egr7_out),
    .iw_valid   (iw_valid[7]),
    .iw_data    (iw_data[7]),
    .iw_hdr     (iw_hdr[7]),
    .iw_sop     (iw_sop[7]),
    .iw_eop     (iw_eop[7]),
    .iw_good    (iw_good[7]),
    .iw_abort   (iw_abort[7]),
    .iw_ready   (iw_ready[7]),
    .hb_valid   (hb_valid[7]),
    .hb_flow    (hb_flow[7]),
    .hb_head    (hb_head[7]),
    .st_sel     (st_sel),
    .st_data    (st_data[7])
  );

  // verilator lint_on PINCONNECTEMPTY

  // SCAN
  assign scan_out = 8'd0;

endmodule
