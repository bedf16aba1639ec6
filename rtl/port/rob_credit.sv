// Link credit return and the clk_half view of the FIFO read pointer.
module rob_credit
  import rob_port_pkg::*;
(
  input  logic       clk,                  // clk_half
  input  logic       stop_n,
  input  logic       clear_n,

  input  logic       core_stop_view_n,     // own synchronizer of rst_core_n
  input  logic       core_run,             // clk_core level
  input  pointer_t   read_pointer,         // clk_core level
  input  pointer_t   write_pointer,
  input  logic [1:0] slot_return,

  output logic       core_ready,
  output logic       core_stopped,
  output pointer_t   read_seen,
  output logic [1:0] credit
);

  localparam int PENDING_BITS = COUNT_BITS + 1;
  localparam logic [PENDING_BITS-1:0] PENDING_MAX = '1;

  pointer_t                read_sample;
  logic                    core_run_sample;
  logic [PENDING_BITS-1:0] pending;          // credits owed to the sender
  logic [COUNT_BITS-1:0]   freed;
  logic [COUNT_BITS-1:0]   discarded;
  logic [COUNT_BITS-1:0]   released;
  logic [1:0]              send;
  logic [PENDING_BITS:0]   total;

  // CROSSING SAMPLE
  // Both levels are taken at the same edge. The core clears its pointer seven
  // cycles after core_run falls, so a sample that shows a cleared pointer also
  // shows core_run low, whether the edge sees old or new core values.
  always_ff @(posedge clk) begin
    read_sample     <= read_pointer;
    core_run_sample <= core_run;
  end

  assign core_stopped = !core_run_sample;
  assign core_ready   = core_stop_view_n && core_run_sample;

  // RETURNED ENTRIES
  assign freed     = pointer_distance(read_sample, read_seen);
  assign discarded = pointer_distance(write_pointer, read_seen);

  always_comb begin
    if (core_stopped) begin
      released = discarded;
    end else if (core_ready) begin
      released = freed;
    end else begin
      released = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n || core_stopped) begin
      read_seen <= '0;
    end else if (core_ready) begin
      read_seen <= read_sample;
    end
  end

  // CREDIT OUTPUT
  always_comb begin
    if (!(stop_n && core_ready)) begin
      send = 2'd0;
    end else if (pending > PENDING_BITS'(3)) begin
      send = 2'd3;
    end else begin
      send = pending[1:0];
    end
  end

  assign total = {1'b0, pending} + (PENDING_BITS + 1)'(released) + (PENDING_BITS + 1)'(slot_return)
               - (PENDING_BITS + 1)'(send);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      pending <= PENDING_BITS'(FIFO_DEPTH);
      credit  <= 2'd0;
    end else begin
      pending <= total > (PENDING_BITS + 1)'(PENDING_MAX) ? PENDING_MAX : total[PENDING_BITS-1:0];
      credit  <= send;
    end
  end

endmodule
