Rebuild of release 1.2 for the release 1.3 comparison
=====================================================

A fresh clone of ``d4f378a`` (the flow of release 1.2, ``b014aca``, and its
records) with an empty build folder was taken through a plain ``make
signoff`` on a machine shared with the release 1.3 trials, from 08:16 to
12:10 UTC. It passed every part (``signoff: every part passed``) and gave
release 1.2's figures: lane setup +0.104734 ns and hold +0.043005 ns, top
setup +0.021283 ns and hold +0.051447 ns, and the top ECO's rounds
of the release run, ending at round 5 after round 4 had met +0.071 ns. Its
databases are the "release 1.2 (rebuilt)" column in the records of L8 and
T11, and its sign-off figures are the "before" figures of release 1.3:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, func)
     - lane
     - top
   * - ``clk_core`` at the port registers, slow / typical / fast
     - 3.227 / 2.060 / 1.422 ns
     - 5.035 / 3.220 / 2.244 ns
   * - clock skew at slow, port registers' spread
     - 0.629, 0.174 ns
     - 0.489, 0.149 ns
   * - clock-pin slew at typical
     - 79.2 ps
     - 53.0 ps
   * - ``clk_ro``, ``clk_sc`` at the top's registers, slow
     -
     - 0.578, 0.469 ns
   * - setup at slow, hold at fast
     - +0.105, +0.043 ns
     - +0.021, +0.051 ns
   * - power at typical, sustained workload
     - 60.76 mW
     - 292.25 mW for the block, 49.2 mW of it the top's own
   * - of which clock, sequential, combinational, macro
     - 26.89, 17.11, 14.67, 2.09 mW
     - 22.88, 15.57, 5.80 mW, and 248.0 mW in the SRAMs and lanes

The power figures are estimates on the SRAM's typical-only model.

Flat timing of the same build (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - lane
     - boundary skew, slow (func and shift)
     - boundary skew, fast (func and shift)
   * - ``u_lane0``
     - +0.055 ns
     - +0.021 ns
   * - ``u_lane1``
     - +0.108 ns
     - -0.019 ns
   * - ``u_lane2``
     - +0.062 ns
     - -0.029 ns
   * - ``u_lane3``
     - +0.029 ns
     - +0.060 ns

Worst flat slack: setup +0.021 ns at slow, hold +0.139 ns at slow and
+0.035 ns at fast, in both modes.
