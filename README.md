# Vertex-locator track fitter

`vtx_fitter` fits track candidates from a vertex locator's track finder with
straight-line Kalman filters in x-z and y-z and returns each track's backward
state at the point of closest approach to the beamline, with covariance and
chi-square, in event order. It is implemented on IHP SG13G2 at 120 MHz as a
top level with four placements of one hardened partition, `vtx_lane`, and
twelve 512x64 single-port SRAMs, after the memory release withdrew the
1024x64 macro. Hit words carry a (64,57) SEC-DED code and the configuration
is triplicated.

![Routed top with its four lanes, run T24](runs/images/top_t24.png)

**Status: not signed off at the current RTL; release 1.2 (`b014aca`) is the
last signed-off release.** The checkout holds the top's RTL of `ba256c2`
and the lane's RTL frozen at `61f41d4`, laid out with the flow of `adb07d0`
as lane run L11 and top run T24 (`runs/top_t24.rst`), stage by stage in one
build folder. Both levels were judged by `signoff run` on those databases,
and neither run gave SIGNOFF PASS:

- `vtx_lane`, two runs with `--record`: 28 checks passed in each, and
  `drc` could not finish, because one part of the kit's extra rules was
  still running after its 180-minute time-out. The same rules passed on the
  same GDS in the lane's previous run (`runs/top_t23.rst`). The lane's
  configuration now doubles its time-outs; the run with it has not been
  made.
- `vtx_fitter`: 27 checks passed. `lvs` and `levels` failed because no
  passing run of the lane judges its GDS, and `record` because its rows
  still hold T23's figures. `drc` of the same database, run alone, passed
  the back-end and well rules, and its front-end rules were killed for
  memory before they finished.

Each miss stands in `signoff/pending`.

