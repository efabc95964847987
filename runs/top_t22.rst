Runs L11 and T22: both levels on the flow of ``adb07d0``
========================================================

L11 and T22 are the lane and the top built stage by stage in one build
folder from ``adb07d0`` (the lane's flow is that of ``1a99da3``, which
``adb07d0`` leaves unchanged), with the two changes since the release run of
``3b35425``: the estimates' layer capacitance fitted to the extraction, now
with the platform's resistance kept beside it (``1a99da3``), and the north
band's region removed before legalization (``e3857c2``, runs T19 to T21).
Placement and the tree step ran at four threads, routing and the ECO at
eight. Both levels were then judged by ``signoff run`` with ``--record``,
which wrote their rows of ``runs/signoff.csv``. It is not a release, since
it was not built from a fresh clone by ``make signoff SIGNOFF_FLAGS=--release``.

.. figure:: images/top_t22.png

   Routed top of T22 (lanes as abstracts).

.. figure:: images/lane_l11.png

   Routed lane of L11.

Lane (L11)
----------

The first full build on the fitted capacitance stopped in the lane's final
report, where the IR-drop analysis found Metal2 to Metal5 without
resistance:

.. code-block:: text

   [WARNING PSM-0020] Metal2 has zero resistance.
   ...
   [ERROR PSM-0021] Resistance map constains invalid values.

``set_layer_rc`` given only ``-capacitance`` sets the resistance to zero,
so every estimate from ``3ae1447`` saw those layers without resistance
(the correction is written in the record of T16). L11 is the build after
the fix. Its tree step added 487 hold buffers (release run of ``3b35425``:
425) and its repair after global routing 75 (41). The ECO took three
rounds:

.. code-block:: text

   round 1: setup 0.021 ns, hold 0.021 ns, slew 136, capacitance over 80% 3 (worst 0.944)
   round 2: setup 0.331 ns, hold 0.056 ns, slew 9, capacitance over 80% 0 (worst 0.795)
   round 3: setup 0.332 ns, hold 0.080 ns, slew 0, capacitance over 80% 0 (worst 0.795)

Round 1 sized 17 drivers up, buffered 24 nets of drivers at their
strongest, added 107 hold buffers and routed 922 nets again; round 2 sized
one driver, buffered one net and added 7 hold buffers; round 3 found
nothing to repair. The routed lane before its ECO now stands 0.311 ns
below its final setup and 0.059 ns below its final hold, against 0.785 and
0.163 ns in the release run of ``3b35425`` (-0.363 and -0.088 ns before,
+0.422 and +0.075 ns after).

Top (T22)
---------

Global routing converged after 6 extra iterations with no overflow (T18
and the release run of ``3b35425`` did not converge), and detailed routing
took 23 minutes. The tree step added 168 hold buffers, the repair after
global routing 71. The lanes' clock pins landed at the tree step within
0.034 ns of their aims, and the first extraction of the routed top then
measured how far each had drifted:

.. list-table::
   :header-rows: 1

   * - lane
     - aim at the tree step (``LANE_CLOCK_DRIFT``, from T12)
     - gap at the tree step
     - gap on the first extraction
     - drift
   * - ``u_lane0``
     - -0.054 ns
     - -0.028 ns
     - +0.026 ns
     - +0.054 ns
   * - ``u_lane1``
     - -0.036 ns
     - -0.070 ns
     - +0.024 ns
     - +0.094 ns
   * - ``u_lane2``
     - -0.146 ns
     - -0.170 ns
     - -0.012 ns
     - +0.158 ns
   * - ``u_lane3``
     - -0.043 ns
     - -0.017 ns
     - +0.005 ns
     - +0.022 ns

The drift of ``u_lane1`` is 0.058 ns larger than T12's, the others lie
within 0.021 ns of it. ``LANE_CLOCK_DRIFT`` was left as it is, so that a
release run repeats T22.

The ECO ran all five rounds:

.. code-block:: text

   round 1: setup 0.510 ns, hold -0.031 ns, slew 115, capacitance over 80% 7 (worst 0.943), lane clock gap 0.056 ns
   round 2: setup 0.516 ns, hold 0.080 ns, slew 0, capacitance over 80% 0 (worst 0.652), lane clock gap -0.063 ns
   round 3: setup 0.516 ns, hold 0.081 ns, slew 0, capacitance over 80% 0 (worst 0.650), lane clock gap -0.063 ns
   round 4: setup 0.516 ns, hold 0.080 ns, slew 0, capacitance over 80% 0 (worst 0.650), lane clock gap -0.064 ns
   eco: the database judged in round 2 is kept

Round 1 buffered 156 lane outputs beside their pins, sized 37 drivers up,
buffered one net and added 63 hold buffers (T10's first round: 121 hold
buffers, 95 ``sg13g2_buf_8`` and 82 resized cells); round 2 buffered 14 more
lane outputs. From round 2 on, ``u_lane0`` stayed 0.063 ns early against
the ECO's aim of -0.030 ns, outside its bar of 0.04 ns. Each round took its
delay cell out and put an ``sg13g2_buf_1`` back, since on the estimate of
the new wires that left it 0.034 ns from its aim, while the extraction of
the routed result read 0.063 ns; it is the same fault as ``u_lane2``'s in
T15, on another lane.

