Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the design's
own hazards. Each row is a fault that was shown with a failing case, and the
plan was fixed before the RTL was written. Rows S1 to S4 come from a second
review of the plan and the requirements, and rows S5 and S6 from changes made
during implementation. Rows N1 to N6 come from the review of the change to
three multipliers per lane and of the first full pass through the flow, and
rows C1 to C5 from the review of the release 1.3 plan, which rebuilds the
clock trees and adds margins to release 1.2. Rows Q1 to Q3 come from the
review of the change to the candidate queue's bank rule and to the way the
register port's two ends enter reset. The last column names the test or run
that covers the row. Bench runs are runs of the top-level testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every signal pin of the 512x64 SRAM is on its bottom edge (Metal2).
       With the north bank MX and the south bank R0 both pin rows faced the
       lane boundary, and ``A_DOUT`` (64 fF at most, 6.3 to 6.7 ns to output)
       needed about 1 mm of wire around the macro.
     - serious
     - North bank R0, south bank MX, both flush west, capture registers in a
       halo on the pin side.
     - floorplan check in CI (orientation and pin-edge direction); placed
       timing of the capture paths
   * - R2
     - A core reset alone after a completed access left the toggle handshake
       at unequal parity, so the next access was acknowledged early or the
       last write replayed. A slow-control reset alone made the core perform
       an access with half-reset address and data.
     - serious
     - Either reset clears both ends through a synchronizer, ``reg_ack`` stays
       low while the core side is in reset, held address and data are not
       reset, both resets last at least 4 ``clk_sc`` cycles.
     - bench ``reset_sc``
   * - R3
     - Three identical configuration flip-flops loading ``write ? data :
       vote`` are merged by synthesis into one, so an upset is neither masked
       nor counted. One voter feeding all three copies also writes a transient
       into all three.
     - serious
     - One voter per copy writing back only its own copy, keep attributes and
       ``dont_touch``.
     - post-synthesis triplication check; upset test outside the sign-off
       bench
   * - R4
     - Lanes registered the voted ``cfg_`` bus in single flip-flops, so an
       upset there corrupted every track of the lane without a flag.
     - serious
     - ``cfg_`` is used directly from the top's voters and never stored in a
       lane.
     - upset test of a configuration copy; the structure check that no
       lane flip-flop loads from ``cfg_`` alone is not written yet
   * - R5
     - A core reset after beat 2 of a 7-beat candidate: the source sends beats
       3 to 7, and beat 3's hit word can decode as a valid header of matching
       length, so a phantom track is fitted.
     - serious
     - A word-type field in every payload, and after a reset or framing error
       the input drops beats until a header-type beat.
     - bench ``reset_core`` (core reset in each beat, header-like hit data)
   * - R6
     - Lane 0 takes a 40-hit candidate, then a 3-hit one, and the short one
       finishes first. Without a tag through the lane the reorder buffer
       writes it into the long track's slot and the two leave swapped.
     - serious
     - ``in_tag`` and ``out_tag`` carry the reorder-buffer slot.
     - bench ``mixed``
   * - R7
     - The extrapolation needs 11 products with a reciprocal in the middle;
       at four multipliers every issue position of a slot is taken, so one
       slot cannot hold it without breaking the 24-cycle loop.
     - serious
     - Two slots (distance, then transport), ``4H + 2`` slots a track, 1,200
       cycles for 12-hit tracks.
     - bench ``workload`` (``FIGURE fit_latency_cycles``); schedule table
   * - R8
     - At 19 um^2 a cell a 1.1 mm lane holds about 2,700 flip-flops, fewer
       than the state file and ports need, and realistic sizes put it at 65 to
       70% utilization.
     - serious
     - Sizes derived at 25 um^2 a cell plus tree and repair, lane outline set
       from the first synthesized netlist.
     - first synthesis report; placed utilization in the floorplan check
   * - R9
     - With the extra bit over the data bits only, a double error at data
       position 3 and parity position 4 gives syndrome 7 and is miscorrected
       (312 of 2,016 double errors).
     - serious
     - The 64th bit is the parity of all 63 code bits.
     - exhaustive model test of all 64 single and 2,016 double errors; bench
       ``secded`` (every error of a header word, errors at every bit of hit
       words in every lane)
   * - R10
     - Zero slope in both projections divides by zero, and a slope of 2^-12
       gives a distance of 2 m that overflows the transport.
     - minor
     - The distance is clamped to the configured z window and the track is
       flagged.
     - bench ``slopes``
   * - R11
     - Several contexts finish within a few slots while the reorder buffer's
       single port is busy, and the schedule cannot stall.
     - minor
     - One staged track in the output unit; a context that cannot stage keeps
       its state and leaves its slots empty.
     - bench ``backpressure`` (``fit_ready`` low for 4,000 cycles)
   * - R12
     - A 40 um centre channel gave 83 to 95 tracks a layer for 131 stream
       wires, and the pins did not fit the window.
     - minor
     - Streams in an 80 um north band, no top bus in the centre gap.
     - trial global route of the placed top (run T1, no overflow)
   * - R13
     - Scan outputs untimed in ``func`` are unconstrained endpoints.
     - minor
     - Scan ports keep a 10 ns budget in ``func``.
     - ``signoff run --early`` in CI
   * - R14
     - The cell ceilings were read as 1.5 times the estimate.
     - none
     - Not a fault: the ceiling is twice the estimate, and sign-off allows 1.5
       times the ceiling.
     - none needed
   * - S1
     - A header with one corrected error is committed to the queue, and an
       upset in the SRAM makes it uncorrectable. The dispatcher needs the
       header to find the candidate's end, and a slot allocated for a
       candidate that no lane takes is never filled.
     - serious
     - The dispatcher decodes the header again before it allocates a slot,
       discards and counts an uncorrectable one, and skips to the next
       header-type word.
     - queue upset test outside the sign-off bench
   * - S2
     - The first hit of a track is uncorrectable, and the forward pass has no
       defined seed.
     - serious
     - Each projection is seeded at its first usable hit; fewer than 3 usable
       hits give a fixed, flagged result.
     - bench ``seeds``; model test of the uncorrectable first hit
   * - S3
     - A setting written while a track is in its backward pass mixes two
       settings in one track without a flag.
     - serious
     - Writes to the fit settings are taken only while every lane is disabled
       and the block is idle; otherwise they are ignored and flagged in
       ``STATUS``.
     - bench ``regs``
   * - S4
     - The plan did not say whether chi-square restarts for the backward
       pass, so a track could report the sum over both passes.
     - minor
     - Chi-square is cleared with the covariance at the start of the backward
       pass and covers the backward pass only.
     - model test against an independent floating-point fit
   * - S5
     - At ``N_MULT`` = 3 (``II`` = 4) the multipliers cannot take the
       corrections at the ages that ``II`` = 3 uses, and the last write-back
       of a context comes at age 24, so its loop closes in 25 cycles, not
       within the 24 that the requirements state for the planned schedule.
     - minor
     - Superseded by N2: the loop now closes within 24 cycles at every
       ``N_MULT``, and the lane is built with three multipliers.
     - lane harness at ``N_MULT`` 3, 4 and 5 against the model
   * - S6
     - The SRAM's read data leaves 6.8 ns after the clock at the slow corner.
       In the top's first placement the capture registers of the queue and
       the reorder buffer stood up to eight buffers away from the macro pins
       and missed by 0.54 ns after repair.
     - serious
     - Each capture flip-flop is placed by script in the row of its SRAM
       output pin, just outside the pin keep-out, and fixed.
     - run T2 and T3 placement; sign-off ``slack`` of the top
   * - N1
     - The first synthesized lanes held 48,598 logic cells at ``N_MULT`` = 4
       and 42,444 at 3, against the 17,000 estimate, while the lane was built
       at 4.
     - serious
     - ``N_MULT`` is 3, the value in the accepted range that comes nearest
       the estimate, set once as the lane's default. The planned size is the
       synthesized one, and the outline and the die are derived again from
       the ``N_MULT`` = 3 netlist.
     - sign-off ``size`` of both levels; the lane floorplan's outline
       derivation (run L5)
   * - N2
     - At ``N_MULT`` = 3 the first extrapolation slot's z-window clamp took
       age 23 and z and the clamped flag were written at the end of age 24,
       so a context's loop closed in 25 cycles. The lane's elaboration check
       tested against ``8 * II`` (32), so the schedule elaborated, and no
       simulation could see it, because any write up to age 30 lands before
       the next read.
     - serious
     - The window bounds are subtracted from zx one cycle ahead, so the clamp
       select shares the cycle of zx - P and every field is written by age
       23. Elaboration stops if any context field is written after age 23,
       at every ``N_MULT``.
     - elaboration check, seen to fail on the earlier schedule ("context
       field z is written at the end of age 24"); schedule table; lane
       harness at ``N_MULT`` 3, 4 and 5
   * - N3
     - The testbench checked the workload against a fixed 1,200 cycles, so
       exit criterion 2 failed at ``N_MULT`` = 3 whatever the lane did.
     - serious
     - The bench derives the expected figure ``8 * II * (4H + 2)`` from its
       own ``N_MULT`` and scales its watchdogs by ``II``.
     - bench ``workload`` (``FIGURE fit_latency_cycles 1600``); sign-off
       goal ``bench_fit_latency_cycles``
   * - N4
     - Two contexts of one lane finish in consecutive slots while the lane's
       ``out_ready`` is low for two cycles. The second retries eight slots
       later, but finish-only slots carry no datapath record, so the rings
       stopped for five boundaries and the output unit captured another
       context's entry under the retrying context's tag, without a flag.
     - serious
     - A context that has finished and waits for the output stage counts as
       busy, so the rings keep turning until its result is taken.
     - lane harness ``retry`` (fails on the earlier RTL with 34 of 80 tracks
       wrong at ``N_MULT`` = 3); bench ``backpressure`` through its ``retry``
       case (fails on the earlier RTL with 4 or 5 of 96 tracks wrong,
       depending on the seed)
   * - N5
     - No case had a z window whose lower bound lies above the upper one.
     - minor
     - The outcome is specified: every track ends at the upper bound with
       the clamped flag.
     - bench ``config`` runs the ``empty_window`` case; model test
   * - N6
     - The bench could not see which lane takes a candidate, so the
       dispatcher's look-ahead depth survived as a mutant.
     - minor
     - None in the design. The bench measures the full queue's drain rate
       after the lanes are enabled, which a dispatcher without look-ahead
       does not reach.
     - bench ``regs``; sign-off ``mutants``
   * - C1
     - The boundary goal was to be judged on the ECO's own figure, which put
       ``u_lane1`` 0.056 ns late, while flat timing of the same build found
       0.108 ns. The lane's views and latency rows came from its one nominal
       extraction for every corner, and the alignment read only the slow
       rows.
     - serious
     - Each corner's lane view and latency rows are written from that
       corner's extraction. The boundary is judged by flat timing per lane,
       corner and mode against 0.05 ns. The tree step can aim each lane
       early by a measured drift, and leaves a delay buffer before every
       lane pin that the ECO resizes either way.
     - ``make flat-timing`` (fails over 0.05 ns of boundary skew; defect
       case ``flat_skew``); boundary table of run T15 (-0.001 to +0.049 ns
       at slow, -0.016 to +0.006 ns at fast)
   * - C2
     - Flat hold at the fast corner was +0.035 ns in release 1.2, below the
       new +0.05 ns, while the top's own run read +0.051 ns through the
       lane's fast view, so a flow that repairs to its own figure stops
       short.
     - serious
     - The lane's fast view comes from the min-RC extraction. The ECO's
       clean bars are setup +0.10 ns and hold +0.05 ns, and ``make
       flat-timing`` fails below them.
     - ``make flat-timing`` at fast in both modes (defect cases
       ``flat_hold`` and ``flat_margin``); run T15, flat hold +0.074 ns
   * - C3
     - A design-wide ``set_max_transition`` also limits the clock paths,
       which calls for the project's own clock-tree slew measurement, and
       the top's ``SLEW_MARGIN`` of 40 would repair to 0.75 ns against a
       1.25 ns limit.
     - serious
     - The limit binds data paths only (``-data_path`` on every clock).
       Drivers in no clock domain are listed by ``make flat-timing`` and held
       to 1.25 ns there. Repair margins follow the measured ratio of
       extracted to estimated load.
     - sign-off ``electrical`` and ``sdc`` against the SDC's limit; ``make
       flat-timing`` (defect case ``flat_unbound``)
   * - C4
     - The routed lane filled 52.67% against the top of its 47% to 53% band
       with the outline fixed, about 8,100 um2 of room, while the new
       margins add hold, slew and capacitance repair.
     - serious
     - The shorter tree frees area for the repair (83,261 um2 of tree cells
       against 138,081 um2 on the same placement). Routed utilization is in
       the before-and-after table of the run record.
     - ``make check-top-layout``; run L9, 50.21% routed
   * - C5
     - The insertion goals were not derived, and they depend on each other:
       the top's figure is the lane's plus the path from the south pin to
       the lane pins.
     - serious
     - One derivation in the specification gives both at the transition
       that the top delivers to a lane pin: 1.62 ns for the lane's port
       registers and 2.62 ns for the top's, with a buffer every 600 um.
     - specification, clock trees; sign-off ``clocks`` figures of runs L9
       (1.89 ns) and T15 (2.99 ns) and ``scripts/clock_tree_report.tcl`` in
       the records of L8 and T14
   * - Q1
     - With ``clk_core`` below about 11 MHz and ``clk_sc`` at 40 MHz, a
       ``rst_sc_n`` of 4 ``clk_sc`` cycles (100 ns) ends before the port's
       ``clk_core`` end has entered reset, which now happens at its second
       ``clk_core`` edge. Its old reply toggle then acknowledges the next
       access before the core has made it, and earlier accesses are
       replayed (a scratch bench with a 100 ns ``clk_core`` shows both).
     - serious
     - The minimum length of ``rst_core_n`` and ``rst_sc_n`` is 4 cycles of
       the slower of ``clk_sc`` and ``clk_core``, and each clock may run at
       or below its rated frequency (Interface and behaviour, Resets).
     - bench ``tests/reset`` (``access_cycle``, ``sc_reset``,
       ``core_reset``) at the rated clocks; no project test runs a slowed
       ``clk_core``
   * - Q2
     - The new bank rule applied only once the write pointer had reached
       bank 1 after ``rst_core_n``, so a full-rate source right after a
       reset still kept the dispatcher out of bank 0 until the input moved
       on (a 3-hit candidate at word 0 left 981 to 1,002 cycles after its
       last beat).
     - minor
     - The rule holds from reset (Interface and behaviour, Framing). The
       testbench's nearly-empty-queue check allows ``cand_ready`` low at the
       third and fourth edge after a take while a lane may be enabled and a
       committed track has not left, and the workload's interval is judged
       from track 72 on, since the start varies it up to track 71.
     - queue-bank test at the end of bench run ``mixed``, its turn after
       ``rst_core_n`` (472 cycles, limit 521); bench ``workload``
   * - Q3
     - With ``test_mode`` at 1 the reset pins clear the port's ``clk_core``
       end at once, and now also its copies of the address and data, so
       ``rst_sc_n`` in an access cycle can change the register file's write
       address and data between edges.
     - minor
     - None in the design: test mode drives every reset from its pin for
       scan. The outcome table of Interface and behaviour, Resets holds with
       ``test_mode`` at 0.
     - none
