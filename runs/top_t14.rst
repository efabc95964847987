Top run T14: balanced clock-gate branches
=========================================

T14 is the top of the frozen RTL (``61f41d4``) on the views of lane run L9,
with the flow of ``bc41326`` from the tree step and of ``105b315`` for the
ECO. It starts from T13's placement, which those commits leave unchanged.

Tree step
---------

Before the SRAMs joined, each clock gate's registers and the ungated ones
were brought to one arrival, and again after the lanes were aligned:

.. code-block:: text

   gate_balance: branches brought to 3.359 ns
   gate_balance: 20 delay buffers taken out, 4 added
   lane_clock: u_lane0 gets sg13g2_buf_4, gap -0.065 ns, -0.011 ns from its target
   lane_clock: u_lane1 gets no delay cell, gap -0.001 ns, 0.035 ns from its target
   lane_clock: u_lane2 gets sg13g2_buf_4, gap -0.155 ns, -0.009 ns from its target
   lane_clock: u_lane3 gets no delay cell, gap -0.081 ns, -0.038 ns from its target
   gate_balance: branches brought to 3.262 ns
   gate_balance: 5 delay buffers taken out, 4 added

On placement estimates at the slow corner the branches' means then lay
between 3.14 and 3.53 ns (T13: 3.02 to 3.69 ns), 22 of the 25 within
3.14 to 3.34 ns. The reorder buffer's pipeline register (3.53 ns) and its
bank 1 capture registers (3.41 ns) have no delay buffer of their own to
take out. ``clk_core`` reached the top's port registers at 3.153 ns
(3.127 to 3.325 ns), with 1,121 tree cells of 44,867 um^2 in 24 levels,
and the step's repair added 137 hold buffers (T13: 212).

Global routing ended without overflow (Metal2 32.6%, Metal3 37.9%, Metal4
22.0%, Metal5 13.7%, TopMetal1 5.8%), and its repair reached +0.122 ns of
setup after sizing 55 cells, adding 18 buffers and swapping 25 pins, and
added 29 hold buffers. The tree step took 5 minutes, global routing 12 and
detailed routing 13.

ECO
---

The ECO of ``105b315`` was clean at its third round:

.. code-block:: text

   round 1: setup 0.741 ns, hold -0.109 ns, slew 144, capacitance over 80% 6 (worst 0.905), lane clock gap 0.090 ns, partly extracted nets 0
   round 2: setup 0.752 ns, hold 0.081 ns, slew 7, capacitance over 80% 0 (worst 0.675), lane clock gap -0.033 ns, partly extracted nets 0
   round 3: setup 0.752 ns, hold 0.078 ns, slew 0, capacitance over 80% 0 (worst 0.654), lane clock gap -0.033 ns, partly extracted nets 0

Round 1 sized 36 drivers up, buffered nine nets (seven of them lane outputs,
beside their pins), added 98 hold buffers and rerouted 295 nets, with the
legalizer moving no cell more than 63 um. The hold misses that it repaired
were the SRAMs' data inputs (``u_reorder_buffer.u_rob_bank0.u_macro/A_DIN[11]``
at -0.109 ns at the fast corner), whose clock pins stand behind their own
buffer on a leaf, and some scan inputs. The routed top before its ECO was
thus 0.01 ns from sign-off's setup and 0.19 ns from its hold, over the
0.15 ns that the flow aims at.

.. image:: images/top_t14.png
   :width: 600

Sign-off and flat timing
------------------------

Sign-off with ``--record`` passed 26 checks, timing among them (setup
+0.752 ns at slow, hold +0.085 ns at fast, every electrical item within the
SDC's and Liberty's limits), and failed three that the run's conditions
decided: ``drc``, whose KLayout was killed by the kernel for memory while
the lane's sign-off and an ECO ran beside it, and ``lvs`` and ``levels``,
which found no passing run of the lane's own, since the lane's sign-off was
being run again in the same build folder at the time. The lane's run then
passed every check (``SIGNOFF PASS vtx_lane: 29 passed``).

``make flat-timing`` on the sign-off's netlists and extractions met both
margins (setup +0.385 ns at slow, hold +0.074 ns at fast) and failed on
four pins of two nets at slow, two outputs of ``u_lane1`` into the
dispatcher at 1.26 and 1.29 ns that the top's own timing through the lane
view held within 1.25 ns, and on ``u_lane2``, whose port registers were
clocked 0.058 ns before the top's at slow:

.. code-block:: text

   lane     lane_regs   lane_ns lane_spread  top_regs    top_ns   skew_ns
   u_lane0        415     3.149     0.533       417     3.164    -0.015
   u_lane1        415     3.171     0.528       417     3.169     0.003
   u_lane2        415     3.212     0.533       417     3.271    -0.058
   u_lane3        415     3.143     0.533       417     3.141     0.002

The ECO's own measure of the four gaps, from the lane views, differed from
flat timing by 0.030 to 0.031 ns for every lane, in the same direction.
Run T15 takes up both findings from T14's routed database.
