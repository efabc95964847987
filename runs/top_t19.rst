Runs T19 and T20: the north band's entry into the column
=========================================================

The top's global route of the release run of ``3b35425`` and of T18 did not
converge. The overflow began where the north band meets the column's west
edge (x from 1,500 to 1,700 um, y from 3,200 to 3,400 um), and the router
then pushed wires over the north-east corner of ``u_lane0``, where the top
has no routing layer, so the overflow swung between 300 and 14,000 global
cells. T19 and T20 are trials of the placement, tree and global routing
steps on the release run's netlist and lane views, with the flow of
``eb174ed`` (layer capacitance fitted to the extraction), four threads for
placement and the tree, eight for global routing.

Cause
-----

The 105 um of the band just west of the column held 3,489 um^2 of the top's
cells in T18's tree database, against about 4,000 um^2 of rows there, and
none of them belonged there:

.. code-block:: text

   T18, 4_cts.odb, band cells at x 1,500 to 1,605 um
   sg13g2_buf_8   long_wire*                              86
   sg13g2_buf_1   place* (repair)                         43
   sg13g2_buf_16  clkbuf_*_u_cand_input.u_beat (leaves)   28
   sg13g2_inv_1   clkload* (dummy loads)                  27
   sg13g2_mux2_1  logic                                   16

Each long-wire repeater drives the loads of one ``u_cand_input.u_beat``
flip-flop, which stand between the queue's banks below the band (x 1,850 to
2,000 um), yet the repeaters stood 50 to 190 um west of their drivers, on
the far side from their loads. The nets crossing the band at x = 1,600 um
rose from the 131 wires of the candidate stream to 417.

The stream registers belong to the region ``north_band``, which global
placement treats as inclusive: after ``3_3_place_gp`` 179 other cells stood
inside it. The legalizer treats every region as a fence in both directions:
after ``3_5_place_dp`` none did, and the nearest free rows for the cells it
moved out were those of the band west of the column (and east of it, where
161 cells stood between 12 and 62 um east of the column's edge). The tree step's
legalization did the same with the leaf buffers of the gated beat clock.

.. figure:: images/top_t19_band.png

   Cells at the band's entry after the tree step (x from 1,250 to
   2,050 um, y from 3,150 um to the die's edge; ``u_lane0`` lower left, the
   queue's bank 0 beside it). West of the column's edge T18 holds repeaters
   and tree cells, T19 stream flip-flops.

Trials
------

T19 removes the region and its group at the start of ``3_5_place_dp``
(``flow/vtx_fitter/detail_place.tcl``), after global placement has put the
stream registers in the band. T20 keeps the region and cuts the band's rows
for 400 um on either side of the column instead, so that the nearest free
rows would lie in the column below the band.

.. list-table::
   :header-rows: 1

   * - figure
     - T18
     - T19
     - T20
   * - legalization
     - 3,489 um^2 in the band's last 105 um west of the column
     - 47 stream flip-flops, 35 repair buffers, 21 long-wire repeaters and 10 logic cells there, no tree cells
     - failed (DPL-0036): ``wire20726``, at x = 2,790 um in the cut band east of the column, had no row within the legalizer's reach of 500 sites
   * - nets crossing the band at x = 1,600 um
     - 417, 35 of them clock nets
     - 232, 1 clock net
     - not placed
   * - hold buffers of the tree step
     - 153
     - 111
     - not run
   * - global route
     - stopped at extra iteration 26, 302 to 12,615 global cells over
     - no overflow after 8 extra iterations, 38 s
     - not run
   * - repair after global route
     - not reached
     - 61 buffers for slew and capacitance; setup: 2 buffers, 2 cells resized, worst +0.112 ns on the router's estimate; hold: 90 buffers, worst -0.065 ns before
     - not run

T19's change is in the flow from ``e3857c2``. The stream registers that the
legalizer now leaves west of the column stand in the band's last 55 um,
above ``u_lane0``'s edge, and their wires stay in the band. T20's cut rows
are not used.

The improvement pass after legalization (``ENABLE_DPO``, off for a tool
fault) was tried again on T19's legal placement, which holds no region: it
reported 669 overlaps and 585 site misalignments of its own making
(DPL-0200, DPL-0201) and stopped with "bad optional access", as on T12's, so
the region is not the cause and the pass stays off.

Not run: detailed routing, extraction and the ECO of T19; its tree step
kept the lanes' clock drift of T12 (``LANE_CLOCK_DRIFT``). T18, T19 and T20
estimated Metal2 to Metal5 without resistance (see the correction in the
record of T16), which touches their timing figures but not the cause of the
congestion, which is the legalizer's fence.

T21 repeated T19 with the resistance restored (``1a99da3``): its global
route converged the same way (no overflow after 8 extra iterations, 40 s),
repair at global routing read +0.125 ns of setup and added 77 hold buffers,
and its tree step added 169. Its detailed routing was not started.
