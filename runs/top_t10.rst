Top run T10: the top on the lanes of L7
=======================================

T10 is the top of the frozen RTL (``61f41d4``) on views of lane run L7, with
the flow of ``033e516``. The outline and die are those of T9, so the feed
points of the top's sign-off configuration stand unchanged, and the top was
built again from synthesis because the lane's views changed. The tree step's
new rule (a repeater before each register over 400 um from its leaf buffer)
also applies at the top, where it added 10 repeaters:

.. code-block:: text

   clock_fanout: 197 registers moved off trunk nets
   clock_fanout: 10 repeaters before distant registers
   clock_fanout: 6 buffers added

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - T9
     - T10
   * - placed, ideal clocks
     - -1.40 ns
     - -1.40 ns
   * - clock tree, before repair (flow report)
     - -3.96 ns
     - -3.96 ns
   * - global route, after repair
     - -0.81 ns, no overflow
     - -0.90 ns, no overflow (Metal2 33.4%, Metal3 33.5%)
   * - detailed route
     - no violation, 26 minutes at 8 threads
     - no violation, 26 minutes at 8 threads
   * - flow's final report, one nominal extraction
     - -1.95 ns
     - -1.48 ns

The tree's alignment put buffers before each lane's clock pin, within 0.058
ns on the placement estimate:

.. code-block:: text

   lane_clock: u_lane2 port registers 0.648 ns before the top's 415 facing registers
   lane_clock: u_lane2 gets sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2, -0.045 ns left

The ECO's rounds, each judged on sign-off's corner extraction:

.. code-block:: text

   round 1: setup -2.248 ns, hold -0.184 ns, slew 4, capacitance 0, lane clock gap -0.068 ns, partly extracted nets 0
   round 2: setup -0.007 ns, hold 0.039 ns, slew 0, capacitance 0, lane clock gap -0.079 ns, partly extracted nets 0
   round 3: setup -0.005 ns, hold 0.052 ns, slew 0, capacitance 0, lane clock gap -0.080 ns, partly extracted nets 0
   round 4: setup 0.061 ns, hold 0.052 ns, slew 0, capacitance 0, lane clock gap -0.079 ns, partly extracted nets 0
   round 5: setup 0.114 ns, hold 0.052 ns, slew 0, capacitance 0, lane clock gap -0.079 ns, partly extracted nets 0

Round 1 sized 82 cells up, gave 95 drivers an ``sg13g2_buf_8`` and added 121
hold buffers; rounds 2 to 4 sized 3, 2 and 1 cells, added 5 hold buffers and
two more ``sg13g2_buf_8``, and rerouted 31, 25 and 8 nets. Round 5 only
judged.

On the extracted wires every lane's port registers are clocked 0.017 to
0.079 ns after the top's registers on the other side of their streams
(``u_lane3`` the latest), as in T9 (0.085 ns). The ECO can resize the delay
buffer before a lane's clock pin but cannot move the pin up the top's tree on
a routed database, so the gap stays above the 0.04 ns that the tree step
aims at. It lies within the boundary skew budget of 0.15 ns, which the flat
timing script holds.

.. image:: images/top_t10_route.png
   :width: 600

Checks
------

``make check-top-layout`` passes with every lane at 52.67% (the band is 47%
to 53%), the column at 34.2% and 90 TopMetal2 lines at their spacing. The
scan flush (22 chains, the longest 1,742 flip-flops), the four-state run, the
lane configuration check, the withdrawn-macro check and the hand-off (33
files, read back) pass, and each defect case fails as it must.

.. code-block:: text

   lanes: u_lane0 (R0), core 1572.48 x 1572.48 um, cells 1002209 um2, macros 300205 um2, utilization 52.67%, planned 52%
   column: 1032.72 x 3371.76 um, cells 590903 um2, SRAMs 600410 um2, utilization 34.2%, 544 cells outside
   SCAN SHIFT PASS: 22 chains, longest 1742 flip-flops, 1806 shifts, order checked over the last 17
   FOUR STATE PASS: 600 clk_core cycles after reset, CTRL read 0000000f, cand_ready 1 fit_valid 0 fit_last 0 reg_ack 0

