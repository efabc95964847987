Top run T6: the top on L5's lanes, routed; its first ECO stalled
================================================================

T6 is the top of the frozen RTL (``61f41d4``) on views of lane run L5's
routed database, with the floorplan after runs T4 and T5: the channels beside
the queue's banks have no rows, those beside the reorder buffer keep theirs.
Placement put 1,352 buffers beside the lanes' inputs and read -2.56 ns with
ideal clocks, on the reorder buffer's write grants. After the tree, the
clock split took the ``clk_sc`` root and five other nets to a fanout of 8 or
less, 100 registers moved off trunk nets, and the alignment left every lane's
port registers within 0.05 ns of the top's facing registers:

.. code-block:: text

   lane_clock: u_lane0 gets sg13g2_buf_4, -0.049 ns left
   lane_clock: u_lane1 gets sg13g2_buf_16, 0.012 ns left
   lane_clock: u_lane2 gets sg13g2_buf_2, -0.015 ns left
   lane_clock: u_lane3 gets sg13g2_buf_4, 0.033 ns left

Repair after the tree and at global route met setup and hold, global routing
ended with no overflow and detailed routing with no violation and no antenna
error. The flow's final report, on one nominal extraction, read -0.89 ns.

The ECO read the extracted top at -1.585 ns setup and -0.148 ns hold, with
386 pins over their slew limit and 219 over their capacitance limit. The
worst path is the reorder buffer's write data, where two ``sg13g2_nand3_1``
gates drive 0.24 and 0.21 pF of routed wire; most slew misses are long nets
from the dispatcher's port registers to the buffers beside the lanes' inputs
and from the candidate pins to the input unit's beat register. The electrical
repair buffered the nets, the legalizer moved their neighbours, and the
incremental global route of the 3,417 touched nets was still in maze routing
(``GlobalRouter::endIncremental``) after 62 minutes of one thread, so the run
was stopped. The top's ECO now repairs timing only, by sizing and pin swaps
and hold buffers, in one round; the slew and capacitance misses stay open.

Sign-off judged the routed top before its ECO (``-D top_variant=base``),
every check but the decks and ``levels``, which wait for the lane's finished
run; those passed in a run of their own once the lane's run L5 had passed
(DRC with the kit's main rules in 2,198 s, the lanes and SRAMs as black
boxes):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.5843 ns, u_reorder_buffer.result_count_q[0]$_DFF_PN0_/Q
        to u_reorder_buffer.u_write_data.q[81]$_DFF_PN0_/D; 44 of 10712 endpoints miss, by 25.22 ns in all
   fail hold/func/fast_1p32V_m40C: -0.11984 ns, u_reorder_buffer.u_write_data.q[121]$_DFF_PN0_/Q
        to u_reorder_buffer.u_rob_bank1.u_macro/A_DIN[57]; 155 of 10703 endpoints miss, by 6.762 ns in all
   fail slew/func/slow_1p08V_125C: 386 pins over; worst lane_input2138/A 3.275 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 219 pins over; worst u_dispatcher.u_in_data.q[104]$_DFF_PN0_/Q 523.6 fF (at most 300)
   fail slow_1p08V_125C: 1 of 28769 loaded nets have no or partial parasitics (unrouted or open?): u_reg_file.u_tmr_noise2.copy_c\[8\]
   SIGNOFF FAIL vtx_fitter (not signed off): 22 passed; failed: antenna, parasitics, clocks;
        open: slack, electrical; not run: drc, lvs, levels
   PASS  lvs          11 of 11 items passed, 880 s
   PASS  drc          3 of 3 items passed, 2198 s
   FAIL  levels       1 of 2 items passed
        fail pending/*: nothing fails under the pending row vtx_fitter:levels: remove the row

The antenna, clock and ``levels`` checks themselves passed; they fail only
because ``signoff/pending`` still held rows for the antenna net, the clock
slew and the lane's run of run T3, which this run no longer has, so the rows
were removed. Fanout, the
clock-pin slew at the typical corner and the clock tree's port skew all
pass, as do placement, routing, the grid, IR drop with the feed at the strap
ends, power, equivalence, the RTL match, crossings, the bench, coverage,
mutants and the gate-level runs. The header check of run T3 is gone from the
worst paths. The hold misses run from the reorder buffer's write data
register to its east bank's data pins, which the flow's hold repair had met
against its global-route estimates; the ECO that would have judged them on
the extracted wires did not finish.

.. image:: images/top_t6_route.png
   :width: 600