Flat timing, the IR split, the scan flush, the four-state run, the layout,
configuration and withdrawn-macro checks and the hand-off with its
read-back passed on L11 and T24. The figures below come from these runs;
those of release 1.2 are in `runs/release_b014aca.rst`. Release 1.3 is not
made (see Closed and open). CI passed all 12 steps in a fresh clone of
`7efe083` with an empty HOME.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, routed lane | 8.333 ns, setup and hold met at the slow corner, hold at the fast one, both modes | setup +0.332 ns at slow, hold +0.080 ns at fast, met at every corner and mode | L11, lane sign-off |
| core clock, routed top | the same | setup +0.464 ns at slow, hold +0.071 ns at fast, met at every corner and mode | T24, top sign-off |
| readout, slow control clocks | 160 MHz, 40 MHz | setup and hold met in both modes | T24, top sign-off |
| slew, capacitance, fanout | Liberty limits, data slew at most 1.25 ns | met at both levels; flat, no pin over 1.25 ns and the worst load at 79.5% of its driver's limit | L11, T24, sign-off and `make flat-timing` |
| clock tree | clock-pin slew at most 150 ps at typical; port registers near their mean arrival | lane 50.0 ps and top 53.6 ps at typical; port skew 0.329 ns in the lane and 0.266 ns in the top at slow, against 0.5 | L11, T24, sign-off `clocks` |
| fit latency, sustained 12-hit workload | 1,600 cycles (`N_MULT` = 3) | 1,600 cycles, constant from track 72 on | bench `workload` at both levels |
| multipliers per lane | planned 4, accepted 3 to 5 | 3, the value nearest the size estimate; 4 and 5 also build and match the model | specification, lane harness |
| context loop | closes within 24 cycles | every field written by age 23 at `N_MULT` 3, 4 and 5, checked at elaboration | lane harness |
| lane cells | 17,000 estimate, 34,000 ceiling (51,000 in the synthesized netlist) | 43,276 logic cells (sign-off count), 6,966 flip-flops | L11, lane sign-off |
| top cells of its own | 14,000 estimate, 28,000 ceiling | 20,608 synthesized cells (sign-off count) | T24, top sign-off |
| lane outline | square, 52% utilization, at most 2.545 mm^2 | 1,595.16 um square, 2.545 mm^2, 50.22% routed | L11, `make check-top-layout` |
| die | 1.25:1, at most 14.404 mm^2 | 4,243.20 x 3,394.44 um, 14.403 mm^2 | T24 |
| channels between partitions | at most 40 um | 20.16 um between lane rows and between lanes and the column's SRAMs | T24, `make check-top-layout` |
| static IR drop | 1.5% per level, 3% together | VDD: lane 0.074%, top 0.270%, 0.343% together (VSS 0.335%); the top's figure leaves out the lanes' current (see `runs/top_t24.rst`) | L11, T24, `make ir-split` |
| boundary skew at the lanes' port registers | 0.15 ns budget, 0.05 ns goal | flat, -0.029 to +0.041 ns at slow and -0.024 to +0.026 ns at fast, in both modes | T24, `make flat-timing` |
| DRC, LVS | clean, no waiver | lane: LVS clean, main rules clean, extra rules not finished (clean on the same GDS in the lane's previous run); top: LVS clean outside the lanes, back-end and well rules clean, front-end rules not finished | L11, T24, sign-off |
| testbench | every run passes | every run passes on RTL and on both netlists of each level | L11, T24, sign-off `bench`, `gatesim` |
| coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 in control logic | top 98.6% and 97.9%, 29 of 30 and 19 of 20; lane 99.8% and 99.7%, 28 of 30 and 16 of 20 | L11, T24, sign-off |
| scan | full scan, 22 chains at the top ports | every chain flushed in the routed netlists (lane 1,742, 1,742, 1,741 and 1,741 flops) | T24, `make scan-shift` |
| four-state after reset | no control output unknown | none unknown | T24, `make four-state` |
| flat timing across the hierarchy | every mode and corner met, setup +0.10 ns and hold +0.05 ns | setup +0.349 ns at slow, hold +0.071 ns at fast, met at every corner and mode | T24, `make flat-timing` |
| power, sustained workload, typical corner | no target | lane 51.32 mW, top's own logic 41.71 mW; about 247 mW for the block, as their sum; estimates, on the SRAM's typical-only model | L11, T24, sign-off `power` |
| withdrawn 1024x64 SRAM | never instanced | not in any synthesized or final netlist | T24, `make check-withdrawn-final` |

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
lane, the upset tests, the reset-edge tests and the defect cases of the
project's own measurement scripts. A global placement is not legal yet, so
there the cell legality and keep-out checks wait for the full flow.

`make signoff` rebuilds both levels from a clean checkout to GDS, ECOs
included, runs `signoff run` on the lane while the top is built, then on the
top, and runs every script below with its defect cases. It takes several
hours and runs outside CI. In the release run of `b014aca`, alone on the
machine, it took 240 minutes: the lane's flow and ECO 58 minutes, the top's
85 with the lane's sign-off run (34 minutes) beside them, the top's sign-off
run 47 and the scripts with their defect cases 50. The top's DRC needs about
20 GB, so it must not share the machine with another large job. A release
is made from a fresh clone with an empty build folder by `make signoff
SIGNOFF_FLAGS=--release`, which judges both levels against the release bars
in the same runs and builds the hand-off.

| target | does |
|---|---|
| `make lane-eco`, `make top-eco` | each level through synthesis, floorplan, placement, clock tree, routing, GDS and the ECO stage; every stage is saved and redone only when its inputs' content changes |
| `make lane-views` | the lane's abstract and one Liberty view per corner, each corner in its own session, from the lane's final database and its extracted parasitics |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, functional and physical netlists, SDC by mode, scan chain lengths and pin orders of both levels, the neighbours' pin orders and the lane's port register latency for each corner and clock-pin transition in `build/handoff`, with a manifest naming the checkout and the runs (`HANDOFF_LANE_RUN`, `HANDOFF_TOP_RUN`); `make handoff-lane-views` and `make handoff-top-views` write one level's views from its final database without building it |
| `make scan-shift`, `make four-state` | the scan flush through every chain and the four-state simulation after reset, on the routed netlists (Icarus) |
| `make flat-timing` | OpenSTA on the top with its four lanes flat, every mode and corner, with sign-off's parasitics of both levels |
| `make check-top-layout`, `make ir-split`, `make check-lane-cfg`, `make check-withdrawn-final` | utilization, channels, pin edges and TopMetal2 spacing of the top; the IR-drop split between the levels; no lane flip-flop loaded from `cfg_*` alone; no 1024x64 SRAM in any netlist |
| `make check-defects` and the other `*-defects` targets | shows each of the project's own checks failing on a bad input |
| `make -C tests/upset` | forced upsets of a configuration copy and of a queued header |
| `make -C tests/reset` | `rst_sc_n` and `rst_core_n` asserted at offsets inside register accesses; fails when the register file's write enables or the port's request state change other than at an edge of their own clock, or a cut access ends other than as the interface's outcome table allows |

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

## Release

Release 1.2 is commit `b014aca`. A fresh clone with an empty build folder
was taken through `make signoff SIGNOFF_FLAGS=--release`: both levels to GDS
with their ECOs, both sign-off runs against the release bars (SIGNOFF PASS
`vtx_lane` and `vtx_fitter`, the top's `levels` on the lane's run of the
same build and its `record` 17 of 17), every project script with its defect
cases, and the hand-off, whose manifest names `b014aca` and the runs
`release-b014aca` (`runs/release_b014aca.rst`). Its design, constraints and
flow are those of release 1.1.

Release 1.1 (`c59a2bd`, built from `20a3d88`) gave the same databases, but
its top passed only in a second sign-off run after the top's record was
renewed (`runs/release_20a3d88.rst`). Release 1.0 (`fbc5757`) gave
SIGNOFF PASS at both levels from a fresh clone but failed `make
check-top-layout` on the lane's routed utilization (54.65% against 47% to
53%), which the larger lane outline of release 1.1 corrects
(`runs/release_fbc5757.rst`). The release run of `d6b180a` failed and is
recorded in `runs/release_d6b180a.rst`.

