# Vertex-locator track fitter

`vtx_fitter` fits track candidates from a vertex locator's track finder with
straight-line Kalman filters in x-z and y-z and returns each track's backward
state at the point of closest approach to the beamline, with covariance and
chi-square, in event order. It is implemented on IHP SG13G2 at 120 MHz as a
top level with four placements of one hardened partition, `vtx_lane`, and
twelve 512x64 single-port SRAMs, after the memory release withdrew the
1024x64 macro. Hit words carry a (64,57) SEC-DED code and the configuration
is triplicated.

![Routed top with its four lanes, run T6](runs/images/top_t6_route.png)

**Status: the lane is signed off; the top is not.** The lane of the RTL
frozen at `61f41d4` (three multipliers) gives SIGNOFF PASS in its whole
sign-off run L5. The top (run T6) is routed on those lanes and judged before
its ECO, which did not finish: it misses setup by 1.584 ns on the reorder
buffer's write data, hold by up to 0.120 ns into the reorder buffer's SRAM,
and 386 slew and 219 capacitance limits. Its DRC, LVS and `levels` pass. The items still open are listed under Closed
and open below and in `signoff/pending`. Figures come from the runs named in
each row (records in `runs/`) on the flow of the landing that adds this text.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, routed lane | 8.333 ns, setup and hold met at the slow corner, hold at the fast one, both modes | setup +0.071 ns at slow, hold +0.050 ns at fast, met at every corner and mode | L5, sign-off |
| core clock, routed top | the same | setup WNS -1.584 ns, TNS -25.22 ns (44 endpoints, the reorder buffer's write data); hold -0.056 ns at slow, -0.120 ns at fast (write data into the reorder buffer's SRAM) | T6 before its ECO, sign-off |
| readout, slow control clocks | 160 MHz, 40 MHz | setup and hold met in both modes | T6, sign-off |
| slew, capacitance, fanout | Liberty limits | lane clean; top 386 slew and 219 capacitance pins over (long nets from the dispatcher's port registers and the candidate pins), fanout met | L5, T6, sign-off |
| clock tree | clock-pin slew at most 150 ps at typical; port registers near their mean arrival | met at both levels (the `clk_sc` root split to a fanout of 8, registers on trunk nets moved to leaf buffers) | L5, T6, sign-off `clocks` |
| fit latency, sustained 12-hit workload | 1,600 cycles (`N_MULT` = 3) | 1,600 cycles, constant | bench `workload` |
| multipliers per lane | planned 4, accepted 3 to 5 | 3, the value nearest the size estimate; 4 and 5 also build and match the model | specification, lane harness |
| context loop | closes within 24 cycles | every field written by age 23 at `N_MULT` 3, 4 and 5, checked at elaboration | lane harness |
| lane cells | 17,000 estimate, 34,000 ceiling (51,000 in the synthesized netlist) | 43,276 logic cells (sign-off count), 6,966 flip-flops | L5 |
| top cells of its own | 14,000 estimate, 28,000 ceiling | 18,216 logic cells (sign-off count) | T6 |
| lane outline | square, 52% utilization, at most 2.642 mm^2 | 1,564.92 um square, 2.449 mm^2, 54.65% routed | L5 |
| die | 1.25:1, at most 14.922 mm^2 | 4,167.84 x 3,333.96 um, 13.895 mm^2 | T6 |
| channels between partitions | at most 40 um | 20.16 um between lane rows and between lanes and the column's SRAMs | T6 |
| static IR drop | 1.5% per level, 3% together | VDD: lane 0.084%, top 0.352%, 0.436% together (VSS 0.467%); the top fed at both ends of its 88 TopMetal2 straps, the lane over its TopMetal1 pins | L5, T6, `make ir-split` |
| boundary skew at the lanes' port registers | 0.15 ns | within 0.05 ns after the tree (placement estimate); routed, -0.054 to -0.271 ns at slow (two lanes over) and -0.025 to -0.080 ns at fast | T6, `make flat-timing` |
| DRC, LVS | clean, no waiver | clean at both levels: the lane with the kit's extra rules, the top with its main rules and the lanes as black boxes checked in their own run; the top's `levels` passes on the lane's run L5 | L5, T6, sign-off |
| testbench | every run passes | 12 of 12 runs pass on RTL and on both netlists of each level | sign-off `bench`, `gatesim` |
| coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 in control logic | top 98.6% and 97.9%, 29 of 30 and 19 of 20; lane 99.8% and 99.7%, 26 of 30 and 16 of 20 | T6, L5, sign-off |
| scan | full scan, 22 chains at the top ports | every chain flushed in the routed netlists (lane 1,742, 1,742, 1,741 and 1,741 flops) | `make scan-shift` |
| four-state after reset | no control output unknown | none unknown | `make four-state`, T6 |
| flat timing across the hierarchy | every mode and corner met | setup -1.584 ns at slow and hold -0.120 ns at fast, both inside the top (the reorder buffer); paths across the lane boundary and the configuration paths met | `make flat-timing`, T6 with L5 |
| power, sustained workload, typical corner | no target | lane 60.17 mW, top's own logic 47.86 mW, so about 289 mW for the block; estimates, on the SRAM's typical-only model | L5, T6, sign-off `power` |
| withdrawn 1024x64 SRAM | never instanced | not in any synthesized or final netlist | `make check-withdrawn-final` |

## Memories

| store | earlier release | this release | macro area | read latency |
|---|---|---|---|---|
| hit-list store, each of 4 lanes | 1 x 1024x64, 263,946 um^2 | 2 x 512x64 (bank = address bit 9), 300,204 um^2 | +36,258 um^2 | 4 cycles, address register to datapath operand |
| candidate queue | 1 x 1024x64, 263,946 um^2 | 2 x 512x64 (bank = address bit 9), 300,204 um^2 | +36,258 um^2 | 3 cycles, address register to dispatcher register |
| reorder buffer | 2 x 512x64 side by side | unchanged | 300,204 um^2 | 3 cycles, address register to middle-band register |

No netlist instances `RM_IHPSG13_1P_1024x64_c2_bm_bist`: the flow works on a
copy of the platform from which all its views are deleted, and
`make check-withdrawn` fails on a netlist that instances it.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs three groups
side by side: `signoff run --only lock,design,bench,mutants,coverage` on the
top (8 threads); the lane through global placement with the floorplan and
placement checks, `signoff run --early` on that database, the lane
configuration structure check, the top's synthesis on views of that lane and
`signoff run --early` on its netlist; and the model tests, the check of the
committed vectors against their generator, `--only lock,design,bench` on the
lane, the upset tests and the defect cases of the project's own measurement
scripts. A global placement is not legal yet, so there the cell legality and
keep-out checks wait for the full flow. CI passed all 11 steps in a fresh
clone of `4cca75a` in about 11 minutes, the top's sign-off group taking 10.

`make signoff` rebuilds both levels from a clean checkout to GDS, ECOs
included, runs `signoff run` on the lane and then on the top, and runs every
script below with its defect cases. It takes several hours (the two
levels' flows about two, their sign-off runs about three) and runs outside
CI.

| target | does |
|---|---|
| `make lane-eco`, `make top-eco` | each level through synthesis, floorplan, placement, clock tree, routing, GDS and the ECO stage; every stage is saved and redone only when its inputs' content changes |
| `make lane-views` | the lane's abstract and one Liberty view per corner, each corner in its own session, from the lane's final database and its extracted parasitics |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, functional and physical netlists, SDC by mode, scan chain lengths and pin orders of both levels, the neighbours' pin orders and the lane's port register latency in `build/handoff`, with a manifest naming the checkout and the runs (`HANDOFF_LANE_RUN`, `HANDOFF_TOP_RUN`); `make handoff-lane-views` and `make handoff-top-views` write one level's views from its final database without building it |
| `make scan-shift`, `make four-state` | the scan flush through every chain and the four-state simulation after reset, on the routed netlists (Icarus) |
| `make flat-timing` | OpenSTA on the top with its four lanes flat, every mode and corner, with sign-off's parasitics of both levels |
| `make check-top-layout`, `make ir-split`, `make check-lane-cfg`, `make check-withdrawn-final` | utilization, channels, pin edges and TopMetal2 spacing of the top; the IR-drop split between the levels; no lane flip-flop loaded from `cfg_*` alone; no 1024x64 SRAM in any netlist |
| `make check-defects` and the other `*-defects` targets | shows each of the project's own checks failing on a bad input |
| `make -C tests/upset` | forced upsets of a configuration copy and of a queued header |

Required tools, all installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK. `build/` is a link to
a folder outside the checkout and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, formats, registers, arithmetic), design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers and codec, `lane/`, `top/` |
| `model/` | bit-exact reference model, test-case generator and model tests |
| `tb/`, `tests/` | top-level testbench, generated cases, upset tests, inputs of the flow checks |
| `constraints/` | SDC for each level in `func`, `shift` and the flow |
| `flow/`, `scripts/`, `Makefile` | OpenROAD-flow-scripts settings and hooks, checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | run table and records |

## RTL freeze

The RTL was frozen at `b241c36` and frozen again at `61f41d4` after three
changes, each with its reason. The lane has three multipliers (`N_MULT` = 3),
the value in the accepted range nearest the size estimate, since the first
synthesis gave 48,598 cells at four and 42,444 at three against 17,000; its
z-window clamp now shares the cycle of zx - P, so every context field is
written by age 23 and the loop closes within 24 cycles, which elaboration
checks (design review N1, N2). A context that waits to retry its result now
keeps the rings turning, after a lane harness case showed stale results sent
under a retrying context's tag (N4). The input unit's header decode ends at a
register, after run T3 missed setup by 1.623 ns on that path. From then on an
RTL change needs a reason from a report, a review or a failing test. The
outline at freeze, derived in the specification from the `N_MULT` = 3
netlist, is a lane of 1,564.92 x 1,564.92 um (2.449 mm^2) and a die of
4,167.84 x 3,333.96 um (13.895 mm^2, 1.250:1).

## Closed and open

Closed: specification, interface and design review (R1 to R14, S1 to S6, N1
to N6), reference model, RTL of both levels (frozen again at `61f41d4`),
testbench passing on RTL and on both netlists of each level, coverage and the
mutant bars at both levels, constraints by mode, both levels through
placement, clock tree, routing and GDS on their designed floorplans, the scan
flush through every chain and the four-state run on the routed netlists, the
lane's configuration structure check, the IR split with the top fed at its
strap ends, and CI. The lane is signed off: run L5 gives SIGNOFF PASS, with
setup met by 0.071 ns after three judged ECO rounds, DRC with the kit's extra
rules and LVS clean. In the top's run T6 fanout, clock-pin slew, antennas,
the clock tree and IR drop now pass, and the input unit's header check of run
T3 is gone from the worst paths. The top's DRC (the kit's main rules), LVS
and `levels` pass in a run of their own after the lane's whole run.

