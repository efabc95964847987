Top run T12: the top on the lanes of L9
=======================================

T12 is the top of the frozen RTL (``61f41d4``) on the views of lane run L9,
with the estimates at sign-off's corner RC, the top's clock nets allowed on
TopMetal1 as well as Metal4 and Metal5, and a buffer beside each SRAM's
clock pin.

Its first tree step joined the reorder buffer's two SRAMs to leaves of
``clk_sc``, the nearest ungated leaves to their clock pins:

.. code-block:: text

   sram_clock: u_reorder_buffer.u_rob_bank0.u_macro/A_CLK joined to clknet_4_14__leaf_clk_sc, 323.4 um from a register that it clocks

The step had traced a leaf back to any clock port. It now accepts only a
leaf of the SRAM's own clock, traced through buffers to the port that the
SRAM's clock net came from (``8ab35d7``), and T12 was run again from the
tree step. The first tree step had aligned the lanes within 0.043 ns:

.. code-block:: text

   lane_clock: u_lane0 gets sg13g2_buf_2, gap -0.000 ns, -0.000 ns from its target
   lane_clock: u_lane1 gets sg13g2_buf_1, gap -0.043 ns, -0.043 ns from its target
   lane_clock: u_lane2 gets sg13g2_dlygate4sd2_1, gap -0.026 ns, -0.026 ns from its target
   lane_clock: u_lane3 gets sg13g2_buf_4, gap 0.029 ns, 0.029 ns from its target

The second tree step joined every SRAM to a ``clk_core`` leaf, 354 to 443 um
from a register on it, and aligned the lanes as the first. Placement ended
at -0.284 ns (ideal clocks). At the tree step, on placement estimates at the
slow corner with an ideal edge, ``clk_core`` reached the top's port
registers at 2.911 ns (2.811 to 3.471), with 1,196 tree cells of
46,445 um^2 and 458 hold buffers.

Global routing ended without overflow (Metal2 37.0%, Metal3 41.0%,
Metal4 24.2%, Metal5 15.2%, TopMetal1 5.9%), and both incremental routes
after the repair at global routing finished, where T11's had stalled. On the
router's wires the repair ended at setup -0.133 ns and hold +0.060 ns (T10
of release 1.2: -0.90 ns, without that repair), after sizing 83 cells up,
adding 20 buffers and 36 hold buffers and swapping 36 pins:

.. code-block:: text

   final |  0 |  83 |  20 |  0 |  36 |  +0.0% |  -0.133 |  -169.4 |  -7.6 |  128 | u_cand_queue.u_capture_bank0.q\[43\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 36 hold buffers.

The worst setup endpoint is a capture register of the queue's bank 0, whose
SRAM now takes its clock from a leaf 435 um away through a buffer, so its
read starts later than the capture register's clock; the next run should
read that path first. T12's two changes against T11 (the top's clock also
on TopMetal1, estimates at the corner RC) were made together, so which of
them cleared the stall is not known. 

ECO
---

Detailed routing ended, and the ECO's first round, on sign-off's
extraction, read:

.. code-block:: text

   round 1: setup -0.221 ns, hold -0.165 ns, slew 506, capacitance over 80% 61 (worst 5.067), lane clock gap 0.120 ns, partly extracted nets 0

Most of the slew and load misses are constant nets of the reorder buffer's
bank 1: tie cells such as ``u_reorder_buffer.u_rob_bank1.u_macro_485``
(``L_LO``) drive up to 1.52 pF into the SRAM's unused BIST and bit-mask
pins, which then see transitions of 4 to 6 ns against their 0.6 ns limit.
The three worst tie cells stand in the south band, at about (1,361,
9) to (1,366, 34) um, 270 to 310 um from the bank's pins, while each of
their nets extracts at over 1.2 pF, so the routed nets run far longer than
that distance. Why placement moved them there, and why T10's did not, was
not read before this record was written, and the ECO's later rounds had not
ended.