## Release 1.3

Release 1.3 keeps the bench figure of 1,600 cycles, the port budgets, the
pins and the outline of release 1.2, takes the top's RTL of `ba256c2` with
its tests, and changes the flow:

- Both clock trees are estimated with the wire RC of Metal4 and Metal5, on
  which their nets are routed, with a buffer every 600 um, leaf clusters of
  100 um with `sg13g2_buf_8` leaves and clock gates eight to a buffer within
  300 um (trials in `runs/lane_l8.rst`). The specification derives 1.62 ns
  at the lane's port registers and 2.62 ns at the top's.
- At the top's tree step each clock gate's registers and the ungated
  registers are brought to one arrival by taking out or adding single-load
  delay buffers, before the SRAMs join and again after the lanes are
  aligned (`runs/top_t14.rst`).
- The top's SRAMs leave the macro tree for the tree step and join the
  register tree, each at the clock net within 500 um whose arrival comes
  nearest 0.2 ns before its capture registers, through a buffer beside the
  pin.
- Each lane pin is driven by an `sg13g2_buf_16`, with small delay cells
  ahead of it that the tree step and the ECO add, remove or resize. The tree
  step aims each lane early by its drift to the first extraction
  (`LANE_CLOCK_DRIFT`, from T12), and the ECO aims it at the offset that
  flat timing showed against the ECO's own measure (`LANE_CLOCK_FLAT_OFFSET`,
  0.030 ns, from T14).
- Each corner's lane view and port-latency rows come from that corner's
  extraction, each in a session of its own.
- Every SDC limits data slew to 1.25 ns on the data paths of every clock
  (`set_max_transition -data_path`); the ECO and `make flat-timing` hold
  pins outside every clock domain to the same limit.
