Lane run L8: a short clock tree
===============================

Release 1.2's lane reached its stream port registers 3.07 ns after an ideal
edge at its clock pin (slow corner, extracted), over a third of the period.
A read of the rebuilt release 1.2 tree (``scripts/clock_tree_report.tcl`` on
its tree step and final database) found 28 buffer levels, 3,408 tree cells
and 138,081 um^2 of them, 13.8% of the lane's cell area, with 2,794
``sg13g2_buf_16``. The tree builder branches in pairs and put a buffer every
100 um on every branch. It also estimated the clock wire with the platform's
one clock value, 2.49 Ohm/um, where Metal4 and Metal5 have 0.63 and 0.68,
and balanced the 149 clock-gated groups against each other with 115 to 90
delay buffers. The worst clock path to an output register ran through 17
stages before its gate's subtree:

.. code-block:: text

   0.188 ^ clk_core (in)
   0.204 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   0.116 ^ delaybuf_100_clk_core/X (sg13g2_buf_16)
   ...
   0.216 ^ u_output.u_beat_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.176 ^ clkbuf_0_u_output.beat_clk/X (sg13g2_buf_16)
   ...
   2.255 ^ u_output.out_data[69]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

Tree step trials
----------------

The specification derives 1.62 ns for the port registers with a buffer
every 600 um on Metal4/Metal5 wire. Distances beyond the 50 to 200 um known
to serve this tree builder were tried at the tree step, on the placed lane of
the rebuild of release 1.2, each with the tree step's own timing repair.
Figures are placement estimates at the slow corner with the Metal4/Metal5
wire and the SDC's input driver on the clock pin, so they read about 0.2 ns
above an ideal edge:

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - port registers (mean)
     - all registers
     - levels
     - tree cells
     - tree area (um^2)
   * - release 1.2
     - 100 um, platform clock wire
     - 3.454 ns
     - 3.175 to 3.832 ns
     - 28
     - 3,408
     - 138,081
   * - e1
     - 100 um
     - 3.009 ns
     - 2.900 to 3.306 ns
     - 28
     - 3,398
     - 137,628
   * - e2
     - 200 um
     - 2.558 ns
     - 2.434 to 2.899 ns
     - 23
     - 2,896
     - 114,857
   * - e3
     - 300 um
     - 2.287 ns
     - 2.132 to 2.536 ns
     - 19
     - 2,785
     - 109,822
   * - e4
     - 600 um
     - 1.726 ns
     - 1.635 to 2.200 ns
     - 15
     - 2,697
     - 105,830
   * - e7
     - 300 um, leaf clusters 100 um, gates 8 within 300 um
     - 1.972 ns
     - 1.908 to 2.292 ns
     - 17
     - 2,386
     - 96,905
   * - e8
     - 600 um, as e7
     - 1.597 ns
     - 1.553 to 2.182 ns
     - 14
     - 2,304
     - 93,186
   * - e9
     - as e8, ``sg13g2_buf_8`` leaves
     - 1.606 ns
     - 1.563 to 2.194 ns
     - 14
     - 2,306
     - 83,261
   * - e10
     - 800 um, as e7
     - 1.608 ns
     - 1.566 to 2.221 ns
     - 14
     - 2,291
     - 92,596
   * - e11
     - 600 um, leaf clusters and gates within 150 um
     - 1.729 ns
     - 1.631 to 2.159 ns
     - 15
     - 2,142
     - 89,354

``-sink_clustering_levels 2`` and ``-delay_buffer_derate 0`` (trials e5 and
e6) left the tree exactly as e3. The largest clock-pin transition at the
typical corner was 78 ps in e8 to e11, against 150 ps. Beyond 600 um nothing
was gained (e10). The flow takes e9: a buffer every 600 um, leaf clusters of
100 um, clock gates clustered eight to a buffer within 300 um and
``sg13g2_buf_8`` leaves, with the clock wire estimated on Metal4 and Metal5
and routed there. On the same placement the tree step then inserted 208 hold
buffers instead of 749.

L8 is the frozen RTL (``61f41d4``) with the flow of ``f1fe16e``: the new
tree, the data slew limit of 1.25 ns in the SDC, repair margins of 20% for
slew and 25% for capacitance, setup and hold margins of 0.10 and 0.08 ns
after the tree, and the ECO's new bars.

Electrical margins
------------------

The margins come from the rebuilt release 1.2 lane, routed, with each data
net's driver slew and load read once on placement estimates and once on the
slow-corner extraction (``scripts/net_loads.tcl``):