Flat timing of the top with its four lanes of L7, on sign-off's parasitics of
both levels, meets every mode and corner, and the boundary skew lies within
its budget of 0.15 ns:

.. code-block:: text

   mode   corner check    worst_ns       tns_ns
   func   slow   setup       0.114        0.000
   func   slow   hold        0.139        0.000
   func   fast   setup       2.081        0.000
   func   fast   hold        0.041        0.000

   lane     lane_regs   lane_ns lane_spread  top_regs    top_ns   skew_ns
   u_lane3        415     5.330     0.271       417     5.220     0.110     (func, slow)
   u_lane2        415     2.342     0.129       417     2.367    -0.025     (func, fast)

The skew at the slow corner is +0.050 to +0.110 ns (lanes later) and -0.025
to +0.052 ns at the fast one; the ``shift`` mode gives the same figures. The
worst hold across the boundary is +0.041 ns at the fast corner, from
``u_lane2/u_output.out_data[117]`` into the reorder buffer. The IR split
passes:

.. code-block:: text

   rail      lane_pct   top_pct   sum_pct
   VDD          0.099     0.579     0.677
   VSS          0.080     0.509     0.589

Sign-off
--------

The whole sign-off run, with ``--record``, on the lane's passing run of L7,
passed every check in 41 minutes at four jobs:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  slack        39 of 39 items passed, 1798 s
   PASS  clocks       22 of 22 items passed, 1912 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T8 (release 1.0)
     - T10
   * - setup slack, slow corner
     - +0.095 ns
     - +0.114 ns
   * - hold slack, fast corner
     - +0.048 ns
     - +0.057 ns
   * - worst slew, slow corner
     - 2.341 ns (at most 2.507)
     - 2.446 ns at ``_12120_/B``
   * - worst capacitance, slow corner
     - 591.9 fF (at most 600)
     - 596 fF at ``output1431/X``
   * - worst clock-pin slew, typical corner
     - 63.6 ps
     - 51.1 ps
   * - port register skew, ``clk_core``, slow corner
     - 0.218 ns
     - 0.152 ns (at most 0.5)
   * - IR drop, VDD and VSS, fed at both ends of the TopMetal2 straps
     - 0.544%, 0.549%
     - 0.579%, 0.510%
   * - power, sustained workload, typical corner
     - 289.4 mW
     - 292.2 mW
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The run wrote the top's figures to ``runs/signoff.csv`` again, for the die of
T9 and T10.

Notes
-----

- The parts of ``make signoff`` ran one after another in this build folder,
  not from a clean checkout, and the lane's stages before the clock tree were
  kept from L6 by their keys. The lane's sign-off ran beside the top's build
  as ``make signoff`` runs it. ``make signoff`` itself was stopped as it
  reached the top's sign-off, because the lane's sign-off had been started
  again (see L7), and the remaining parts were run by name with the same
  targets once the lane passed.
- After this run both ECO scripts were changed to read their parasitics
  before the constraints (see L7). The top's ECO was run again with that
  order on T10's routed database, in a build variant of its own, and ended
  with setup met by a smaller margin; the result has not been through
  sign-off:

  .. code-block:: text

     round 1: setup -2.248 ns, hold -0.184 ns, slew 4, capacitance 0, lane clock gap -0.068 ns, partly extracted nets 0
     round 2: setup -0.014 ns, hold 0.040 ns, slew 0, capacitance 0, lane clock gap -0.078 ns, partly extracted nets 0
     round 3: setup 0.012 ns, hold 0.051 ns, slew 0, capacitance 0, lane clock gap -0.078 ns, partly extracted nets 0
     round 4: setup 0.031 ns, hold 0.051 ns, slew 0, capacitance 0, lane clock gap -0.078 ns, partly extracted nets 0
     round 5: setup 0.070 ns, hold 0.051 ns, slew 0, capacitance 0, lane clock gap -0.078 ns, partly extracted nets 0

- The hand-off built in this run names its runs as ``unrecorded``, since
  ``HANDOFF_LANE_RUN`` and ``HANDOFF_TOP_RUN`` were not set.
