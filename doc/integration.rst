Integration notes
=================

``vtx_fitter`` is delivered as a hard block of 4,243.20 x 3,394.44 um with its
four lanes placed inside it. The chip sees the ports of :doc:`interface`, the
views listed under Hand-off views, and a supply grid of TopMetal2 straps that
the chip feeds at both ends. These notes describe release 1.2. Figures below
come from its release run, which rebuilt both levels from a fresh clone of
``b014aca``, from the sign-off runs of that build and from the hand-off views
built from its final databases.

Placement
---------

The block is placed R0. Its pins then face their neighbours: the candidate
stream and ``pass_in`` on the west edge, the fitted tracks and ``pass_out`` on
the east edge, and the register port, clocks, resets and test pins on the
south edge. The north edge has no pins. Other orientations take the pin edges
away from the neighbours.

The abstract obstructs Metal1 to TopMetal1 over the whole outline, and
TopMetal2 everywhere but on the supply straps, so no chip wire may cross the
block. Signal pins are 0.2 x 1 um shapes on Metal2 to Metal5 at the outline.
The block's cells stop 10.08 um inside the west and east edges and 11.34 um
inside the south and north edges (core area of the release run).

The outermost straps lie 26.34 um inside the south edge and 11.70 um inside
the north edge. Chip TopMetal2 lines wider than 5 um that run beside them for
more than 50 um must keep the kit's 5 um (TM2.bR) from them.

Power
-----

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 10 um wide, across the
whole width of the block: 45 ``VDD`` and 45 ``VSS`` straps, each net at a pitch
of 75.6 um. Every strap is a pin over its whole length and ends at the west
and east edges, where the chip's grid must feed it. The lanes take their
supply from these straps through their own TopMetal1 pins.

The static IR-drop limit of 3% per rail is shared between the levels as 1.5%
inside a lane and 1.5% in the top, counted from the strap ends. The chip's
grid therefore must hold the strap ends to the chip's own share and may not
take any of the block's 3%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the top's own logic and SRAMs
     - 49.22 mW
     - top's sign-off, ``power``, workload test, ``func``, typical corner
   * - power of one lane
     - 60.76 mW
     - lane's sign-off, ``power``, workload test, ``func``, typical corner
   * - block, top and four lanes
     - 292.2 mW, 243.5 mA at 1.2 V
     - sum of the two rows above
   * - current per ``VDD`` strap
     - 5.41 mA, 2.71 mA at each end
     - block current over 45 straps, fed equally at both ends
   * - static IR drop in the top
     - 0.579% (``VDD``), 0.510% (``VSS``)
     - top's sign-off, ``ir``, fed at both ends of every strap
   * - static IR drop in a lane
     - 0.099% (``VDD``), 0.080% (``VSS``)
     - lane's sign-off, ``ir``

The top's power figure holds no lane power, because the lane's Liberty views
carry none, so the block total adds the lane's own run four times. Both runs
time the workload test at the typical corner only, with the SRAM's typical
Liberty model, and the per-strap current assumes an even share over the
straps, which the lanes under some straps do not give. All these figures are
estimates.

Clocks
------

The clock pins are on the south edge. The three clocks are independent, no
clock is generated or divided inside the block, and no clock leaves it.
``clk_ro`` serves only the pass-through and may be stopped while it is unused.
Insertion delay is the mean clock arrival at the port registers, the registers
that face the ports, and skew is the largest difference of one port register
from that mean (top's sign-off, ``clocks``, mode ``func``; ``shift`` gives the
same figures).

