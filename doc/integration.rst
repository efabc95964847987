Integration notes
=================

``vtx_fitter`` is delivered as a hard block with its four lanes placed inside
it. The chip sees the ports of :doc:`interface`, the timing views and
constraints listed below, and a power grid on TopMetal2.

Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout, taking
each level through its flow first, and puts them in ``build/handoff/vtx_lane``
and ``build/handoff/vtx_fitter``. Nothing below is committed, because every
view is rebuilt from the RTL, the constraints and the flow scripts. Once both
levels pass their hand-off check, ``build/handoff/manifest.sha256`` lists
every file with its SHA-256.

.. list-table::
   :header-rows: 1

   * - view
     - ``vtx_fitter``
     - ``vtx_lane``
     - source
   * - layout
     - ``vtx_fitter.gds``
     - ``vtx_lane.gds``
     - the flow's ``6_final.gds``, the top's with the lane layout merged in
   * - abstract
     - ``vtx_fitter.lef``
     - ``vtx_lane.lef``
     - written from ``6_final.odb``
   * - timing, one file per corner
     - ``vtx_fitter_{slow,typ,fast}.lib``
     - ``vtx_lane_{slow,typ,fast}.lib``
     - written from ``6_final.odb`` and ``6_final.spef``
   * - netlist
     - ``vtx_fitter.v``
     - ``vtx_lane.v``
     - the flow's ``6_final.v``
   * - parasitics
     - ``vtx_fitter.spef``
     - ``vtx_lane.spef``
     - the flow's ``6_final.spef``
   * - constraints
     - ``vtx_fitter_func.sdc``, ``vtx_fitter_shift.sdc``
     - ``vtx_lane_func.sdc``, ``vtx_lane_shift.sdc``
     - the sign-off constraints of each mode
   * - pin order
     - ``vtx_fitter.pins``
     - ``vtx_lane.pins``
     - written from ``6_final.odb``

The lane's abstract and timing views are the ones that the top is built with
(``make lane-views``), and the top's are written the same way. The
parasitics are extracted by OpenRCX with the kit's rules, which hold a single
corner, so one SPEF file serves every timing corner.

Timing views
^^^^^^^^^^^^

Each timing view is written in a session with one corner loaded, because with
several corners loaded the fast view gets the slow corner's clock-to-output,
which hides hold misses at the level above. The SDC of that session has no
``set_driving_cell``, which ``write_timing_model`` would otherwise count into
every arc of the clock port. A view of a routed database is timed with its
SPEF and propagated clocks.

Each file names its library after its corner. OpenSTA warns (STA-1140) when
a second library of the same name is read, and many tools tell libraries apart
by name, so the three corners must not share one.

.. list-table::
   :header-rows: 1

   * - corner
     - library
     - ``nom_voltage``
     - ``nom_temperature``
   * - slow
     - ``vtx_fitter_slow``, ``vtx_lane_slow``
     - 1.08 V
     - 125 C
   * - typ
     - ``vtx_fitter_typ``, ``vtx_lane_typ``
     - 1.20 V
     - 25 C
   * - fast
     - ``vtx_fitter_fast``, ``vtx_lane_fast``
     - 1.32 V
     - -40 C

Constraints
^^^^^^^^^^^

The constraints are the two mode files that sign-off reads, written out again
on the level's final database with its parasitics, so that they hold plain
SDC commands. Each port budget is given against the clock pin of the register
whose arrival is nearest the mean arrival of its clock (``-reference_pin``),
so the files are read with the level's netlist loaded.

Pin order
^^^^^^^^^

A pin order file has one line per signal pin, edge by edge. Pins on the west
and east edges are listed from south to north, pins on the south and north
edges from west to east. Lines that start with ``#`` are comments, and each
edge opens with one that gives its pin count. Supply pins are left out, as
the abstract gives them.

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
   * - x_um, y_um
     - centre of the pin shape from the lower-left corner of the die, for the
       lane in its own R0 frame
   * - neighbour
     - the block that the pin faces

The top's pins face the blocks of the Neighbours table below
(``track_finder``, ``cluster_finder``, ``link_formatter``,
``slow_control_master``, ``clock_controller``, ``reset_controller`` and
``test_controller``). A lane's pins face the top's own instances:
``in_*``, ``stat_load`` and ``stat_free`` the dispatcher (``u_dispatcher``),
``out_*`` the reorder buffer (``u_reorder_buffer``), the other ``stat_*`` and
``cfg_*`` the register file (``u_reg_file``), ``scan_*`` and ``test_mode`` the
top's ports (``vtx_fitter_ports``), ``clk_core`` the top's clock tree and
``rst_core_n`` the core reset synchronizer (``u_core_reset_sync``).

