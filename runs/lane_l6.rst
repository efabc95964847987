Lane run L6: the outline re-derived for the routed utilization
===============================================================

L5's routed lane filled 54.65% of its core, against the 52% planned and the
47% to 53% band that ``make check-top-layout`` holds the lanes to. The outline
formula allowed 17.5% over the synthesized cells for the clock tree and the
timing repair, and L5 took 26% (999,684 um^2 routed against 794,054 um^2
synthesized). L6 is the same frozen RTL (``61f41d4``) and the same synthesis,
with the outline derived for 26% and the core rounded to the nearest whole
multiple of 30.24 um instead of the next one up:

.. code-block:: text

   lane: 43278 cells without buffers, 6966 flip-flops
   lane: cells 794054 um2 (scan), macros 300205 um2, core 2501371 um2 at 52%
   lane: core side 1572.48 um, die side 1595.16 um

The formula gives 1,581.57 um, which is 52.3 multiples. Rounding up would
give 1,602.72 um and about 50.6% routed, so the nearest multiple is taken.
The placed lane then fills 46.2% of the core, below the 47% at which the
floorplan check's band for the placed lane began. That band was set for the
17.5% allowance. With 26% the synthesized cells alone fill 44% of the core,
so the band for the placed lane is now 44% to 53%. The routed lane is still
held to 47% to 53% by ``make check-top-layout``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - L5 (core 1,542.24 um)
     - L6 (core 1,572.48 um)
   * - placed, ideal clocks
     - -0.36 ns
     - -0.08 ns
   * - clock tree, before repair
     - -0.70 ns
     - -0.48 ns, 465 registers moved off trunk nets
   * - global route
     - 0.00 ns, no overflow
     - 0.00 ns, no overflow (Metal2 51.7%, Metal3 45.0%)
   * - detailed route
     - 35 minutes at 8 threads
     - 46 minutes at 8 threads, beside another run

The ECO of the committed flow, three rounds, met setup (+0.063 ns) but left
one hold miss at a bank input that no round repaired:

.. code-block:: text

   round 1: setup -0.423 ns, hold -0.063 ns, slew 0, capacitance 0
   round 2: setup 0.028 ns, hold -0.022 ns, slew 0, capacitance 0
   round 3: setup 0.063 ns, hold -0.022 ns, slew 0, capacitance 0

Sign-off's ``slack`` on that database read -0.005 ns at
``u_bank0.u_macro/A_DIN[35]`` at the fast corner, from the write-data
register through a hold buffer of round 3 and a placement buffer. With five
rounds the figure stayed at -0.022 ns in rounds 4 and 5. The hold repair
listed the pin at -0.022 ns, then reported every endpoint met and changed
nothing:

.. code-block:: text

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.022 |  -0.022 | u_bank0.u_macro/A_DIN[35]
       final |       0 |       0 |            0 |    +0.0% |   0.050 |   0.000 | u_store.bank_port[0].read_pending_q$_DFF_PN0_/SCD

The ECO now puts an ``sg13g2_dlygate4sd3_1`` beside the driver of every macro
input that its own extraction finds within 0.02 ns of a hold miss, if that
pin has at least 1 ns of setup slack, before the general repair. It runs up
to five rounds, and stops at the first that finds nothing to repair:

.. code-block:: text

   round 1: setup -0.423 ns, hold -0.063 ns, slew 0, capacitance 0
   eco: u_bank0.u_macro/A_DIN[37] at -0.022 ns hold gets a delay cell
   (nine bank 0 inputs in all, from -0.022 to +0.015 ns)
   round 2: setup -0.013 ns, hold 0.040 ns, slew 0, capacitance 0
   round 3: setup 0.121 ns, hold 0.051 ns, slew 0, capacitance 0
   eco: clean, nothing to repair

Round 1 added 303 hold buffers, and round 2 resized four cells, swapped one
pin and added 11 hold buffers. The routed lane fills 52.7% of its core
(1,001,924 um^2 of cells and 300,205 um^2 of macros).

.. image:: images/lane_l6_route.png
   :width: 500

Sign-off
--------

Sign-off's whole run on this database failed on five checks, 25 passing
(DRC with the kit's extra rules among them, 5,090 s):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2494 s
        fail opens: 9 of 54587 signal nets open: eco_hold_1_8_net21842 (u_bank0.u_macro/A_DIN[6] on Metal2 at 82.380 1392.610 um does not reach eco_hold_1_821851/X), ...
   FAIL  lvs          9 of 10 items passed, 2686 s
   FAIL  parasitics   0 of 3 items passed, 1760 s
   FAIL  clocks       8 of 10 items passed, 2780 s
        fail slew/func/typ_1p20V_25C: 193.36 ps (at most 150), u_input.entry[0].tag_q[3]$_DFF_PN0_/CLK; 1 of 6966 pins over
   FAIL  record       14 of 17 items passed, 0 s
        fail core_area_um2: 2.4727e+06, recorded as 2.3785e+06 (within 4.76e+04)
        fail die_area_um2: 2.5445e+06, recorded as 2.449e+06 (within 4.9e+04)
        fail excepted_endpoints: 13954, recorded as 13964 (within 0.02)
   SIGNOFF FAIL vtx_lane (not signed off): 25 passed; failed: routing, lvs, parasitics, clocks, record

Slack, electrical, power and IR passed: setup +0.072 ns at slow, hold
+0.050 ns at fast (the nine open nets timed without parasitics), 60.69 mW at
typical and 0.099% IR drop, against +0.071 ns, +0.050 ns, 60.17 mW and
0.084% in L5.

The open nets, and with them the LVS and parasitics misses, are the nine
delay cells' output nets. The cells were inserted before the ECO started its
incremental global route, so the router never saw their nets, while the
hold buffers that the repair inserts after that start were routed. The ECO's
own judgement missed it, because a net without parasitics times as an ideal
wire. The delay cells are now inserted after the incremental route starts
(``e237a9e``). The ECO was started again with that order; its round 1 put
the same nine cells in, and a read of its database found a routed wire on
each of their nets, where L6's final database has none. Its later rounds
and a sign-off run on it were not finished in this session.

The clock-pin slew is one sink of a leaf buffer of the input unit's gated
clock (``clkbuf_5_26__f_u_input.entry[0].gated_clk``, an ``sg13g2_buf_16``
with four sinks). The sink stands at (492.0, 226.8) um, about 890 um west
of the buffer at (1382.4, 177.7) um and of its other three sinks, which lie
within 100 um of it, so one leaf net crosses half the lane. Whether the tree
step or a later placement step put it there was not traced in this run. L5
met the limit on the smaller core.

The area misses follow from the outline. The excepted endpoints are 13,954
against 13,964, which was not analysed. The figures are to be recorded
again with ``--record`` once the lane passes its other checks.

Notes
-----

- The comment at the head of the outline script was corrected after the
  floorplan had run, and the lane's stage keys were recorded again for the
  corrected file without running the stages, since the comment does not
  change what they write.
- The ECO stage's key covers the ECO scripts but not the number of rounds,
  which is a make variable. When it changed from three to five, the key was
  removed by hand.
- The top on this lane is run T9. Its sign-off waits for a lane that passes,
  since the top's ``levels``, LVS and DRC need the lane's own passing run.
