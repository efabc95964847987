Top run T11: the short tree on the lanes of L8, stopped at global routing
=======================================================================

T11 is the top of the frozen RTL (``61f41d4``) on the views of lane run L8,
each corner's view written from that corner's extraction, with the flow of
``1a31f49``: the tree of L8 (a buffer every 600 um on Metal4/Metal5 wire),
the SRAMs off the macro tree, the new lane alignment, timing-driven and
routability-driven placement, and the repair after global routing turned
on again. It stopped in that repair's incremental route, so it has no routed
database and no sign-off.

Release 1.2's worst path
------------------------

Release 1.2's top failed its margin on a path from the candidate queue's
bank select into the dispatcher's look-ahead word 2, with the capture clock
0.79 ns before the launch clock. The tree step of the rebuild of release 1.2
shows why two registers this close sat that far apart: the launch register
hangs on the register tree, behind 27 delay buffers that hold the whole
register tree back to the lanes' long insertion delay and 15 buffer levels
of a tree branching in pairs every 100 um, while the capture register sits
behind a clock gate on the macro tree, which the tree builder shares among
the SRAMs, the lanes and the clock gates, behind 28 delay buffers of its
own. At the tree step the two arrived 0.055 ns apart (5.676 and 5.621 ns);
two chains of over 40 stages each then drifted apart by routing and
extraction. The ten ``sg13g2_buf_1`` on the path came from the setup repair
after the tree (``rebuffer*``), not from hold repair. The cause is the
length of both trees, which the short tree removes, and the SRAMs' place on
the macro tree, which they now leave.

Placement
---------

Timing-driven and routability-driven placement run on the stream fence
without error and keep its 656 registers inside the north band. On the
floorplan of the rebuild of release 1.2 the worst slack after placement
(ideal clocks) was -1.344 ns with both off (as released), -0.363 ns with
timing-driven placement, -3.021 ns with routability-driven placement alone
and -0.256 ns with both. The improvement pass after legalization still
stops (see the note beside ``ENABLE_DPO``). T11 placed at -0.873 ns.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure, slow corner, ideal edge, placement estimate
     - release 1.2 (rebuilt)
     - T11
   * - ``clk_core`` at the port registers (``cand_*``, ``fit_*``)
     - 5.084 ns (4.987 to 5.204)
     - 2.821 ns (2.774 to 3.625)
   * - tree levels, cells, area
     - 46, 1,698, 70,390 um^2
     - 29, 1,154, 45,883 um^2
   * - hold buffers of the tree step
     - 831
     - 204

The derivation in the specification gives 2.62 ns at the port registers.
The alignment drives each lane pin with an ``sg13g2_buf_16`` and sets the
delay with small cells ahead of it:

.. code-block:: text

   lane_clock: u_lane2 port registers 0.583 ns before the top's 415 facing registers, target 0.000 ns
   lane_clock: u_lane2 pin driver lane_clock_delay18164 is sg13g2_buf_4, 0.435 ns from its target
   lane_clock: u_lane2 gets sg13g2_dlygate4sd2_1 sg13g2_buf_4, gap 0.013 ns, 0.013 ns from its target

All four lanes ended within 0.04 ns of the top's facing registers. A first
version that forced a middle-size buffer before each pin and then resized it
stepped from 0.47 ns early to 0.11 ns late, because the lane pin loads its
driver with about 0.13 pF; the first version of the SRAM step left the
parasitics estimate inconsistent (EST-0104). Both were corrected before T11.
The SRAMs' clock pins joined leaves 270 to 460 um away, which gave the queue
bank 1's clock pin a 0.387 ns transition at slow; the flow now puts a buffer
beside each SRAM's clock pin.

Global route
------------

The first global route ended without overflow after 262 s. The repair that
followed found 151 setup and 205 hold endpoints on the router's wires, with
the worst setup -0.798 ns into ``u_reorder_buffer.u_fit_output.u_fit_beat``
and the worst hold -4.028 ns at a scan input of the output stage, where the
placement estimate after the tree had read +0.109 ns for the same path.
The incremental route after that repair then stalled on the output stage's
gated clock nets in the north band, dropping their non-default rules one by
one (GRT-0273), and was stopped after 52 minutes. The clock nets were held to
Metal4 and Metal5, on which the north band's stream buses also run, so the
top's clock may now take TopMetal1 as well. The cause of the hold figure was
not read from a database, since none was written; it is the first thing to
read in the next top run.

Not run: detailed routing, the ECO, sign-off, flat timing and the hand-off of
T11.