Checks
^^^^^^

Each level's folder is checked before the manifest is written. The check
fails on any of the following:

* a view that is missing or empty,
* an abstract and a pin order file that list different signal pins,
* a Liberty file at another corner's voltage, without its own library name or
  without the cell, or one that draws STA-1140 when the three are read
  together,
* a view written from another database than the one named for the hand-off,
* views of a routed database timed without its SPEF,
* a netlist or SPEF file of another design.

``make handoff-defects`` shows the check failing on copies of the lane's
folder with one defect each: three libraries of one name, a missing
constraint file, views of the routed lane timed with estimated parasitics,
and views written from the placed database.

``make check-top-layout`` measures the top's routed database together with
the lane's own (``TOP_LAYOUT_ODB`` and ``TOP_LAYOUT_LANE_ODB`` name others).
It prints every figure, a ``FAIL`` line for each miss, and exits non-zero on
a miss or a missing lane, SRAM, port group or database.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - lane utilization, standard cells and macros over the core, from the
       lane's database
     - 47% to 53%, planned 52%
   * - centre column utilization, cells and SRAMs over the column from the
       bottom to the top of the core
     - reported
   * - plain channel between two lanes
     - at most 40 um
   * - channel from a lane to the nearest SRAM or to the die edge
     - reported, lanes inside the core and overlapping nothing
   * - signal pin edges
     - west ``cand_*`` and ``pass_in*``, east ``fit_*`` and ``pass_out*``,
       south ``reg_*``, ``clk_*``, ``rst_*``, ``scan_*`` and ``test_mode``
   * - supply pins
     - ``VDD`` and ``VSS`` on both the west and the east edge
   * - TopMetal2 spacing (TM2.bR), over every special wire and pin shape on the
       layer, straps and rings included
     - 5 um between two lines where one is wider than 5 um and they run side by
       side for more than 50 um

The lane's utilization is counted without filler cells and must lie in the
band of the lane's own floorplan check, because the core was sized for 52%
once the clock tree and timing repair are in. ``make check-top-layout-defects``
shows the check failing on copies with a pin on the wrong edge, a lane moved
to open a 60 um channel, a wide TopMetal2 line 3 um beside a strap, a lane
removed, and a lane database 4,500 buffers fuller.

Clocks and resets
-----------------

The three clock ports are independent. No clock is generated or divided inside
the block, and no clock leaves it. ``clk_core`` reaches the four lanes through
the top's tree, which allows for the insertion delay of the lanes' own trees as
their timing views give it.

Each reset may be asserted at any time and must stay low for at least its
minimum length (``rst_core_n`` and ``rst_sc_n`` 100 ns, ``rst_ro_n`` 25 ns).
It is released inside the block through a two-stage synchronizer, so the
chip's reset controller need not align it to a clock. While ``test_mode`` is
1 the reset pins drive the block's resets directly.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - neighbour
     - budget at the port (func)
   * - west
     - ``cand_*``
     - track finder
     - 3.3 ns in, 3.8 ns out (``cand_ready``)
   * - west
     - ``pass_in``
     - cluster finder
     - 2.5 ns in
   * - east
     - ``fit_*``
     - output link formatter
     - 3.8 ns out, 3.3 ns in (``fit_ready``)
   * - east
     - ``pass_out``
     - output link formatter
     - 2.8 ns out
   * - south
     - ``reg_*``
     - slow-control master
     - 10 ns in and out
   * - south
     - clocks, resets, ``scan_*``, ``test_mode``
     - clock and test controllers
     - scan 10 ns in and out

Budgets count from the mean arrival of the port's clock at the block's
registers. Inputs are characterized with ``sg13g2_buf_4`` as driver and outputs
with a 10 fF load. The raw cluster stream spends three of its four cycles in
registers that belong to the neighbours, so the block adds three ``clk_ro``
stages between ``pass_in`` and ``pass_out`` and no logic.

The pin order files give each signal pin's edge, layer and position in
micrometres from the lower-left corner, in the order of the edge.

Test
----

The block has 22 scan chains at its ports: bits 4i to 4i + 3 of ``scan_in`` and
``scan_out`` belong to lane i, bits 16 to 19 to the top's ``clk_core`` chains,
bit 20 to its ``clk_ro`` chain and bit 21 to its ``clk_sc`` chain. Shift runs at
up to 20 MHz with ``scan_en`` and ``test_mode`` at 1. Chains never mix clock
domains and hold no lock-up latches.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on TopMetal2 straps across the die,
fed from both ends. The static IR-drop budget of 3% per rail is shared as 1.5%
in the top and 1.5% inside each lane, so the chip grid may not add to the
block's own drop.
