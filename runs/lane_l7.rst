Lane run L7: a repeater before each distant clock sink
=====================================================

L6 failed sign-off on one clock pin, with a slew of 193.36 ps at the typical
corner against the limit of 150 ps, at ``u_input.entry[0].tag_q[3]``. A read
of the placed and clock-tree databases of L6 showed that the register stood
at the same place, (492.0, 226.8) um, before and after the tree was built,
so the tree step put it on a distant leaf, not a later placement step. The
input unit's gate ``u_input.entry[0]`` clocks 136 registers: the 128 data
registers of the entry stand near the lane's ports in the east, while the
eight tag registers are drawn some 600 to 900 um west by their loads. The
tree builder laid its H-tree over the whole region of the group and gave
those eight registers to leaves in the east:

.. code-block:: text

   [INFO CTS-0010]  Clock net "u_input.entry\[0\].gated_clk" has 136 sinks.
   [INFO CTS-0023]  Original sink region: [(506922, 17265), (1570997, 259185)].

Over the whole L6 tree, 89 register sinks stood more than 200 um from their
leaf buffer, most of them tag registers of the input entries and the output
unit's ``out_tag`` registers. With the extracted wires at the typical corner
the slew at the register pins more than 250 um from their leaf buffer was 33
to 106 ps, and 193 ps at the one register 940 um away.

The flow's own step after the tree now gives each register more than 400 um
from its leaf buffer a repeater of the leaf buffer's type halfway along the
wire, one for each group of up to eight such registers within 100 um of each
other. On L6's tree it added 18 repeaters and left no register sink over 400
um from its driver. The timing repair after the tree follows the step, so it
sees the new latencies. The ECO settings (``ECO_ROUNDS`` and the others) now
also count in the ECO stages' keys.

L7 is the same frozen RTL (``61f41d4``), synthesis, floorplan and placement as
L6, with the flow of ``033e516``, run from the clock tree on.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - L6
     - L7
   * - clock tree, before repair
     - -0.48 ns
     - -0.40 ns, 18 repeaters
   * - global route
     - 0.00 ns, no overflow
     - +0.021 ns after repair (from -0.438 ns), no overflow (Metal2 51.7%,
       Metal3 45.0%)
   * - detailed route
     - 46 minutes at 8 threads
     - 23 minutes at 8 threads, 0 violations
   * - ECO
     - clean at round 3
     - clean at round 2

.. code-block:: text

   eco: round 1: setup -0.346 ns, hold -0.069 ns, slew 0, capacitance 0
   eco: u_bank0.u_macro/A_DIN[35] at -0.024 ns hold gets a delay cell
   (nine bank 0 inputs in all, from -0.024 to +0.016 ns)
   eco: 1622 nets rerouted
   eco: round 2: setup 0.097 ns, hold 0.041 ns, slew 0, capacitance 0
   eco: clean, nothing to repair

Round 1 added 264 hold buffers and the nine delay cells, resized 14 cells and
swapped one pin. The routed lane fills 52.7% of its core (1,302,414 um^2 of
cells and macros in 2,472,693 um^2).

.. image:: images/lane_l7_route.png
   :width: 500

Sign-off
--------

The whole sign-off run, with ``--record``, passed every check in 93 minutes
at four jobs (DRC with the kit's extra rules the longest, 5,571 s):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1592 s
   PASS  clocks       10 of 10 items passed, 2496 s
   PASS  routing      6 of 6 items passed, 3086 s
   PASS  lvs          10 of 10 items passed, 3407 s
   PASS  drc          3 of 3 items passed, 5571 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - L6
     - L7
   * - setup slack, slow corner
     - +0.072 ns
     - +0.063 ns
   * - hold slack, fast corner
     - +0.050 ns (9 nets without parasitics)
     - +0.043 ns
   * - worst clock-pin slew, typical corner
     - 193.36 ps
     - 79.26 ps (``u_datapath.c00_write[10]``)
   * - port register skew, slow corner
     - 0.215 ns
     - 0.174 ns (at most 0.5)
   * - open nets
     - 9
     - 0
   * - power, sustained workload, typical
     - 60.69 mW
     - 60.76 mW
   * - IR drop
     - 0.099%
     - 0.099%
   * - routed utilization
     - 52.66%
     - 52.67%

The latest port register at every corner is now ``u_input.entry[0].tag_q[3]``
itself (3.401 ns against a mean of 3.227 ns at slow), since its repeater adds
a stage. The run wrote the lane's figures to ``runs/signoff.csv`` again, for
the new outline: core 2,472,693 um^2, die 2,544,535 um^2 and 13,956 excepted
endpoints (13,964 in L5; the count was not analysed further).

The ECO's last round read setup +0.097 ns on its own extraction, where
sign-off read +0.063 ns. Sign-off's worst path starts at the input port
``cfg_var_y[8]`` and ends at ``u_datapath.innovation_q[22]``, and its 3.0 ns
input budget counts from the clock arrival at a reference register that the
constraints pick at the mean arrival. Sign-off reads its parasitics before
the constraints, and the ECO read them after, so the ECO's reference
register was picked on unextracted wires. A timing session on L7's final
database with the ECO's own extraction shows the whole difference:

.. code-block:: text

   constraints, then parasitics (the ECO of L7):
   chosen: clk_core,u_datapath.state[0].u_x.entry[0].value[0]$_DFF_PN0_/CLK
   worst slack max 0.097
   parasitics, then constraints (as sign-off reads them):
   chosen: clk_core,u_datapath.state[1].u_c00.entry[3].value[23]$_DFF_PN0_/CLK
   worst slack max 0.063

Both ECO scripts now read the parasitics first. Run again on L7's routed
database in a build variant of its own, the lane's ECO judged round 1 as
before (-0.346 ns, its worst path is not a port path), repaired with the new
reference and was clean at round 2 with setup +0.105 ns and hold +0.041 ns.
That database has not been through sign-off. In L5 the ECO and sign-off had
agreed (+0.071 ns); which registers the two orders picked there was not
checked.

A first sign-off run on the same database had failed on three checks, each
only because its pending row of L6 still stood (``nothing fails under the
pending row vtx_lane:routing: remove the row``, and the same for parasitics
and clocks). It was stopped, the rows were removed, and the run above was
started again.

Notes
-----

- After this run the tree step was rewritten with one procedure for the
  pins and mean position of a group of loads, which its fanout split and its
  repeaters share. Run on the tree database of release 1.0 (the lane of L5),
  and again with one leaf net forced over the fanout limit, the rewritten
  step and that of ``033e516`` gave identical clock netlists and buffer
  positions (11 repeaters, and 2 split buffers in the second case). L7 was
  not rerun with it.
