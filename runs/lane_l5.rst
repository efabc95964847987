Lane run L5: three multipliers, routed, and an ECO that diverged
================================================================

L5 is the lane of the RTL frozen at ``61f41d4`` (``N_MULT`` = 3, the loop
closing within 24 cycles, the finish-retry fix). Synthesis gave 43,278 logic
cells and 6,966 flip-flops, and the floorplan derived a core of 1,542.24 um
and a die of 1,564.92 um square from them:

.. code-block:: text

   lane: 43278 cells without buffers, 6966 flip-flops
   lane: cells 794054 um2 (scan), macros 300205 um2, core 2371574 um2 at 52%
   lane: core side 1542.24 um, die side 1564.92 um

With ideal clocks the placed lane read -0.36 ns, on the reciprocal's seed
path. After the tree the flow read -0.70 ns before repair (launch on the
phase-0 gated tree, 0.39 ns later than the capture on the busy tree), and
global routing brought it to 0.00 ns with no overflow. The tree step gave 443
registers that hung on trunk nets a leaf buffer of their own. Detailed
routing took 35 minutes at 8 threads, and the flow's final report, on one
nominal extraction, read +0.15 ns.

The ECO's first version then ran three judged rounds on sign-off's corner
extraction (the kit's rules, 1.12 times at the slow corner):

.. code-block:: text

   round 1: setup -0.545 ns, hold -0.163 ns, slew 0, capacitance 0
   round 2: setup -0.469 ns, hold 0.029 ns, slew 0, capacitance 0
   round 3: setup -0.789 ns, hold 0.050 ns, slew 0, capacitance 0

Each round repaired to +0.3 ns against its own figures and ended worse once
the touched nets were routed. The worst path at the start of round 3 runs
from a multiplier's result register through ``fanout22165``, a
``sg13g2_buf_1`` that the round's fanout repair inserted, now driving
0.198 pF in 1.07 ns: the timer judged every new net without a wire. The
third round was stopped. The ECO now repairs setup by sizing and pin swaps
only, which keep the routed wires, and buffers only where a slew or
capacitance limit is broken; its rounds run again from the routed database.