.. list-table::
   :header-rows: 1

   * - extracted / estimated, 12,394 nets over 20 fF
     - median
     - 90th percentile
     - 99th percentile
     - largest
   * - driver slew
     - 1.044
     - 1.171
     - 1.385
     - 2.199
   * - load
     - 1.048
     - 1.188
     - 1.397
     - 2.337

ECO
---

The first ECO of L8 repaired slew and capacitance with ``repair_design``,
whose buffers drive new nets without extracted wire. It chose an
``sg13g2_buf_1`` for 16 loads, which met 0.22 pF once routed, and setup fell
from -0.395 to -1.145 ns at a clock gate's enable. The ECO now sizes the
drivers up, and a gate at its strongest hands its net to an ``sg13g2_buf_8``
beside it. It was run again on the same routed lane:

.. code-block:: text

   round 1: setup -0.395 ns, hold -0.118 ns, slew 240, capacitance over 80% 11 (worst 0.941)
   round 2: setup 0.050 ns, hold 0.072 ns, slew 17, capacitance over 80% 1 (worst 0.894)
   round 3: setup 0.132 ns, hold 0.080 ns, slew 2, capacitance over 80% 0 (worst 0.758)
   round 4: setup 0.151 ns, hold 0.080 ns, slew 0, capacitance over 80% 0 (worst 0.758)
   kept round 4

Round 1 put 63 delay cells on bank 0 and bank 1 inputs (the SRAM's hold time
is 0.385 ns at the fast corner), 182 hold buffers, 48 larger drivers and 20
drive buffers; rounds 2 and 3 added 10 hold buffers, 4 larger drivers and 2
drive buffers.

.. image:: images/lane_l8.png
   :width: 500

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rebuilt)
     - L8
   * - port registers, ideal edge, slow, extracted
     - 3.066 ns (3.010 to 3.287)
     - 1.407 ns (1.361 to 1.794)
   * - all registers, ideal edge, slow, extracted
     - 2.831 to 3.492 ns
     - 1.361 to 2.062 ns
   * - tree levels, cells, area
     - 28, 3,408, 138,081 um^2
     - 14, 2,324, 83,386 um^2
   * - hold cells: tree step, global route, ECO
     - 749, 90, 264 and 9 delay cells
     - 396, 16, 192 and 63 delay cells
   * - cells, cell area, routed utilization
     - 54,872, 1,302,420 um^2, 52.67%
     - 53,318, 1,239,820 um^2, 50.14%

Sign-off
--------

One ``signoff run`` of L8 (without ``--record``) at four jobs, 87 minutes on
a shared machine, DRC with the kit's extra rules the longest (5,215 s):

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1573 s
         fail slew/shift/slow_1p08V_125C: 3 pins over; worst u_reset.stage2$_DFF_PN0_/RESET_B 1.279 ns (at most 1.25), u_reset.stage1$_DFF_PN0_/RESET_B 1.279 ns (at most 1.25)
   FAIL  sdc          20 of 22 items passed, 2719 s
         fail limits/func: set_max_transition: not set on the design (at most 1.25)
   FAIL  record       14 of 17 items passed, 0 s
         fail power_mw: 49.084, recorded as 60.758 (within 1.22)
   SIGNOFF FAIL vtx_lane (not signed off): 26 passed; failed: electrical, sdc, record

Every other check passed, DRC and LVS among them. The ``sdc`` failure came
from a ``max_slew_ns`` entry in the configuration, which sign-off reads as a
limit on the whole design and which the configuration no longer carries; the
electrical check holds the SDC's data-path limit without it, as its slew
item shows. The two reset pins lie in no clock domain under the flow's SDC,
so neither the flow nor the ECO held them to the limit; the ECO now does
(run L9). The record moved with the smaller tree and is renewed by a
``--record`` run.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.2 (rebuilt)
     - L8
   * - setup at slow / hold at fast
     - +0.105 / +0.043 ns
     - +0.151 / +0.079 ns
   * - ``clk_core`` at the port registers, slow / typical / fast (SDC driver on the pin)
     - 3.227 / 2.060 / 1.422 ns
     - 1.887 / 1.203 / 0.814 ns
   * - clock skew, port registers' spread (slow)
     - 0.629, 0.174 ns
     - 0.668, 0.305 ns (the bar with macros is 0.5 ns)
   * - clock-pin slew at typical
     - 79.2 ps
     - 63.1 ps
   * - power at typical, sustained workload (estimate, typical-only SRAM model)
     - 60.76 mW
     - 49.08 mW
   * - of which clock, sequential, combinational, macro
     - 26.89, 17.11, 14.67, 2.09 mW
     - 15.40, 17.08, 14.51, 2.09 mW
   * - cell area (sign-off's count)
     - 1,002,220 um^2
     - 939,616 um^2

The clock network accounts for 11.49 of the 11.67 mW saved.
