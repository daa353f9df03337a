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

| Base layout | After both ECOs |
|---|---|
| ![Layout of psr_engine](runs/psr_engine_layout.png) | ![Layout of psr_engine after both ECOs](runs/psr_engine_eco_layout.png) |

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

Figures come from these runs: `build20` is the working build of the release
commit (`make final eco2 checks paths xcheck probes scan-sim equiv
equiv-layout eco-checks eco-count eco-scan-sim eco-equiv eco-timing views`),
whose DEFs equal those of the release run, and `rel20` is the release run,
with the whole sign-off of the base (`psr_engine`) and of the layout after
both ECOs (`psr_engine_eco`). The figures of release 1.2 (`full12`, `eco12`,
`build12`) are beside them in the run record Release 2.0.

| Target | Specification | Base layout | After both ECOs | Source |
|---|---|---|---|---|
| Core clock, setup | 95 MHz (10.526 ns), 3% uncertainty, slow corner with 5% OCV | +0.515 ns worst setup slack, both modes, all corners | +0.515 ns | `rel20` |
| Hold | 50 ps uncertainty, all corners | +0.122 ns worst hold slack | +0.122 ns | `rel20` |
| Gate enables | timed to each gate's clock pin | +1.673 ns worst (`clk_core`), +7.436 ns (`clk_axi`), +23.866 ns (`clk_panel`), flow timing | the same | `build20`: `make paths` |
| Core insertion delay, skew | at most 3.0 ns, 0.6 ns | 2.661 ns, 0.456 ns (slow); 1.055 ns, 0.167 ns (fast); both modes; `clk_axi` 2.815 ns | the same tree, the same figures | `build20`: `make checks`, `eco-checks` |
| Clock-path slew | 0.20 ns in both modes' SDCs | 0.177 ns worst, slow corner, with its capacitance factor | 0.177 ns | `build20`: `make checks`, `eco-checks` |
| SRAM clock against its read registers | not later | every SRAM earlier | the same | `build20`: `make checks` |
| Capture and descriptor ports | 5.8 ns; 6.85 ns after the first ECO | met | met at 6.85 ns | `rel20` |
| Other port budgets | AXI 45%, scanout 40% of their periods | met | met, scanout on the east edge | `rel20` |
| Power on the sustained workload | at most 38.0 mW, typical corner, whole run | 25.4 mW (estimate) | 25.4 mW (estimate) | `rel20` goals |
| Utilization | 64% +- 2 of the core less the macros | 62.1% | 62.1% | `build20`: `make checks` |
| Die | at most 6.25 mm2, about 3:2 | 3,160 x 1,977 um, 6.247 mm2, 1.60:1 | the same outline | `rel20` goals |
| Cells | about 90,000 (estimate) | 52,099 synthesized (64,585 in 1.2; the gates replace the enable multiplexers), 70,297 placed with spares, tree, repair, decaps and fill aside | | `rel20` synthesized; `build20` placed |
| Clock gates | registers of eight bits or more that load together | 290 (4 slice gates), 8,842 of 9,476 flip-flops behind a gate | the same | `build20`: `make check-gates` |
| Spare cells | about 1% of the cell area, within stated distances of the control units | 995 cells, all tied, on ungated leaves and their chains | the same | `build20`: `make checks` |
| Decaps | row space less room for later cells | 12,044 cells | each of the base's in place | `build20`: `make checks`, `eco-checks` |
| ECO changes | at most 3,000 instances each; tree, SRAMs, outline, other pins frozen | | first ECO 0 cells, second 21 port buffers | `build20`: `make eco-count`; `rel20` frozen |
| Merge throughput | merge cycles x slices at most 2,520 | 623 x 4 = 2,492 | the same RTL | bench `workload`, `rel20` |
| Scanout latency | at most 8 core cycles | 8 | the same RTL | bench `latency`, `rel20` |
| Static IR drop | 3% per rail | 0.27% worst rail (estimate) | 0.27% (estimate) | `rel20` |
| DRC, LVS, antennas, routing | clean | clean, the kit's extra rules too | clean, the kit's extra rules too | `rel20`; extra rules `drc_extra20`, `drc_extra_eco20` |

The IR-drop and power figures rest on the SRAMs' typical and abstract views
and are estimates. A bank read limits setup on both layouts: the SRAM's data
comes about 9.5 ns after its clock at the slow corner, into its read
register. The slow and fast corners are timed with the extracted capacitance
times 1.12 and 0.88, in sign-off as in the flow, its own checks and the
hand-off models.

## Status

