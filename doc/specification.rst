Vertex-locator track fitter
===========================

``vtx_fitter`` fits track candidates from the chip's track finder with two
straight-line Kalman filters, one in x-z and one in y-z, and returns each
track's backward state at the point of closest approach to the beamline, with
its covariance and chi-square. It is built for IHP SG13G2 at 120 MHz as a top
level that places one hardened partition, ``vtx_lane``, four times
(``u_lane0`` to ``u_lane3``). The block holds twelve single-port
``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs. The 1024x64 macro of the earlier
memory release is withdrawn, and the technology set-up deletes its views at
build time.

Ports, word formats, registers and the bit-exact arithmetic are defined in
:doc:`interface`. This document gives the structure, timing, floorplan and the
sizes and margins behind them.

Data flow
---------

A candidate enters on the 128-bit ``cand_*`` stream on the west edge. The
input unit checks its header and framing and writes it into the candidate
queue. The dispatcher takes candidates from the queue in order, decodes each
header again, allocates the next reorder-buffer slot and sends the candidate
whole to the lane with the least load that has a free track buffer. The lane
fits the track in one of its eight contexts and returns the result with the
slot number as its tag. The reorder buffer writes the result into that slot,
and tracks leave on the ``fit_*`` stream on the east edge in the order in
which their candidates arrived.

The cluster finder's raw stream crosses the block from ``pass_in`` on the
west edge to ``pass_out`` on the east edge on ``clk_ro``. The register port on
the south edge runs on ``clk_sc`` and reaches the register file on
``clk_core`` through a handshake crossing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - setup / hold uncertainty
     - used by
   * - ``clk_core``
     - 120 MHz
     - 8.333 ns
     - 250 / 50 ps
     - lanes, queue, dispatcher, reorder buffer, register file
   * - ``clk_ro``
     - 160 MHz
     - 6.25 ns
     - 190 / 50 ps
     - pass-through stages
   * - ``clk_sc``
     - 40 MHz
     - 25 ns
     - 750 / 50 ps
     - register port

The core clock is three times the 40 MHz bunch clock. The three clocks are
mutually asynchronous, and the only paths between them are the register-port
crossing and the reset synchronizers. Each clock has an active-low reset that
is asserted asynchronously and released through a two-stage synchronizer in
its own domain, and each lane synchronizes ``rst_core_n`` again at its own
boundary. The two ends of the register port are the exception: each takes
both ``rst_core_n`` and ``rst_sc_n`` through a synchronizer in its own clock
and enters reset at one of its own edges, because the held request bus and
the register file are loaded from the port and are not cleared by the other
domain's reset. What each reset clears, and its minimum length, are given in
:doc:`interface`.

``rst_core_n`` and ``rst_sc_n`` must last at least 4 cycles of the slower of
``clk_sc`` and ``clk_core`` (100 ns at the rated clocks). Each end of the
register-port handshake takes the reset pins through a two-stage synchronizer
in its own clock and enters reset at the second of its own edges, three at
most with the phase of the assertion, so 4 cycles of the slower clock leave
one cycle of margin. ``rst_ro_n`` clears only the pass-through and needs 4
``clk_ro`` cycles (25 ns at 160 MHz) for the same reason.

Timing is closed in two modes. In ``func`` the clocks run as above with
``scan_en`` and ``test_mode`` at 0. In ``shift`` every clock runs at 20 MHz
with ``scan_en`` and ``test_mode`` at 1. Every flip-flop is a scan flip-flop.
Chains never mix clock domains, so no lock-up latches are needed. Each lane
has four chains on ``clk_core``. The top has four chains on ``clk_core``, one
on ``clk_ro`` and one on ``clk_sc``, which gives 22 chains at the top ports.
``test_mode`` makes the reset pins drive the synchronized resets directly.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the wrapper
``vtx_clock_gate``, with the test enable on ``scan_en``. They gate the context
state, the pipeline registers of an idle lane and the stream buffers.

The clock trees and their insertion delays are derived under `Clock trees`_.

Lane
----

A lane fits eight tracks at once, one in each interleaved context.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - input unit
     - takes candidate beats from the dispatcher, chooses a context and a
       track buffer, and writes the hit words into the hit-list store
   * - hit-list store
     - 1,024 words of 64 bits as two 512x64 banks (bank = address bit 9);
       context c owns words 128c to 128c + 127, two track buffers of 64 words
   * - read path
     - address register, SRAM access, capture registers at each bank's
       pins, bank select, SEC-DED decode, datapath operand register
   * - slot sequencer
     - issues one projection-hit every ``II`` cycles; context c owns every
       eighth slot
   * - predict-update datapath
     - ``N_MULT`` pipelined signed 32x32 multipliers shared by a fixed
       schedule, adders, and the context state file in clock-gated flip-flops
   * - reciprocal unit
     - normalization, a 64-entry seed table and one Newton step with its own
       two multipliers, giving 1/S for the gain
   * - output unit
     - formats and encodes the fitted track and stages one track (two rows)
       for the reorder buffer