- Estimates take each layer's capacitance per micron fitted to the kit's
  extraction (Metal5 0.175 fF/um against the platform's 0.086, `runs/top_t16.rst`)
  with the platform's resistance, and sign-off's corner factors (slow 1.12,
  fast 0.88 times the nominal rules); repair keeps margins of 0.10 ns for
  setup and 0.08 ns for hold after the tree, and slew and capacitance margins
  set from the measured ratio of extracted to estimated load.
- The north band's region holds the stream registers during global placement
  only. The legalizer treats a region as a fence and had pushed their
  repeaters and clock buffers into the band's entry beside the column, where
  global routing did not converge (`runs/top_t19.rst`).
- The top's placement is timing-driven and routability-driven again, the top
  is repaired after global routing again, and before repair each tie cell is
  made again beside its load and each gate or flip-flop on a net over 300 um
  gets a buffer beside it (`runs/top_t12.rst`, `runs/top_t13.rst`).
- The ECO's clean bars are the margins below; it sizes drivers up for slew
  and capacitance, buffers a hardened block's failing outputs and every
  lane output on over 0.05 pF of top wire beside the pin, and keeps the
  database of its best judged round. `make flat-timing` fails below the same
  margins.

Figures of the flow at `fa82ebb`: lane run L9 (its sign-off run again on the
same database in the build of T15) and top run T15, whose routed database is
T14's (tree step of `bc41326`). Both gave SIGNOFF PASS; they are not yet a
release, since no fresh clone of this flow has been through `make signoff
SIGNOFF_FLAGS=--release`. Power figures are estimates on the SRAM's
typical-only model. The last column gives the same figures for L11 and T24,
from the runs named in the first table, which were not signed off.

| goal | release 1.2 (rebuilt) | release 1.3 flow | run | L11, T24 |
|---|---|---|---|---|
| lane: clock pin to stream port registers, slow, at most 1.8 ns | 3.07 ns ideal edge, 3.227 ns in sign-off | 1.41 ns ideal edge; 1.894 / 1.209 / 0.818 ns (slow / typ / fast) in sign-off | L8, L9 sign-off | 1.941 / 1.240 / 0.839 ns in sign-off |
| top: `clk_core` at its port registers, slow, at most 3.0 ns | 5.035 / 3.220 / 2.244 ns | 2.992 / 1.920 / 1.329 ns | T15 sign-off | 2.839 / 1.825 / 1.264 ns |
| port-register skew, slow | lane 0.174, top 0.149 ns | lane 0.284, top 0.173 ns (at most 0.5) | L9, T15 sign-off | lane 0.329, top 0.266 ns |
| clock-pin slew at typical, at most 150 ps | lane 79.2, top 53.0 ps | lane 57.8, top 49.4 ps | L9, T15 sign-off | lane 50.0, top 53.6 ps |
| boundary skew per lane, flat timing, within 0.05 ns | up to 0.108 ns | -0.001 to +0.049 ns at slow, -0.016 to +0.006 ns at fast, both modes | T15, `make flat-timing` | -0.029 to +0.041 ns at slow, -0.024 to +0.026 ns at fast, both modes |
| worst data slew, at most 1.25 ns | 2.453 ns (library 2.507) | sign-off: within the limit at both levels (top 1.248 ns); flat: 1.26 ns at three pins (`signoff/pending`) | T15 | within the limit at both levels; flat: no pin over 1.25 ns |
| worst load against its driver's limit, at most 80% | 596 of 600 fF | lane 65.4%, top 65.7% (ECO's last extraction), flat 66.3% | L9, T15 | flat 79.5% |
| setup at slow, at least +0.10 ns | lane +0.105, top +0.021, flat +0.021 ns | lane +0.224, top +0.753, flat +0.385 ns | L9, T15 | lane +0.332, top +0.464, flat +0.349 ns |
| hold at fast, at least +0.05 ns | lane +0.043, top +0.051, flat +0.035 ns | lane +0.074, top +0.083, flat +0.074 ns | L9, T15 | lane +0.080, top +0.071, flat +0.071 ns |
| routed top before its ECO, within 0.15 ns of sign-off | setup -2.248 against +0.021 ns (T10) | setup +0.741 against +0.753 ns; hold -0.109 against +0.083 ns (missed by 0.04 ns) | T14, T15 | setup +0.469 against +0.464 ns; hold -0.013 against +0.071 ns |
| hold cells in the final database | lane 1,103, top 945 | lane 659, top 261 | L9, T15 | not counted |
| tree cells and area | lane 3,408, 138,081 um^2; top 1,698, 70,390 um^2 | lane 2,324, 83,386 um^2; top 1,121, 44,867 um^2 (tree step) | L8, T14 | not counted |
| routed lane utilization, 47% to 53% | 52.67% | 50.21% | L9, `make check-top-layout` | 50.22% |
| power at typical, sustained workload | lane 60.76 mW (clock 26.89, sequential 17.11, combinational 14.67, SRAMs 2.09); block 292.25 mW, top's own 49.22 mW (clock 22.88, sequential 15.57, combinational 5.80, SRAMs 4.98) | lane 48.69 mW (14.99, 17.05, 14.55, 2.09); block 236.67 mW, top's own 41.93 mW (13.87, 15.42, 7.67, 4.98) | L9, T15 sign-off | lane 51.32 mW (15.82, 17.99, 15.41, 2.11); top's own 41.71 mW (13.92, 15.42, 7.35, 5.02) |

The block's power falls by 55.6 mW, and the clock networks account for
56.6 mW of that (11.90 mW in each lane and 9.01 mW in the top), while the
top's combinational power rises by 1.87 mW with the ECO's buffers.

The lane of the release run of `3b35425` (output buffers beside their pins)
gave setup +0.422 ns and hold +0.075 ns in its sign-off, `clk_core` at its
port registers at 1.903 / 1.217 / 0.824 ns, port skew 0.311 ns, clock-pin
slew 47.8 ps, worst data slew 1.248 ns, 77.0% worst load and 48.68 mW
(`runs/release_3b35425.rst`); no top was built on it.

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
4,167.84 x 3,333.96 um (13.895 mm^2, 1.250:1). The flow of release 1.1 derives the
outline from the same netlist with 26% for the tree and repair instead of
17.5%, which gives a lane of 1,595.16 um square (2.545 mm^2) and a die of
4,243.20 x 3,394.44 um (14.403 mm^2); the RTL is unchanged.

