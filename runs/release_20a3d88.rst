Release run of 20a3d88 (release 1.1)
=====================================

The release run was made from a fresh clone of ``20a3d88`` (the flow of runs
L7 and T10 with the ECO's corrected order of reading) into an empty build
folder, with ``make signoff SIGNOFF_FLAGS=--release HANDOFF_LANE_RUN=release-20a3d88
HANDOFF_TOP_RUN=release-20a3d88``. It started at 15:58 UTC and had the machine
to itself until 19:14, when the top's record run described below started
beside the project scripts.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - part
     - ended
     - result
   * - lane, synthesis to GDS
     - 16:34
     - as L7 (18 clock repeaters, the same synthesized netlist)
   * - lane ECO
     - 16:55
     - clean at round 2, setup +0.105 ns, hold +0.041 ns
   * - lane sign-off, beside the top's build
     - 17:36
     - SIGNOFF PASS vtx_lane, release bars
   * - top, synthesis to GDS
     - 17:48
     -
   * - top ECO
     - 18:25
     - five rounds, setup +0.021 ns at the judging round
   * - top sign-off
     - 19:11
     - SIGNOFF FAIL vtx_fitter, on ``record`` alone
   * - project scripts, hand-off and defect cases
     - 19:46
     - every part passed

The lane's ECO read what its sign-off then read, to the picosecond, which the
corrected order was made for (L7 had read +0.097 ns against sign-off's
+0.063 ns):

.. code-block:: text

   eco: round 1: setup -0.346 ns, hold -0.069 ns, slew 0, capacitance 0
   eco: round 2: setup 0.105 ns, hold 0.041 ns, slew 0, capacitance 0
   eco: clean, nothing to repair
   SIGNOFF PASS vtx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top was built again on the new lane views, so its ECO started from a
database other than T10's:

.. code-block:: text

   eco: round 1: setup -2.061 ns, hold -0.174 ns, slew 4, capacitance 0, lane clock gap -0.076 ns, partly extracted nets 0
   eco: round 2: setup -0.073 ns, hold 0.041 ns, slew 0, capacitance 0, lane clock gap -0.087 ns, partly extracted nets 0
   eco: round 3: setup -0.041 ns, hold 0.052 ns, slew 0, capacitance 0, lane clock gap -0.056 ns, partly extracted nets 0
   eco: round 4: setup 0.071 ns, hold 0.052 ns, slew 0, capacitance 0, lane clock gap -0.056 ns, partly extracted nets 0
   eco: round 5: setup 0.021 ns, hold 0.052 ns, slew 0, capacitance 0, lane clock gap -0.056 ns, partly extracted nets 0
   eco: round 5 judges the last edits and leaves them as they are

Round 4 was already met, but the setup repair works to a margin, so it
swapped the pins of three cells and sized up the delay buffer before
``u_lane1``'s clock pin. On the rerouted wires these edits cost 0.050 ns,
and the judging round keeps them. The worst path after round 5 runs from
``u_cand_queue.select_bank1_q`` into the dispatcher's look-ahead word 2
(``u_dispatcher.g_word[2].u_word.q[65]``), with the capture register clocked
0.79 ns before the launch and ten ``sg13g2_buf_1`` in series that an earlier
hold repair left on the path:

.. code-block:: text

   5.326   5.326   clock network delay (propagated)
   ...
   0.187   8.028 ^ rebuffer7654/X (sg13g2_buf_1)
   ...
   0.115   9.010 ^ rebuffer7637/X (sg13g2_buf_1)
   ...
   4.538  12.871   clock network delay (propagated)
           0.021   slack (MET)

Sign-off read the same +0.021 ns. The first top run failed on one figure of
its record:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 10883, recorded as 10887 (within 0.02)
   SIGNOFF FAIL vtx_fitter (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

``runs/signoff.csv`` held T10's figures, recorded before the ECO's order of
reading changed. The constraints are unchanged, and the count of endpoints
that the exceptions cover moved by four with the ECO's edits, which sign-off
judges exactly. Every other check of the top passed against the release bars,
``levels`` on the lane run of the same build.

Record and second top run
-------------------------

The top's figures were recorded again from this build, in a checkout of
``20a3d88`` whose build folder was the release build, by ``signoff run
signoff/vtx_fitter.toml --record`` (sign-off refuses ``--record`` together
with ``--release``). It gave SIGNOFF PASS vtx_fitter and wrote 15 figures,
among them setup +0.021283 ns, hold +0.051447 ns, 292.249 mW and 10,883
excepted endpoints. The new ``runs/signoff.csv`` was committed as
``c59a2bd``, which changes no other file. The release checkout was then
moved to that commit, ``make -n signoff-top`` showed that no stage was to be
built again, and ``make signoff-top SIGNOFF_FLAGS=--release`` judged the same
databases against the release bars:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtx_fitter: 30 passed; not applicable: lock, frozen, rebuilt, faults

Of the 95 figures of its report only the RTL simulation's time differs from
the first run's (20.7 s against 21.7 s). The run took 39 minutes.

The lane's rows of ``runs/signoff.csv`` were left as L7 recorded them. The
lane's release judgement passed against them (setup +0.105 ns against the
recorded +0.063 ns, within 2% of the period).

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - L7, T10
     - release run
   * - lane setup at slow, hold at fast
     - +0.063 ns, +0.043 ns
     - +0.105 ns, +0.043 ns
   * - lane cells, flip-flops, routed utilization
     - 43,276, 6,966, 52.67%
     - 43,276, 6,966, 52.67%
   * - lane power, IR drop (VDD), clock-pin slew at typical
     - 60.76 mW, 0.099%, 79.26 ps
     - 60.76 mW, 0.099%, 79.23 ps
   * - top setup at slow, hold at fast
     - +0.114 ns, +0.057 ns
     - +0.021 ns, +0.051 ns
   * - top's worst capacitance and slew at slow
     - 596 fF, 2.446 ns
     - 596 fF, 2.453 ns
   * - ``clk_core`` insertion, port skew at slow, clock-pin slew at typical
     - 5.033 ns, 0.152 ns, 51.1 ps
     - 5.035 ns, 0.149 ns, 53.0 ps
   * - power at typical, block
     - 292.2 mW
     - 292.2 mW
   * - top IR drop, ``VDD`` and ``VSS``
     - 0.579%, 0.510%
     - 0.579%, 0.510%
   * - IR split, ``VDD`` and ``VSS`` together
     - 0.677%, 0.589%
     - 0.677%, 0.589%
   * - flat timing at slow, setup and hold; hold at fast
     - +0.114 ns, +0.139 ns; +0.041 ns
     - +0.021 ns, +0.139 ns; +0.035 ns
   * - boundary skew at the port registers
     - +0.050 to +0.110 ns at slow, -0.025 to +0.052 ns at fast
     - +0.029 to +0.108 ns at slow, -0.029 to +0.060 ns at fast
   * - top ECO's lane clock gap
     - -0.079 ns
     - -0.056 ns
   * - die, lanes' and column's utilization
     - 4,243.20 x 3,394.44 um, 52.67%, 34.2%
     - 4,243.20 x 3,394.44 um, 52.67%, 34.2%

Scripts
-------

``make signoff`` ended at 19:46, 228 minutes after it started, with

.. code-block:: text

   signoff: failed: signoff-top

``check-withdrawn-final``, ``check-lane-cfg``, ``scan-shift`` (4 lane chains
and 22 top chains, the longest of 1,742 flip-flops), ``four-state``,
``flat-timing`` (both modes, slow and fast), ``ir-split`` (0.677% and 0.589%
together), ``check-top-layout`` (lanes at 52.67%, column at 34.2%, channels of
20.16 um, 90 TopMetal2 lines with 4,005 wide parallel pairs at 5 um or more),
``handoff`` (33 files, every view of both levels read back) and every defect
case passed. The hand-off manifest names ``20a3d88`` with a clean tree and
the runs ``release-20a3d88``.

.. code-block:: text

   lane     lane_regs   lane_ns lane_spread  top_regs    top_ns   skew_ns
   u_lane0        415     5.307     0.271       417     5.253     0.055
   u_lane1        415     5.299     0.271       417     5.190     0.108
   u_lane2        415     5.329     0.271       417     5.267     0.062
   u_lane3        415     5.250     0.273       417     5.221     0.029
   PASS: func at slow

.. image:: images/release_20a3d88_top.png
   :width: 600

.. image:: images/release_20a3d88_lane.png
   :width: 400

What stays open
---------------

The top's sign-off passed in a second run, after its record was renewed,
not inside the ``make signoff`` run, so release 1.1 rests on one fresh build
of ``20a3d88`` judged in two top runs. A ``make signoff`` of ``c59a2bd`` from a
fresh clone, which should reproduce every figure above and pass the record
at once, has not been made.

The top's setup margin is 0.021 ns, 0.093 ns below T10's, because round 4's
edits were kept although round 4 was already met. The worst path's ten
``sg13g2_buf_1`` and its 0.79 ns of clock skew between the candidate queue
and the dispatcher are left as built.