Closed: both layouts, as above. The project's own checks pass on each: scan
shift through all 16 chains, the four-state reset check, utilization,
floorplan and scan targets, insertion delay, skew and clock-path slew in both
modes at both corners, the SRAM clocks against their read registers, the
clock gate count, the spare and decap check, and equivalence of each netlist
with the RTL. Each own check is seen to fail on its bad input (`make
check-cases`, `spares-bad`, `xcheck-bad`, `scan-sim-bad`, `equiv-bad`,
`probes-bad`, `eco-count-bad`, `eco-equiv-bad`).

Open, and what limits each:

- Margins of the clock tree: insertion 2.661 ns against 3.0 ns (`clk_axi`
  2.815 ns) and skew 0.456 ns against 0.6 ns, after the gates added a level
  of the tree. A change of placement moved the insertion between 2.66 and
  2.94 ns in the trials (run record Release 2.0).
- Utilization 62.1%, 0.1 points above the floor. Four groups that load in
  most cycles keep their multiplexers for it; gating them as well would take
  the base to about 61.5%.
- Spare reach: the allocator's free count and scanout control's latency
  register lie in bank6's channel, 359 and 341 um from the nearest spare
  gate, beyond the 230 um a spare gate drives alone; a fix there goes
  through a cluster's buffer (specification, Spare cells). The timing
  generator's farthest register stands 364 um away, as before.
- Mutants: six sign-off mutants survive (26 of 30 caught, the bar, and 18 of
  20). Three turn an arbiter's rotation into a fixed order and are caught by
  the probe test `make probes`, which the sign-off command's mutant run does
  not use; two are equivalent in practice and one is equivalent
  (Verification of the PSR frame engine, Known weaknesses). Each new clock
  gate adds sites (a test enable held open) that no port shows.
- Estimates: power and IR drop, as above.
- Clock-path slew is judged by the project's clock check alone: the sign-off
  command's electrical check reports the data limit.
- Density rules were not run; the block ships without metal or active fill,
  which is left to the top level.
- The first ECO's repair branch (sizing and buffering where a path misses)
  is not used at 6.85 ns, because nothing misses there.

Line and branch coverage of the RTL meet the 90% bar (99.3% and 98.3%, `rel20`), and
later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The block is built by make from its own checkout and the installed tools:

| Command | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan insertion, placement, clock tree, routing and GDS into `build/psr_engine/` (about 2 minutes on 8 threads) |
| `make eco1`, `make eco2` | the two ECOs on the routed base, each into its own database in `build/psr_engine/eco/` |
| `make eco-count`, `eco-equiv`, `eco-checks`, `eco-scan-sim`, `eco-timing` | the ECOs' instance count, equivalence, layout checks, scan shift and timing |
| `make paths` | the worst setup and hold path of each clock group, and of the gate enables of each clock, on the final layout |
| `make checks` | the project's own utilization, floorplan, scan, clock, spare, decap and clock gate checks of the layout |
| `make power-report POWER_RUN=build/signoff/full` | power of a sign-off run by group, unit and register group, with each group's load rate and the share of cycles in which the gated clocks stop |
| `make check-cases`, `make spares-bad` | show that each own check fails on its bad input in `tests/cases/`, and the spare check on a layout without bank6's channel's spares |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make probes` | the probe test: slice clock gates, link-table rotation, bank arbiter rotation, bank reads past a stream's end, the fetch invariant |
| `make model` | the Murphi models of the segment protocol (outside CI, a few minutes) |
| `make ci` | the landing checks, as `.ci/run` calls them |
| `make views` | the hand-off views of both layouts: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode |
| `make signoff` | builds the base and both ECOs from a clean build folder, runs every own check, writes the views and signs off both layouts side by side (`SIGNOFF_RECORD=--record` writes their figures to `runs/signoff.csv`) |

The test command is `make ci`. Sign-off is the installed `signoff` command,
which this project needs: `signoff run signoff/psr_engine.toml` judges the
base against the locked targets in `signoff/psr_engine.limits.toml`, and
`signoff run signoff/psr_engine_eco.toml` judges the layout after both ECOs
against the ECO targets in `signoff/psr_engine_eco.limits.toml`, the locked
targets and the frozen items of the base. `signoff/psr_engine_drc_extra.toml`
runs the kit's extra DRC rules with `--only drc` (`-D layout=eco/eco2` for
the ECO layout). Open items stand in `signoff/pending`. The tools behind each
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
  something; `runs/release_2.0.rst` holds the power of release 1.2, the clock
  gating and the release runs of 2.0, `runs/release_1.2.rst` revision 2 in
  metal and the release runs of 1.2, `runs/release_1.1.rst` the spare and decap work and the release runs
  of 1.1, `runs/release_1.0.rst` those of 1.0,
  `runs/ecos.rst` the ECOs and `runs/floorplan_64.rst` the closure at the
  64% outline.