The top's RTL changed twice more, the lane's did not. At `e1f4fd6` the
candidate input began to hold a beat that would go into the queue bank from
which the dispatcher is still reading, so that a source at full rate cannot
lock the dispatcher out of that bank (a 3-hit candidate written just ahead
of the dispatcher in bank 0 left 947 cycles after its last beat, against 510
since; bench run `mixed`), and each end of the register port began to enter
reset at an edge of its own clock, because `rst_sc_n` alone cleared the
port's access pulse into the register file's write enables between
`clk_core` edges (`tests/reset`). Both defects fail their tests on `3851589`
and pass from `e1f4fd6` on. At `ba256c2` the bank rule holds from
`rst_core_n` on: a 3-hit candidate in the first words of bank 0 with forty
12-hit candidates behind it left 981 to 983 cycles after its last beat on
`186e112` and leaves after 472 now (the queue-bank turn after `rst_core_n`
in bench run `mixed`). The top was laid out from that RTL as run T24.

## Closed and open

Closed: specification, interface and design review (R1 to R14, S1 to S6, N1
to N6, C1 to C5, Q1 to Q3), reference model, RTL of the lane (frozen again at
`61f41d4`) and of the top (`ba256c2`), testbench passing on RTL and on both
netlists of each level, coverage and the
mutant bars at both levels, constraints by mode, both levels through
placement, clock tree, routing, GDS and ECO on their designed floorplans, and
CI. Release 1.2 is signed off: one `make signoff SIGNOFF_FLAGS=--release` of
`b014aca` from a fresh clone gave SIGNOFF PASS at both levels against the
release bars (DRC and LVS clean, the top's `levels` on the lane's run of the
same build), and the scan flush, the four-state run, flat timing, the IR
split, the layout, configuration and withdrawn-macro checks, the hand-off
with its read-back and every defect case passed. The ECO's reading of
parasitics before the constraints is signed off: each level's last ECO round
read what its sign-off read.

Open:

- Sign-off of L11 and T24. The lane's next run, with its time-outs
  doubled, takes about three and a half hours at four jobs, since the part
  of the extra rules that timed out runs alone for over three hours; the
  top's run with `--record` follows it, since the top's `lvs` and `levels`
  rest on the lane's passing run. The top's rows of `runs/signoff.csv`
  still hold T23's figures, and the lane's were written by the lane's last
  run (its power is 51.32 mW, against 48.81 mW before `ba256c2`, because
  the workload now starts differently).
- Better tests for the two lane mutants that survive since `ba256c2` (see
  the known gaps below): the second-buffer turn needs its delay taken from
  an event at the ports rather than a fixed count, and the LOADING state
  needs a turn that fills one lane's buffers and checks that the next
  candidate waits for a free one.
- Release 1.3 is not made. Its release run of `3b35425` from a fresh clone
  failed the lane's `record` check, and its top's global route did not
  converge where the north band enters the column
  (`runs/release_3b35425.rst`). The legalizer had pushed the stream
  registers' repeaters and clock buffers into the band's entry, since it
  treats the band's region as a fence; the region now ends with global
  placement, and global routing converges after 6 to 8 extra iterations
  (`runs/top_t19.rst`). L11 and T24 on that flow pass sign-off and every
  project script but were built stage by stage in one build folder. The
  release needs one `make signoff SIGNOFF_FLAGS=--release` of a fresh clone
  of this checkout, about four hours alone on the machine.
- Before its ECO, the routed lane of L11 stood 0.311 ns below its signed-off
  setup and 0.059 ns below its hold (the release run of `3b35425`: 0.785
  and 0.163 ns), and the routed top of T24 0.005 ns above the setup and
  0.092 ns below the hold that its ECO's judged round read (+0.464 and
  +0.079 ns on sign-off's corner extraction), within the 0.15 ns. The
  lane's setup gap is still over the 0.15 ns aimed at, and its cause has not
  been read yet.
- The improvement pass after legalization stays off at the top, for the
  tool fault written beside `ENABLE_DPO`; it was tried again on T12's
  placement with the same fault.
