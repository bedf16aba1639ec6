Lobster-ROB
===========

Lobster-ROB is the receive-side reorder bridge of the fabric chip. It takes
posted writes sprayed over eight links, drops corrupt, duplicate and
out-of-window copies, and delivers each of 32 flows in sequence order on one
256-bit port with cumulative acks. It is built in ASAP7 at 1.0 GHz as eight
port partitions (``rob_port``) and a top (``rob_top``) with ten SRAMs.

* `Lobster-ROB specification <spec.rst>`_ covers the design, clocks, resets,
  pipelines, floorplan, clock tree and power grid.
* `Lobster-ROB interface <interface.rst>`_ covers the ports, protocols and
  registers.
* `Design review <design_review.rst>`_ lists the review findings and the checks
  that cover them.
* `Integration notes <integration.rst>`_ are for the chip team.
