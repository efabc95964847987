Release run of b014aca (release 1.2)
====================================

The release run was made from a fresh clone of ``b014aca`` into an empty
build folder, with ``make signoff SIGNOFF_FLAGS=--release
HANDOFF_LANE_RUN=release-b014aca HANDOFF_TOP_RUN=release-b014aca``. Its
design, constraints and flow are those of ``20a3d88`` (release 1.1), and its
``runs/signoff.csv`` holds the top's figures recorded from the release 1.1
build. It started at 21:01 UTC and had the machine to itself.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - part
     - ended
     - result
   * - lane, synthesis to GDS
     - 21:39
     - as release 1.1
   * - lane ECO
     - 21:59
     - clean at round 2, setup +0.105 ns, hold +0.041 ns
   * - lane sign-off, beside the top's build
     - 22:33
     - SIGNOFF PASS vtx_lane, release bars
   * - top, synthesis to GDS
     - 22:48
     -
   * - top ECO
     - 23:24
     - five rounds, setup +0.021 ns at the judging round
   * - top sign-off
     - 00:11
     - SIGNOFF PASS vtx_fitter, release bars
   * - project scripts, hand-off and defect cases
     - 01:01
     - every part passed

Both ECOs took the same rounds as in release 1.1:

.. code-block:: text

   eco: round 2: setup 0.105 ns, hold 0.041 ns, slew 0, capacitance 0
   eco: clean, nothing to repair
   SIGNOFF PASS vtx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   eco: round 4: setup 0.071 ns, hold 0.052 ns, slew 0, capacitance 0, lane clock gap -0.056 ns, partly extracted nets 0
   eco: round 5: setup 0.021 ns, hold 0.052 ns, slew 0, capacitance 0, lane clock gap -0.056 ns, partly extracted nets 0
   eco: round 5 judges the last edits and leaves them as they are
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtx_fitter: 30 passed; not applicable: lock, frozen, rebuilt, faults

``make signoff`` ended after 240 minutes with

.. code-block:: text

   signoff: every part passed

Against release 1.1
-------------------

The run reproduced release 1.1's build. The final netlists of both levels
are identical byte for byte. The final GDS files have the same length, and
the only GDS records that differ are the library and cell headers, which
hold the time of writing. The synthesized netlists differ only in the source
paths of their attributes, which name the checkout folder.

Of the 1,274 values in the lane's sign-off report and the 1,424 in the
top's, the ones that differ are run times (the RTL simulation's among
them), folder names in the item texts and notes, and the checksums of those
GDS and synthesized netlists. Every other figure is equal,
among them:

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - lane setup at slow, hold at fast
     - +0.104734 ns, +0.043005 ns
   * - top setup at slow, hold at fast
     - +0.021283 ns, +0.051447 ns
   * - top's timed and excepted endpoints
     - 30,933, 10,883
   * - power at typical, lane and block
     - 60.758 mW, 292.25 mW
   * - coverage, lines and branches
     - lane 99.771% and 99.669%, top 98.594% and 97.864%
   * - mutants, all and control logic
     - lane 28 of 30 and 18 of 20, top 29 of 30 and 19 of 20

The project scripts gave release 1.1's figures: ``scan-shift`` with 4 lane
chains and 22 top chains (the longest of 1,742 flip-flops), ``four-state``,
``flat-timing`` at both corners in both modes, ``ir-split``,
``check-top-layout`` (lanes at 52.67%, column at 34.2%),
``check-lane-cfg``, ``check-withdrawn-final``, ``handoff`` and every defect
case. The boundary skew at slow:

.. code-block:: text

   lane     lane_regs   lane_ns lane_spread  top_regs    top_ns   skew_ns
   u_lane0        415     5.307     0.271       417     5.253     0.055
   u_lane1        415     5.299     0.271       417     5.190     0.108
   u_lane2        415     5.329     0.271       417     5.267     0.062
   u_lane3        415     5.250     0.273       417     5.221     0.029
   PASS: func at slow

The hand-off manifest names ``b014aca`` and the runs ``release-b014aca``.
Of its 33 files, 25 have release 1.1's checksums. The other eight are the two
GDS files, which differ in their header dates as above, and the six SPEF files,
which differ only in their ``*DATE`` lines.

.. image:: images/release_b014aca_top.png
   :width: 600

.. image:: images/release_b014aca_lane.png
   :width: 400

What stays open
---------------

The top's setup margin is 0.021 ns. The rounds file shows the cause. The
lane clock gap stood at -0.056 ns from round 3 onwards, so round 4 (setup
+0.071 ns) was not judged clean, and its repair of the gap and its setup
repair to the margin cost 0.050 ns on the rerouted wires without moving the
gap. The worst path's ten ``sg13g2_buf_1`` and its 0.79 ns of clock skew
between the candidate queue and the dispatcher are left as built.
