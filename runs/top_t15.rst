Top run T15: the ECO again on T14's routed top
==============================================

T15 is T14's routed database (flow of ``bc41326``) with the ECO of
``fa82ebb``, which takes up T14's two findings in flat timing: every lane
output with over 0.05 pF of top wire hands its net to a buffer beside the
pin, and the lanes are aimed 0.030 ns later (0.031 ns for ``u_lane3``) than
the ECO's own gap from the lane views, the offset that flat timing showed
(``LANE_CLOCK_FLAT_OFFSET``). The lanes are those of L9.

ECO
---

.. code-block:: text

   round 1: setup 0.741 ns, hold -0.109 ns, slew 144, capacitance over 80% 6 (worst 0.905), lane clock gap 0.120 ns, partly extracted nets 0
   round 2: setup 0.753 ns, hold 0.079 ns, slew 7, capacitance over 80% 0 (worst 0.676), lane clock gap -0.050 ns, partly extracted nets 0
   round 3: setup 0.753 ns, hold 0.078 ns, slew 0, capacitance over 80% 0 (worst 0.657), lane clock gap -0.050 ns, partly extracted nets 0
   round 4: setup 0.753 ns, hold 0.082 ns, slew 0, capacitance over 80% 0 (worst 0.657), lane clock gap -0.050 ns, partly extracted nets 0
   round 5: setup 0.753 ns, hold 0.082 ns, slew 0, capacitance over 80% 0 (worst 0.657), lane clock gap -0.050 ns, partly extracted nets 0
   eco: the database judged in round 4 is kept

Round 1 buffered 134 lane outputs and round 2 twelve more, and the rounds
added 98, 2 and 1 hold buffers. From round 2 on, ``u_lane2`` stayed 0.050 ns
from its aim, 0.01 ns outside the ECO's bar of 0.04 ns: each round took a
delay cell out ahead of its pin driver (0.073 ns early on the round's
figures) and put an ``sg13g2_buf_1`` back (0.028 ns late), and the next
extraction read it 0.050 ns late again, since the new cells' wires are only
known once routed. The ECO kept round 4, the best judged; the ECO took
54 minutes for its five rounds.

Sign-off
--------

``signoff run signoff/vtx_fitter.toml --record`` on T15 and the lane's
run of the same lane database:

.. code-block:: text

   SIGNOFF PASS vtx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vtx_fitter: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top passed every check in 35 minutes, its ``levels`` on the lane's run,
with setup +0.753 ns at slow and hold +0.083 ns at fast, both modes, and
``clk_core`` at its port registers at 2.992, 1.920 and 1.329 ns at the slow,
typical and fast corners. ``record`` wrote the top's new figures to
``runs/signoff.csv``. The worst slew at slow is 1.248 ns, at the input of
the buffer that the ECO put beside ``u_lane1``'s output ``stat_load[7]``.

Flat timing
-----------

``make flat-timing`` on the two sign-off runs' netlists and extractions met
both margins and the boundary budget at every corner and mode, and failed on
three pins over the data slew limit at slow in both modes, on the nets of
``stat_load[7]`` of ``u_lane1`` and ``u_lane3``:

.. code-block:: text

   func   slow   setup       0.385        0.000
   func   slow   hold        0.236        0.000
   func   fast   hold        0.074        0.000

   lane     lane_regs   lane_ns lane_spread  top_regs    top_ns   skew_ns
   u_lane0        415     3.180     0.533       417     3.165     0.015
   u_lane1        415     3.171     0.528       417     3.168     0.003
   u_lane2        415     3.320     0.533       417     3.271     0.049
   u_lane3        415     3.136     0.533       417     3.137    -0.001

   Pin                                    Limit    Slew   Slack
   eco_electrical_1_421227/A               1.25    1.26   -0.01 (VIOLATED)
   u_lane1/output914/X                     1.25    1.26   -0.01 (VIOLATED)
   eco_electrical_1_821231/A               1.25    1.25   -0.00 (VIOLATED)

At fast the four lanes lie within 0.016 ns of the top (-0.015, 0.006,
-0.002 and -0.016 ns). The remaining slew starts inside the lane: the output
buffer of ``stat_load[7]`` (``output914``), an ``sg13g2_buf_1`` placed
beside its register ``u_input.load[7]`` 893 um from the pin, drives 0.199 pF
(66% of its limit) of the lane's own wire to the pin, which the lane's run judges with the SDC's 10 fF at the pin
and passes, and the top's buffer beside the pin adds the last few fF. In L9's
database 26 of the lane's 158 outputs have their driver over 300 um from the
pin, the farthest 1,095 um (``stat_load[3]``, an ``sg13g2_buf_2``). The
cause lies in the lane's placement of its output buffers and is not fixed by
the top's ECO; it stands in ``signoff/pending`` under ``flat-timing``.

