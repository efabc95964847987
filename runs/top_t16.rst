Runs T16, L10 and T18: layer capacitance of the estimates
=========================================================

The routed top of T14 met hold at the fast corner by +0.081 ns on the
global router's estimate after its repair, and missed it by 0.109 ns on the
first extraction, at the SRAMs' data inputs. The lane of the release run of
``3b35425`` showed the same at both bars: +0.023 ns of setup after the
repair at global routing and -0.363 ns on the ECO's first extraction, hold
-0.088 ns. T16 and L10 test one cause of that gap. Both are trials of the
global routing stage and detailed routing only, at four threads, and
neither went through an ECO or sign-off.

Cause
-----

The estimates take each routing layer's resistance and capacitance from
the platform's ``setRC.tcl``, whose comment calls them a correlation over
other designs. ``scripts/layer_capacitance.py`` fits each layer's
capacitance per micron to the nominal extraction (the kit's OpenRCX rules)
of a routed database, by least squares over every net of at least 50 um:

.. code-block:: text

   routed top of T14, 9,905 nets       platform
   Metal2 0.1238 fF/um over 584 mm     0.1691
   Metal3 0.1685 fF/um over 1280 mm    0.1828
   Metal4 0.1497 fF/um over 1190 mm    0.1665
   Metal5 0.1750 fF/um over 1055 mm    0.0857
   lane of L9, 11,488 nets
   Metal5 0.1772 fF/um over 432 mm

Metal5 carries a quarter of the top's routed wire and a fifth of the
lane's, and a fifth of the top's clock wire and two fifths of the lane's,
and every estimate saw half of its capacitance. ``flow/common/set_rc.tcl`` now sets the
fitted values for Metal2 to Metal5 ahead of the corner factors; TopMetal1
keeps the platform's figure.

Trials
------

T16 ran the top's global routing stage again on T14's tree database with
the fitted values, then detailed routing. L10 did the same on the lane of
the release run of ``3b35425`` (its tree database). Both routed databases
were extracted at slow (1.12 times the nominal capacitance) and fast (0.88)
and timed with the flow's constraints, which gives the ECO's first-round
figures to within 0.03 ns (T14 exactly: +0.741 and -0.109 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - T14
     - T16
     - release run lane
     - L10
   * - repair at global routing: setup endpoints, buffers, resized
     - 56, 18, 55
     - 4, 3, 2
     - 73, 47, 56
     - 31, 16, 15
   * - setup after that repair, router's estimate
     - +0.122 ns
     - +0.106 ns
     - +0.023 ns (one endpoint left)
     - +0.101 ns
   * - hold repair at global routing: first WNS, buffers
     - -0.021 ns, 29
     - -0.095 ns, 79
     - 41 buffers
     - 117 buffers
   * - routed, extracted: setup at slow
     - +0.741 ns
     - +0.518 ns
     - -0.339 ns
     - -0.113 ns
   * - routed, extracted: hold at fast
     - -0.109 ns
     - -0.058 ns
     - -0.088 ns
     - +0.006 ns

With the fitted capacitance the repair at global routing saw most of the
hold misses that the extraction finds: the top's routed hold came 0.051 ns
nearer sign-off's, the lane's 0.094 ns. T14's sign-off (as T15) read hold
+0.083 ns, so T16's routed top would stand 0.141 ns from it, within the
0.15 ns aimed at, if its ECO ends where T14's did. The lane's sign-off in
the release run read +0.422 ns of setup and +0.075 ns of hold, so L10 stands
0.069 ns from its hold.

The top's setup after routing fell from +0.741 to +0.518 ns, on the same
path as before (the dispatcher's look-ahead word ``q[65]``); the repair at
global routing had read +0.106 ns on it, so for setup the router's
estimate is still 0.41 ns pessimistic on that path, a gap that the fitted
capacitance did not cause and did not close. The lane's worst setup path
before its ECO stays the enable of the candidate store's first entry clock
gate, from ``in_valid`` through an ``sg13g2_nor2_1`` that drives 0.134 pF
(1.70 ns of slew); it improved from -0.339 to -0.113 ns but is still
0.21 ns below the repair's own reading.

Placement and tree step (T18)
-----------------------------

T18 ran the top's floorplan, placement and tree step with the fitted
values on the release run's synthesized netlist and lane views, then its
global route. The north band west of the column held exactly the cells of
the release run's placement (35 tree buffers, 27 dummy loads, 86
long-wire repeaters, 174 repair buffers and 19 logic cells), and global
routing took the release run's course (302 overflowing global cells at
iteration 20, 12,615 at iteration 25), so it was stopped; the band's
congestion does not follow from the estimates. The tree step's repair
added 153 hold buffers (release run: 283), and the lanes' clock pins
landed within 0.045 ns of their aims on the new estimates:

.. code-block:: text

   gate_balance: branches brought to 3.192 ns
   lane_clock: u_lane0 gets sg13g2_buf_4, gap -0.018 ns, 0.036 ns from its target
   lane_clock: u_lane1 gets no delay cell, gap 0.009 ns, 0.045 ns from its target
   lane_clock: u_lane2 gets sg13g2_buf_1, gap -0.158 ns, -0.012 ns from its target
   lane_clock: u_lane3 gets no delay cell, gap -0.066 ns, -0.023 ns from its target

What was not run
----------------

T16 and L10 did not rebuild their trees with the fitted values, and T18's
tree was not routed, although the tree step and ``LANE_CLOCK_DRIFT`` (the
drift of each lane's clock from placement to extraction) rest on the same
estimates; the drift is expected to shrink and must be measured again.
No ECO, sign-off or flat timing was run on T16, L10 or T18. The release
run of ``3b35425`` was built with the platform's values.

Correction
----------

``set_layer_rc`` sets a layer's resistance to zero when it is given only
``-capacitance``, so from ``3ae1447`` every estimate saw Metal2 to Metal5
without resistance, the tree builder's clock wires too (``set_wire_rc
-clock -layers`` takes theirs from those layers). T16, L10, T18, T19 and
T20 ran with it; the lane's first full build on that flow stopped in its
final report, where the IR-drop analysis found the zero (PSM-0021: "Metal2
has zero resistance"). ``1a99da3`` keeps the platform's resistance beside
the fitted capacitance. The figures above therefore mix two changes: the
larger hold repair at global routing in T16 and L10 (79 and 117 buffers)
also follows from wires that the estimate saw as faster than they are, and
neither trial shows what the fitted capacitance alone gives.
