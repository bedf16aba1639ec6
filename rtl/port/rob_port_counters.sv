// Port event counters and their read register.
module rob_port_counters (
  input  logic        clk,
  input  logic        clear_n,

  input  logic        count_accepted,
  input  logic        count_crc_error,
  input  logic        count_duplicate,
  input  logic        count_out_of_window,
  input  logic        count_protocol_error,

  input  logic [2:0]  st_sel,       // clk_quarter level
  output logic [15:0] st_data
);

  localparam int EVENTS = 5;

  logic [EVENTS-1:0] event_seen;
  logic [15:0]       count [EVENTS];

  // EVENT REGISTER
  // Events are counted one cycle late, which keeps the filter and CRC verdict
  // paths clear of the counter adders.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {count_protocol_error, count_out_of_window, count_duplicate,
                     count_crc_error, count_accepted};
    end
  end

  // SATURATING COUNTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (!clear_n) begin
        count[i] <= 16'd0;
      end else if (event_seen[i] && count[i] != 16'hFFFF) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    case (st_sel)
      3'd0:    st_data <= count[0];
      3'd1:    st_data <= count[1];
      3'd2:    st_data <= count[2];
      3'd3:    st_data <= count[3];
      3'd4:    st_data <= count[4];
      default: st_data <= 16'd0;
    endcase
  end

endmodule
