Top run T3: the frozen top, routed and signed off once
======================================================

The top of the frozen RTL was run from synthesis through the ECO stage on the
views of lane run L4, with the settings of run T2. The tree builder balanced
the 32 macro sinks (the lanes' clock pins, the SRAMs and the clock gates)
against 1,390 register sinks with 205 delay buffers. Repair reached +0.006 ns
after the tree and +0.001 ns at global route, with 2,422 antenna diodes at
the lanes' pins and no overflow. Detailed routing took 16 minutes at 8
threads and ended clean.

The flow's final report read -1.18 ns setup at the slow corner. The ECO read
the extracted top at -1.929 ns setup and -0.181 ns hold, inserted 269
buffers on 336 nets for slew and capacitance, resized 120 cells for setup
(+0.196 ns, short of its 0.3 ns margin) and added 115 hold buffers, and
routed 2,708 nets again. After the reroute the flow read -1.09 ns, worse in
total slack than before the ECO (-29.95 against -15.27 ns).

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.6228 ns, u_cand_input.u_beat.q[37]$_DFF_PN0_/Q
        to u_cand_input.write_ptr_q[6]$_DFFE_PN0P_/D; 59 of 10688 endpoints miss, by 52.67 ns in all
   fail slew/func/slow_1p08V_125C: 17 pins over; worst lane_diode_1269/A 2.756 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 43 pins over; worst load_slew7034/X 436.5 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_sc/X 16 (at most 8)
   fail nets: 1 nets break an antenna rule: u_reorder_buffer.u_rob_bank1.wdata[48] on Metal2 (ratio 358.09, at most 200.00)

Sign-off found hold met at every corner and mode, and the checks of
structure, equivalence, crossings, placement, routing, the power grid, IR
drop, power, coverage, mutants and the bench passed. DRC (the kit's main
rules, the lanes taken from their own passing run) and LVS passed in a run of
their own. The ``levels`` check fails because the lane's run L4 is not a
PASS. The worst setup path is the input unit's header check: the beat
register feeds the (64,57) decode and the length check into the queue's
write pointer, 35 cells, which the placed top already showed at -1.33 ns
before repair. It needs a pipeline stage in the RTL, which is frozen, so the
change waits for a reason from this report. The slew misses are at the
antenna diodes beside the lanes' inputs, where long nets from the column end;
the capacitance misses are on buffers that the ECO's own repair inserted,
whose wires came out longer once routed; the fanout miss is the root buffer
of the small ``clk_sc`` tree.

Flat timing of the top with its four lanes (``make flat-timing``, sign-off's
netlists and parasitics of both levels) reads -1.623 ns setup at the slow
corner in ``func``, with -1.519 ns on paths from the configuration copies into
the lanes, and -0.064 ns hold at the fast corner from a lane's output tag into
the reorder buffer. The lanes' registers are clocked 0.30 to 0.59 ns before the
top's at the slow corner, and 0.07 to 0.22 ns before at the fast one, because
the top's tree balanced against the lanes' views, which give their mean
insertion delay and not the spread of their registers.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless noted)
     - T2, global route
     - T3, flow before the ECO
     - T3, sign-off
   * - setup WNS / TNS
     - +0.004 / 0 ns
     - -1.18 / -15.27 ns
     - -1.623 / -52.67 ns (59 endpoints)
   * - hold
     - met
     - not judged
     - met at every corner
   * - slew, capacitance, fanout over the limit
     - not judged
     - not judged
     - 17, 43 and 1 pins
   * - antenna
     - not judged
     - clean
     - 1 net
   * - DRC, LVS
     - not run
     - not run
     - clean (main rules, lanes as black boxes), LVS clean

Sign-off's gate-level runs failed in 18 of 24 items, with ``CNT_CORRECTED``
counting words that the RTL runs did not. They start from random register
and memory contents, and a synchronized reset that powered up at 0 saw no
edge when the bench asserted the reset pin, so the registers behind it kept
their random values through reset. The bench now holds the resets released
for three ``clk_sc`` cycles before the power-on assertion, and a separate
gate-level run of sign-off on the same netlists passes all 24 items, at both
levels.

The lanes' abstract has no antenna areas, so sign-off's antenna check leaves
the lanes' inputs out; the diodes beside them stand in, and the kit's
stricter antenna deck was not run on the top's GDS.