Contexts 0 to 3 lie in bank 0 and contexts 4 to 7 in bank 1. A track is
fitted from one buffer while the next track of the same context is written
into the other.

Read path
^^^^^^^^^

A hit reaches the datapath exactly 4 cycles after its address register. The
address register loads in cycle 0, the SRAM samples it at the next edge, the
capture registers at each bank's pins load the data at the edge after, the
bank-select register loads in cycle 3, and the decoded word is in the operand
register in cycle 4. The SRAM's clock-to-output is 6.42 to 6.64 ns at the slow
corner over its Liberty table, and its outputs may drive at most 64 fF, so the
capture registers stand in a halo at the macro pins and no logic precedes
them. The capture path then has 8.333 - 6.64 - 0.25 = 1.44 ns for wire, setup
and on-chip variation. Bank select and decode each get a cycle of their own.

Modulo schedule
^^^^^^^^^^^^^^^

With ``N_MULT`` multipliers (planned 4, accepted 3 to 5) the lane issues one
projection-hit every ``II = ceil(12 / N_MULT)`` cycles, which is 3 with four or
five multipliers and 4 with three. The lane is built with three, the value in
that range that comes nearest the size estimate (see Sizes and floorplan).
Each projection-hit needs twelve products,
so four multipliers over three cycles, or three over four, give exactly the
twelve issue positions that one slot uses. Context c owns every eighth slot
and issues once every ``8 * II`` cycles (24 or 32), so at any time each
context has exactly one slot in flight. A context's loop, from reading its
state to writing it back, must close within 24 cycles at every ``N_MULT``,
which is within those ``8 * II`` cycles, so its next slot always sees the
updated state. The reciprocal's Newton step and the covariance update are both
inside the loop.

.. include:: schedule.rst

Track fit and its latency
^^^^^^^^^^^^^^^^^^^^^^^^^

A candidate has 3 to 64 hits sorted by z. The forward pass updates with every
hit, first in x and then in y (2H slots). The backward pass starts from the
forward pass's final position and slope with the covariance and chi-square
reset, and updates with every hit from last to first (2H slots). Two more
slots extrapolate the backward state to the point of closest approach to the
beamline: the first computes the distance in z from both projections with the
reciprocal of ``tx^2 + ty^2``, and the second transports both projections'
state and covariance by it. A track therefore holds its context for ``4H + 2``
slots. The exact sequence, the seeding and the clamping rules are in
:doc:`interface`.

The per-track fit latency is the number of cycles from a track's first slot to
the first slot of the next track on the same context:

.. math::

   L = 8 \cdot II \cdot (4H + 2)

With ``N_MULT = 3`` and 12-hit tracks, ``L = 32 * 50 = 1600`` cycles (1,200
at ``N_MULT = 4``). The sustained workload keeps all 32 contexts busy with
12-hit candidates and the ``fit_*`` port always ready. The testbench measures
the figure at ``fit_*`` as the steady-state interval between the first beats
of tracks n and n + 32 for every n from 72 on, checks that it is constant and
equal to ``L`` computed from its own ``N_MULT``, and prints ``FIGURE
fit_latency_cycles``. While the block fills, the interval varies for n up
to about 71 (792 to 1,734 cycles in the 128-track workload).

The sustained workload needs 32 tracks every 1,600 cycles. Each 12-hit
candidate is 7 beats and the queue takes a beat every two cycles, so input
needs 448 of the 1,600 cycles. Each lane reads one hit word every 4 cycles and
writes at most one word a cycle into a bank that the read does not use, and
the output uses 2 of every 1,600 / 8 = 200 cycles of a lane's result stream.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - candidate input
     - framing checks and resynchronization after a reset or framing error
   * - candidate queue
     - 1,024 x 64 as two 512x64 banks (bank = address bit 9), one word a
       cycle, write pointer committed at a well-formed ``cand_last``
   * - dispatcher
     - header decode, lane choice by load, reorder-slot allocation in arrival
       order, beats to the lane with the slot as tag
   * - reorder buffer
     - 512 x 128 as two 512x64 banks side by side, two rows per track, 256
       slots, tracks leave in slot order
   * - register port
     - four-phase request/acknowledge on ``clk_sc``, toggle handshake into
       ``clk_core`` with held address and data
   * - register file
     - triplicated configuration with one voter per copy, status and counters
   * - pass-through
     - three register stages on ``clk_ro``

A lane returns tracks in the order in which they finish, so a short track can
overtake a long one. The tag carries the reorder-buffer slot through the lane,
and the reorder buffer restores arrival order.

Every lane port except ``cfg_*`` is registered inside the lane, and every
lane-facing port of the top is registered in the top, so each top-to-lane
stream path is a wire between two registers. The voted configuration drives
the four lanes as static ``cfg_*`` signals, which the lanes use directly and
never store, so an upset in a lane cannot corrupt a setting. The register file
accepts a write to the fit settings only while every lane is disabled and the
block is idle, so the ``cfg_*`` signals never change under a track. They are
timed over two cycles, as given under Lane port budgets.

