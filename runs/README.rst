Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit of the RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`L1 <lane_l1>`
     - ``vtx_lane``
     - ``3b4199a``
     - detailed placement
     - -3.647
     - -6,850.91
     - not judged (ideal clocks)
     - 0 (trial global route)
     - not run
     - 1,685.88 um square, 52.4%
   * - :doc:`L2 <lane_l2>`
     - ``vtx_lane``
     - ``b572eaf``
     - detailed placement
     - -0.165
     - -0.18
     - not judged (ideal clocks)
     - not run
     - not run
     - 1,625.40 um square, 47%
   * - :doc:`L3 <lane_l3>`
     - ``vtx_lane``
     - ``b572eaf``
     - GDS, sign-off
     - -0.769 (sign-off)
     - -12.42
     - -0.279 slow, -0.183 fast
     - 0
     - 0 (sign-off DRC with extra rules)
     - 1,625.40 um square, about 53%
   * - :doc:`L4 <lane_l4>`
     - ``vtx_lane``
     - ``b241c36`` (frozen)
     - GDS after the ECO, sign-off
     - -0.025 (sign-off)
     - -0.025
     - met at every corner
     - 0
     - 0 (sign-off DRC with extra rules), LVS clean
     - 1,625.40 um square, 53.18%
   * - :doc:`T1 <top_t1>`
     - ``vtx_fitter``
     - ``b572eaf``, lanes of an intermediate L2 run
     - detailed placement
     - -4.953
     - -1,502.49
     - not judged (ideal clocks)
     - 0 (trial global route)
     - not run
     - 4,319.04 x 3,454.92 um, column 29.3%
   * - :doc:`T2 <top_t2>`
     - ``vtx_fitter``
     - ``b241c36``, lanes of L3
     - detailed routing
     - +0.004 (global route)
     - 0
     - met at global route
     - 0 after 30 extra iterations
     - 0 (router)
     - 4,319.04 x 3,454.92 um
   * - :doc:`T3 <top_t3>`
     - ``vtx_fitter``
     - ``b241c36`` (frozen), lanes of L4
     - GDS after the ECO, sign-off
     - -1.623 (sign-off)
     - -52.67
     - met at every corner
     - 0
     - 0 (sign-off DRC, main rules), LVS clean
     - 4,319.04 x 3,454.92 um, column 32.3%
   * - :doc:`L5 <lane_l5>`
     - ``vtx_lane``
     - ``61f41d4`` (frozen again, ``N_MULT`` = 3)
     - GDS after the ECO, sign-off
     - met (ECO round 3 read +0.071)
     - 0
     - met at every corner
     - 0
     - 0 (sign-off DRC with extra rules), LVS clean
     - 1,564.92 um square, 54.65%
   * - :doc:`T4 <top_t4>`
     - ``vtx_fitter``
     - ``61f41d4`` input unit, lanes of L4
     - global route, stopped
     - not judged
     - not judged
     - not judged
     - 24
     - not run
     - 4,319.04 x 3,454.92 um
   * - :doc:`T5 <top_t5>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L5 before its ECO
     - global route, stopped
     - 0.000 after the tree (flow)
     - 0
     - met after the tree (flow)
     - 37
     - not run
     - 4,167.84 x 3,333.96 um
   * - :doc:`T6 <top_t6>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L5
     - GDS; ECO not finished; sign-off on the routed top
     - -1.584 (sign-off)
     - -25.22
     - -0.056 at slow, -0.120 at fast
     - 0
     - 0 (sign-off DRC, main rules), LVS clean
     - 4,167.84 x 3,333.96 um
   * - :doc:`T7 <top_t7>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L5, flow of ``c76b989``
     - GDS after three ECO rounds; sign-off
     - -1.373 (sign-off)
     - -1.386
     - +0.045
     - 0
     - 0 (sign-off DRC, main rules), LVS clean
     - 4,167.84 x 3,333.96 um
   * - :doc:`release run <release_d6b180a>`
     - both, fresh clone of ``d6b180a``
     - ``61f41d4``, flow of T7
     - GDS after the ECOs, top sign-off (the lane's did not run)
     - -1.373 (sign-off)
     - -1.386
     - +0.045
     - 0
     - not judged (the lanes were read flat)
     - 4,167.84 x 3,333.96 um
   * - :doc:`T8 <top_t8>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L5, flow of ``f16c0a7``
     - GDS after four ECO rounds and a judging round; sign-off
     - +0.095 (sign-off)
     - 0
     - +0.048
     - 0
     - 0 (sign-off DRC, main rules), LVS clean
     - 4,167.84 x 3,333.96 um
   * - :doc:`release 1.0 <release_fbc5757>`
     - both, fresh clone of ``fbc5757``
     - ``61f41d4``, flow of L5 and T8
     - GDS after the ECOs, both sign-off runs against the release bars, scripts, hand-off
     - +0.071 lane, +0.095 top (sign-off)
     - 0
     - +0.050 lane, +0.048 top
     - 0
     - 0 at both levels, LVS clean
     - 1,564.92 um lanes, 4,167.84 x 3,333.96 um
   * - :doc:`L6 <lane_l6>`
     - ``vtx_lane``
     - ``61f41d4``, flow of ``123188d``
     - GDS after three ECO rounds, sign-off
     - +0.072 (sign-off, 9 open nets without parasitics)
     - 0
     - +0.050
     - 0
     - 0 (sign-off DRC with extra rules); 9 open nets, LVS fails on them
     - 1,595.16 um square, 52.7%
   * - :doc:`T9 <top_t9>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L6, flow of ``123188d``
     - GDS after four ECO rounds and a judging round; sign-off not run
     - +0.091 (ECO's last round)
     - 0
     - +0.050
     - 0
     - 0 (detailed route); sign-off DRC not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`L7 <lane_l7>`
     - ``vtx_lane``
     - ``61f41d4``, flow of ``033e516``
     - GDS after two ECO rounds, sign-off
     - +0.063 (sign-off)
     - 0
     - +0.043
     - 0
     - 0 (sign-off DRC with extra rules), LVS clean
     - 1,595.16 um square, 52.67%
   * - :doc:`T10 <top_t10>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L7, flow of ``033e516``
     - GDS after four ECO rounds and a judging round, sign-off
     - +0.114 (sign-off)
     - 0
     - +0.057
     - 0
     - 0 (sign-off DRC, main rules, lanes checked in their own run), LVS clean
     - 4,243.20 x 3,394.44 um
   * - :doc:`release 1.1 <release_20a3d88>`
     - both, fresh clone of ``20a3d88``
     - ``61f41d4``, flow of ``20a3d88``
     - GDS after the ECOs, both sign-off runs against the release bars (the top's record renewed and judged again), scripts, hand-off
     - +0.105 lane, +0.021 top (sign-off)
     - 0
     - +0.043 lane, +0.051 top
     - 0
     - 0 at both levels, LVS clean
     - 1,595.16 um lanes, 4,243.20 x 3,394.44 um
   * - :doc:`release 1.2 <release_b014aca>`
     - both, fresh clone of ``b014aca``
     - ``61f41d4``, flow of ``20a3d88``
     - GDS after the ECOs, both sign-off runs against the release bars in one ``make signoff``, scripts, hand-off
     - +0.105 lane, +0.021 top (sign-off)
     - 0
     - +0.043 lane, +0.051 top
     - 0
     - 0 at both levels, LVS clean
     - 1,595.16 um lanes, 4,243.20 x 3,394.44 um
   * - :doc:`release run of 3b35425 <release_3b35425>`
     - both, fresh clone of ``3b35425``
     - ``61f41d4``, flow of ``fa82ebb`` with the lane's output buffers beside their pins
     - lane: GDS after the ECO, sign-off against the release bars (28 passed, failed ``record``); top: stopped in global routing, not converging
     - +0.422 lane (sign-off)
     - 0
     - +0.075 lane
     - top: 310 to 14,408 global cells, stopped
     - 0 in the lane, LVS clean
     - 1,595.16 um lanes, 50.18%
   * - :doc:`rebuild of release 1.2 <rebuild_d4f378a>`
     - both, fresh clone of ``d4f378a``
     - ``61f41d4``, flow of ``20a3d88``
     - GDS after the ECOs, both sign-off runs, scripts, hand-off
     - +0.105 lane, +0.021 top (sign-off)
     - 0
     - +0.043 lane, +0.051 top
     - 0
     - 0 at both levels, LVS clean
     - 1,595.16 um lanes, 4,243.20 x 3,394.44 um
   * - :doc:`L8 <lane_l8>`
     - ``vtx_lane``
     - ``61f41d4``, flow of ``f1fe16e``
     - GDS after the ECO, sign-off (failed electrical, sdc and record)
     - +0.151 (sign-off)
     - 0
     - +0.079 at fast (sign-off)
     - 0
     - 0 (sign-off DRC with extra rules), LVS clean
     - 1,595.16 um square, 50.14%
   * - :doc:`L9 <lane_l9>`
     - ``vtx_lane``
     - ``61f41d4``, flow of ``0867cda``
     - GDS after the ECO, sign-off with ``--record`` (every check passed; two stale pending rows); run again beside T14 and T15: SIGNOFF PASS
     - +0.224 (sign-off)
     - 0
     - +0.074 at fast (sign-off)
     - 0
     - 0 (sign-off DRC with extra rules), LVS clean
     - 1,595.16 um square, 50.21%
   * - :doc:`L10 <top_t16>`
     - ``vtx_lane``
     - ``61f41d4``, tree of the release run of ``3b35425``, layer capacitance of ``set_rc.tcl`` fitted to the extraction
     - detailed route (trial, no ECO)
     - -0.113 (extracted, before the ECO)
     - -0.113
     - +0.006 at fast (extracted, before the ECO)
     - 0
     - not run
     - 1,595.16 um square
   * - :doc:`T11 <top_t11>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L8, flow of ``1a31f49``
     - global route, stopped in the incremental route after repair
     - -0.798 (global route)
     - -169.7
     - -4.028 (global route)
     - 0 at the first route
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`T12 <top_t12>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L9, flow of ``8ab35d7``
     - ECO round 1, stopped in its legalization (DPL-0033); global route run again from the tree step after a fault of the SRAM clock step
     - -0.221 (extracted, ECO round 1); -0.133 (global route)
     - -16.3 (extracted)
     - -0.165 at fast (extracted); +0.060 (global route)
     - 0
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`T13 <top_t13>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L9, flow of ``1035403``
     - ECO round 1, stopped in its incremental global route
     - +0.474 (extracted, ECO round 1); +0.100 (global route)
     - 0 (extracted)
     - -0.149 at fast (extracted)
     - 0
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`T14 <top_t14>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L9, flow of ``bc41326`` and ECO of ``105b315``
     - GDS after the ECO (clean at round 3), sign-off (26 passed; ``drc`` killed for memory, ``lvs`` and ``levels`` without the lane's passing run); flat timing failed on slew and ``u_lane2``
     - +0.752 (sign-off)
     - 0
     - +0.085 at fast (sign-off)
     - 0
     - not judged (DRC run killed)
     - 4,243.20 x 3,394.44 um
   * - :doc:`T15 <top_t15>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L9, T14's routed top, ECO of ``fa82ebb``
     - GDS after the ECO (round 4 kept), SIGNOFF PASS with ``--record``; flat timing failed on 3 pins at 1.25 to 1.26 ns
     - +0.753 (sign-off)
     - 0
     - +0.083 at fast (sign-off)
     - 0
     - 0 (sign-off DRC, main rules), LVS clean
     - 4,243.20 x 3,394.44 um
   * - :doc:`T16 <top_t16>`
     - ``vtx_fitter``
     - ``61f41d4``, T14's tree, layer capacitance of ``set_rc.tcl`` fitted to the extraction
     - detailed route (trial, no ECO)
     - +0.518 (extracted, before the ECO)
     - 0
     - -0.058 at fast (extracted, before the ECO)
     - 0
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`T17 <release_3b35425>`
     - ``vtx_fitter``
     - ``61f41d4``, tree of the release run of ``3b35425``, ``3ae1447`` with the north band's Metal3 adjustment at 0.15
     - global route (trial), stopped at iteration 28, not converging
     - not judged
     - not judged
     - not judged
     - 663 to 13,167 global cells
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`T18 <top_t16>`
     - ``vtx_fitter``
     - ``61f41d4``, release run's netlist and lane views, flow of ``3ae1447``
     - global route (trial), stopped at iteration 26, not converging
     - not judged
     - not judged
     - not judged
     - 302 to 12,615 global cells
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`T19 <top_t19>`
     - ``vtx_fitter``
     - ``61f41d4``, release run's netlist and lane views, flow of ``eb174ed`` with the north band's region removed before legalization
     - global route (trial)
     - +0.112 (router's estimate, after repair)
     - 0
     - 90 hold buffers at global route
     - 0 after 8 extra iterations
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`T20 <top_t19>`
     - ``vtx_fitter``
     - as T19, with the band's rows cut for 400 um beside the column instead
     - legalization failed (DPL-0036)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`T21 <top_t19>`
     - ``vtx_fitter``
     - as T19, flow of ``1a99da3`` (platform resistance kept beside the fitted capacitance)
     - global route (trial); detailed routing not started
     - +0.125 (router's estimate, after repair)
     - 0
     - 169 hold buffers at the tree step, 77 at global route
     - 0 after 8 extra iterations
     - not run
     - 4,243.20 x 3,394.44 um
   * - :doc:`L11 <top_t22>`
     - ``vtx_lane``
     - ``61f41d4``, flow of ``adb07d0``
     - GDS after the ECO, sign-off with ``--record``: SIGNOFF PASS
     - +0.332 (sign-off)
     - 0
     - +0.080 at fast (sign-off)
     - 0
     - 0 (sign-off DRC with extra rules), LVS clean
     - 1,595.16 um square, 50.22%
   * - :doc:`T22 <top_t22>`
     - ``vtx_fitter``
     - ``61f41d4``, lanes of L11, flow of ``adb07d0``
     - GDS after the ECO, sign-off with ``--record``: SIGNOFF FAIL (DRC and LVS could not finish beside the lane's run)
     - +0.516 (sign-off)
     - 0
     - +0.077 at fast (sign-off)
     - 0 after 6 extra iterations
     - not finished
     - 4,243.20 x 3,394.44 um
   * - :doc:`T23 <top_t23>`
     - ``vtx_fitter``
     - ``e1f4fd6``, lanes of L11 (rebuilt, sign-off PASS), flow of ``adb07d0``
     - GDS after the ECO, sign-off with ``--record``: SIGNOFF PASS
     - +0.250 (sign-off)
     - 0
     - +0.069 at fast (sign-off)
     - 0 after 6 extra iterations
     - 0 (sign-off DRC, main rules), LVS clean
     - 4,243.20 x 3,394.44 um
   * - :doc:`T24 <top_t24>`
     - ``vtx_fitter``
     - ``ba256c2``, lanes of L11, flow of ``adb07d0``
     - GDS after the ECO, sign-off: 27 checks passed, ``lvs``, ``levels`` and ``record`` failed without a passing lane run (lane: 28 passed, extra DRC rules timed out)
     - +0.464 (sign-off)
     - 0
     - +0.071 at fast (sign-off)
     - 0 after 8 extra iterations
     - back-end and well rules clean; front-end rules not finished (killed for memory)
     - 4,243.20 x 3,394.44 um

Mutants of the top-level testbench: the first run caught 24 of 30 over all
modules and 17 of 20 in control logic. Checks were added for the queue's
capacity with the lanes disabled, single errors at every bit position of hit
words in every lane, more than 64 finished tracks waiting in the reorder
buffer, and a power-up in test mode, which gave 27 of 30 and 19 of 20. Two
survivors then showed only on outputs between transfers (``reg_rdata`` while
``reg_ack`` is low, ``fit_data`` while ``fit_valid`` is low). The interface
document now states what those outputs hold, the bench checks it on every
edge, and the top's run on the frozen RTL catches 29 of 30 and 19 of 20. The
survivors left are the dispatcher's look-ahead depth (``issued_q``), which
only slows the fetch from the queue, a rate that no document specifies, and
a read capture in the lane store that loads the unchanged SRAM output.

At the lane's own level the run on the frozen RTL first caught 24 of 30 and
16 of 20. Three cases were extended (tracks at both z-window edges, an
innovation variance that carries out of bit 19, negative reciprocal inputs
from skipped planes), which gives 27 of 30. The three survivors left are a
chi-square sign compare that no reachable product changes, the backward-pass
flag of the slot record, whose forward-pass chi-square is cleared before it
is reported, and the first stage of the lane's reset synchronizer, which
shifts the slot grid by one cycle, a phase that no document specifies. A
lane mutant acts on all four lanes at once, so no comparison between lanes
can catch it.
