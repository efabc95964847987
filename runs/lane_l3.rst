Lane run L3: first routed lane
==============================

The lane of run L2 was taken through the clock tree, routing, fill and GDS,
and sign-off was run on it whole. The clock tree holds 148 clock gates and two
SRAMs on the macro branch and 320 free registers on the register branch. To
balance the gated branches against the free ones the builder added 170 delay
buffers, so every register and both SRAMs see the clock about 2.7 ns after
the port, and the clock gates about 1.1 ns after it. Global routing had no
overflow, and detailed routing ended with no violation after one antenna
round.

.. code-block:: text

   [INFO CTS-0036]  inserted 170 delay buffers
   Total          1651660        539851           32.69%             0 /  0 /  0
   finish report_wns            wns max -0.40
   clk_core period_min = 8.74 fmax = 114.46

Sign-off judged setup, hold, slew and capacitance as failed and every other
check of the layout as passed (routing, antennas, LVS, power grid, IR drop,
equivalence, gate-level bench). Its slow corner takes the kit's nominal
OpenRCX result with 12% more capacitance, where the flow's final report used
the flow's older rule file without that spread, so the flow read the lane
0.37 ns better than sign-off.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.76851 ns ... 33 of 14794 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.18316 ns ... u_bank0.u_macro/A_DIN[12]; 11 of 14793 endpoints miss
   fail slew/func/slow_1p08V_125C: 3 pins over; worst ... a_q[24]$_DFF_PN0_/D 2.722 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst output889/X 322.8 fF (at most 300)

The worst setup paths were the reset synchronizer's recovery paths through
the reset buffer tree and the reciprocal's seed lookup. The hold misses are at
the SRAM data inputs, whose 0.97 ns hold time at the slow corner the repair
at global route had met against its estimated wires. An ECO stage was added
to the flow as a result. It extracts the routed lane with the kit's own
OpenRCX rules, scaled by 1.12 for the slow corner and 0.88 for the fast one,
repairs fanout, slew and capacitance with a 15% margin, setup with 0.3 ns and
hold with 0.05 ns against those parasitics, and routes again the nets whose
pins changed. On L3 one such round gave, in the flow's own report after
re-extraction, setup -0.25 ns (a ``cfg_beam_x`` input path) and no hold miss.
The final report now uses the kit's rule file too.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless noted)
     - L3 routed, flow report
     - L3 routed, sign-off
     - L3 after the ECO, flow report
   * - setup WNS / TNS
     - -0.40 / -4.23 ns
     - -0.769 / -12.42 ns
     - -0.25 / -2.25 ns
   * - hold WNS
     - -0.35 ns (SRAM ``A_DIN``)
     - -0.279 ns slow, -0.183 ns fast
     - met
   * - fanout over 8
     - 10 pins
     - not judged
     - 1 pin
   * - DRC, LVS
     - not run
     - DRC see below, LVS clean
     - not run

The lane's mutant check at its own level caught 24 of 30 (85% needed). The
survivors are a chi-square sign compare, a tag hold register, the
reciprocal's negative-input guard, the first stage of the reset synchronizer
without its reset, and one bit of the z-window compare; they need better
tests. L3's RTL was then replaced by the N_MULT-general lane (run L4), so the
ECO was not signed off on L3.
