Lane run L9: estimates at sign-off's corner RC
==============================================

L8's routed lane began its ECO at -0.395 ns of setup with 240 pins over the
data slew limit, although the flow had repaired with margins: the flow
estimated every corner with the kit's nominal RC, while sign-off extracts
the slow corner with 12% more capacitance and the fast corner with 12% less.
The estimates now take the same factors (``flow/common/set_rc.tcl``), which
every stage from the floorplan reads. L8's sign-off also found two reset
synchronizer pins at 1.279 ns in shift mode, where the reset pin has a port
budget and so falls under the data slew limit, while the flow's SDC times
that pin by a bound alone and left it outside every clock domain; the ECO
now holds such pins to the limit as well.

L9 is the frozen RTL (``61f41d4``) with the flow of ``0867cda`` for the lane,
built from synthesis. Its ECO ran a second time with the scripts of
``9710493``, which only gather the electrical judgement into one procedure,
and gave the same rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - L8
     - L9
   * - ECO round 1 (sign-off's extraction)
     - setup -0.395 ns, hold -0.118 ns, slew 240, load over 80% 11
     - setup +0.229 ns, hold -0.114 ns, slew 103, load over 80% 6
   * - ECO, last round
     - round 4: setup +0.151 ns, hold +0.080 ns, worst load 75.8%
     - round 3: setup +0.224 ns, hold +0.080 ns, worst load 65.4%
   * - hold cells: tree step, global route, ECO
     - 396, 16, 192 and 63 delay cells
     - 503, 31, 125 and 21 delay cells
   * - ECO's electrical edits
     - 52 drivers sized up, 22 drive buffers (rounds 1 to 3)
     - 22 drivers sized up, 18 drive buffers (rounds 1 and 2)
   * - port registers, ideal edge, slow, extracted
     - 1.407 ns (1.361 to 1.794)
     - 1.516 ns (1.399 to 1.917)
   * - all registers, ideal edge, slow, extracted
     - 1.361 to 2.062 ns
     - 1.399 to 2.021 ns
   * - tree levels, cells, area
     - 14, 2,324, 83,386 um^2
     - 15, 2,251, 82,680 um^2
   * - cells, cell area, routed utilization
     - 53,318, 1,239,820 um^2, 50.14%
     - 53,481, 1,241,480 um^2, 50.21%

.. code-block:: text

   round 1: setup 0.229 ns, hold -0.114 ns, slew 103, capacitance over 80% 6 (worst 0.936)
   round 2: setup 0.223 ns, hold 0.075 ns, slew 9, capacitance over 80% 0 (worst 0.665)
   round 3: setup 0.224 ns, hold 0.080 ns, slew 0, capacitance over 80% 0 (worst 0.654)
   kept round 3

.. image:: images/lane_l9.png
   :width: 500

The abstracts of L8 and L9 carry the same 499 pins as the rebuild of
release 1.2, each with the same layers and rectangles (a comparison of the
LEF pin sections of the three lane views). The hand-off's pin-order files
were not written for either run.

Sign-off
--------

The first sign-off run of L9 (with ``--record``) was stopped after its LVS,
equivalence, placement and grid checks had passed, because a later change to
the ECO scripts, which only moved the ECO's electrical judgement into one
procedure, changed the ECO stage's key in the same build folder, and the ECO
ran again under the running sign-off. A new run with ``--record`` after the
ECO (123 minutes at four jobs on a shared machine, DRC with the extra rules
6,855 s) passed every check of the lane; it failed only on the two pending
rows that L8 had left, under which nothing failed any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 1328 s
         fail pending/*: nothing fails under the pending row vtx_lane:electrical: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row vtx_lane:record: remove the row

Both rows are removed, and the lane's record holds L9's figures.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.2 (rebuilt)
     - L9
   * - setup at slow / hold at fast
     - +0.105 / +0.043 ns
     - +0.224 / +0.074 ns
   * - ``clk_core`` at the port registers, slow / typical / fast (SDC driver on the pin)
     - 3.227 / 2.060 / 1.422 ns
     - 1.894 / 1.209 / 0.818 ns
   * - clock skew, port registers' spread (slow)
     - 0.629, 0.174 ns
     - 0.607, 0.284 ns
   * - clock-pin slew at typical
     - 79.2 ps
     - 57.8 ps
   * - power at typical (estimate, typical-only SRAM model)
     - 60.76 mW
     - 48.69 mW
   * - of which clock, sequential, combinational, macro
     - 26.89, 17.11, 14.67, 2.09 mW
     - 14.99, 17.05, 14.55, 2.09 mW
   * - cell area (sign-off's count), utilization
     - 1,002,220 um^2, 52.67%
     - 941,273 um^2, 50.21%

Sign-off again
--------------

The lane's sign-off was run again on the same database in the build folder
of top runs T14 and T15, after the pending rows had been removed, and gave
``SIGNOFF PASS vtx_lane: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`` with the same figures (setup +0.224 ns, hold +0.074 ns,
48.68 mW). The top's ``levels`` of T15 rests on that run.