.. list-table::
   :header-rows: 1

   * - clock
     - pin (layer, x)
     - port registers
     - corner
     - insertion delay
     - skew
   * - ``clk_core``
     - Metal2, 2,151.84 um
     - 276
     - slow / typ / fast
     - 5.035 / 3.220 / 2.244 ns
     - 0.149 / 0.093 / 0.054 ns
   * - ``clk_ro``
     - Metal4, 2,152.80 um
     - 288
     - slow / typ / fast
     - 0.578 / 0.369 / 0.254 ns
     - 0.127 / 0.081 / 0.056 ns
   * - ``clk_sc``
     - Metal2, 2,153.76 um
     - 68
     - slow / typ / fast
     - 0.469 / 0.297 / 0.201 ns
     - 0.005 / 0.004 / 0.003 ns

``clk_core`` reaches the four lanes through the top's tree. The lanes' own
trees take 3.023 / 1.989 / 1.420 ns (slow / typ / fast) from an ideal edge at
the lane pin to their stream port registers, rising with the transition at
the pin (3.184 ns at slow for 0.45 ns), as ``vtx_lane_port_latency.txt``
gives for each corner and transition. The top delays each lane's clock
pin so that these registers meet the top's registers on the other side at
the mean (Specification, Clocking at the lane boundary). Flat timing of the
release run finds the lanes' port registers 0.029 to 0.108 ns after the top's
at the slow corner, within the 0.15 ns budget at every corner.

The flow of release 1.3 (``fa82ebb``, not yet released) changes these
figures. In its signed-off runs (lane run L9, top run T15), ``clk_core``
reaches the top's 276 port registers at 2.992 / 1.920 / 1.329 ns (slow /
typ / fast) with a skew of 0.173 / 0.121 / 0.101 ns, ``clk_ro`` and
``clk_sc`` at 0.531 and 0.524 ns at slow, and the lanes' trees take 1.894 /
1.209 / 0.818 ns to their stream port registers. Flat timing puts the lanes'
port registers within 0.049 ns of the top's at slow and within 0.016 ns at
fast. The chip's tree should then deliver the neighbours' clocks about 2 ns
earlier than for release 1.2.

Port budgets
------------

Each budget is an input or output delay counted from the mean arrival of the
port's clock at the block's port registers, so the chip's clock tree should
arrive at the neighbours' registers at the insertion delay above. Inputs are
characterized with ``sg13g2_buf_4`` as driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - ``func``
     - ``shift`` (20 MHz)
   * - ``cand_valid``, ``cand_last``, ``cand_data``
     - west
     - ``clk_core``
     - in 3.3 ns
     - in 10 ns
   * - ``cand_ready``
     - west
     - ``clk_core``
     - out 3.8 ns
     - out 10 ns
   * - ``pass_in``
     - west
     - ``clk_ro``
     - in 2.5 ns
     - in 10 ns
   * - ``fit_valid``, ``fit_last``, ``fit_data``
     - east
     - ``clk_core``
     - out 3.8 ns
     - out 10 ns
   * - ``fit_ready``
     - east
     - ``clk_core``
     - in 3.3 ns
     - in 10 ns
   * - ``pass_out``
     - east
     - ``clk_ro``
     - out 2.8 ns
     - out 10 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - south
     - ``clk_sc``
     - in 10 ns
     - in 10 ns
   * - ``reg_ack``, ``reg_rdata``
     - south
     - ``clk_sc``
     - out 10 ns
     - out 10 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 19, 20, 21
     - south
     - ``clk_core``, ``clk_ro``, ``clk_sc``
     - in and out 10 ns, bits 0 to 20 over two cycles
     - in and out 10 ns
   * - ``scan_en``, ``test_mode``
     - south
     -
     - constant 0
     - constant 1
   * - ``rst_core_n``, ``rst_ro_n``, ``rst_sc_n``
     - south
     - asynchronous
     - one period of the own clock (8.333, 6.25, 25 ns)
     - in 10 ns, bound 50 ns
   * - ``clk_core``, ``clk_ro``, ``clk_sc``
     - south
     - clock
     -
     -

In ``func`` the scan ports' 10 ns exceed the ``clk_core`` and ``clk_ro``
periods, so they are given two cycles. Bits 16 to 31 of ``reg_wdata`` drive
nothing, because no writable field lies there.