Candidate input
^^^^^^^^^^^^^^^

The input unit registers a beat at the port and writes its two words into the
queue in the next two cycles, word 0 first. It therefore takes at most one
beat every two cycles, and ``cand_ready`` is low in the cycle after a beat is
taken. The write pointer advances with each word, and the commit pointer
follows it after the second word of a well-formed last beat.

A beat in the hit-beat state is checked against the remaining beat count in
its first cycle. In the other two states every beat may be a header. Its word
0 is decoded in the first cycle, and the decoded type and ``nhits`` are
registered with the corrected and uncorrectable flags. The check of type,
``nhits`` and ``cand_last`` follows in the second cycle, so the write
pointer's update depends on the registered decode only. Word 0 of such a
beat is written before it is checked. A beat that fails the check, or is
dropped, moves the write pointer back to the commit pointer in its second
cycle. Because the dispatcher reads only below the commit pointer, the word
written ahead is never read. It still occupies the write port for a cycle,
so like any other write it can delay a dispatcher read of the same bank by a
cycle.

``cand_ready`` depends on where the write pointer will stand once the beat in
the unit is written. The room and bank tests are evaluated for both outcomes
of the header check, and the check selects one at the end of the cycle. The
bank test holds the next beat when it would land behind the fetch pointer in
the dispatcher's bank, or when a dispatcher read was refused in this cycle by
a write and the next beat would go into that read's bank. The held beat leaves at least two
cycles without a write, in which the dispatcher's reads are granted. The
counter events of a header's decode and of a failed header come from the
second cycle, and that of a framing error in a hit beat from the first.

Radiation tolerance
^^^^^^^^^^^^^^^^^^^

Hit words, headers and fitted-track words carry a (64,57) SEC-DED code, an
extended Hamming code as described in Error Mitigation of Point-to-Point
Communication for Fault-Tolerant Computing, section 2 (Forward Error
Correction). Unlike the (7,4) example there, the extra bit is the parity of
all 63 code bits, which makes every double error detectable. Each
configuration bit is three flip-flops voted bit by bit, as in section 3
(Triple Modular Redundancy) of the same document. Each copy has its own voter
that writes the voted value back into that copy alone every cycle, so one
upset is masked and cleared in the next cycle, and a transient in one voter
reaches one copy only. The copies and voters carry keep attributes and are
``dont_touch`` in the flow, because synthesis would otherwise merge three
identical flip-flops into one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - earlier release
     - this release
     - macro area
     - read latency
   * - hit-list store, in each lane
     - one 1024x64 (263,946 um^2)
     - two 512x64, bank = address bit 9 (300,204 um^2)
     - +36,258 um^2 per lane
     - 4 cycles, address register to operand register
   * - candidate queue
     - one 1024x64 (263,946 um^2)
     - two 512x64, bank = address bit 9 (300,204 um^2)
     - +36,258 um^2
     - 3 cycles, address register to dispatcher register
   * - reorder buffer
     - two 512x64 side by side
     - unchanged
     - 300,204 um^2
     - 3 cycles, address register to the middle-band register

The block holds 12 macros (8 in the lanes, 4 in the top) where the earlier
release needed 7. The 512x64 macro is 784.48 x 191.34 um, and its
clock-to-output at the slow corner (6.42 to 6.64 ns) is 0.85 ns shorter than
the 1024x64's (7.27 to 7.51 ns), which pays for the bank-select register.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north-west, south-west
     - ``u_lane0`` (R0), ``u_lane1`` (MX)
   * - north-east, south-east
     - ``u_lane2`` (MY), ``u_lane3`` (R180)
   * - north band, about 80 um
     - candidates from the west edge to the column's north part, fitted
       tracks from the column's north part to the east edge
   * - centre column, north part
     - input unit, the queue's two banks, output stage
   * - centre column, middle band
     - dispatcher, lane port registers, reorder-buffer write side, register
       file
   * - centre column, south part
     - the reorder buffer's two banks
   * - centre column, foot
     - register port, synchronizers, reset synchronizers, pass-through stages
   * - centre gap, at most 40 um
     - no top bus
   * - south band, about 80 um
     - the pass-through from the west edge to the east edge

A lane's ports lie on its east edge, in its southern half. With the
orientations above all four lanes' ports face the centre column next to the
centre gap. Inside a lane (R0 frame) both banks are flush with the west edge,
the north bank placed R0 and the south bank MX. The macro's signal pins all
lie on its bottom edge (Metal2), so both pin edges then face the logic between
the banks, and the capture registers sit in a halo on that side. The macros
block Metal1 to Metal4, so no lane signal is routed across them.

The top's four SRAMs are rotated in pairs (R90 and R270) with their pin edges
facing the column's centre line and the logic between them. The reorder
buffer's read data is captured at its pins and reaches the output stage in the
north part through a pipeline register in the middle band.

Sizes
^^^^^

