Release run of d6b180a from a fresh clone
=========================================

The release run was made from a fresh clone of ``d6b180a`` (the flow of run
T7, with T7's figures in ``runs/signoff.csv``) into an empty build folder,
with ``make signoff SIGNOFF_FLAGS=--release``, which builds both levels,
judges each against the release bars, runs the project's scripts and builds
the hand-off. It was started at 23:03 UTC, beside other work on the same
machine, and is not a release: the top was known to miss setup, and the run
found a fault in ``make signoff`` itself.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - part
     - ended
     - result
   * - lane, synthesis to GDS
     - 23:48
     - as L5
   * - lane ECO
     - 00:27
     - ``6_final.odb`` identical to L5's (SHA-256 ``9c8e6e20...``)
   * - top, synthesis to GDS
     - 01:19
     -
   * - top ECO
     - 01:46
     - the three rounds of T7, figure for figure (setup -0.987, -1.349, -0.918 ns at their starts)
   * - top sign-off
     - 03:07
     - SIGNOFF FAIL, below

Both levels rebuilt from the committed files to the databases of L5 and T7 in
2 hours 43 minutes.

The lane's sign-off did not run
-------------------------------

``make signoff`` starts the lane's sign-off in the background once the lane
is built, and builds the top meanwhile. Both makes checked the lane's stages
and wrote the lane's tools key through the same temporary file, and the
background one stopped at once:

.. code-block:: text

   mv: cannot stat '.../build/vtx_lane/keys/tools.txt.new': No such file or directory
   make[1]: *** [Makefile:56: .../build/vtx_lane/keys/tools.txt] Error 1

Earlier whole sign-off runs had been made stage by stage in the working
build, where that key already existed. The background part now has no
prerequisites, and each process writes the key through a file of its own
(``9cb92a3``).

The top's sign-off
------------------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 3209 s
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst output1344/X 610.7 fF (at most 600), output1279/X 604.7 fF (at most 600) [open: ...]
   FAIL  slack        38 of 39 items passed, 3210 s
        fail setup/func/slow_1p08V_125C: -1.3728 ns (at least 0), u_reg_file.u_tmr_beam_x.u_copy_c/copy[3]$_DFF_PN0_/Q to u_reg_file.voter_mismatch_q$_DFF_PN0_/D; 2 of 10712 endpoints miss, by 1.386 ns in all [open: ...]
   FAIL  drc          3 of 4 items passed, 4795 s
        fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (4122.31, 3072.90) in vtx_fitter, ...
   ERROR lvs          11 of 12 items passed, 1666 s
        error inside/vtx_lane nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
        fail vtx_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
        fail power_mw: 48.634, recorded as 289.3 (within 5.79)
   SIGNOFF FAIL vtx_fitter (not signed off): 24 passed; failed: drc, lvs, slack, electrical, levels, record; not applicable: lock, frozen, rebuilt, faults

Slack and capacitance are T7's open items. Every other failure follows from
the missing lane run. With no lane run of its own, sign-off could not treat
the lanes as checked blocks: LVS stopped, ``levels`` failed, the power left
out the four lanes (48.634 mW against the 289.3 mW recorded with them), and
DRC read the lanes flat. The off-grid shapes that it found lie inside the
kit's SRAM layout within the lanes: a read of the checked GDS in the window
4,100 to 4,140 um by 3,050 to 3,090 um found 60 off-grid shapes among 1,124
on ``metal1_pin``, all in ``RM_IHPSG13_1P_BLDRV`` cells, for example a
polygon corner at (4,099.831, 3,072.900) um. Sign-off treats the SRAM as the
kit's black box when the lane is judged in its own run.

Scripts
-------

``make signoff`` ended at 03:53 after 289 minutes, with

.. code-block:: text

   signoff: failed: signoff-lane signoff-top flat-timing ir-split check-top-layout

``check-withdrawn-final``, ``check-lane-cfg``, ``scan-shift``,
``four-state``, ``handoff`` (33 files, both levels read back) and every
defect case passed. ``ir-split`` found no lane report to read.
``check-top-layout`` failed on the lane's utilization (54.65%), as in L5.
Flat timing found T7's setup path (-1.373 ns) and the lanes' port registers
0.154 to 0.194 ns after the top's on three lanes at slow. These skews differ
from those of T7's own flat run (0.128 to 0.260 ns) because, with no lane
sign-off run, the script took the lane's parasitics from the flow's SPEF
instead of sign-off's.

What this run did not show
--------------------------

The lane's release bars were not judged, and the top of T8, which came
after this commit, was not rebuilt from a fresh clone.
