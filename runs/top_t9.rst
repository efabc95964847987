Top run T9: the top on the lanes of L6
======================================

T9 is the top of the frozen RTL (``61f41d4``) on views of lane run L6, whose
outline is 1,595.16 um square instead of 1,564.92 um. The flow is that of T8
(the top's ECO is unchanged) at ``123188d``. The die follows from the lane:

.. code-block:: text

   die: lane 1595.16 x 1595.16 um
   die: 4243.20 x 3394.44 um (1.250:1), column 1032.72 um, 609.72 um between its SRAMs
   floorplan: column from 1605.24 to 2637.96 um, 656 stream registers in the north band

The top's supply straps move with the die, so ``make power-sources`` wrote
the new feed points (90 straps, 180 feed points) into the top's sign-off
configuration.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - T8 (stages of T7)
     - T9
   * - placed, ideal clocks
     - -1.76 ns
     - -1.40 ns
   * - clock tree, before repair (flow report)
     - -3.74 ns
     - -3.96 ns
   * - global route, after repair
     - -0.60 ns, no overflow
     - -0.81 ns, no overflow (Metal2 32.9%, Metal3 33.2%)
   * - detailed route
     - no violation
     - no violation, 26 minutes at 8 threads
   * - flow's final report, one nominal extraction
     - -1.44 ns
     - -1.95 ns

The tree's alignment put one ``sg13g2_buf_2`` before each lane's clock pin
and three before ``u_lane2``'s, within 0.084 ns on the placement estimate:

.. code-block:: text

   lane_clock: u_lane2 port registers 0.676 ns before the top's 415 facing registers
   lane_clock: u_lane2 gets sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2, -0.010 ns left

The ECO's rounds, each judged on sign-off's corner extraction:

.. code-block:: text

   round 1: setup -2.771 ns, hold -0.210 ns, slew 6, capacitance 2, lane clock gap -0.085 ns, partly extracted nets 0
   round 2: setup -0.015 ns, hold 0.027 ns, slew 0, capacitance 0, lane clock gap -0.085 ns, partly extracted nets 0
   round 3: setup 0.090 ns, hold 0.049 ns, slew 0, capacitance 0, lane clock gap -0.084 ns, partly extracted nets 0
   round 4: setup 0.091 ns, hold 0.050 ns, slew 0, capacitance 0, lane clock gap -0.084 ns, partly extracted nets 0
   round 5: setup 0.091 ns, hold 0.050 ns, slew 0, capacitance 0, lane clock gap -0.084 ns, partly extracted nets 0

Round 1 sized two drivers, gave 82 gates an ``sg13g2_buf_8`` and added 129
hold buffers; rounds 2 to 4 added 6 and 1 hold buffers and rerouted 28, 2
and 0 nets.

.. image:: images/top_t9_route.png
   :width: 600

Layout checks
-------------

``make check-top-layout`` passes: every lane fills 52.66% of its core, the
channels are 20.16 um, and the TopMetal2 lines keep their spacing.

.. code-block:: text

   lanes: u_lane0 (R0), core 1572.48 x 1572.48 um, cells 1001924 um2, macros 300205 um2, utilization 52.66%, planned 52%
   column: 1032.72 x 3371.76 um, cells 589763 um2, SRAMs 600410 um2, utilization 34.2%, 540 cells outside
   check_top_tm2: PASS, 90 TopMetal2 lines, 4005 wide parallel pairs at 5 um or more

Sign-off
--------

Sign-off was not run. The top's ``levels``, LVS and DRC take the lanes as
checked blocks only on a passing run of the lane's own, and L6's run failed.
``check-withdrawn-final``, ``check-lane-cfg`` and ``scan-shift`` (4 lane
chains and 22 top chains flushed) passed on T9 and L6. ``four-state`` did not
run: the lane's ECO was started again with the corrected insertion order
while the scripts ran, and removed the lane netlist that it reads.
``flat-timing``, ``ir-split`` and ``handoff`` read sign-off's outputs and
were not run. The timing figures above are the ECO's own, on sign-off's
corner extraction; in T8 the ECO's last round read +0.105 ns where sign-off
read +0.095 ns.
