// Port partition: one link's receive path into the ingress FIFO, and its egress slice.
module rob_port
  import rob_port_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  input  logic         lnk_valid,
  input  logic         lnk_sop,
  input  logic         lnk_eop,
  input  logic [63:0]  lnk_data,
  input  logic [63:0]  lnk_hdr,
  output logic [1:0]   credit,

  input  logic [71:0]  egr_in,
  output logic [71:0]  egr_out,

  output logic         iw_valid,
  output logic [127:0] iw_data,
  output logic [63:0]  iw_hdr,
  output logic         iw_sop,
  output logic         iw_eop,
  output logic         iw_good,
  output logic         iw_abort,
  input  logic         iw_ready,

  input  logic         hb_valid,
  input  logic [4:0]   hb_flow,
  input  logic [11:0]  hb_head,

  input  logic [2:0]   st_sel,
  output logic [15:0]  st_data
);

  // RESETS
  logic core_stop_n;
  logic core_clear_n;
  logic core_run;
  logic core_half_stop_n;
  logic half_stop_n;
  logic half_clear_n;
  logic half_run;
  logic half_core_stop_n;

  // LINK BEAT
  logic        beat_valid;
  logic        beat_sop;
  logic        beat_eop;
  logic [63:0] beat_data;
  logic [63:0] beat_hdr;

  // CHECKS
  logic        crc_good;
  logic [11:0] head;
  logic        in_window;
  logic        duplicate;
  logic        out_of_window;

  // FIFO
  logic                  write_enable;
  logic [FIFO_DEPTH-1:0] write_select;
  logic [127:0]          write_word;
  logic [63:0]           write_header;
  logic                  write_sop;
  logic                  write_eop;
  logic                  write_good;
  pointer_t              write_pointer;
  logic                  write_open;
  logic [FIFO_DEPTH-1:0] read_select;
  logic [FIFO_DEPTH-1:0] flag_select;
  pointer_t              read_pointer;
  logic [127:0]          read_word;
  logic [63:0]           read_header;
  logic                  read_sop;
  logic                  read_eop;
  logic                  read_good;

  // CREDITS AND EVENTS
  logic       core_ready;
  logic       core_stopped;
  pointer_t   read_seen;
  logic [1:0] slot_return;
  logic       count_accepted;
  logic       count_crc_error;
  logic       count_duplicate;
  logic       count_out_of_window;
  logic       count_protocol_error;

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  rob_port_reset u_reset (
    .clk_core         (clk_core),
    .clk_half         (clk_half),
    .rst_core_n       (rst_core_n),
    .rst_half_n       (rst_half_n),
    .core_stop_n      (core_stop_n),
    .core_clear_n     (core_clear_n),
    .core_run         (core_run),
    .core_half_stop_n (core_half_stop_n),
    .half_stop_n      (half_stop_n),
    .half_clear_n     (half_clear_n),
    .half_run         (half_run),
    .half_core_stop_n (half_core_stop_n)
  );

  // LINK SIDE (clk_half)
  rob_link_input u_link_input (
    .clk        (clk_half),
    .stop_n     (half_stop_n),
    .lnk_valid  (lnk_valid),
    .lnk_sop    (lnk_sop),
    .lnk_eop    (lnk_eop),
    .lnk_data   (lnk_data),
    .lnk_hdr    (lnk_hdr),
    .beat_valid (beat_valid),
    .beat_sop   (beat_sop),
    .beat_eop   (beat_eop),
    .beat_data  (beat_data),
    .beat_hdr   (beat_hdr)
  );

  rob_crc32 u_crc32 (
    .clk        (clk_half),
    .beat_valid (beat_valid),
    .beat_sop   (beat_sop),
    .beat_data  (beat_data),
    .beat_hdr   (beat_hdr),
    .crc_good   (crc_good)
  );

  rob_filter u_filter (
    .clk           (clk_half),
    .beat_valid    (beat_valid),
    .beat_seq      (beat_hdr[58:47]),
    .head          (head),
    .in_window     (in_window),
    .duplicate     (duplicate),
    .out_of_window (out_of_window)
  );

  rob_write_control u_write_control (
    .clk                  (clk_half),
    .clear_n              (half_clear_n),
    .beat_valid           (beat_valid),
    .beat_sop             (beat_sop),
    .beat_eop             (beat_eop),
    .beat_data            (beat_data),
    .beat_hdr             (beat_hdr),
    .crc_good             (crc_good),
    .in_window            (in_window),
    .duplicate            (duplicate),
    .out_of_window        (out_of_window),
    .core_ready           (core_ready),
    .core_stopped         (core_stopped),
    .read_seen            (read_seen),
    .write_enable         (write_enable),
    .write_select         (write_select),
    .write_word           (write_word),
    .write_header         (write_header),
    .write_sop            (write_sop),
    .write_eop            (write_eop),
    .write_good           (write_good),
    .write_pointer        (write_pointer),
    .write_open           (write_open),
    .slot_return          (slot_return),
    .count_accepted       (count_accepted),
    .count_crc_error      (count_crc_error),
    .count_duplicate      (count_duplicate),
    .count_out_of_window  (count_out_of_window),
    .count_protocol_error (count_protocol_error)
  );

  rob_credit u_credit (
    .clk              (clk_half),
    .stop_n           (half_stop_n),
    .clear_n          (half_clear_n),
    .core_stop_view_n (half_core_stop_n),
    .core_run         (core_run),
    .read_pointer     (read_pointer),
    .write_pointer    (write_pointer),
    .slot_return      (slot_return),
    .core_ready       (core_ready),
    .core_stopped     (core_stopped),
    .read_seen        (read_seen),
    .credit           (credit)
  );

  rob_port_counters u_counters (
    .clk                  (clk_half),
    .clear_n              (half_clear_n),
    .count_accepted       (count_accepted),
    .count_crc_error      (count_crc_error),
    .count_duplicate      (count_duplicate),
    .count_out_of_window  (count_out_of_window),
    .count_protocol_error (count_protocol_error),
    .st_sel               (st_sel),
    .st_data              (st_data)
  );

  rob_egress u_egress (
    .clk     (clk_half),
    .egr_in  (egr_in),
    .egr_out (egr_out)
  );

  // FIFO (written on clk_half, read on clk_core)
  rob_ingress_fifo u_fifo (
    .clk          (clk_half),
    .write_enable (write_enable),
    .write_select (write_select),
    .write_word   (write_word),
    .write_header (write_header),
    .write_sop    (write_sop),
    .write_eop    (write_eop),
    .write_good   (write_good),
    .read_select  (read_select),
    .flag_select  (flag_select),
    .read_word    (read_word),
    .read_header  (read_header),
    .read_sop     (read_sop),
    .read_eop     (read_eop),
    .read_good    (read_good)
  );

  // CORE SIDE (clk_core)
  rob_head_copy u_head_copy (
    .clk       (clk_core),
    .clear_n   (core_clear_n),
    .hb_valid  (hb_valid),
    .hb_flow   (hb_flow),
    .hb_head   (hb_head),
    .read_flow (beat_hdr[63:59]),
    .read_head (head)
  );

  rob_read_control u_read_control (
    .clk              (clk_core),
    .stop_n           (core_stop_n),
    .clear_n          (core_clear_n),
    .half_stop_view_n (core_half_stop_n),
    .half_run         (half_run),
    .write_pointer    (write_pointer),
    .write_open       (write_open),
    .read_word        (read_word),
    .read_header      (read_header),
    .read_sop         (read_sop),
    .read_eop         (read_eop),
    .read_good        (read_good),
    .read_select      (read_select),
    .flag_select      (flag_select),
    .read_pointer     (read_pointer),
    .iw_valid         (iw_valid),
    .iw_data          (iw_data),
    .iw_hdr           (iw_hdr),
    .iw_sop           (iw_sop),
    .iw_eop           (iw_eop),
    .iw_good          (iw_good),
    .iw_abort         (iw_abort),
    .iw_ready         (iw_ready)
  );

endmodule
