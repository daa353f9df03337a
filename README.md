# Nipigon-RFB PSR frame engine

`psr_engine` is the panel-self-refresh frame engine of an eDP timing
controller for one 800 x 480 RGB666 panel. It keeps every displayed frame in a
compressed store of 1,792 segments in seven SRAM banks, merges selective-update
rectangles into it line by line, and scans the panel out of it at 33.3 MHz. It
is one hardened block in IHP SG13G2 at 95 MHz with 13 SRAM macros and four
slices per line, with its registers clocked through about 290 clock gates.

Two layouts are delivered: the base layout, and the layout after the two
ECOs of the specification (capture and descriptor budget raised to 6.85 ns;
scanout bus moved to the east edge). The integration notes say which to take.
A second level, `psr_engine_s2`, is the same block at two slices for a
lower-cost timing controller; its layout is the routed database of its RTL
freeze with the scanout restart fix added by ECO, and it is not signed off
yet.

| Base layout | After both ECOs | Two slices, with the restart ECO |
|---|---|---|
| ![Layout of psr_engine](runs/psr_engine_layout.png) | ![Layout of psr_engine after both ECOs](runs/psr_engine_eco_layout.png) | ![Layout of psr_engine_s2 with the restart ECO](runs/psr_engine_s2_layout.png) |

## Main after release 2.0

Main holds release 2.0's four-slice block, rebuilt from corrected RTL, and
the two-slice derivative `psr_engine_s2` past its RTL freeze. The latest
release is still 2.0 (commit `ff015ed`); the next, 2.1, will add the signed-off
derivative.

- Two slices work. Every width that counts pixels or words of a slice row
  follows from `SLICES`, and a scanout fill whose request a panel reset drops,
  or a frame start withdraws, stops at once, at every slice count
  (specification, Clocks, resets and modes, and Scanout). The locked bench
  passes every run at two and at four slices.
- The four-slice netlist changed with the stopping fill (52,380 cells against
  52,112), so both four-slice layouts were closed again from it, with their
  views and the sign-off record renewed (`build21`, `full21`, `eco21`). The
  flow now keeps each block's settings, floorplan, pins, clock options, spare
  regions and routing settings in `flow/psr_engine/` and
  `flow/psr_engine_s2/`. On release 2.0's netlist that change left every
  four-slice DEF equal to release 2.0's; the new netlist then needed the
  placement beside the directory's west end thinned to 30% (run record
  Two-slice derivative, first part).
- The ECO layout's hand-off SDC (`psr_engine_func.sdc` in its views) now
  carries the first ECO's capture and descriptor budget of 6.85 ns, at which
  the layout is signed off. The views of release 2.0 and earlier give those
  106 ports 5.8 ns there; their LEF and Liberty views are unaffected. Both
  four-slice layouts were rebuilt, their views written again and both signed
  off again (`build22`, `views22`, `full22`, `eco22`: `SIGNOFF PASS`, every
  figure equal to the record; run record The ECO layout's hand-off
  constraints). The SDC files of every layout are now committed in `views/`
  with the LEF and Liberty views, and the sign-off compares them with the
  ones that `make views` writes.
- A scanout restart no longer shows the stopped frame. With `SO_EN` set
  again 2 to 5 AXI4-Lite cycles after it was cleared, the panel outputs
  showed three more cycles of the stopped line after one low cycle, because
  the timing generator's output stages were not cleared while it was
  stopped; they now are (`310eeda`). The restart bench
  `tests/bench/restart_tb.sv` checks the rule at 16 restarts in each of
  two runs: it fails 9 of 16 cases of each run on the previous timing
  generator (`make restart-bench-before`) and passes on the fixed one, at
  four and two slices. The sign-off runs it as an extra bench, and `make
  ci` runs it in four states for both blocks.