Open, each listed with its figure in `signoff/pending`:

- The top's ECO did not finish. Its electrical repair, and then its sizing
  alone, each touched over 2,400 nets whose incremental global route was
  still in maze routing after 40 to 60 minutes (run T6), so sign-off judged
  the routed top before its ECO.
- Top setup misses by 1.584 ns on 44 endpoints at the slow corner, on the
  reorder buffer's write data, where single-drive NAND gates drive 0.2 pF of
  routed wire; the ECO's sizing had reached -0.137 ns against its extraction.
  Hold misses by 0.056 ns at slow and 0.120 ns at fast from the write data
  register into the reorder buffer's east bank.
- Top slew on 386 pins and capacitance on 219, mostly on long nets from the
  dispatcher's port registers to the buffers beside the lanes' inputs and
  from the candidate pins to the input unit.
- One net of the top, `u_reg_file.u_tmr_noise2.copy_c[8]`, has partial
  extracted parasitics although routing finds no open; the cause is not
  known yet.
- The boundary skew at the slow corner is -0.271 ns at `u_lane1` and
  -0.156 ns at `u_lane2` against 0.15 ns: the lanes' clock pins are aligned
  after the tree on placement estimates, and the routed clock nets drifted.
- The lane's routed utilization is 54.65% against 52% planned and the
  floorplan check's band of 47% to 53%.