SG13G2 flip-flops all have a reset, the smallest scan flip-flop is 63.5 um^2,
and there is no full-adder cell, so a synthesized lane averages about 25 um^2
a cell. The lane is square at 52% utilization, counted as standard cells and
macros over the core area once routed, so the core must also hold the clock
tree and the timing repair. The plan allowed 15 to 20% for them, and the
routed lane of run L5 took 26% (999,684 um^2 of cells against 794,054 um^2
synthesized), so the outline uses 26%:

.. math::

   s = \sqrt{(1.26 \cdot A_{cells} + 2 \cdot 150102\ \mu m^2) / 0.52}

With 17,000 cells of 25 um^2 this gives about 1.3 mm. The lane outline is set
from the first synthesized netlist, and the die follows from it: the height is
two lanes, the centre gap and the two 80 um bands, and the width follows from
the 1.25:1 outline, which leaves the centre column. The column must hold two
rotated macros side by side (2 x 191.34 um) with room for the logic between
their pin edges.

The first synthesized netlists were far larger than the estimate, because
the 32-bit covariance arithmetic needs 32x32 multipliers (about 5,800 cells
each) and the context state holds about 3,500 flip-flops. At ``N_MULT = 4``
the lane held 48,598 logic cells and at ``N_MULT = 3`` 42,444, so
``N_MULT`` is 3, the value in its accepted range that comes nearest the
estimate, and the planned size is the synthesized one. Nothing was added or
removed to move the count. The frozen RTL synthesizes to 43,278 logic cells
and 6,966 flip-flops. The flow derives the outline from the netlist by the
formula above, with each flip-flop counted at its scan flip-flop's area, and
rounds the core to the nearest whole multiple of 30.24 um (63 sites of
0.48 um and 8 rows of 3.78 um). The formula gives 1,581.57 um, so the core is
1,572.48 um and, with three rows of margin, the lane is 1,595.16 um square.
The top's die is two lanes, a 20.16 um
gap, two 80.64 um bands and three rows of margin at each edge, 3,394.44 um
high, and 1.25 times that rounded up to whole sites, 4,243.20 um wide, with a
centre column of 1,032.72 um.

The outline is therefore:

.. list-table::
   :header-rows: 1

   * - level
     - width
     - height
     - area
   * - ``vtx_lane``
     - 1,595.16 um
     - 1,595.16 um
     - 2.545 mm^2
   * - ``vtx_fitter``
     - 4,243.20 um
     - 3,394.44 um
     - 14.403 mm^2 (1.250:1)

The placed lane fills 46.2% of its core and the routed lane 52.7% (runs L6 and L7),
against 52% planned. Until run L6 the core was 1,542.24 um, with 17.5%
allowed for the tree and repair, and the routed lane of L5 filled 54.65% of
it.

The north band carries the candidate and fitted-track streams, 131 wires
each. Over 80 um it gives 166 to 190 tracks on each of Metal3 and Metal5 (at
0.48 or 0.42 um pitch), so the two streams use 35 to 40% of them, and their
pins fit the edge window at two-track spacing on both layers.

Clock trees
-----------

``clk_core`` reaches a lane's registers through two trees in series. The top's
tree runs from the ``clk_core`` port on the south edge up the centre column to
the four lane clock pins beside the centre gap, and each lane's tree runs from
its pin to its registers. Both trees are built from ``sg13g2_buf_16``, with
``sg13g2_buf_8`` at the leaves, and every net drives at most 8 loads. The
insertion delays below are calculated at the slow corner (1.08 V, 125 C) from
the kit's Liberty, the platform's RC table, the tech LEF and the lane's placed
database. They are the goals that the built trees are measured against in the
run records.

Delay model
^^^^^^^^^^^

A stage is a cell driving a wire and its loads. The cell's delay and output
transition are read from the rise tables of the kit's slow-corner Liberty at
the stage's input transition and total load (pin capacitances plus wire
capacitance), interpolated linearly. The wire adds its Elmore delay

.. math::

   t_w = r L \left( \frac{c L}{2} + C_{pins} \right)

and the transition at its far end is taken as
:math:`\sqrt{s_{cell}^2 + (\ln 4 \cdot t_w)^2}`, because the Liberty measures
transitions between 20% and 80%. The Elmore delay is used as the wire's 50%
delay, which errs on the slow side. Every cell on the path is non-inverting, so
rising edges are followed throughout. Vias are left out (2 Ohm a cut up to
Via4).

Clock nets are routed on Metal4 (vertical) and Metal5 (horizontal) at both
levels, and the wire is taken as the mean of the two. Over the lane's SRAMs,
which block Metal1 to Metal4, only Metal5 is left. TopMetal1 is listed for
comparison. The platform's table has no TopMetal1 entry, so its resistance is
the tech LEF's sheet resistance at the minimum width and its capacitance is
taken as Metal4's, to allow for coupling to the TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - wire
     - r (Ohm/um)
     - c (fF/um)
     - source
   * - Metal4
     - 0.631
     - 0.166
     - platform's RC table
   * - Metal5
     - 0.684
     - 0.086
     - platform's RC table
   * - lane clock wire (Metal4/Metal5 mean)
     - 0.658
     - 0.126
     - mean of the two rows above
   * - TopMetal1 (1.64 um)
     - 0.0128
     - 0.166
     - 0.021 Ohm/sq from the tech LEF, capacitance as Metal4
   * - flow's clock wire estimate
     - 2.486
     - 0.145
     - platform's RC table (``set_wire_rc -clock``)

