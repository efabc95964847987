Release run of fbc5757 (release 1.0)
====================================

The release run was made from a fresh clone of ``fbc5757`` (the flow of runs
L5 and T8) into an empty build folder, with ``make signoff
SIGNOFF_FLAGS=--release``, which builds both levels, judges each against the
release bars, runs the project's scripts and builds the hand-off. It started
at 04:20 UTC and shared the machine with a lane run of its own build folder
(run L6) from 04:24.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - part
     - ended
     - result
   * - lane, synthesis to GDS
     - 05:12
     - as L5
   * - lane ECO
     - 05:54
     - the three rounds of L5, figure for figure, clean at round 3
   * - lane sign-off, beside the top's build
     - 06:32
     - SIGNOFF PASS vtx_lane, release bars
   * - top, synthesis to GDS
     - 06:49
     -
   * - top ECO
     - 07:24
     - the five rounds of T8, figure for figure, clean at round 5
   * - top sign-off
     - 08:09
     - SIGNOFF PASS vtx_fitter, release bars
   * - project scripts, hand-off and defect cases
     - 08:56
     - every part passed except ``check-top-layout``

Both levels rebuilt from the committed files in 3 hours 4 minutes, and the
whole run took 276 minutes.

.. code-block:: text

   eco: round 3: setup 0.071 ns, hold 0.048 ns, slew 0, capacitance 0
   eco: clean, nothing to repair
   SIGNOFF PASS vtx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   eco: round 5: setup 0.105 ns, hold 0.050 ns, slew 0, capacitance 0, lane clock gap -0.038 ns, partly extracted nets 0
   eco: clean, nothing to repair
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vtx_fitter: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's own workspace,
where the command finds no lock to compare. The signoff/ folder is compared
with the lock in the landing checks of the working checkout.

Figures against the README
--------------------------

Every figure that the README takes from L5, T8 and their scripts was read
again from this run:

.. list-table::
   :header-rows: 1

   * - figure
     - README (L5, T8)
     - release run
   * - lane setup at slow, hold at fast
     - +0.071 ns, +0.050 ns
     - +0.071458 ns, +0.049798 ns
   * - lane cells, flip-flops, routed utilization
     - 43,276, 6,966, 54.65%
     - 43,276, 6,966, 54.65%
   * - lane power, IR drop (VDD)
     - 60.17 mW, 0.084%
     - 60.167 mW, 0.0839%
   * - top setup at slow, hold at fast
     - +0.095 ns, +0.048 ns
     - +0.094516 ns, +0.048289 ns
   * - top cells (sign-off count)
     - 20,510
     - 20,510
   * - top's worst capacitance and slew at slow
     - 591.9 fF, 2.341 ns
     - 591.9 fF, 2.341 ns
   * - ``clk_core`` insertion at slow, port skew at slow, clock-pin slew at typical
     - 4.643 ns, 0.218 ns, 63.6 ps
     - 4.643 ns, 0.21811 ns, 63.554 ps
   * - power at typical, top's own and block
     - 48.69 mW, 289.4 mW
     - 48.69 mW (internal, switching and leakage), 289.357 mW
   * - top IR drop, worst rail
     - 0.549%
     - 0.5486%
   * - IR split, VDD and VSS together
     - 0.628%, 0.632%
     - 0.628%, 0.632%
   * - flat timing at slow, setup and hold
     - +0.076 ns, +0.163 ns
     - +0.076 ns, +0.163 ns
   * - boundary skew at the port registers
     - +0.023 to +0.055 ns at slow, within 0.06 ns at fast
     - +0.023 to +0.055 ns at slow, -0.007 to +0.050 ns at fast
   * - die, column utilization
     - 4,167.84 x 3,333.96 um
     - 4,167.84 x 3,333.96 um, column 35.3%

No figure differs, so the README is unchanged by the run.

Scripts
-------

``make signoff`` ended at 08:56 with

.. code-block:: text

   FAIL: lane utilization 54.65% lies outside 47% to 53%
   signoff: failed: check-top-layout
   release: make signoff exit 2, 276 minutes

``check-withdrawn-final``, ``check-lane-cfg``, ``scan-shift`` (4 lane chains
and 22 top chains, the longest of 1,742 flip-flops), ``four-state``,
``flat-timing`` (both modes, slow and fast), ``ir-split`` (0.628% and 0.632%
together), ``handoff`` (33 files, every view of both levels read back, the
top's GDS 4,167.84 x 3,333.96 um) and every defect case passed.
``check-top-layout`` passed every item but the lanes' utilization: the
channels of 20.16 um, the pin edges, the column at 35.3% and the TopMetal2
spacing (88 lines, 3,828 wide parallel pairs at 5 um or more).

The hand-off manifest names the commit, ``fbc5757``, and gives the runs as
``unrecorded``, because ``make signoff`` does not set ``HANDOFF_LANE_RUN``
and ``HANDOFF_TOP_RUN``. The databases are those of L5 and T8, as the
figures above show.

What stays open
---------------

``make check-top-layout`` fails on the lane's routed utilization, 54.65%
against the band of 47% to 53% (pending row ``lane_utilization``), so
release 1.0 is not signed off as a whole although both levels give
SIGNOFF PASS against the release bars. The lane outline that takes it into
the band needs a new lane and top run.
