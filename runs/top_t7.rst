Top run T7: margins from the extraction, lane latency without a driver, and an ECO that finishes
==============================================================================================

T7 is the top of the frozen RTL (``61f41d4``) on views of the lane's routed
database after its ECO (the database of run L5, rebuilt bit for bit), with
the flow of ``c76b989``. It takes four causes found in run T6 and in trial
ECO rounds on T6's routed database.

Causes and fixes
----------------

*Estimated against extracted wires.* On T6's routed top the extracted
slow-corner capacitance of the 3,402 nets over 300 um came out 1.10 times the
placement estimate at the median and 1.5 times at the 90th percentile (1.74
times on the candidate pins' nets through the north band). Nets that the
estimate put just under the limits ended at 500 fF and 3.3 ns, and two
``sg13g2_nand3_1`` of the reorder buffer's write data drove 0.24 and 0.21 pF.
Repair now keeps 40% from the slew and capacitance limits, and timing repair
keeps the buffers that this inserts. Placement repair inserted 4,372 buffers
in 1,279 nets (3,745 in 1,084 in T6).

*Lane latency with an assumed driver.* The lane's port-register latency was
timed from the lane's SDC, which drives ``clk_core`` with ``sg13g2_buf_4``.
In the top the lane pin is driven by the top's own buffer, so that delay
counted twice (0.24 ns at slow: 3.163 ns before, 2.922 ns now), and the
ECO's measurement on the extracted T6 disagreed with flat timing by 0.04 to
0.18 ns per lane. The latency is now timed from the SDC without driving
cells, as the lane's views are.

*The ECO's legalizer.* Around 96 resized and new cells the legalizer of T6's
ECO moved over 2,000 unchanged cells, and the incremental route of the 2,409
to 3,417 touched nets did not end. Unchanged cells are now LOCKED around
legalization. In the first trial round on T6, 1,393 nets were routed again
and the round ended in 33 minutes; the partly annotated net of T6 was routed
again in the second and came out whole. The trial rounds also showed that the
electrical repair's new buffers, judged without extracted wires, were
``sg13g2_buf_1`` that met 0.25 pF once routed.

*The incremental route after global-route repair.* With the margins the
first global route needed about 48 extra iterations to clear the north band's
east end, where the fitted-track bus turns east, and the incremental route
after the global-route repair stopped there:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

That repair had changed nothing. The top now skips the incremental repair at
global route and is repaired by the ECO on the extracted wires.

Flow
----

After the tree and its repair the placement estimate met setup (+0.008 ns)
and hold (+0.051 ns). The lanes' clock pins were delayed by one to four
``sg13g2_buf_2`` each. Global routing ended with no overflow and detailed
routing with no violation and one antenna pin, which the ECO cleared. The
flow's final report, on one nominal extraction, read -0.38 ns.

The ECO's three rounds, each judged on sign-off's corner extraction:

.. code-block:: text

   round 1: setup -0.987 ns, hold -0.149 ns, slew 0, capacitance 4, lane clock gap -0.122 ns, partly extracted nets 1
   round 2: setup -1.349 ns, hold 0.023 ns, slew 10, capacitance 7, lane clock gap -0.058 ns, partly extracted nets 0
   round 3: setup -0.918 ns, hold 0.050 ns, slew 0, capacitance 4, lane clock gap -0.059 ns, partly extracted nets 0

The rounds routed 651, 85 and 42 nets again and took 27 minutes with the
report and GDS. Each round's sizing reached +0.03 to +0.08 ns against its own
figures, and the next extraction read worse, because the cells that the round
created sit on nets without extracted wire. Hold, the lane clocks and the
partly annotated net settled after the first round.

Sign-off
--------

Every check but the decks and ``levels`` ran on the ECO's database:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.3728 ns (at least 0), u_reg_file.u_tmr_beam_x.u_copy_c/copy[3]$_DFF_PN0_/Q
             to u_reg_file.voter_mismatch_q$_DFF_PN0_/D; 2 of 10712 endpoints miss, by 1.386 ns in all
   OPEN  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst output1344/X 610.7 fF (at most 600), output1279/X 604.7 fF (at most 600)
   FAIL  parasitics   3 of 4 items passed
        fail pending/*: nothing fails under the pending row vtx_fitter:parasitics: remove the row
   FAIL  record       13 of 16 items passed

DRC, LVS and ``levels`` ran in runs of their own once the lane's repeated
run had passed; a first DRC run beside the lane's sign-off was stopped by the
kernel for want of memory (the top's tiled deck held 20 GB):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1851 s
   PASS  lvs          11 of 11 items passed, 651 s
   PASS  levels       1 of 1 items passed, 0 s

Hold now meets at every corner (+0.045 ns), slew and fanout meet, the reorder
buffer's write data meets, and every net has its parasitics, so the pending
row for them was removed. The one setup path left starts at a voted
configuration bit, which drives the lanes' ``cfg_*`` wires and the voter
mismatch compare. The ECO's hold repair turned a buffer on those wires into
``sg13g2_dlygate4sd3_1`` and its electrical repair added ``sg13g2_buf_1``,
both judged without the new nets' wires, which then drive 0.24 to 0.29 pF
(1.2 and 2.2 ns). The ``set_dont_use`` that was to keep the smallest buffers
out of the electrical repair had no effect (``fanout8379``, which round 1
inserted, is an ``sg13g2_buf_1``), probably because the lane clock step had
already used the resizer and fixed its list of buffers. The
four capacitance misses are ``sg13g2_buf_2`` output buffers of ``fit_data``
by 2%. ``record`` fails because the run's figures differ from those recorded
for T6.

Flat timing with the lanes' netlists and parasitics (``make flat-timing``)
meets hold everywhere and finds the same setup path, but the boundary skew
is over its budget at the slow corner:

.. code-block:: text

   lane     lane_regs   lane_ns lane_spread  top_regs    top_ns   skew_ns
   u_lane0        415     5.219     0.205       417     4.968     0.251
   u_lane1        415     5.090     0.205       417     4.871     0.220
   u_lane2        415     5.347     0.205       417     5.087     0.260
   u_lane3        415     5.187     0.201       417     5.059     0.128

The ECO had put every lane within 0.06 ns on the top's own extraction. The
difference is the slew at the lane's clock pin: the top drives three pins
with ``sg13g2_buf_2`` (0.44 ns slew at slow) and ``u_lane3`` with
``sg13g2_buf_4`` (0.25 ns), and the lane's latency to its port registers,
timed alone with those slews, is 3.084 and 3.032 ns against 2.922 ns with the
ideal edge that the alignment assumes. That accounts for 0.16 of the 0.22 to
0.26 ns on the first three lanes and 0.11 of the 0.13 ns on the fourth. In
T6 the driving cell of the lane's SDC had stood in for part of it. The next
step is a latency per input slew in the lane's views, and the last buffer
before each lane pin strong enough to keep the slew small.

.. list-table::
   :header-rows: 1

   * - figure
     - T6 (before its ECO)
     - T7 (after its ECO)
   * - setup WNS at slow
     - -1.584 ns, 44 endpoints
     - -1.373 ns, 2 endpoints
   * - setup TNS
     - -25.22 ns
     - -1.386 ns
   * - hold
     - -0.120 ns at fast
     - +0.045 ns
   * - slew misses
     - 386
     - 0
   * - capacitance misses
     - 219
     - 4
   * - partly annotated nets
     - 1
     - 0
   * - cell area
     - 579,740 um^2
     - 593,880 um^2
   * - power, workload at typical
     - 47.86 mW
     - 48.63 mW
   * - IR drop, VDD
     - 0.352%
     - 0.416%
   * - boundary skew at slow, flat
     - -0.054 to -0.271 ns
     - +0.128 to +0.260 ns

.. image:: images/top_t7_route.png
   :width: 600
