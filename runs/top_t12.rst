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

Most of the slew and load misses are constant nets: tie cells such as
``u_reorder_buffer.u_rob_bank1.u_macro_485`` (``L_LO``) drive up to 1.52 pF
into the SRAMs' unused BIST and bit-mask pins, which then see transitions of
4 to 6 ns against their 0.6 ns limit. The floorplan step makes one tie cell
for each such pin before the macros are placed, so every tie cell starts at
the core's corner, and global placement left 828 of the 931 tie cells over
50 um from their load, the farthest 713 um (``u_cand_queue.u_queue_bank1.u_macro_285``,
from (2,012, 2,909) um to the bank's ``A_BIST_DIN[8]`` at (2,427, 3,208) um).
Making the tie cells again on the globally placed database put every one
within 1 um of its pin, and legalization left the farthest 61 um away, a
flip-flop's tied input (trial on ``3_3_place_gp.odb``).

The worst setup path runs from ``u_reorder_buffer.result_count_q[0]`` into
``u_reorder_buffer.u_write_data.q[108]``. An ``sg13g2_nand3_1``, which has
no larger size, drives 0.196 pF at a 2.643 ns edge into a buffer that
timing-driven placement had put 400 um away, and the launch register sits on
the top's ungated register tree, behind 21 of the tree builder's delay
buffers, while the capture register is on the gated branch of the write data:

.. code-block:: text

     1    0.196    2.643    2.160    9.545 v _11406_/Y (sg13g2_nand3_1)
     ...
                                    -0.221   slack (VIOLATED)

At the first extraction the top's ``clk_core`` registers, grouped by the
clock gate above them, were clocked at means from 2.89 ns (the reorder
buffer's results of lane 0) to 3.65 ns (its capture registers), and the
1,410 ungated ones at 3.61 ns. The worst hold paths end at the queue's
SRAMs, whose clock pins, joined to the nearest ungated leaf, were clocked at
3.93 ns, 0.9 ns after their capture registers (3.02 and 3.14 ns):

.. code-block:: text

   Startpoint: u_cand_input.u_write_data.q[41]$_DFF_PN0_
   Endpoint: u_cand_queue.u_queue_bank1.u_macro
                                    -0.165   slack (VIOLATED)

The tree holds 721 ``sg13g2_buf_16`` and 247 ``sg13g2_buf_8`` tree buffers,
96 delay buffers and 426 dummy loads. Taking the 22 single-load buffers
above the registers that face the lanes out of the tree step's database (a
trial on ``4_cts.odb``, not a run) moved the 1,410 ungated registers from
3.6 to 1.5 ns while every gated group stayed between 3.0 and 3.7 ns, and
left setup at -1.05 ns and hold at -1.70 ns, so the delay of the top's tree
is spread over its gated branches and cannot be taken out at one point.

The ECO's first round then stopped in its legalization:

.. code-block:: text

   [INFO RSZ-0032] Inserted 122 hold buffers.
   [WARNING DPL-0004] Placed in rows check failed (1).
    u_reorder_buffer.u_capture_bank1.q\[42\]$_DFF_PN0_
   [ERROR DPL-0033] detailed placement checks failed.

The capture flip-flops are fixed at their SRAM pins, and one that the repair
had sized up overhung its row, where the legalizer does not move a fixed
cell. The improvement pass after legalization was tried again on T12's
``3_5_place_dp.odb`` with this release of OpenROAD and stopped as before
(655 overlaps and 794 site misalignments counted on a legal placement, then
"bad optional access").

Fixes for the next run (``6d859f6``, ``1035403``): the tie cells are made
again beside their loads after global placement; each gate or flip-flop
whose net spans over 300 um after global placement hands it to an
``sg13g2_buf_8`` beside it (1,104 on T12's placement, which took the
placement estimate from -0.25 to -0.07 ns, a trial, not a run); each SRAM
joins the clock net within 500 um whose arrival with its buffer comes
nearest 0.2 ns before its capture registers; each lane is placed early at
the tree step by its drift from T12 (0.054, 0.036, 0.146 and 0.043 ns for
lanes 0 to 3, measured as the change of its gap from the tree step to the
first extraction); and the ECO releases a fixed cell that it has resized
before legalization.
