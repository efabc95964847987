Release run of 3b35425 (release 1.3 candidate, failed)
======================================================

The release run was made from a fresh clone of ``3b35425`` into an empty
build folder, with ``make signoff SIGNOFF_FLAGS=--release
HANDOFF_LANE_RUN=release-3b35425 HANDOFF_TOP_RUN=release-3b35425``. Its
flow is that of ``fa82ebb`` with the lane's output buffers placed beside
their pins (``6b891b0``), and its ``runs/signoff.csv`` held the figures of
L9 and T15. It started at 21:03 UTC and was stopped at 23:59 in the top's
global routing, which had not converged. It is not a release.

Lane
----

Synthesis to GDS ended at 21:58. The ECO was clean at its second round:

.. code-block:: text

   eco: round 1: setup -0.363 ns, hold -0.088 ns, slew 126, capacitance over 80% 2 (worst 0.987)
   eco: round 2: setup 0.422 ns, hold 0.075 ns, slew 0, capacitance over 80% 0 (worst 0.770)
   eco: clean, nothing to repair

Round 1 sized 17 drivers up, gave 24 drivers already at their strongest
an ``sg13g2_buf_8`` (0.066 to 0.284 pF of wire each), added delay cells at
15 SRAM inputs and 101 hold buffers, and rerouted 910 nets. The worst path
before it ran from ``in_valid`` to the enable of the candidate store's first
entry clock gate, through an ``sg13g2_nor2_1`` on 0.12 pF.

No output of the lane is now driven from over 300 um away (26 in L9); the
buffer of ``stat_load[7]`` stands 25 um from its pin and the long wire
behind it is driven by an ``sg13g2_buf_8``.

The lane's sign-off against the release bars passed 28 checks and failed
``record``:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 13964, recorded as 13954 (within 0.02)
           fail setup_slack_ns: 0.42249, recorded as 0.22403 (within 0.167)
   SIGNOFF FAIL vtx_lane (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The recorded figures were L9's, built before the output buffers were
moved, and the change moved setup by more than the record's 2% of the
period. Every design check passed, among them:

.. list-table::
   :header-rows: 1

   * - figure
     - L9
     - release run
   * - setup at slow, hold at fast
     - +0.224, +0.074 ns
     - +0.422, +0.075 ns
   * - ``clk_core`` at the port registers, slow / typical / fast
     - 1.894 / 1.209 / 0.818 ns
     - 1.903 / 1.217 / 0.824 ns
   * - port-register skew at slow
     - 0.284 ns
     - 0.311 ns
   * - clock-pin slew at typical
     - 57.8 ps
     - 47.8 ps
   * - worst data slew at slow
     - within 1.25 ns
     - 1.248 ns (``_093255_/A``)
   * - worst load against its driver's limit
     - 65.4%
     - 77.0% (the ECO's last extraction)
   * - power at typical
     - 48.69 mW
     - 48.68 mW (clock 15.00, sequential 17.05, combinational 14.54, SRAMs 2.09)
   * - utilization
     - 50.21%
     - 50.18%

The record was then written from the same build by a run of its own
(``signoff run signoff/vtx_lane.toml --record``), which also ran the kit's
extra DRC rules and passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7900 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lane's rows of ``runs/signoff.csv`` carry its figures.

The routed lane after its ECO (``scripts/layout_image.tcl``, reduced to 16
colors):

.. image:: images/release_3b35425_lane.png
   :width: 400

Top
---

The top was built on the release run's lane views. Its tree step aligned
the gate branches at 3.29 ns, and its global route did not converge. Each
of four rounds of 60 congestion iterations ended with the non-default rule
of one clock net dropped, and the overflow swung between 310 and 14,408
global cells:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net20805
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_cand_input.u_beat.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net20803
   congestion-25.rpt: 14408 violations, congestion-55.rpt: 1187, round 4 congestion-20.rpt: 333

The overflowing cells lie where the north band meets the column's west
edge, and over the north-east corner of ``u_lane0`` below it, where the
lane leaves the top no horizontal track. The nets there are the candidate
stream's repeaters into the input unit's registers, the repeaters that the
placement step gives long nets, and the input unit's clock leaves. In the
band west of the column the placement held more of the top's own cells than
T14's, which converged after one round:

.. list-table::
   :header-rows: 1

   * - cells in the north band west of the column
     - T14
     - release run
   * - tree buffers
     - 20
     - 35
   * - the tree builder's dummy loads (``clkload``)
     - 21
     - 27
   * - repeaters beside drivers on nets over 300 um (``long_wire``)
     - 51
     - 86
   * - repair buffers (``place``)
     - 171
     - 174
   * - logic cells
     - 1
     - 19
   * - input buffers at the west edge, hold and wire buffers
     - 135
     - 140

T14's own global route also needed 78 extra iterations and one
dropped rule, so the band's entry into the column was near its capacity
before this run. Trial T17 ran the global route again on the release
run's tree database with the fitted layer capacitance of ``3ae1447`` and
the band's Metal3 held back as little as the upper layers (0.15 against
0.5). It took the same course, 898, 633, 873, 663 and 13,167 overflowing
cells at iterations 5 to 25 of its first round, at the band's corners with
the column on both sides, and was stopped at iteration 28. The band's
Metal3 adjustment is therefore not the cause, and it is not part of the
flow.

What stays open
---------------

No top was built, so the top's sign-off, flat timing, the project scripts
and the hand-off did not run. The band's entry into the column must be
given more room, or fewer of the top's cells, before the next release run.
