Top run T2: first routed top
============================

The top with the pipelined dispatcher was taken through the clock tree,
global and detailed routing on the lane views of run L3 after its ECO. Two
floorplan attempts failed first. A fence strip along each SRAM's pin edge for
its capture register made the global placer diverge (GPL-0305, the four thin
regions' overflow grew at every step), and capture flip-flops fixed by the
macro placement script stopped the macro placer (MPL-0050). The capture
flip-flops are now placed by a script that runs after the macro placer, each
in the row of its SRAM output pin just outside the 10.08 um keep-out, and
fixed there.

.. code-block:: text

   capture: 256 capture flip-flops placed at their SRAM pins
   [INFO CTS-0011]  Clock net "clk_core" for macros has 32 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1390 sinks.
   [INFO CTS-0036]  inserted 183 delay buffers
   global route: 2485 antenna diodes at the lanes' pins
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_cand_input.u_beat.gated_clk
   Total          3123457        679545           21.76%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The tree builder balanced the lanes' clock pins, whose views give an
insertion delay of 2.1 to 2.7 ns at the slow corner, against the top's
registers with 183 delay buffers. Timing repair after the tree reached
+0.001 ns and after global routing +0.004 ns setup with hold met at the
0.05 ns margin. Global routing needed all 30 extra iterations and gave up the
non-default rule of one clock net; the remaining overflow lay in the north
band, where the stream registers of the input unit and the output stage stand
in their fence, one track over capacity in 27 places. Detailed routing took
25 minutes at 8 threads and ended with no violation and no antenna fault.

.. list-table::
   :header-rows: 1

   * - figure
     - T1 (placed, no repair)
     - T2
   * - setup WNS, slow corner
     - -4.953 ns
     - +0.004 ns at global route
   * - hold
     - not judged
     - met at global route (0.05 ns margin)
   * - global route overflow
     - 0 (trial)
     - 0 after 30 extra iterations
   * - detailed route violations
     - not run
     - 0

T2 stopped before fill and GDS: the lane was being routed again (run L4), so
its GDS was not there to merge. Its placement, tree and routing settings were
kept for run T3, which runs on the views of the lane of run L4.