.. list-table::
   :header-rows: 1

   * - cell
     - pin
     - capacitance at slow
     - role
   * - ``sg13g2_buf_16``
     - A
     - 16.2 fF
     - trunk and level buffer
   * - ``sg13g2_buf_8``
     - A
     - 8.2 fF
     - leaf buffer
   * - ``sg13g2_buf_4``
     - A
     - 3.6 fF
     - driving cell on every top input, ``clk_core`` included
   * - ``sg13g2_slgcp_1``
     - CLK
     - 4.6 fF
     - clock gate (GCLK limited to 300 fF)
   * - ``sg13g2_sdfrbpq_1``
     - CLK
     - 2.8 fF
     - register
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - A_CLK
     - 3.8 fF
     - SRAM

The clock gate is the weakest driver in the tree. Its GCLK transition rises by
about 6 ns/pF, and driving eight ``sg13g2_buf_8`` over 100 um it would take
0.49 ns with a 0.50 ns transition. Every gate therefore drives a single
``sg13g2_buf_16`` placed beside it (10 um), and its group is reached through
further buffer levels below that buffer.

Buffer distance
^^^^^^^^^^^^^^^

A long clock wire is a chain of equal stages, each buffer driving one segment
and the next buffer. At the slow corner:

.. list-table::
   :header-rows: 1

   * - buffer distance
     - ``buf_16``, Metal4/Metal5
     - transition slow / typical
     - ``buf_8``, Metal4/Metal5
     - transition slow / typical
     - ``buf_16``, flow's clock wire
     - transition slow / typical
   * - 100 um
     - 1,014 ps/mm
     - 33 / 22 ps
     - 1,074 ps/mm
     - 38 / 24 ps
     - 1,073 ps/mm
     - 35 / 24 ps
   * - 200 um
     - 553 ps/mm
     - 38 / 25 ps
     - 612 ps/mm
     - 48 / 31 ps
     - 634 ps/mm
     - 45 / 34 ps
   * - 300 um
     - 402 ps/mm
     - 44 / 30 ps
     - 461 ps/mm
     - 58 / 38 ps
     - 510 ps/mm
     - 60 / 51 ps
   * - 400 um
     - 330 ps/mm
     - 50 / 35 ps
     - 388 ps/mm
     - 68 / 45 ps
     - 465 ps/mm
     - 81 / 73 ps
   * - 600 um
     - 264 ps/mm
     - 65 / 49 ps
     - 320 ps/mm
     - 89 / 62 ps
     - 444 ps/mm
     - 139 / 133 ps
   * - 800 um
     - 238 ps/mm
     - 83 / 67 ps
     - 290 ps/mm
     - 113 / 81 ps
     - 455 ps/mm
     - 219 / 214 ps

On Metal4 and Metal5 the buffer's own delay (about 85 ps for ``buf_16`` at a
light load) outweighs the wire up to several hundred um, so the delay per mm
falls as the buffers move apart. It is 3.8 times lower at 600 um than at
100 um, levels off near 1 mm (227 ps/mm) and reaches 150 ps of transition at
typical near 1.4 mm. Past 600 um the gain is small (10% less delay at 800 um) while
the transition keeps rising. ``buf_8`` is 6 to 22% slower per mm, more so at
longer distances, and is used only at the leaves.

The buffer distance on long clock wires is therefore 600 um in both the lane
and the top. At 600 um the transition at the next buffer is 65 ps at slow and
49 ps at typical. With 1.74 times the estimated capacitance, the largest ratio
of extracted to estimated capacitance seen on the top's long nets, it is 91 ps
and 69 ps, and the delay 336 ps/mm. TopMetal1 would give 244 ps/mm at the
same distance, which saves too little to take a layer from the top's signals.

The flow's clock wire estimate is about four times as resistive as Metal4 or
Metal5. At 100 um this hardly matters, but at 600 um it shows the tree builder
133 ps of transition at typical and at 800 um 214 ps. The clock wire RC must
therefore be set to the Metal4/Metal5 mean together with the longer distance,
and the clock nets must be kept on the layers named above.

Lane tree
^^^^^^^^^

The synthesized lane holds 149 clock gates, all on ``clk_core``. Of its 6,966
flip-flops, 321 are clocked directly and 6,645 sit in the 149 gated groups,
which hold 1 to 838 flip-flops each.

