# Nipigon-RFB PSR frame engine

`psr_engine` is the panel-self-refresh frame engine of an eDP timing
controller for one 800 x 480 RGB666 panel. It keeps every displayed frame in a
compressed store of 1,792 segments in seven SRAM banks, merges selective-update
rectangles into it line by line, and scans the panel out of it at 33.3 MHz. It
is one hardened block in IHP SG13G2 at 95 MHz with 13 SRAM macros and four
slices per line.

Two layouts are delivered: the base layout, and the layout after the two
ECOs of the specification (capture and descriptor budget raised to 6.85 ns;
scanout bus moved to the east edge). The integration notes say which to take.

| Base layout | After both ECOs |
|---|---|
| ![Layout of psr_engine](runs/psr_engine_layout.png) | ![Layout of psr_engine after both ECOs](runs/psr_engine_eco_layout.png) |

## Release 1.1

Release 1.1 is commit `804639b`. It adds spare cells and decoupling
capacitance to the base layers of both layouts, so that a late fix can be
made in metal and vias alone, and re-closes both layouts with them:

- 995 spare cells in 59 clusters on a 200 um grid (two-input NAND and NOR,
  inverters, AOI, OAI, 2:1 muxes, XOR, buffers, tie cells, and 82 scan
  flip-flops of the three clock domains on their domains' chains), 1.08% of
  the standard-cell area, fixed before the chains are stitched
  (specification, Floorplan, Spare cells). Map: `runs/psr_engine_spares.png`.
- 8,039 decaps (95,543 um2) placed before detailed routing, with 30% of each
  gap kept for the cells placed after routing; every later stage and both
  ECOs remove and refill plain fill alone (Floorplan, Decoupling
  capacitance).
- Because the placement and clock tree were built again, pins stand at other
  places within the same regions, and the second ECO's bus spans 31.50 to
  81.90 um (integration notes, Release 1.1 against 1.0).

Both layouts give `SIGNOFF PASS` in both modes at the slow, typical and fast
corners against the locked limits, with their records renewed (runs `full11`
and `eco11`), and `signoff/pending` is empty. The release run `rel11`,
`make signoff` in a clean clone of `804639b` beside the locked limits,
rebuilt both layouts (their DEFs equal those of `full11` and `eco11` byte for
byte) and passed all 26 of its steps, both layouts `SIGNOFF PASS` against
their records. The kit's extra DRC rules pass on both layouts
(`drc_extra11`, `drc_extra_eco11`), and `.ci/run` passed in a clean clone of
`511d5aa` with an empty HOME (`ci11`, 22 passed in 65 minutes). Later
commits change only documents, run records and the two picture scripts (run
record Release 1.1). Release 1.0 was commit `744ca0b` (run record Release 1.0
runs).

To rebuild both databases, their views and their sign-off from a clean
checkout, run `make signoff` (121 minutes on 8 threads in `rel11`, beside
other runs). The databases are
`build/psr_engine/final.*` (base) and `build/psr_engine/eco/eco2.*` (after
both ECOs), and the views `build/psr_engine/views/base/` and
`build/psr_engine/views/eco/`.

## Targets and results

Figures come from these runs of the release's flow: `build11` is the flow,
both ECOs and the own checks (`make final eco2 views checks check-cases
spares-bad scan-sim equiv equiv-layout eco-checks eco-count eco-scan-sim
eco-equiv eco-timing paths`), and `full11` (base) and `eco11` (after both
ECOs) are the whole sign-off runs with `--record`. Release 1.0's figures are
in the run record Release 1.1, beside these.

| Target | Specification | Base layout | After both ECOs | Source |
|---|---|---|---|---|
| Core clock, setup | 95 MHz (10.526 ns), 3% uncertainty, slow corner with 5% OCV | +0.287 ns worst setup slack, both modes, all corners | +0.287 ns | `full11`, `eco11` |
| Hold | 50 ps uncertainty, all corners | +0.120 ns worst hold slack (fast corner) | +0.126 ns | `full11`, `eco11` |
| Core insertion delay, skew | at most 3.0 ns, 0.6 ns | 1.87 ns, 0.20 ns (slow); 0.75 ns, 0.10 ns (fast); both modes | the same tree, the same figures | `build11`: `make checks`, `make eco-checks` |
| Clock-path slew | 0.20 ns in both modes' SDCs | 0.185 ns worst, slow corner, with its capacitance factor | 0.185 ns | `build11`: `make checks`, `make eco-checks` |
| Capture and descriptor ports | 5.8 ns; 6.85 ns after the first ECO | met; +1.487 ns on the worst capture input at 6.85 ns (flow timing) | met at 6.85 ns (sign-off) | `build11`: `make eco1`; `eco11` |
| Other port budgets | AXI 45%, scanout 40% of their periods | met | met, scanout on the east edge: +14.270 ns on the bus (flow timing) | `full11`, `eco11`, `build11`: `make eco2` |
| Utilization | 64% of the core less the macros | 65.7% routed (64.5% in 1.0) | 65.7% | `build11`: `make checks`, `make eco-checks` |
| Die | at most 6.25 mm2, about 3:2 | 3,160 x 1,977 um, 6.247 mm2, 1.60:1 | the same outline | `full11`, `eco11` goals |
| Cells | about 90,000 (estimate) | 64,837 synthesized, 9,386 registers; 79,994 placed with spares, tree, repair, decaps and fill aside | 80,015 placed | `full11`, `eco11` |
| Spare cells | about 1% of the cell area, within stated distances of the control units | 995 cells, 13,051 um2 (1.08%); every listed unit within its limit (specification, Spare cells) | the same cells, unchanged | `build11`: `make check-spares`, `make eco-checks` |
| Decaps | row space less room for later cells | 8,039 cells, 95,543 um2 | the same 8,039, each in place | `build11`: `make check-spares`, `make eco-checks` |
| ECO changes | at most 3,000 instances each; tree, SRAMs, outline, other pins frozen | | first ECO 0 cells, second 21 port buffers added; frozen items unchanged | `build11`: `make eco-count`; `eco11` frozen |
| Merge throughput | merge cycles x slices at most 2,520 | 623 x 4 = 2,492 | the same RTL | bench `workload`, `full11` |
| Scanout latency | at most 8 core cycles | 8 | the same RTL | bench `latency`, `full11` |
| Static IR drop | 3% per rail | 0.43% (5.1 mV) worst rail (estimate) | 0.43% (estimate) | `full11`, `eco11` |
| Power | | 50.4 mW on the workload (estimate) | 50.4 mW (estimate) | `full11`, `eco11` |
| Global routing | no overflow | no gcell edge over the adjusted capacity | the ECO's incremental routes: none over | `build11`: `flow/route.tcl`, `make eco2` |
| DRC, LVS, antennas, routing | clean | clean, the kit's extra rules too | clean, the kit's extra rules too | `full11`, `eco11`, `rel11`; extra rules `drc_extra11`, `drc_extra_eco11` |

The IR-drop and power figures rest on the SRAMs' typical and abstract views
and are estimates. Wire length is 4.74 m on the base and 4.75 m after the
ECOs. A bank read limits setup on both layouts: the SRAM's data comes about
9.5 ns after its clock at the slow corner, into its read register. The slow
and fast corners are timed with the extracted capacitance times 1.12 and
0.88, in sign-off as in the flow, its own checks and the hand-off models. The
run record Release 1.1 lists the worst setup and hold path of every clock
group before and after.

## Status

Closed: both layouts, as above. The project's own checks pass on each: scan
shift through all 16 chains, the four-state reset check, utilization,
floorplan and scan targets, insertion delay, skew and clock-path slew in both
modes at both corners, the spare and decap check, equivalence of the routed
netlist with the RTL and with the synthesized netlist, and for the ECOs the
instance count and the equivalence of each ECO netlist with the RTL and with
its start. Each own check is seen to fail on its bad input
(`make check-cases`, `spares-bad`, `xcheck-bad`, `scan-sim-bad`,
`equiv-bad`, `probes-bad`, `eco-count-bad`, `eco-equiv-bad`).

Open, and what limits each:

- Spare reach: in bank6's channel south of the AXI4-Lite pins and beside the
  link table's west edge, registers of five control units lie 283 to 361 um
  from the nearest spare, beyond the 230 um that a spare gate drives alone; a
  fix there needs a cluster's buffer on its longer wires. Clusters in the
  channel left global routing over capacity in every trial (run record
  Release 1.1). A rewrite of a whole counter compare of the timing
  generator needs more XOR gates than the spares near it hold.
- Mutants: four sign-off mutants survive the bench (93.3% caught, 90.0% of
  the control mutants). Three of them (a slice clock gate's test enable stuck
  at 1, the link-table arbiter in a fixed order, the fetch's demand condition
  inverted) are caught by the probe test `make probes`, which the sign-off
  command's mutant run does not use; the fourth is equivalent, with its
  invariant as a bench assertion (Verification of the PSR frame engine, Known weaknesses).
- Estimates: power and IR drop, as above.
- Clock-path slew is judged by the project's clock check alone: the sign-off
  command's electrical check reports the data limit.
- Density rules were not run; the block ships without metal or active fill,
  which is left to the top level.
- The first ECO's repair branch (sizing and buffering where a path misses)
  is not used at 6.85 ns, because nothing misses there (run record ECOs on
  the closed base, trial at 8.4 ns on release 1.0).

The RTL is frozen at commit `990fb97`, the last change to `rtl/`. Line and
branch coverage meet the 90% bar (99.2% and 98.3%, `full11`), and later RTL changes need a
reason from a report, a review or a failing test.

## Using the repository

The block is built by make from its own checkout and the installed tools:

| Command | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan insertion, placement, clock tree, routing and GDS into `build/psr_engine/` (about 2 minutes on 8 threads) |
| `make eco1`, `make eco2` | the two ECOs on the routed base, each into its own database in `build/psr_engine/eco/` |
| `make eco-count`, `eco-equiv`, `eco-checks`, `eco-scan-sim`, `eco-timing` | the ECOs' instance count, equivalence, layout checks, scan shift and timing |
| `make views` | the hand-off views of both layouts: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode |
| `make paths` | the worst setup and hold path of each clock group on the final layout |
| `make checks` | the project's own utilization, floorplan, scan, clock, spare and decap checks of the layout |
| `make check-cases`, `make spares-bad` | show that each own check fails on its bad input in `tests/cases/`, and the spare check on a layout without bank6's channel's spares |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make probes` | the probe test: slice clock gates, link-table rotation, bank reads past a stream's end, the fetch invariant |
| `make model` | the Murphi models of the segment protocol (outside CI, a few minutes) |
| `make ci` | the landing checks, as `.ci/run` calls them |
| `make signoff` | rebuilds both layouts from a clean build folder, runs every own check, writes the views and runs the whole sign-off of each (121 minutes on 8 threads, run `rel11`) |

The test command is `make ci`. Sign-off is the installed `signoff` command,
which this project needs: `signoff run signoff/psr_engine.toml` judges the
base layout against the locked targets in `signoff/psr_engine.limits.toml`,
`signoff run signoff/psr_engine_eco.toml` judges the layout after both ECOs
against the same targets, the ECO targets in
`signoff/psr_engine_eco.limits.toml` and the frozen items of the base, and
`signoff/psr_engine_drc_extra.toml` runs the kit's extra DRC rules with
`--only drc` (97 minutes on 3 cores in `drc_extra11`; `-D layout=eco/eco2`
for the ECO layout). Open items stand in
`signoff/pending`, which is empty. The tools behind each flow step,
their versions and their options are described in `tools/README.rst`.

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
  something; `runs/release_1.1.rst` holds the spare and decap work and the
  release runs of 1.1, `runs/release_1.0.rst` those of 1.0,
  `runs/ecos.rst` the ECOs and `runs/floorplan_64.rst` the closure at the
  64% outline.
