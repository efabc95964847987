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

The second version's rounds, on the same routed database:

.. code-block:: text

   round 1: setup -0.545 ns, hold -0.163 ns, slew 0, capacitance 0
   round 2: setup -0.238 ns, hold 0.037 ns, slew 0, capacitance 0
   round 3: setup 0.071 ns, hold 0.048 ns, slew 0, capacitance 0

Round 1 resized 18 cells and swapped 7 pins for setup and added hold
buffers; the third round found nothing to repair. Its script then stopped on
a ``return`` outside a procedure after writing its database, so the report
and GDS steps of the ECO stage were run by hand with the corrected script and
the stage's key recorded for it.

Sign-off's whole run then passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 5208 s
   SIGNOFF PASS vtx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - L4 (``N_MULT`` = 4)
     - L5 (``N_MULT`` = 3)
   * - logic cells, flip-flops
     - 48,598, 7,248
     - 43,276, 6,966
   * - outline, routed utilization
     - 1,625.40 um, 53.18%
     - 1,564.92 um, 54.65%
   * - setup at slow, hold at fast (sign-off)
     - -0.025 ns, met
     - +0.071 ns, +0.050 ns
   * - IR drop (VDD), power at typical
     - 0.135%
     - 0.084%, 60.17 mW
   * - port registers' clock latency at slow, spread
     - 2.997 ns
     - 3.163 ns, 0.201 ns
   * - coverage, mutants
     - 99.8% / 99.7%, 27 of 30, 16 of 20
     - 99.8% / 99.7%, 26 of 30, 16 of 20

The routed utilization is above the 47% to 53% band of the floorplan check,
because the tree, the leaf buffers of the 443 registers that hung on trunk
nets, and the hold and ECO repairs took more than the 17.5% that the outline
allows for them.

.. image:: images/lane_l5_route.png
   :width: 500

Repeated run
------------

The lane's ECO stage was run again from the committed flow (its key had not
been recorded when the stage was finished by hand) and wrote the same
database, byte for byte (``6_final.odb``, SHA-256 ``9c8e6e20...``); the GDS
differs only in its stream date. Sign-off's whole run was then repeated on
that database with the bench of ``f2cff56``, which holds the tests for four
of the survivors above:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 3636 s
   PASS  drc          3 of 3 items passed, 5034 s
   SIGNOFF PASS vtx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure is as before except the mutants, 28 of 30 and 18 of 20. The
survivors are the chi-square sign compare and bit 0 of the slot record's tag,
which are argued equivalent, and the input unit's free-buffer and
header-taken terms, which change only ``stat_free`` within the dispatcher's
guard (Vertex-locator track fitter, Closed and open). The port latency of the
views is now timed without the SDC's driving cell: 2.922 / 1.916 / 1.364 ns at
slow / typ / fast.