The pass-through registers ``pass_in`` in three ``clk_ro`` stages and adds no
logic, so a word launched by the cluster finder's register is captured by the
link formatter's register four ``clk_ro`` cycles (25 ns) later. The release
run meets this at every corner with its extracted parasitics (hand-off):

.. list-table::
   :header-rows: 1

   * - segment
     - slow setup slack
     - fast hold slack
   * - ``pass_in`` (2.5 ns budget) to stage 1
     - 1.865 ns
     - 0.180 ns
   * - stage 1 to stage 2
     - 5.215 ns
     - 0.114 ns
   * - stage 2 to stage 3
     - 5.164 ns
     - 0.148 ns
   * - stage 3 to ``pass_out`` (2.8 ns budget)
     - 1.007 ns
     - 0.266 ns

At the slow corner a word leaves ``pass_out`` 2.860 ns after the ``clk_ro``
edge that launches it from stage 3. ``make handoff`` repeats this measurement
and writes it at the head of the link formatter's pin file.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 4 cycles of the slower of ``clk_sc`` and ``clk_core`` (100 ns at the
       rated clocks)
     - everything on ``clk_core``, the configuration and both ends of the
       register-port handshake
   * - ``rst_sc_n``
     - 4 cycles of the slower of ``clk_sc`` and ``clk_core`` (100 ns at the
       rated clocks)
     - the ``clk_sc`` side of the register port and both ends of its handshake
   * - ``rst_ro_n``
     - 4 ``clk_ro`` cycles (25 ns at 160 MHz)
     - the three pass-through stages

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock, so the chip's reset controller need not align
it to a clock, but the clocks must run while it is held. The register port's
two ends enter reset at the second edge of their own clock (Interface and
behaviour, Resets), so ``clk_sc`` and ``clk_core`` must both run while
``rst_sc_n`` or ``rst_core_n`` is held. While ``test_mode``
is 1 the reset pins drive the block's resets directly.

No release order is required. Each domain leaves reset on its own, and either
of ``rst_core_n`` and ``rst_sc_n`` holds both ends of the register port, which
leaves reset after the later of the two. A register request may already be
raised while a reset is held. It is taken once the port leaves reset, and
``reg_ack`` stays low until then. ``cand_ready`` and ``fit_valid`` stay low
until the core is out of reset (Interface and behaviour, Streams), so the
track finder and the link formatter need no wait of their own. ``rst_ro_n`` affects the
pass-through alone and may be released at any time.

``rst_core_n`` returns ``CTRL`` to 0xF and the fit settings to their reset
values, and ``rst_sc_n`` keeps both. Candidates that arrive after a core reset
are therefore fitted with the reset values until the settings are changed as
below, and a chip that uses other settings must repeat that sequence after
every core reset.

Changing the fit settings
-------------------------

The fit settings (``NOISE0`` to ``ZWIN_HI``) are written only while every lane
is disabled and the block is idle. Otherwise the write is ignored and sets
``STATUS`` bit 1. The slow-control master changes them as follows:

#. Read ``CTRL`` and keep its value, then write 0 to ``CTRL`` to disable
   every lane.
#. Read ``STATUS`` until bit 0 (idle) is 1.
#. Write 0x2 to ``STATUS`` to clear a rejection left from earlier.
#. Write the fit settings.
#. Read ``STATUS``. If bit 1 is 1, a setting was rejected and the sequence
   is repeated from the first step.
#. Write the kept value to ``CTRL`` (0xF after a core reset) to enable the
   lanes again.

The block is idle only once the tracks already dispatched have been taken at
``fit_*``, so a link formatter that holds ``fit_ready`` low keeps the second
step waiting. While the lanes are disabled the queue goes on taking candidates
until it holds 512 beats, and ``cand_ready`` then stays low until the lanes
are enabled again. These candidates are fitted with the new settings. The
top times the configuration paths into the lanes over two ``clk_core``
cycles, and every register access takes far longer than that, so the lanes
may be enabled in the access right after the last settings write. An access
that a reset of the register port meets gets no acknowledge and is repeated
(Interface and behaviour, Resets).

