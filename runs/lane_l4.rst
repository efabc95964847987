Lane run L4: the frozen lane
============================

The lane RTL whose schedule is derived from ``II`` (so that ``N_MULT`` 3 and 5
build) was run from synthesis through the ECO stage with the settings of run
L3 and the two changes L3 called for: the kit's OpenRCX rules in the final
report, and the ECO. Synthesis gave 48,598 logic cells and 7,248 flip-flops
(L2: 48,659 and 7,248); the outline stayed 1,625.40 um square. Repair after
the clock tree reached +0.040 ns and after global routing +0.008 ns setup,
with hold met at the 0.03 ns margin and no overflow.

The ECO extracted the routed lane, with 12% more capacitance for the slow
corner and 12% less for the fast one, and read it at -0.379 ns setup and
-0.372 ns hold. It inserted 12 buffers for fanout, resized 20 cells for setup
(+0.308 ns) and added 349 hold buffers (+0.050 ns), then routed the 2,052
touched nets again with no violation.

.. code-block:: text

   worst slack max -0.379
   worst slack min -0.372
   [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
   eco: 2052 nets rerouted
   Design area 1366063 um^2 53% utilization.

Sign-off of the ECO's database passed slew, capacitance, fanout, hold at every
corner and mode, routing, antennas, the power grid and equivalence. One setup
endpoint misses at the slow corner by 0.025 ns, on a path from the
datapath's tag hold register into the covariance update, which the ECO had
met by 0.3 ns against the parasitics before it routed the touched nets again.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.024889 ns (at least 0), u_datapath.u_tag.q[51]$_DFF_PN0_/Q
        to u_datapath.c11_next_q[25]$_DFF_PN0_/D; 1 of 14794 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless noted)
     - L3, sign-off
     - L4, sign-off
   * - setup WNS / TNS
     - -0.769 / -12.42 ns
     - -0.025 / -0.025 ns (1 endpoint)
   * - hold WNS, all corners
     - -0.279 ns
     - met
   * - slew, capacitance, fanout
     - 5 pins over
     - clean
   * - utilization (cells, macros over core)
     - about 53%
     - 53%

The flow's own stage logs of L4 before the ECO were lost: the first version
of the ECO recipe cleared the lane's whole log folder, because a suffix was
added to the last folder of a list only. The recipe was corrected; the
figures above up to the ECO come from the stage reports and the run's
console output. A second ECO round would take the last endpoint, but it
changes the lane's timing views and so reruns the top, and was not run in
this pass.