Sign-off
--------

The lane's run (``signoff run signoff/vtx_lane.toml --record``, extra DRC
rules included, 2 h 0 min) gave SIGNOFF PASS ``vtx_lane`` with 29 checks
passed and wrote the lane's rows of ``runs/signoff.csv``. The top's run
(``--record``, 1 h 25 min) was started once T22's ECO had ended, while the
lane's run was still going, and gave SIGNOFF FAIL: 28 checks passed, DRC
and LVS could not finish.

.. code-block:: text

   drc  run error klayout exited with -9: ... Executing rule Cnt.c; see .../drc/front.log
   lvs  inside/vtx_lane error nothing shows that this macro is clean: give its SPICE as
        netlist, or give its gds and sign that off first
   SIGNOFF FAIL vtx_fitter (not signed off): 28 passed; failed: drc, lvs

KLayout was killed while its three decks of the top ran beside the run's
other checks, and the LVS ran while the lane's report was still missing.
The checked layout of T22 also holds the lanes' cells, which T15's did not,
and the one deck that finished reported 8,192 off-grid Metal1 pin shapes,
all inside the kit's SRAM cells of the lanes (``RM_IHPSG13_1P_BLDRV``,
``RSC_IHPSG13_WLDRVX8`` and ``RSC_IHPSG13_CBUFX8``). A top's run must start after its lane's has written its report, as ``make
signoff`` orders it. The run's ``--record`` still wrote T22's figures into
the top's rows of ``runs/signoff.csv`` (commit ``09e05c6``; an earlier
version of this record said that they kept T15's).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rebuilt)
     - L9 and T15
     - L11 and T22
   * - lane: setup at slow, hold at fast
     - +0.105, +0.043 ns
     - +0.224, +0.074 ns
     - +0.332, +0.080 ns
   * - lane: ``clk_core`` at its port registers, slow / typ / fast
     - 3.227 ns at slow
     - 1.894 / 1.209 / 0.818 ns
     - 1.941 / 1.240 / 0.839 ns
   * - lane: port-register skew, clock-pin slew at typical
     - 0.174 ns, 79.2 ps
     - 0.284 ns, 57.8 ps
     - 0.329 ns, 50.0 ps
   * - lane: worst data slew, routed utilization
     - not recorded, 52.67%
     - within 1.25 ns, 50.21%
     - 1.234 ns, 50.22%
   * - lane: power at typical (clock, sequential, combinational, SRAMs)
     - 60.76 mW
     - 48.69 mW
     - 48.81 mW (15.13, 17.05, 14.54, 2.09)
   * - top: setup at slow, hold at fast
     - +0.021, +0.051 ns
     - +0.753, +0.083 ns
     - +0.516, +0.077 ns (run failed on DRC and LVS)
   * - top: ``clk_core`` at its port registers, slow / typ / fast
     - 5.035 / 3.220 / 2.244 ns
     - 2.992 / 1.920 / 1.329 ns
     - 2.857 / 1.839 / 1.274 ns
   * - top: port-register skew, clock-pin slew at typical
     - 0.149 ns, 53.0 ps
     - 0.173 ns, 49.4 ps
     - 0.128 ns, 52.6 ps
   * - top: worst data slew
     - 2.453 ns
     - 1.248 ns
     - 1.239 ns
   * - block power at typical
     - 292.25 mW
     - 236.67 mW
     - 237.10 mW
   * - hold cells in the final database
     - lane 1,103, top 945
     - lane 659, top 261
     - lane 676, top 296

Power figures are estimates on the SRAM's typical-only model.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and parasitics of L11 and T22
failed on one figure, the boundary of ``u_lane0`` at slow:

.. code-block:: text

   mode  corner  setup   hold    u_lane0  u_lane1  u_lane2  u_lane3
   func  slow    +0.349  +0.212  +0.065   +0.024   -0.012   -0.021
   func  fast    +1.810  +0.077  +0.010   +0.023   -0.017   +0.023
   shift slow    +30.125 +0.212  +0.065   +0.024   -0.012   -0.021
   shift fast    +35.971 +0.077  +0.010   +0.023   -0.017   +0.023

   pins over their slew limit: 0 (T15: 3 at 1.25 to 1.26 ns)
   worst load against its driver's limit: 0.795 (0.2385 of 0.3000 pF at u_lane0/u_input.load[10]$_DFF_PN0_/Q)
   FAIL: u_lane0: port registers clocked 0.065 ns from the top's, over the budget of 0.05 ns

The lane columns give each lane's port registers against the top's facing
registers (positive: the lane later), in ns. Setup, hold, slew and load
meet their margins in every mode and corner, and the lanes' output buffers
beside their pins removed T15's slew misses. ``u_lane0`` is the lane that
the ECO left 0.063 ns from its aim; flat timing reads it 0.028 ns nearer,
as ``LANE_CLOCK_FLAT_OFFSET`` expects.