.. list-table::
   :header-rows: 1

   * - net
     - sinks
     - driver levels at fanout 8
   * - ``clk_core`` in the lane
     - 472 (149 gates, 321 flip-flops, 2 SRAMs)
     - 3
   * - ``busy_clk`` (largest group)
     - 838 flip-flops
     - 4, counting the buffer beside the gate
   * - ``phase_gate[0]``
     - 488 flip-flops
     - 3
   * - ``u_output.stage_clk``
     - 223 flip-flops
     - 3
   * - ``u_input.entry[0]``, ``u_input.entry[1]``
     - 136 flip-flops each
     - 3
   * - 88 context state groups
     - 32 flip-flops each
     - 2

The long distances are covered by trunks of ``buf_16`` at 600 um that branch
in pairs at their buffers, as the tree builder's H-tree does, so each trunk
buffer is loaded with the next trunk buffer and one branch buffer. Below each
trunk end two local fanout-8 levels serve up to 64 sinks, so a net of N sinks
needs log2(N/64) pairings, rounded up (three for the 472 sinks on ``clk_core``
and up to four for the gated groups). A trunk therefore has at least as many
stages as pairings, even where it is shorter than that many buffer distances.
A level buffer (``buf_16``) drives eight leaf buffers (``buf_8``) over 370 um of
wire, and a leaf buffer drives eight sinks over 200 um. These wire lengths are
the medians of single-trunk Steiner trees of 8-sink clusters formed by
bisection on the placed sinks of each clock net. At the 90th percentile the
leaf wire is 420 um.

The lane's clock pin is at (1,595.16, 406.98) um in its own frame. In the
lane's global placement the farthest register is 2,519 um from the pin. A gated
register is reached through its gate, and the placed gates do not sit at the
centres of their groups, so the longest path is 3,061 um. It
leads to the output-stage gate, 1,208 um from the pin, and on to the farthest
of that gate's 223 registers, 1,853 um further. The 476 port registers (behind
``in_*`` and ahead of ``out_*``) sit mostly in the input-entry and output-beat
groups, and their paths through their gates have a median of 2,154 um, taken
here as two equal halves.

.. list-table::
   :header-rows: 1

   * - term
     - farthest register
     - port registers
   * - trunk from the pin to the gate
     - 423 ps (3 stages, 1,208 um)
     - 407 ps (3 stages, 1,077 um)
   * - level buffer, 8 leaf buffers
     - 161 ps
     - 159 ps
   * - leaf buffer, 8 gates
     - 157 ps
     - 157 ps
   * - clock gate, CLK to GCLK
     - 217 ps
     - 217 ps
   * - gated trunk
     - 652 ps (4 stages, 1,853 um)
     - 362 ps (2 stages, 1,077 um)
   * - level buffer, 8 leaf buffers
     - 164 ps
     - 167 ps
   * - leaf buffer, 8 flip-flops
     - 147 ps
     - 147 ps
   * - insertion delay
     - 1.92 ns
     - 1.62 ns

The edge at the pin is the 31 ps transition that the top delivers (see below).
With an ideal edge the farthest register is 7 ps earlier. The largest
transition on the path is 128 ps at the gate's output (87 ps at typical), which
drives a buffer and no register. At the flip-flops' clock pins it is 59 ps at
slow and 40 ps at typical, and 56 ps at typical on a 420 um leaf, well within
the 150 ps limit.

The lane's insertion delay at its stream port registers, which the top
balances against and the goal of 1.8 ns counts, is 1.62 ns. The farthest
register is reached at 1.92 ns, of which 0.17 ns is the detour through the
gates. With every gate on the direct 2,519 um path the same calculation gives
1.76 ns.

Transition at the lane pin
^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's last buffer is the ``buf_16`` beside each lane's clock pin. It drives
20 um of Metal4 and the lane pin, whose load is the lane's 10 um of wire to its
own root buffer plus that buffer's input, 17.9 fF in all. With the 62 ps
transition that the top's branch brings to it, the transition at the lane pin
is 31 ps at slow and 20 ps at typical. If the last buffer stood a full 600 um
segment away, it would be 65 ps. Both lie at the low end of the 0 to 0.6 ns
range over which the lane's latency is characterized.

Top tree
^^^^^^^^

The ``clk_core`` port is taken at the middle of the column's south end,
(2,121.60, 0) um. The trunk rises 1,697 um to the centre line of
the gap between the lane rows and splits there into four branches of 933 um
(516 um across the column and 417 um along the lane edge) to the lane pins. All
four pins are thus 2,631 um from the port along the tree, although the south
pins are only 1,797 um away in a straight line.

.. list-table::
   :header-rows: 1

   * - lane
     - orientation
     - clock pin (um)
   * - ``u_lane0``
     - R0
     - (1,605.24, 2,114.28)
   * - ``u_lane1``
     - MX
     - (1,605.24, 1,280.16)
   * - ``u_lane2``
     - MY
     - (2,637.96, 2,114.28)
   * - ``u_lane3``
     - R180
     - (2,637.96, 1,280.16)