- The two-slice layout takes that fix by ECO. The flow places and routes the
  derivative from the RTL of its freeze (`eco/restart_frozen.patch` gives
  back the timing generator before the fix, on a copy), and
  `eco/restart.tcl` gates the 19 stage registers' data with the running
  flag on the routed database, repairs slew, load, setup and hold on its
  extracted wires and routes the changes, leaving no more router violations
  of any kind than the start had. The sign-off compares the result with the
  synthesized present RTL and keeps the start's ports, pins, outline and
  clock tree (specification, Scanout restart fix in the two-slice layout;
  run record Two-slice layout with the restart ECO).
- Both four-slice layouts were closed again from the fixed RTL (`build23`,
  `full23`, `eco23`: `SIGNOFF PASS`, record renewed, views `views23`). The
  rebuilt clock tree came out three levels deeper, so the flow now moves an
  SRAM's own leaf buffer onto its read gate's clock where the pin itself
  can't move, stops the AXI tree's root delay before 2.85 ns, and drops the
  base's stale global route markers before an ECO routes (run record
  Scanout restart).
- Clock-path slew is measured, and the four-slice block built, with the
  technology LEF's via resistance (20 ohms a cut on Via1 to Via4), as the
  sign-off's extraction uses it; the platform's wire settings give a tenth
  of it. After detailed routing, a clock net that the largest buffer drives
  past 0.19 ns gets a buffer halfway to its slowest sink. Both four-slice
  layouts are closed on this flow (`build26`, `full26`, `eco26`; worst
  clock-path slew 0.186 ns; run record Clock-path slew on the kit's via
  resistance). The two-slice layout is still built on the platform's values
  (Status).
- Every ECO keeps the wires of its start's clock nets. While it legalizes,
  no new or resized cell may land on or under a clock wire on Metal1 or
  Metal2, and every cell of the start stays in place; while it routes, the
  clock nets are fixed shapes to the router. `make eco-clock-wires` compares
  every clock net of each ECO with its start. The four-slice second ECO
  had moved two clock leaf nets near the east edge; built again
  (`build27`), it keeps all 3,203 and signs off (`eco28`; run record Clock
  wires held through the ECOs). The two-slice restart ECO does not hold them yet (Status).
- The derivative has its own design file (`design_s2.json`, define
  `PSR_SLICES=2`), sign-off configuration and build folder, and every make
  target runs on it with `make BLOCK=psr_engine_s2`.
