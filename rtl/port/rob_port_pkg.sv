// FIFO size and pointer arithmetic shared by the port partition units.
package rob_port_pkg;

  localparam int FIFO_DEPTH   = 14;                   // entries, 8 to 14 accepted
  localparam int INDEX_BITS   = $clog2(FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;       // wrap bit above the index
  localparam int COUNT_BITS   = $clog2(FIFO_DEPTH + 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  // POINTER STEP
  function automatic pointer_t pointer_next(pointer_t pointer);
    pointer_t next;
    if (pointer[INDEX_BITS-1:0] == INDEX_BITS'(FIFO_DEPTH - 1)) begin
      next = {~pointer[INDEX_BITS], INDEX_BITS'(0)};
    end else begin
      next = pointer + 1'b1;
    end
    return next;
  endfunction

  // ENTRIES BETWEEN TWO POINTERS
  // With different wrap bits the older index is the larger one.
  function automatic logic [COUNT_BITS-1:0] pointer_distance(pointer_t newer, pointer_t older);
    logic [COUNT_BITS-1:0] newer_index;
    logic [COUNT_BITS-1:0] older_index;
    logic [COUNT_BITS-1:0] distance;
    newer_index = COUNT_BITS'(newer[INDEX_BITS-1:0]);
    older_index = COUNT_BITS'(older[INDEX_BITS-1:0]);
    if (newer[INDEX_BITS] == older[INDEX_BITS]) begin
      distance = newer_index - older_index;
    end else begin
      distance = COUNT_BITS'(FIFO_DEPTH) - (older_index - newer_index);
    end
    return distance;
  endfunction

endpackage
