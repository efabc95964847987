Top run T8: lane latency per clock-pin transition, and an ECO that keeps its routed wires
========================================================================================

T8 is the top of the frozen RTL (``61f41d4``) on views of the lane of run L5,
with the flow of ``f16c0a7``. Synthesis, floorplan and placement are those of
T7 (their inputs are unchanged); the run starts at the clock tree. It takes
the two causes that T7 left open.

Causes and fixes
----------------

*Lane latency at an ideal edge.* T7 aligned each lane's port registers with
the top's using the lane's latency for an ideal clock edge, while the top's
``sg13g2_buf_2`` beside three lane pins gave a 0.44 ns edge. The lane's
latency is now timed for clock-pin transitions of 0 to 0.6 ns
(``scripts/port_latency.tcl``, one corner a session), and the alignment
takes it at the transition that the top's tree delivers to each pin:

.. code-block:: text

   port latency at slow with a 0.000 ns edge: mean 2.922 ns, 2.816 to 3.000 ns over 415 registers
   port latency at slow with a 0.200 ns edge: mean 3.012 ns, 2.906 to 3.103 ns over 415 registers
   port latency at slow with a 0.450 ns edge: mean 3.086 ns, 2.980 to 3.183 ns over 415 registers

*The ECO's own buffers.* T7's remaining setup path ran through an
``sg13g2_buf_1`` and an ``sg13g2_dlygate4sd3_1`` that ``repair_design``
inserted, chosen for their pin loads because their nets had no extracted
wire. The ECO no longer calls ``repair_design``. A driver over a slew or
capacitance limit is taken one drive strength up, which keeps its routed
wire. A trial ECO with sizing alone (its first two rounds, then stopped)
showed what sizing cannot reach: the reorder buffer's write data, where
``sg13g2_nor2_2``, ``sg13g2_nand2_2`` and ``sg13g2_nand3_1`` gates, each at
the largest size the library has, drive 0.1 to 0.2 pF of routed wire with
1.0 to 2.4 ns edges:

.. code-block:: text

   round 1: setup -2.251 ns, hold -0.168 ns, slew 4, capacitance 1, lane clock gap -0.134 ns, partly extracted nets 0
   round 2: setup -0.961 ns, hold 0.050 ns, slew 2, capacitance 1, lane clock gap 0.042 ns, partly extracted nets 0
   round 3: setup -1.149 ns, hold 0.050 ns, slew 2, capacitance 0, lane clock gap 0.041 ns, partly extracted nets 0

Such a gate on a failing path now gets an ``sg13g2_buf_8`` beside it that
takes over the net's loads, so the gate drives a few microns. Until the next
round extracts it, the buffer's net is loaded with the old net's extracted
wire capacitance. The ECO runs four rounds of repair and a fifth that only
judges, so the last edits are seen on their own extraction.

*Global route.* With the lane clock buffers in new places the global route
kept one Metal5 overflow after the stock 30 iterations, at the north band's
east end where the fitted-track bus turns east (the spot that T7 cleared
near the end of its iterations):

.. code-block:: text

   violation type: Horizontal congestion
	srcs: net:net1386 net:fit_data[54] net:u_reorder_buffer.u_fit_output.entry\[121\] ...
	comment: capacity:18 usage:19 overflow:1
	bbox = (2592.0000, 3261.6000) - (2599.2000, 3268.8000) on Layer -

It now gets 60 iterations and was clear after 38.

Flow
----

