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
