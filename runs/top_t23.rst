Run T23: the top laid out again from the RTL of ``e1f4fd6``
==========================================================

T23 is the top built from the RTL of ``e1f4fd6``, which mends two defects
of the top and leaves the lane's RTL as it was: the candidate input now
holds a beat that would go into the queue bank whose dispatcher read a
write has just pushed back, once the write pointer has reached bank 1 after
a reset, and each end of the register port enters reset at an edge of its
own clock. The flow is that of ``adb07d0``, unchanged apart from a comment
in the top's flow SDC, so T23 is T22's flow on new RTL. The lanes are L11
built again in the same build folder from the same files; their ECO rounds
repeated L11's figure for figure. Placement and the tree step ran at four
threads, routing and the ECO at eight, stage by stage in one build folder.
It is not a release, since it was not built from a fresh clone by ``make
signoff SIGNOFF_FLAGS=--release``.

.. figure:: images/top_t23.png

   Routed top of T23 (lanes as abstracts).

What the RTL change costs
-------------------------

The synthesized top holds 13,177 cells before scan insertion. The bank rule
adds three inputs to the candidate input and one flip-flop, and the port's
resets add two two-stage synchronizers, two multiplexers and resets on the
core end's 81 held bits.

Placement, tree and routing
---------------------------

Global placement and the tree step ran as in T22. The tree step added 188
hold buffers (T22: 168) and the repair after global routing 46 (71), where
the last endpoints were the queue and reorder-buffer SRAMs' data inputs:

.. code-block:: text

   0 |  0 |  0 | 0 | +0.0% | -0.045 | -0.332 | u_cand_queue.u_queue_bank0.u_macro/A_DIN[35]
   final | 0 | 46 | 0 | +0.0% | 0.081 | 0.000 | u_reorder_buffer.g_lane[1].g_entry[0].u_result.q[68]$_DFF_PN0_/SCD

Global routing converged after 6 extra iterations with no overflow on any
layer (Metal2 31.6%, Metal3 38.1% of its derated resource), as in T22.

ECO
---

The ECO ran all five rounds:

.. code-block:: text

   round 1: setup 0.436 ns, hold -0.045 ns, slew 133, capacitance over 80% 7 (worst 0.888), lane clock gap 0.249 ns
   round 2: setup 0.250 ns, hold 0.075 ns, slew 9, capacitance over 80% 0 (worst 0.725), lane clock gap -0.049 ns
   round 3: setup 0.250 ns, hold 0.076 ns, slew 0, capacitance over 80% 0 (worst 0.658), lane clock gap -0.049 ns
   round 4: setup 0.250 ns, hold 0.081 ns, slew 0, capacitance over 80% 0 (worst 0.658), lane clock gap -0.049 ns
   round 5: setup 0.250 ns, hold 0.080 ns, slew 0, capacitance over 80% 0 (worst 0.658), lane clock gap -0.049 ns
   eco: round 5 judges the last edits and leaves them as they are

Round 1 buffered 166 lane outputs beside their pins and sized 36 drivers
up, round 2 buffered 10 more and sized 3. On the first extraction
``u_lane0``'s port registers stood 0.219 ns before the top's facing
registers against an aim of -0.030 ns; from round 3 on the four lanes stand
at -0.060, -0.057, -0.039 and -0.067 ns, within the ECO's 0.04 ns of the
aim, and each round again replaced ``u_lane2``'s delay cell. Setup fell from
T22's +0.516 ns to +0.250 ns, above the +0.10 ns margin; the worst paths
were not read before this record was written. The routed top stood 0.186 ns
above and 0.125 ns below its last round's setup and hold before the ECO.

Sign-off
--------

The lane's run (``signoff run signoff/vtx_lane.toml``, extra DRC rules
included) on the rebuilt L11 gave SIGNOFF PASS ``vtx_lane`` with 30 checks
passed, ``record`` 17 of 17 against the rows that L11 wrote (setup
+0.332 ns, hold +0.080 ns, 48.806 mW, 13,954 excepted endpoints), so the
rebuilt lane is L11.

The top's run with ``--record`` (1 h 30 min), started once T23's ECO and
the lane's run had ended, gave SIGNOFF PASS ``vtx_fitter`` with 30 checks
passed, DRC and LVS included, and wrote the top's rows of
``runs/signoff.csv``: setup +0.250 ns at slow, hold +0.069 ns at fast,
237.51 mW for the block at typical (an estimate on the SRAM's typical-only
model), 20,372 synthesized cells. The mutant that inverted ``rst_core_n`` in
the port's test-mode reset is caught; the two survivors left are those
listed before (``issued_q`` and a lane store's read capture).

``make flat-timing`` on the sign-off netlists and parasitics of T23 and the
rebuilt L11 passed every mode and corner (22 minutes, 3.0 GB). The lanes'
port registers stand 0.030 to 0.045 ns after the top's facing registers at
slow and -0.001 to +0.013 ns at fast, within the 0.05 ns goal, so the miss
of T22 (``u_lane0`` at 0.065 ns) is not repeated:

.. code-block:: text

   func   slow   setup       0.250        0.000
   func   fast   hold        0.069        0.000
   u_lane2        415     3.044     0.476       417     2.999     0.045
   worst load against its driver's limit: 0.795 (0.2385 of 0.3000 pF at u_lane0/u_input.load[10]$_DFF_PN0_/Q)
   pins over their slew limit: 0

The scan, four-state and layout scripts were not run on T23, whose top was
then replaced by T24.