The lane's placement now moves each output buffer that stands over 50 um
from its pin beside the pin before repair (``6b891b0``). A trial of the
placement stage on L9's floorplan moved 89 buffers and left no output driven
from over 300 um; the repair inserted 20 buffers against L9's 13, and the
placed lane read +0.26 ns of setup with ideal clocks against L9's +0.29 ns.
The lane has not been routed with it.

Hand-off views
--------------

The hand-off views of L9 and T15 were built in the same build folder
(``make handoff-lane-views handoff-top-views``, every read-back check passed)
and compared with those of release 1.2's rebuild. Every pin-order file of
both levels holds the same pin lines; the file facing the link formatter
differs only in its comment lines with the measured pass-through timing
(stage 3 to ``pass_out`` at slow: arrival 3.004 ns and slack 0.814 ns,
against 2.860 and 1.007 ns). The LEF pin shapes of both levels are equal,
every one of the top's 685 signal pins and the lane's 497, and the supply
pins.

Against release 1.2
-------------------

Release 1.2 figures are those of its rebuild (``runs/rebuild_d4f378a.rst``);
the release 1.3 flow's are L9's and T15's sign-off runs and flat timing of
the two. Power is the sustained workload at typical, an estimate on the
SRAM's typical-only model.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - L9 and T15
   * - ``clk_core`` at the lane's port registers, slow / typ / fast
     - 3.227 / 2.060 / 1.422 ns
     - 1.894 / 1.209 / 0.818 ns
   * - ``clk_core`` at the top's port registers, slow / typ / fast
     - 5.035 / 3.220 / 2.244 ns
     - 2.992 / 1.920 / 1.329 ns
   * - port-register skew at slow, lane and top
     - 0.174, 0.149 ns
     - 0.284, 0.173 ns
   * - ``clk_ro``, ``clk_sc`` at the top's registers, slow
     - 0.578, 0.469 ns
     - 0.531, 0.524 ns
   * - clock-pin slew at typical, lane and top
     - 79.2, 53.0 ps
     - 57.8, 49.4 ps
   * - boundary skew per lane in flat timing, slow
     - +0.055, +0.108, +0.062, +0.029 ns
     - +0.015, +0.003, +0.049, -0.001 ns
   * - boundary skew per lane in flat timing, fast
     - +0.021, -0.019, -0.029, +0.060 ns
     - -0.015, +0.006, -0.002, -0.016 ns
   * - hold cells in the final databases, lane and top
     - 1,103 and 945
     - 659 and 261
   * - worst data slew, sign-off (flat)
     - 2.453 ns
     - 1.248 ns (1.26 ns)
   * - worst load against its driver's limit, lane and top
     - 596 of 600 fF at the top
     - 65.4%, 65.7%
   * - setup at slow, lane, top and flat
     - +0.105, +0.021, +0.021 ns
     - +0.224, +0.753, +0.385 ns
   * - hold at fast, lane, top and flat
     - +0.043, +0.051, +0.035 ns
     - +0.074, +0.083, +0.074 ns
   * - placed cells and cell area, lane
     - 54,870, 1,002,220 um^2
     - 53,479, 941,273 um^2
   * - placed cells and cell area, top
     - 31,675, 598,781 um^2
     - 32,792, 599,160 um^2
   * - routed lane utilization
     - 52.67%
     - 50.21%
   * - power, lane (clock, sequential, combinational, SRAMs)
     - 60.76 mW (26.89, 17.11, 14.67, 2.09)
     - 48.69 mW (14.99, 17.05, 14.55, 2.09)
   * - power, block; top's own (clock, sequential, combinational, SRAMs)
     - 292.25 mW; 49.22 mW (22.88, 15.57, 5.80, 4.98)
     - 236.67 mW; 41.93 mW (13.87, 15.42, 7.67, 4.98)
   * - static IR drop in the top, VDD
     - 0.579%
     - 0.375%
   * - top from placement to the ECO's GDS, and its sign-off
     - 240 minutes for both levels' whole release run
     - 36 minutes to the routed top, 54 for the ECO, 35 for sign-off

.. image:: images/top_t15.png
   :width: 600