- The landing checks (`make ci`) build and check both blocks in two chains
  side by side, the four-slice one at a lower priority: `.ci/run` passed in
  a clean clone of `befbc59` with an empty HOME in 43 minutes (`ci26`: 37
  steps passed, the derivative's clock check a listed miss). Its DEFs of both
  four-slice layouts and of the derivative, the freeze's route and the
  restart ECO included, equal those of `build26` and `s2pass4`. The
  derivative's chain, with its two detailed routes, takes most of that time.
  `.ci/run` passed again in a clean clone of `0c3471a` with the clock wire
  checks (`ci27`, 48 minutes: 39 steps passed, the derivative's clock check
  and clock wire check listed misses), with DEFs equal to `build27` and
  `s2pass5`. Later commits share a DEF reader between two check scripts
  (same reports on the layouts and bad inputs) and change documents.

RTL freeze of the derivative: the RTL was frozen at commit `715a579`, and has
changed since only by the scanout restart fix of `310eeda`, which the
derivative's layout takes by ECO.
Its die at 64% utilization of the chosen floorplan is 2,880.96 x 1,901.34 um
(5.478 mm2, 1.52:1), measured on the first full pass `s2pass1` (64.9%), and
its workload run lasts 7,760,431 ns (`workload_ns` of the power check,
sign-off run `s2sign1`).

## Release 2.0

Release 2.0 is commit `ff015ed`. It is the next full-layer revision
after release 1.2, at the same function, clocks, outline, pins, SRAMs, four
slices and targets:

- Revision 2 (SLVERR for unmapped AXI4-Lite word addresses, `ID`
  0x50535202) is part of `rtl/` and `tb/`; the bench's `slverr` run checks
  it. The metal-only stage, its configurations and views are gone.
- Registers of eight bits or more that load together are clocked through
  their own clock gates, in every unit (specification, Power and clock
  gating): 290 gates, 4 of them the slice gates, with 8,842 of the 9,476
  flip-flops behind a gate and 6,782 behind a gate of their own group. The
  gated clocks are stopped in 75.7% of the workload's cycles.
- Power on the sustained workload falls from 50.4 mW to 25.4 mW on
  the base and 25.4 mW after both ECOs (target at most 38.0 mW; run
  `rel20`, estimates on the SRAMs' typical and abstract views).
- The flow places each gate at the centre of its registers before the tree,
  builds the tree below every gate, repairs clock-path slew after global
  routing, delays early spare flip-flops, and times the gate enables as a
  class of their own. Every signal pin stands where release 1.1 put it; the
  line directory moved 2.7 um east and 3.4 um south onto the router's gcell
  grid.
- Both ECOs run again on the new base: the first is the constraint change
  alone (0 cells), the second adds the 21 port buffers of the scanout bus,
  which its rule now places at 18.90 to 69.30 um on the east edge.

The release run `rel20`, `make signoff SIGNOFF_RECORD=--record` in a clean
clone of `ff015ed` beside the locked limits with an empty HOME, built
both layouts, passed all 25 of its steps in 84 minutes and gave `SIGNOFF PASS` on both
layouts in both modes at the slow, typical and fast corners, and wrote their
figures to `runs/signoff.csv` (in the later commit `283bc26`). Its DEFs
equal those of the working build `build20`. The kit's extra DRC rules pass on
both layouts (`drc_extra20`, `drc_extra_eco20`, 182 minutes each). `.ci/run` passed in a clean
clone of `4c9c07b` with an empty HOME (`ci20`, 22 passed in 62 minutes).
`signoff/pending` is empty.
Later commits add the record, a bank arbiter check to the probe test (`make
probes`, with two faults in `make probes-bad`) and change documents and run
records; none changes the layouts. The run record Release 2.0 gives the
power before and after by group and by unit, the faults found while closing
and the figures below.

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | `744ca0b` | the base closed at the 64% outline, both ECOs |
| 1.1 | `804639b` | spare cells and decaps, both layouts closed again |
| 1.2 | `6355bda` | revision 2 made in metal on spare cells of both 1.1 layouts |
| 2.0 | `ff015ed` | revision 2 in the source, clock gating, both layouts closed again |

Each release rebuilds from its own commit with `make signoff` in a clean
clone (release 2.0 with `SIGNOFF_RECORD=--record`, or after the record
commit without it).

## Targets and results

Four slices. Figures come from the working build `build26` of main (`make
final eco2 paths checks check-cases spares-bad xcheck probes probes-bad
scan-sim equiv equiv-layout eco-checks eco-count eco-scan-sim eco-equiv
eco-timing views`) and from its whole sign-off, `full26` for the base and
`eco26` for the layout after both ECOs (`make signoff-both`). The layout
after both ECOs was built again with its clock wires held (`build27`: `make
final eco2 eco-checks eco-clock-wires eco-count eco-timing eco-scan-sim
eco-equiv views`) and signed off as `eco28`; its base is unchanged, with
views and picture equal to the committed ones. The figures
before the via resistance fix (`build23`, `full23`) are beside them in the
run record Clock-path slew on the kit's via resistance.

| Target | Specification | Base layout | After both ECOs | Source |
|---|---|---|---|---|
| Core clock, setup | 95 MHz (10.526 ns), 3% uncertainty, slow corner with 5% OCV | +0.437 ns worst setup slack, both modes, all corners | +0.437 ns | `full26`, `eco28` |
| Hold | 50 ps uncertainty, all corners | +0.122 ns worst hold slack | +0.122 ns | `full26`, `eco28` |
| Gate enables | timed to each gate's clock pin | +0.919 ns worst (`clk_core`), +6.956 ns (`clk_axi`), +24.059 ns (`clk_panel`), flow timing | the same | `build26`: `make paths` |
| Core insertion delay, skew | at most 3.0 ns, 0.6 ns | 2.869 ns, 0.410 ns (slow); 1.189 ns, 0.189 ns (fast); both modes; `clk_axi` 2.777 ns | the same tree, the same figures | `build26`: `make checks`; `build27`: `eco-checks` |
| Clock-path slew | 0.20 ns in both modes' SDCs | 0.186 ns worst, slow corner, with its capacitance factor and the kit's via resistance | 0.186 ns | `build26`: `make checks`; `build27`: `eco-checks` |
| SRAM clock against its read registers | not later | every SRAM earlier | the same | `build26`: `make checks` |
| Capture and descriptor ports | 5.8 ns; 6.85 ns after the first ECO | met | met at 6.85 ns | `full26`, `eco28` |
| Other port budgets | AXI 45%, scanout 40% of their periods | met | met, scanout on the east edge | `full26`, `eco28` |
| Power on the sustained workload | at most 38.0 mW, typical corner, whole run | 26.00 mW (estimate) | 26.01 mW (estimate) | `full26`, `eco28` goals |
| Utilization | 64% +- 2 of the core less the macros | 63.2% | 63.2% | `build26`: `make checks` |
| Die | at most 6.25 mm2, about 3:2 | 3,160 x 1,977 um, 6.247 mm2, 1.60:1 | the same outline | `full26` goals |
| Cells | about 90,000 (estimate) | 52,269 synthesized, 71,727 placed with spares, tree, repair and diodes, decaps and fill aside | | `build26` synthesized and placed |
| Clock gates | registers of eight bits or more that load together | 290 (4 slice gates), 8,842 of 9,478 flip-flops behind a gate | the same | `build26`: `make check-gates` |
| Spare cells | about 1% of the cell area, within stated distances of the control units | 995 cells, all tied, on ungated leaves and their chains | the same | `build26`: `make checks` |
| Decaps | row space less room for later cells | 11,013 cells | each of the base's in place | `build26`: `make checks`; `build27`: `eco-checks` |
| ECO changes | at most 3,000 instances each; tree, SRAMs, outline, other pins frozen | | first ECO 0 cells, second 21 port buffers; every clock net's wires as the start's | `build27`: `make eco-count`, `eco-clock-wires`; `eco28` frozen |
| Merge throughput | merge cycles x slices at most 2,520 | 623 x 4 = 2,492 | the same RTL | bench `workload`, `full26` |
| Scanout latency | at most 8 core cycles | 8 | the same RTL | bench `latency`, `full26` |
| Static IR drop | 3% per rail | 0.28% worst rail (estimate) | 0.28% (estimate) | `full26`, `eco28` |
| DRC, LVS, antennas, routing | clean | clean | clean | `full26`, `eco28` |

The IR-drop and power figures rest on the SRAMs' typical and abstract views
and are estimates. On both layouts setup is limited by bank 5's read data
into its read registers, the SRAM read path of the specification's budget. The
slow and fast corners are timed with the extracted capacitance times 1.12 and
0.88, and every via with the technology LEF's resistance, in sign-off as in
the flow, its own checks and the hand-off models.

Two slices. The derivative's targets are those of the four-slice block after
both ECOs, with power at most 25.0 mW. Its layout, the routed database of
its freeze with the restart ECO, built as `s2pass4` (`make BLOCK=psr_engine_s2
final checks paths`, 8 threads; the same layout as `s2pass3`, with its own
checks and flow timing now on the kit's via resistance), and its sign-off run
`s2sign6` give the figures below. The first full pass (`s2pass1`, `s2sign1`) and the layout built afresh
on the fixed RTL (`s2pass2`, `s2sign2`) are beside them in the run record
Two-slice layout with the restart ECO; no figure of the first pass is worse
here, except four figures of the core clock's tree, whose wires the ECO
moves, and the margins of some met figures (Status).

| Target | Specification | Two slices, freeze with the restart ECO | Source |
|---|---|---|---|
| Core clock, setup | 95 MHz, as for four slices | -0.321 ns worst setup slack (slow corner, 21 endpoints), from slice 1's merge decoder fetch to its capture reader's address; flow timing -0.434 ns between registers, -0.58 ns worst | `s2sign6`; `s2pass4`: `make paths`, final report |
| Hold | 50 ps uncertainty, all corners | +0.128 ns | `s2sign5` |
| Capture and descriptor ports | 6.85 ns in and out from the start | met | `s2sign5` |
| Core insertion delay, skew, clock-path slew | at most 3.0 ns, 0.6 ns, 0.20 ns | 3.168 ns, 0.944 ns, 0.782 ns on 23 pins (slow): missed | `s2pass4`: `make checks` |
| Port register skew, clock slew at the typical corner | 0.5 ns from the mean arrival, 150 ps | 0.567 ns (a spare flip-flop on a port path), 163 ps at two pins: missed | `s2sign5` |
| Data slew and load | the library's limits | 42 pins over the 1.263 ns slew limit (worst 1.69 ns), no pin over its load limit | `s2sign5` |
| Power on the sustained workload | at most 25.0 mW, typical corner, whole run | 17.6 mW (estimate) | `s2sign5` |
| Utilization | 64% +- 2 | 65.1% | `s2pass3`: `make checks` |
| Die | about 3:2, at 64% | 2,880.96 x 1,901.34 um, 5.478 mm2, 1.52:1 | `s2pass1` |
| Cells | at most 70,000 synthesized | 29,400 synthesized from the present RTL, 5,757 flip-flops, 182 clock gates; the layout holds the freeze's 29,442 and 307 cells that the ECO added or resized | `s2pass3` |
| Merge throughput | merge cycles x slices at most 2,520 | 1,216 x 2 = 2,432 | bench `workload`, `s2sign5` |
| Scanout latency | at most 8 core cycles | 8 | bench `latency`, `s2sign5` |
| Spare cells and decaps | every control register within 230 um of a spare gate | 36 clusters, farthest register 206 um; decaps as planned in every region | `s2pass3`: `make checks` |
| Static IR drop | 3% per rail | 0.66% worst rail (estimate) | `s2sign5` |
| Routing, DRC, LVS, antennas | clean | 170 router violations left; 4 DRC spacing faults (M5.b) and 17 LVS shorts; antennas clean | `s2pass3`, `s2sign5` |

## Status

Four slices, closed: both layouts, as above, `SIGNOFF PASS` in both modes at
every corner (`full26`, `eco28`). The project's own checks pass on each:
scan shift through all 16 chains, the four-state reset check, utilization,
floorplan and scan targets, insertion delay, skew and clock-path slew in both
modes at both corners, the SRAM clocks against their read registers, the
clock gate count, the spare and decap check, the clock wires of each ECO
against its start, and equivalence of each netlist with the RTL. Each own
check is seen to fail on its bad input (`make
check-cases`, `spares-bad`, `xcheck-bad`, `scan-sim-bad`, `equiv-bad`,
`probes-bad`, `eco-count-bad`, `eco-equiv-bad`), and the restart bench fails
on the timing generator before its fix (`restart-bench-before`).

Four slices, open:

- Margins of the clock tree: insertion 2.869 ns against 3.0 ns on
  `clk_core` and 2.777 ns on `clk_axi`, skew 0.410 ns against 0.6 ns (own
  check, slow corner). The tree is three levels deeper than release 2.0's,
  because the top of the tree feeds slice 3's gate late.
- Spare reach: the farthest registers of the allocator (289 um), scanout
  control (261 um) and timing generator (356 um) lie beyond the 230 um a
  spare gate drives alone; a fix there goes through a cluster's buffer
  (specification, Spare cells).
- Mutants: six sign-off mutants survive (26 of 30 caught, the bar, and 18 of
  20), the same kinds as in release 2.0. The probe test `make probes`, which
  the sign-off command's mutant run does not use, catches the arbiter ones
  (Verification of the PSR frame engine, Known weaknesses).
- Estimates: power and IR drop, as above. Density rules were not run, and the
  block ships without fill. The kit's extra DRC rules pass on both layouts
  of `build23` (`drc_extra23`, `drc_extra_eco23`, 110 minutes each). Clock-path slew is judged by the project's clock
  check alone.

Two slices, past RTL freeze and not signed off. Open, with each miss in
`signoff/pending`:

- Routing at 64%: the band and the middle channel stay over capacity in
  global routing, and detailed routing leaves 170 violations there (166
  shorts, 4 spacing faults), which give the sign-off's routing, DRC and LVS
  misses (`s2pass3`, `s2sign5`). The outline stays at 64%, which takes
  precedence over routing margin; the closing work must make it route
  (specification, Two-slice floorplan).
- Timing and the tree on that layout: setup -0.321 ns in slice 1's merge
  decoder fetch, the clock tree over its limits (insertion 3.168 ns, skew
  0.944 ns, clock-path slew 0.782 ns, bank5's clock 0.091 ns after its read
  registers), a spare flip-flop's port path 0.567 ns from the mean clock
  arrival, and 42 pins over the data slew limit.
- The restart ECO's detailed routing depends on elapsed time (the router's
  rest rule), so a rebuild can route its changes differently: one of five
  runs of it took another course, and each build is held to the freeze's
  router violations by kind. The freeze's own layout rebuilds exactly.
- The restart ECO moves the wires of 30 clock nets, the core clock's root
  net among them, against the specification's rule that an ECO keeps the
  clock tree (`make BLOCK=psr_engine_s2 eco-clock-wires`, a listed miss).
  Against the freeze's own layout, on the same extraction, four clock
  figures are worse: the port-register skew (0.567 against 0.559 ns), bank
  5's clock after its read registers (0.091 against 0.075 ns), `clk_core`
  insertion and skew (3.168 and 0.944 against 3.157 and 0.940 ns). Holding
  the clock wires as on the four-slice block makes them worse there
  (insertion 3.373 ns), because the router then keeps only the layer's
  spacing from the tree's upper nets, whose rule asks for about twice that
  (run record Clock wires held through the ECOs). The IR drop estimate is 0.66% against 0.64%,
  with the 220 cells that the ECO added.
- The layout is still built on the platform's via resistance, a tenth of the
  kit's, because it is the freeze's routed database: taken while building,
  the kit's values make the restart ECO's setup repair add 866 buffers and
  resize a flip-flop on the frozen tree, which the ECO stops on. Its closing
  must build on the kit's values, as the four-slice block does. Read on them,
  the flow's timing gives the `clk_core` gate enables +0.195 ns and the
  inputs +0.012 ns (`s2pass4`, `make paths`), against +0.745 ns and
  +0.214 ns on the platform's values.
- Mutants: 25 of 30 caught at two slices, one under the bar. The new
  survivor shows at no port; the probe test catches it.
- No sign-off figures are recorded for the derivative yet.

Line and branch coverage of the RTL meet the 90% bar at both slice counts
(99.2% and 98.2% at four, `full23`; 98.4% and 97.2% at two, `rtl_cov2`), and
later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The block is built by make from its own checkout and the installed tools.
Every target works on the four-slice block by default and on the two-slice
block with `make BLOCK=psr_engine_s2 TARGET`, which builds into
`build/psr_engine_s2/`:

| Command | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan insertion, placement, clock tree, routing and GDS into `build/psr_engine/` (about 3 minutes on 8 threads; the two-slice block about 45, most of it in the detailed routing of its freeze's layout and of the restart ECO) |
| `make synth-units` | the standard cells, flip-flops and area of each unit, from a synthesis that keeps the units |
| `make groute STAGE=cts`, `make picture STAGE=place` | global routing of a saved stage with the routing settings, for floorplan trials, and a picture of a stage; `TRIAL=NAME` builds the block's `floorplan_NAME.tcl` into a folder of its own |
| `make eco1`, `make eco2` | the two ECOs on the routed base, each into its own database in `build/psr_engine/eco/` |
| `make eco-count`, `eco-clock-wires`, `eco-equiv`, `eco-checks`, `eco-scan-sim`, `eco-timing` | the ECOs' instance count, clock wires against each ECO's start, equivalence, layout checks, scan shift and timing |
| `make paths` | the worst setup and hold path of each clock group, and of the gate enables of each clock, on the final layout |
| `make checks` | the project's own utilization, floorplan, scan, clock, spare, decap and clock gate checks of the layout |
| `make power-report POWER_RUN=build/signoff/full` | power of a sign-off run by group, unit and register group, with each group's load rate and the share of cycles in which the gated clocks stop |
| `make check-cases`, `make spares-bad` | show that each own check fails on its bad input in `tests/cases/`, and the spare check on a layout without bank6's channel's spares |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make probes` | the probe test: slice clock gates, link-table rotation, bank arbiter rotation, bank reads past a stream's end, the fetch invariant |
| `make restart-bench`, `make restart-bench-before` | the scanout restart bench on the RTL in four states, and on the timing generator of `f69c7e7`, where it must fail |
| `make model` | the Murphi models of the segment protocol (outside CI, a few minutes) |
| `make ci` | the landing checks, as `.ci/run` calls them |
| `make views` | the hand-off views of both layouts: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode, at the capture budget that the layout is signed off at |
| `make signoff` | builds the four-slice base and both ECOs from a clean build folder, runs every own check, writes the views and signs off both layouts side by side (`SIGNOFF_RECORD=--record` writes their figures to `runs/signoff.csv`), then builds, checks and signs off the two-slice block |

The test command is `make ci`. Sign-off is the installed `signoff` command,
which this project needs: `signoff run signoff/psr_engine.toml` judges the
base against the locked targets in `signoff/psr_engine.limits.toml`, and
`signoff run signoff/psr_engine_eco.toml` judges the layout after both ECOs
against the ECO targets in `signoff/psr_engine_eco.limits.toml`, the locked
targets and the frozen items of the base, and `signoff run
signoff/psr_engine_s2.toml` judges the two-slice block against its locked
targets in `signoff/psr_engine_s2.limits.toml`. `signoff/psr_engine_drc_extra.toml`
runs the kit's extra DRC rules with `--only drc` (`-D layout=eco/eco2` for
the ECO layout). Open items stand in `signoff/pending`: the sign-off command's under their
check's name, the project's own checks as `BLOCK/TARGET`, which `make ci` and
`make signoff` count as listed misses. The tools behind each
flow step, their versions and their options are described in
`tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with the code format, the segment store,
  merge and scanout, clocking, budgets and floorplan.
- `doc/interface.rst`: ports, AXI4-Lite registers and the outcome where
  requests meet.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.
- `doc/segment_protocol.rst`: the segment protocol models and what they found.
- `doc/verification.rst`: the testbench runs and what they check.
- `doc/integration.rst`: what the top level must provide.
- `runs/`: the table of runs and the record of each run that decided
  something; `runs/two_slice_derivative.rst` holds the two-slice RTL fix,
  the four-slice layouts closed again, the derivative's floorplan trials and
  its first full pass, `runs/two_slice_restart_eco.rst` the two-slice layout
  with the restart ECO, `runs/release_2.0.rst` holds the power of release 1.2, the clock
  gating and the release runs of 2.0, `runs/release_1.2.rst` revision 2 in
  metal and the release runs of 1.2, `runs/release_1.1.rst` the spare and decap work and the release runs
  of 1.1, `runs/release_1.0.rst` those of 1.0,
  `runs/ecos.rst` the ECOs, `runs/scanout_restart.rst` the scanout restart fix
  and both four-slice layouts closed again with it, `runs/eco_view_budget.rst` the budget in the ECO
  layout's hand-off SDC, `runs/clock_slew_vias.rst` the clock-path slew on
  the kit's via resistance, `runs/eco_clock_wires.rst` the clock wires held
  through the ECOs, and `runs/floorplan_64.rst` the closure at the
  64% outline.