The tree's alignment put one ``sg13g2_buf_2`` or ``sg13g2_buf_4`` before
each lane pin (two before ``u_lane2``), within 0.063 ns on the placement
estimate. Detailed routing ended without violations after the flow's antenna
repair (21 diodes). The flow's final report, on one nominal extraction, read
-1.44 ns (the reorder buffer's write data).

The ECO's rounds, each judged on sign-off's corner extraction:

.. code-block:: text

   round 1: setup -2.251 ns, hold -0.168 ns, slew 4, capacitance 1, lane clock gap -0.134 ns, partly extracted nets 0
   round 2: setup 0.106 ns, hold -0.061 ns, slew 0, capacitance 1, lane clock gap 0.074 ns, partly extracted nets 0
   round 3: setup 0.106 ns, hold 0.050 ns, slew 0, capacitance 0, lane clock gap -0.097 ns, partly extracted nets 0
   round 4: setup 0.105 ns, hold 0.049 ns, slew 0, capacitance 0, lane clock gap -0.044 ns, partly extracted nets 0
   round 5: setup 0.105 ns, hold 0.050 ns, slew 0, capacitance 0, lane clock gap -0.038 ns, partly extracted nets 0

Round 1 put buffers behind 99 gates, sized up two drivers for the limits and
100 cells for setup, and added 237 hold buffers (889 nets routed again).
Later rounds moved the lane clock of ``u_lane3`` and added five hold buffers
(12, 5 and 8 nets). Round 5 found the database within every bar of the ECO
(setup 0.05 ns, hold 0.02 ns, lane clock 0.04 ns), so it changed nothing.
The ECO took 28 minutes.

Sign-off
--------

The whole sign-off run on the ECO's database (``make signoff-top``) passed
every check; ``slack`` and ``electrical`` failed only on their pending rows,
which nothing fails under any more, and ``record`` on T7's figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2307 s
   PASS  lvs          11 of 11 items passed, 1072 s
   FAIL  electrical   19 of 20 items passed, 1484 s
        fail pending/*: nothing fails under the pending row vtx_fitter:electrical: remove the row
   FAIL  slack        39 of 40 items passed, 1485 s
        fail pending/*: nothing fails under the pending row vtx_fitter:slack: remove the row
   SIGNOFF FAIL vtx_fitter (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

With the two rows removed, a second whole run with ``--record`` wrote the
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1359 s
   PASS  drc          3 of 3 items passed, 3069 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup meets by 0.095 ns at slow (the reorder buffer's head pointer into its
count), hold by 0.048 ns at fast. The worst capacitance is 591.9 fF against
600 on a ``fit_data`` output buffer, the worst slew 2.341 ns against 2.507.

Flat timing with the lanes' netlists and parasitics meets setup (+0.076 ns)
and hold (+0.163 ns at slow) in both modes, and the boundary skew is within
0.06 ns at every corner:

.. code-block:: text

   lane     lane_regs   lane_ns lane_spread  top_regs    top_ns   skew_ns
   u_lane0        415     4.976     0.205       417     4.941     0.034
   u_lane1        415     4.899     0.202       417     4.844     0.055
   u_lane2        415     5.120     0.205       417     5.081     0.039
   u_lane3        415     5.060     0.190       417     5.037     0.023

.. list-table::
   :header-rows: 1

   * - figure
     - T7 (after its ECO)
     - T8 (after its ECO)
   * - setup WNS at slow
     - -1.373 ns, 2 endpoints
     - +0.095 ns
   * - hold
     - +0.045 ns
     - +0.048 ns
   * - slew, capacitance misses
     - 0, 4
     - 0, 0
   * - cell area
     - 593,880 um^2
     - 596,880 um^2
   * - power, workload at typical, the top's own logic
     - 48.63 mW
     - 48.69 mW
   * - IR drop, VDD / VSS
     - 0.416% / 0.401%
     - 0.544% / 0.549%
   * - boundary skew at slow, flat
     - +0.128 to +0.260 ns
     - +0.023 to +0.055 ns
   * - flat setup at slow
     - -1.373 ns
     - +0.076 ns

The IR drop rose to 0.549%, with its worst point at a buffer on the die's
south edge (``wire5034`` at 2,252 um, 18.6 um), and stays within the top's
share of 1.5%. The cause of the rise was not looked into.

.. image:: images/top_t8_route.png
   :width: 600