.. list-table::
   :header-rows: 1

   * - term
     - delay
     - transition
   * - driving cell at the port (``buf_4``, 20 um)
     - 131 ps
     - 56 ps
   * - column trunk, Metal4/Metal5, 1,697 um
     - 448 ps (3 stages)
     - 71 ps
   * - branch, Metal4/Metal5, 913 um
     - 312 ps (2 stages)
     - 62 ps
   * - buffer beside the lane pin (20 um)
     - 114 ps
     - 31 ps
   * - port to lane pin
     - 1.00 ns
     -
   * - lane's port registers
     - 1.62 ns
     -
   * - port to the lanes' port registers
     - 2.62 ns
     -

The top's own port registers in the column's middle band are reached over the
column trunk, up to 520 um across the band and the same two local levels as in
the lane, about 1.04 ns without padding. To meet the lanes' port registers the
tree builder must delay the top's own subtree by about 1.58 ns. This is about
15 ``buf_16`` stages of 106 ps, placed as one chain ahead of the subtree's
fan-out, and the boundary step then trims each lane to within 0.04 ns. The
top's insertion delay at its port registers is therefore 2.62 ns.

The tree builder puts the top's 24 clock gates on one tree with the lane
pins and the top's ungated registers on another, and balances them with
delay chains, which left the gates' branches between 0.6 and 0.8 ns apart
(runs T12 and T13). The tree step therefore treats each gate's registers,
and the ungated registers, as a branch and brings every branch to one
arrival. A late branch loses single-load delay buffers that serve it alone
or serve only branches that are as late, from the top of its chain, and an
early branch gains ``sg13g2_buf_16`` stages ahead of its gate. The arrival
aimed at is the earliest at which every lane's port registers can still be
met. The SRAMs then join the tree, and the lanes are aligned to the
registers that face them. Because the lanes' pin drivers change the load on
tree buffers that the branches share, the branches are balanced once more
to the registers that the lanes are aligned to.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - quantity
     - calculated (slow)
     - goal
   * - lane, port registers
     - 1.62 ns
     - at most 1.8 ns
   * - lane, farthest register
     - 1.92 ns
     -
   * - transition at a lane pin
     - 31 ps (20 ps at typical)
     -
   * - top, port to lane pin
     - 1.00 ns
     -
   * - top, port registers
     - 2.62 ns
     - at most 3.0 ns
   * - buffer distance on long clock wires
     - 600 um
     -

The built trees of the release 1.3 flow (``fa82ebb``) reach the lane's port
registers at 1.41 ns from an ideal edge (run L8) and at 1.89 ns in sign-off,
whose SDC drives the lane's clock pin through a ``sg13g2_buf_4`` (run L9),
and the top's port registers at 2.99 ns in sign-off (run T15). The top's
figure follows the lanes': its registers are held to the lanes' port
registers, which lie 0.27 ns later than calculated, and its path to the lane
pins adds the rest of its 0.37 ns over the calculation.

Release 1.2 measured 3.02 ns for the lane (ideal edge at its pin) and 5.04 ns
for the top at its port registers, with 100 um between buffers. The same
calculation at 100 um gives 3.30 ns at the lane's port registers and 3.23 ns
from the top's port to a lane pin. The repeated trunks account for 2.48 ns and
2.99 ns of these, against 0.77 ns and 0.76 ns at 600 um, because at 100 um the
trunks hold one stage of about 100 ps for every 100 um. The long figures
therefore most likely come from the trunk stage count. At 100 um the
calculation lies 0.28 ns above the measured lane figure. Most of that is the
branch load assumed on every trunk buffer, without which the lane comes to
3.09 ns. For the top the calculation lies 1.21 ns above the 2.02 ns that the
release's top added to the lane, and it does not show where that tree saved
those stages.

With the flow's clock wire estimate in place of the layer RC the lane comes to
3.74 ns at 100 um, mostly because the heavier wire doubles the transitions of
the local levels. Its larger cost is that it makes any buffer distance above
about 600 um appear slew-limited to the tree builder. The levels that the
flow's correction step adds (one buffer stage, about 0.1 ns, on every net it
splits) come on top of these figures and are not counted here.

Tree step
^^^^^^^^^

The flow's tree builder makes the trees with ``sg13g2_buf_16`` branch
buffers, ``sg13g2_buf_8`` leaves, clusters of at most 8 registers within
100 um, clock gates clustered eight to a buffer within 300 um, and a buffer
every 600 um on long wires, all estimated with the Metal4/Metal5 wire. The
builder branches in pairs, so its trees hold more levels than the fanout-8
levels counted above. The flow's own step then corrects the tree before
timing repair. A net that still drives more than 8 loads is split behind
buffers of its driver's type, a register hung on a net between buffer levels
gets a leaf buffer of its own, and a register more than 400 um from its leaf
buffer gets a repeater halfway along the wire. The last rule exists because
the builder lays a gated group's leaves over the group's region, so a
register placed apart from its group can end on a distant leaf (in L6 a
register 940 um from its leaf had a clock slew of 193 ps at the typical
corner, against the limit of 150 ps).