The flow's final report reads one nominal extraction for every corner, so
it is optimistic against sign-off (the top: -0.89 ns against -1.584 ns); the
ECO's rounds judge on sign-off's corner extraction instead, and there the
lane's last round read +0.071 ns, as sign-off did.

Known gaps in verification, found while writing the tests:

- Which lane receives a candidate is not visible at the ports, so the bench
  cannot tell a wrong tie-break or lane exclusion from a right one unless
  throughput changes.
- The dispatcher's fourth word of look-ahead survives as a mutant. A
  dispatcher with three words drains the queue at the same rate, and differs
  only after an input write has taken a read's cycle in the bank being read.
  Its beats then reach a lane a cycle or more later, which moves some tracks
  at `fit_*` by whole rounds of slots, earlier or later, and the
  specification states no timing from the queue to a lane that a check
  could hold.
- The capture register at a hit-list bank's pins survives as a mutant when it
  loads at every edge. The macro's outputs change only at a read, so the
  register differs only before the bank's first read after a reset, and those
  slots hold no track.
- At the lane's own level run L5 leaves eight mutants that no test catches
  yet, and none has a better test so far: a saturation sign compare into
  chi-square, bit 0 of the slot record's tag, the first stage of the lane's
  reset synchronizer, a propagate bit of the reciprocal's refinement adder,
  and in control logic the input unit's free-buffer and header-taken terms
  and the sequencer's commit phase and finish condition.
- The bench's monitor of the fit settings sees them only through the
  register port (a read-back must equal the last write made with every lane
  disabled), because sign-off refuses a bench that reaches the lanes'
  `cfg_*` ports; a change on those wires between two reads is not seen.
- The register port's held request and read data have no reset and come out
  unknown on the first scan unload.
- The scan flush and the four-state run are zero-delay simulations; shift
  timing is left to sign-off's `shift` mode.
- The gate-level benches of `tests/gate` repeat the top's port hookup.

The SDCs set no clock-path slew limit (`set_max_transition -clock_path`),
so the clock-path slew measurement that such a limit calls for is not
needed; sign-off's own slew check covers the clock pins with the Liberty
limit. The kit's stricter antenna deck was not run on the top's GDS.