- Release 1.2 itself keeps its own open items: the top's setup margin of
  0.021 ns and lane port registers up to 0.056 ns after the top's facing
  registers in its ECO (0.108 ns in flat timing). The worst path, from the
  candidate queue's bank select into the dispatcher's look-ahead word 2,
  came from two clock chains of over 40 stages each on separate trees
  (`runs/top_t11.rst`); in the release 1.3 flow the branches are balanced
  and the SRAMs are off the macro tree.

The flow's final report reads one nominal extraction for every corner, so
it is optimistic against sign-off (the top of T8: -1.44 ns against -2.251 ns
on the ECO's first extraction); the ECO's rounds judge on sign-off's corner
extraction instead, and in the release run both levels' last rounds read
what sign-off read (+0.105 ns in the lane, +0.021 ns in the top).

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
- At the lane's own level four mutants survive the tests added after run
  L5. Two are argued equivalent: the sign compare into chi-square differs
  only for a negative product, and the product is never negative because
  the reciprocal is zero-extended and multiplies a residual by its own
  weighted copy; bit 0 of the slot record's tag only adds chi-square writes
  in forward slots, and chi-square is cleared at the first used backward hit
  before anything reads it. The input unit's free-buffer and header-taken
  terms change only the lane's `stat_free` in the two cycles after a header
  is taken, and this top's dispatcher keeps the lane it just served out of
  its choice for four cycles, so no port shows them; sign-off refuses a bench
  that reaches the lane's `stat_free` pin.
- Two lane mutants that the bench caught before `ba256c2` survive in the
  lane's runs of L11, because candidates now reach the lanes at other
  cycles after a reset. With the front-buffer flip at a finishing slot
  left out, the second-buffer turn of run `mixed` fails only when its second
  group is held back by 403 to 470 cycles (372 to 406 before), and the
  bench holds it back by 390. With the LOADING state of one input
  buffer read as free, the dispatcher commits a candidate to a full lane,
  which showed only as a varying workload interval before track 72, where
  the workload is no longer judged.
- The tests that catch the reset-synchronizer, commit-phase and
  front-buffer mutants hold their candidates at delays found by trial at
  `N_MULT` = 3 (the retry pass 208 and 212 cycles after the reset, the second
  group 390 cycles after the first); a change of the slot timing can move
  them out of the windows that catch the mutants.
- The bench's monitor of the fit settings sees them only through the
  register port (a read-back must equal the last write made with every lane
  disabled), because sign-off refuses a bench that reaches the lanes'
  `cfg_*` ports; a change on those wires between two reads is not seen.
- The register port's held request in its `clk_sc` end has no reset and comes out
  unknown on the first scan unload.
- The bench cannot see the dispatcher's reads, so its check of `cand_ready`
  in the first 250 beats after `rst_core_n` accepts a low at the third or
  fourth edge after any take while a lane may be enabled and a committed
  track has not left, whether or not a read was refused then.
- The workload's interval is judged from track 72 on. Over 12 seeds of the
  bench the start varied it up to track 70 or 71, so the first judged track
  lies one or two tracks past the last varied one.
- The queue-bank test's limit of 521 cycles leaves one cycle over the worst
  arrival phase measured outside the bench for its first two turns (520
  cycles); the bench gives 496 and 510, and 472 in its turn after
  `rst_core_n`, whose arrival phases were not swept.
- `tests/reset` runs the clocks at their rated frequencies only; the minimum
  reset length for a slowed `clk_core` (design review Q1) rests on reasoning
  and a scratch bench, not on a project test. With `test_mode` at 1 an
  access cut by `rst_sc_n` can change the register file's write address and
  data between edges (Q3); the outcome table holds with `test_mode` at 0.
- The twelve runs of the top's bench took 41 to 48 s together in sign-off's
  bench check on a machine loaded by layout runs, over the 40 s that it
  advises for `gatesim` and `mutants`; the queue-bank test adds about 88 us
  of simulated time to `mixed` (210 us).
- The scan flush and the four-state run are zero-delay simulations; shift
  timing is left to sign-off's `shift` mode.
- The gate-level benches of `tests/gate`, `tests/upset` and `tests/reset` repeat the top's port hookup, and `tests/reset/Makefile` repeats the upset bench's build rule.

The SDCs limit data slew only (`set_max_transition -data_path`) and set no
clock-path slew limit, so the clock-path slew measurement that such a limit
calls for is not needed; sign-off's own slew check covers the clock pins
with the Liberty limit and its 150 ps at typical. The kit's stricter antenna deck was not run on the top's GDS.