In the top the four SRAMs leave the clock while the tree is built, and each
then joins the leaf net of its nearest capture register. Left on the clock,
they shared the macro tree with the lanes and were balanced against the
lanes' insertion delay instead of the registers that they exchange data with.
A delay buffer stands before every lane's clock pin, and the boundary step
sizes it, moves the pin up the tree or adds buffers until each lane's port
registers meet the top's facing registers within 0.04 ns.


Power
-----

A lane has Metal1 rails, Metal5 straps across the whole lane that cross the
SRAMs' vertical Metal4 supply pins, and TopMetal1 straps. Its supply pins are
on TopMetal1, and its signals use Metal1 to Metal5. The top routes signals up
to TopMetal1 and carries power on TopMetal2 straps across the die, joined to
the lanes' TopMetal1 pins. In its own regions it adds Metal1 rails and
TopMetal1 straps, and its rotated SRAMs are joined by via stacks from their
Metal4 pins. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for over 50 um (the kit's rule TM2.bR).

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 1.5% inside a lane and 1.5% in the top, with the top fed at
both ends of its TopMetal2 straps. Sign-off feeds the top at exactly those
points, two on every strap, taken from the final database, and feeds a lane
over its TopMetal1 supply pins, where the top's grid joins it. The project's
IR split adds the two figures and holds each level to 1.5% and the sum to 3%.

Sign-off levels
---------------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off name
     - cells (estimate / ceiling)
     - macros
     - signal layers
     - supply pins
   * - partition
     - ``vtx_lane``
     - 17,000 / 34,000
     - 2
     - Metal1 to Metal5
     - TopMetal1
   * - top
     - ``vtx_fitter``
     - 14,000 own / 28,000
     - 4 own, 4 lanes
     - up to TopMetal1
     - TopMetal2

The ceiling is twice the estimate, because synthesis settings alone move the
count by half, and sign-off allows the synthesized netlist 1.5 times the
ceiling. Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and
hold also at the fast corner, in both modes. The lanes are timed in their own
runs, and a flat run across the top and the four lanes checks the interface
paths and clock latencies together.

Lane port budgets
^^^^^^^^^^^^^^^^^

Every lane port except ``cfg_*`` is registered on both sides of the boundary,
so a stream path is one register-to-register wire of at most about 1.5 mm
(from the lane's port window to the port registers in the column's middle
band). The top takes the clock-to-output of its register and the wire, about
1.5 ns with buffering, and keeps 1.5 ns of margin, so each lane input and
output gets a budget of 3.0 ns of the 8.333 ns period. The ``cfg_*`` inputs
come straight from the top's voter flip-flops over the same distance and get
3.0 ns as well. Scan ports keep 10 ns in both modes.

A write to the fit settings on ``cfg_*`` is taken only while every lane is
disabled and ``STATUS.idle`` is 1, and the ``CTRL`` write that enables a lane
again is a later register access, which takes far more than two ``clk_core``
cycles. The paths from the configuration registers into the lanes are
therefore given two ``clk_core`` cycles for setup, with hold at the launch
edge, in the top's constraints and in the flat timing script. The lane
enables themselves are read only in the top and are timed in one cycle.
Each lane input whose driver stands more than 100 um from the lane pin gets a
buffer beside the pin, so the antenna diode there sits on a short driven net.

Clocking at the lane boundary
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A stream path across the boundary starts or ends at a port register inside
the lane (the registers behind ``in_*`` and ahead of ``out_*``). The lane's
run measures the clock latency at those registers at each corner and passes it
on with the lane's views. The latency is timed from the lane's clock pin with
no driving cell, because the top's own buffer drives that pin and an assumed
driver would count a second buffer delay. It rises with the transition at
that pin (at the slow corner 2.922 ns for an ideal edge and 3.086 ns for a
0.45 ns edge in L5), so it is given for transitions of 0 to 0.6 ns, and the
top takes it at the transition that its tree delivers to each lane, between
the rows linearly. After the top's clock tree is
built, each lane's clock pin is delayed by buffers until the mean latency of
its port registers equals the mean latency of the top registers on the other
side of its streams. The estimate of the placed wires does not hold to the
routed ones, so each round of the top's ECO measures the same difference on
the extracted wires and resizes or adds the buffer beside each lane's clock
pin, aiming at 0.04 ns. A lane clocked later than the top's registers cannot
be moved up the tree on a routed database, so a gap of that sign can remain
(0.079 ns at ``u_lane3`` in T10, 0.056 ns at ``u_lane1`` in the release run of 1.1).
The boundary skew, the difference of those two means, is budgeted at 0.15 ns
at every corner and mode. This keeps hold from a lane output into the
reorder buffer above the 50 ps hold uncertainty at the fast corner, where a
path is at least one register's clock-to-output and a short wire, and costs
the top-to-lane stream paths at most 0.15 ns of their 3.0 ns budget. The flat
timing script measures the skew per lane at every corner and mode and fails
above the budget.