Test
----

The block has 22 scan chains at its ports. Shift runs at up to 20 MHz on every
clock with ``scan_en`` and ``test_mode`` at 1. Chains never mix clock domains
and hold no lock-up latches. The lengths are counted in the final netlists,
each lane chain passing through the lane's own chain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - clock
     - flip-flops per chain
   * - 4i to 4i + 3, in ``u_lane<i>``
     - ``clk_core``
     - 1,742, 1,742, 1,741, 1,741
   * - 16, 17, 18
     - ``clk_core``
     - 1,003
   * - 19
     - ``clk_core``
     - 1,002
   * - 20
     - ``clk_ro``
     - 434
   * - 21
     - ``clk_sc``
     - 76

The longest chain needs 1,742 shift cycles, 87.1 us at 20 MHz.

Antennas at the ports
---------------------

Every input port drives a buffer inside the block, and every output port is
driven by one, so no port meets logic directly (final netlist of the release run). The
abstract gives each signal pin the gate area (``ANTENNAGATEAREA``) or
diffusion area (``ANTENNADIFFAREA``) that stands behind it, from 0.1092 to
1.4508 um^2 of gate at the inputs and 0.7068 to 8.0616 um^2 of diffusion at
the outputs (hand-off). The chip's antenna
check uses them for the chip wire up to each pin. The metal inside the block
between the pin and the cell is not given (no ``ANTENNAPARTIALMETALAREA``),
so that wire rests on the block's own sign-off, whose antenna check passes in
the release run (the lanes' inputs are not checked there, for want of antenna areas in the
lane's abstract, and carry a diode beside each pin). Inputs
``reg_wdata[31:16]`` have no gate behind them. The kit's stricter antenna deck
has not been run on the top's GDS.

Estimates
---------

The following figures are estimates and are to be replaced by the chip's own
analysis where it matters:

* power, strap current and IR drop, which are computed at the typical corner
  only, with the SRAM's typical Liberty model, and which see the lanes only
  through their own runs (the top's run reads a lane as an abstract with no
  power),
* the top's timing views and the ``clk_core`` insertion delay, in which each
  lane is its abstract and Liberty view rather than its netlist. The
  flat run across the top and its lanes found setup +0.021 ns and hold
  +0.139 ns at slow, and the lanes' port registers clocked +0.029 to +0.108 ns
  after the top's at slow (Vertex-locator track fitter, Targets and results).

Hand-off views
--------------

``make handoff`` builds the views of both levels and puts them in
``build/handoff/vtx_lane`` and ``build/handoff/vtx_fitter``. The views are
written by ``make handoff-lane-views`` and ``make handoff-top-views``, which
take the final databases named by the flow's variables and build nothing
else. ``build/handoff/manifest.sha256`` lists every file with its SHA-256,
after three comment lines that give the checkout (``git rev-parse HEAD``,
with ``-dirty`` when the tree has changes) and the runs named by
``HANDOFF_LANE_RUN`` and ``HANDOFF_TOP_RUN`` (``unrecorded`` by default).

.. list-table::
   :header-rows: 1

   * - view
     - file (``LEVEL`` is ``vtx_fitter`` or ``vtx_lane``)
     - source
   * - layout
     - ``LEVEL.gds``
     - the flow's final GDS, the top's with the lane layout merged in
   * - abstract
     - ``LEVEL.lef``
     - the flow's abstract of the final database; the top's made into the
       chip's block view as under Placement
   * - timing, per corner
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one session per corner on the final database with its SPEF
   * - functional netlist
     - ``LEVEL.v``
     - without fill, decap and antenna cells
   * - netlist for layout checks
     - ``LEVEL_physical.v``
     - every cell, with supply connections
   * - parasitics, per corner
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - OpenRCX with the kit's nominal rules, capacitance x 1.12, 1.0 and 0.88
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the sign-off constraints, written out as plain commands
   * - pin order
     - ``LEVEL.pins``, and for the top ``vtx_fitter_track_finder.pins``,
       ``vtx_fitter_cluster_finder.pins``, ``vtx_fitter_link_formatter.pins``,
       ``vtx_fitter_control.pins``
     - the final database and the two SDCs
   * - scan chains
     - ``LEVEL_scan_chains.txt``
     - flip-flops per chain, counted in the functional netlist
   * - port register latency
     - ``vtx_lane_port_latency.txt``
     - the lane's clock latency at its stream port registers, a row for each
       corner and clock-pin transition (corner, transition, mean, minimum,
       maximum, count)

Each timing view is written in a session with one corner loaded, because with
several corners loaded the fast view gets the slow corner's clock-to-output.
Each names its library after its corner (for example ``vtx_fitter_slow``),
because OpenSTA warns (STA-1140) when a second library of the same name is
read. The timing views also list ``VDD`` and ``VSS``, as inputs of no
capacitance and without arcs.

The SPEF files belong to the functional netlist. The pins of the antenna
diodes become internal nodes of their nets and keep the diodes' Liberty
capacitance as ground capacitance.

Each port budget in the SDC files is given against the clock pin of the
register whose arrival is nearest the mean arrival of its clock
(``-reference_pin``), so the files are read with the level's netlist loaded.

Pin order files
^^^^^^^^^^^^^^^

A pin order file has one line per signal pin, edge by edge. Pins on the west
and east edges are listed from south to north, pins on the south and north
edges from west to east. Lines that start with ``#`` are comments, and each
edge opens with one that gives its pin count. The top's neighbour files hold
the lines of the pins that face one neighbour, the link formatter's with the
pass-through measurement at its head.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - edge
     - ``west``, ``east``, ``south`` or ``north``
   * - index
     - position in the order of the edge, from 1
   * - pin
     - port name with bit index, for example ``cand_data[17]``
   * - layer
     - metal layer of the pin shape
   * - along_um
     - centre of the pin along its edge, from the south end of the west and
       east edges and from the west end of the south and north edges
   * - x_um, y_um
     - centre of the pin shape from the lower-left corner, for the lane in
       its own R0 frame
   * - neighbour
     - the block that the pin faces
   * - func, shift
     - the budget in that mode, quoted: ``in`` or ``out`` with the delay and
       clock, ``clock``, ``constant`` with its value, or ``asynchronous`` with
       its bound, ``1 period bound`` where the bound is a clock period

A lane's pins face the top's own instances: ``in_*``, ``stat_load`` and
``stat_free`` the dispatcher, ``out_*`` the reorder buffer, the other
``stat_*`` and ``cfg_*`` the register file, ``scan_*`` and ``test_mode`` the
top's ports, ``clk_core`` the top's clock tree and ``rst_core_n`` the core
reset synchronizer.

Checks
^^^^^^

Each level's folder is read back before the manifest is written, and the check
fails on any of the following:

* a missing or empty view,
* an abstract pin that is missing, extra or of another direction than the
  netlist's port, or that lies on another edge than expected (for the top as
  under Placement, for a lane the southern half of its east edge),
* supply pins on another layer than TopMetal2 (top) or TopMetal1 (lane), or a
  top obstruction layer that does not cover the whole outline,
* a Liberty pin that is missing, extra or of another direction, an input or
  output other than a clock with no arc or check against a clock (inputs
  without a load aside), a library at another corner's voltage, without its
  own name or without the cell,
* a GDS whose only top cell is not the level or whose extent differs from the
  abstract's size,
* an SDC that draws any warning or error in OpenSTA on the functional netlist
  with the SPEF of every corner,
* views written from another database than the final one, or timed without
  its SPEF, a netlist or SPEF of another design, or a lane without its port
  register latency at every corner.
