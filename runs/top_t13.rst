Top run T13: tie cells, long wires and SRAM clocks
==================================================

T13 is the top of the frozen RTL (``61f41d4``) on the views of lane run L9,
with the flow of ``1035403``: the fixes that T12's first ECO round called
for (``runs/top_t12.rst``). It was run from placement on T12's floorplan.

Placement
---------

Before repair, the resize step now made every tie cell again beside its
load and gave each gate or flip-flop whose net spans over 300 um an
``sg13g2_buf_8`` beside it:

.. code-block:: text

   lane_inputs: 1194 buffers beside lane pins
   [INFO RSZ-0042] Inserted 568 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 363 tie sg13g2_tiehi instances.
   resize: 1104 gates and flip-flops with nets over 300 um get a buffer
   [INFO RSZ-0038] Inserted 351 buffers in 350 nets.

Tree step
---------

Each SRAM joined the clock net within 500 um whose arrival came nearest
0.2 ns before its capture registers. The queue's banks found no net near
that aim and joined delay nets 0.35 ns earlier, and the reorder buffer's
bank 0 a leaf 0.29 ns later:

.. code-block:: text

   sram_clock: u_cand_queue.u_queue_bank0.u_macro/A_CLK joined to delaynet_13_clk_core of clk_core, 31.6 um away, at 2.754 ns for a target of 3.103 ns
   sram_clock: u_reorder_buffer.u_rob_bank0.u_macro/A_CLK joined to clknet_5_0__leaf_clk_core_regs of clk_core, 352.7 um away, at 3.817 ns for a target of 3.528 ns

On placement estimates at the slow corner, ``clk_core`` reached the top's
port registers at 3.228 ns (3.137 to 3.781 ns) and all its registers at
3.476 ns on average, with 1,141 tree cells of 45,638 um^2 in 29 levels
(``scripts/clock_tree_report.tcl``). The registers under each clock gate
were clocked at means from 3.02 to 3.69 ns, and the 1,410 ungated ones at
3.69 ns. The tree step's repair added 212 hold buffers.

Global routing ended without overflow (Metal2 32.3%, Metal3 37.7%, Metal4
22.2%, Metal5 13.7%, TopMetal1 5.6%), and its repair reached the setup margin
(+0.100 ns) after sizing 70 cells, adding 20 buffers and swapping 33 pins,
and added 23 hold buffers (T12: -0.133 ns).

ECO
---

The first extraction read:

.. code-block:: text

   eco: round 1: setup 0.474 ns, hold -0.149 ns, slew 149, capacitance over 80% 2 (worst 0.832), lane clock gap 0.051 ns, partly extracted nets 0

against setup -0.221 ns, 506 slew and 61 load misses in T12. The tie nets
are gone from the misses. The worst hold paths run from the reorder
buffer's write data into its bank 0, whose clock leaf was 0.39 ns later
than the write data's registers at the fast corner. The slew misses are
the lanes' status outputs into the dispatcher (up to 2.06 ns on
``u_lane1/stat_load[7]``) and the configuration wires into the lanes (up to
1.57 ns), all nets that the repair at global routing had left within its
0.875 ns on the router's estimate.

The ECO's first round then gave every output of each lane, not only the
failing ones, a buffer placed at the lane's origin, and the legalizer moved
them up to 1.69 mm:

.. code-block:: text

   max displacement         1691.6 u
   eco: 1544 nets rerouted

The run was stopped in that round's incremental global route. A hardened
block's outputs are now buffered only where they fail, beside the pin
(``105b315``). T13's ECO was not run again, since T14 started from the same
placement with the tree step's branch balancing and read better at its
first extraction.
