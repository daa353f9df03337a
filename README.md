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

## Release 1.0

Release 1.0 is commit `744ca0b`. Both layouts give `SIGNOFF PASS` in both
modes (func, shift) at the slow, typical and fast corners, each against the
locked limits and its own record, and `signoff/pending` is empty. `make
signoff` in a clean clone of that commit, beside the locked limits, rebuilt
both layouts and their views and passed all 25 of its steps (run `rel3`),
and `.ci/run` on another clean clone passed (run `ci3`; run record Release
1.0 runs). Later commits change only documents and run records. On a later
machine `.ci/run` passed again (run `ci4`), and the kit's extra DRC rules
passed on both layouts, rebuilt there with the same figures as the records
(runs `drc_extra4`, `drc_extra_eco4`); `make signoff` in a clean clone
there passed all 25 steps again, both records matched (run `rel4`).

To rebuild both databases, their views and their sign-off from a clean
checkout, run `make signoff` (47 to 113 minutes on 8 threads in runs `rel1`
to `rel4`; 110 minutes alone in `rel4`). The databases
are `build/psr_engine/final.*` (base) and `build/psr_engine/eco/eco2.*`
(after both ECOs), and the views `build/psr_engine/views/base/` and
`build/psr_engine/views/eco/`.

## Targets and results

Figures come from these runs of commit `e98a5a4`, whose flow the release
keeps: `corner1` is the flow, both ECOs and the own checks (`make final eco2
checks eco-checks eco-count eco-timing paths`), and `full3` (base) and `eco3`
(after both ECOs) are the whole sign-off runs with `--record` on that build.
The release run `rel3` rebuilt the same layouts, byte for byte, in a clean
clone and matched both records.

| Target | Specification | Base layout | After both ECOs | Source |
|---|---|---|---|---|
| Core clock, setup | 95 MHz (10.526 ns), 3% uncertainty, slow corner with 5% OCV | +0.381 ns worst setup slack, both modes, all corners | +0.381 ns | `full3`, `eco3` |
| Hold | 50 ps uncertainty, all corners | +0.126 ns worst hold slack (fast corner) | +0.126 ns | `full3`, `eco3` |
| Core insertion delay, skew | at most 3.0 ns, 0.6 ns | 2.34 ns, 0.22 ns (slow); 0.92 ns, 0.08 ns (fast); both modes | the same tree, the same figures | `corner1`: `make checks`, `make eco-checks` |
| Clock-path slew | 0.20 ns in both modes' SDCs | 0.191 ns worst, slow corner, with its capacitance factor | 0.191 ns | `corner1`: `make checks`, `make eco-checks` |
| Capture and descriptor ports | 5.8 ns; 6.85 ns after the first ECO | met; +1.328 ns on the worst capture input at 6.85 ns (flow timing) | met at 6.85 ns: +1.328 ns capture input (flow timing), +2.497 ns worst output (sign-off) | `corner1`: `eco-timing`; `eco3` |
| Other port budgets | AXI 45%, scanout 40% of their periods | met | met, scanout on the east edge: +14.142 ns on `so_vsync` (flow timing) | `full3`, `eco3`, `corner1`: `eco-timing` |
| Utilization | 64% of the core less the macros | 64.5% routed | 64.5% | `corner1`: `make check-utilization`, `make eco-checks` |
| Die | at most 6.25 mm2, about 3:2 | 3,160 x 1,977 um, 6.247 mm2, 1.60:1 | the same outline | `full3`, `eco3` goals |
| Cells | about 90,000 (estimate) | 64,837 synthesized, 9,386 registers; 78,276 placed with the tree, repair and fill | 78,297 placed | `full3`, `eco3` |
| ECO changes | at most 3,000 instances each; tree, SRAMs, outline, other pins frozen | | first ECO 0 cells, second 21 port buffers added; frozen items unchanged | `corner1`: `make eco-count`; `eco3` frozen |
| Merge throughput | merge cycles x slices at most 2,520 | 623 x 4 = 2,492 | the same RTL | bench `workload`, `full3` |
| Scanout latency | at most 8 core cycles | 8 | the same RTL | bench `latency`, `full3` |
| Static IR drop | 3% per rail | 0.42% (5.1 mV) worst rail (estimate) | 0.42% (estimate) | `full3`, `eco3` |
| Power | | 50.0 mW on the workload (estimate) | 50.0 mW (estimate) | `full3`, `eco3` |
| Global routing | no overflow | no gcell edge over the adjusted capacity | the ECO's incremental routes: none over | `corner1`: `flow/route.tcl`, `make eco2` |
| DRC, LVS, antennas, routing | clean | clean, the kit's extra rules too | clean, the kit's extra rules too | `full3`, `eco3`, `rel3`; extra rules `drc_extra4`, `drc_extra_eco4` |

The IR-drop and power figures rest on the SRAMs' typical and abstract views
and are estimates. Wire length is 4.76 m on the base and 4.77 m after
the ECOs. A bank read limits setup on both layouts: the SRAM's data comes
9.51 ns after its clock at the slow corner, into its read register. The
slow and fast corners are timed with the extracted capacitance times 1.12
and 0.88, in sign-off as in the flow, its own checks and the hand-off models
(run record Closure at the 64% outline, Corner capacitance). That record
lists the worst setup and hold path of every clock group.

The earlier release runs `rel1` and `rel2` signed off the layout of commit
`e01e755`, whose trees aimed at 0.20 ns and whose own timing read nominal
wires (setup +0.155 ns, hold +0.114 ns at sign-off); on the slow corner's
wires its trees reached 0.216 ns against the 0.20 ns clock-path limit, which
the commit after them mends.

## Status

Closed: both layouts, as above. The project's own checks pass on each: scan
shift through all 16 chains, the four-state reset check, utilization,
floorplan and scan targets, insertion delay, skew and clock-path slew in both
modes at both corners, equivalence of the routed netlist with the RTL, and
for the ECOs the instance count and the equivalence of each ECO netlist with
the RTL and with its start. Each own check is seen to fail on its bad input
(`make check-cases`, `xcheck-bad`, `scan-sim-bad`, `equiv-bad`,
`probes-bad`, `eco-count-bad`, `eco-equiv-bad`).

Open, and what limits each:

- Mutants: four sign-off mutants survive the bench (93.3% caught, 90.0% of
  the control mutants). Three of them (a slice clock gate's test enable stuck
  at 1, the link-table arbiter in a fixed order, the fetch's demand condition
  inverted) are caught by the probe test `make probes`, which the sign-off
  command's mutant run does not use; the fourth is equivalent, with its
  invariant as a bench assertion (Verification of the PSR frame engine, Known weaknesses).
- Estimates: power and IR drop, as above; the own grid solver that was
  retired gave a higher drop on the first base, and the difference was not
  traced.
- Clock-path slew is judged by the project's clock check alone: the sign-off
  command's electrical check reports the data limit. That check reads the
  slow corner with its capacitance factor since commit `e98a5a4`; before, on
  nominal wires, it had passed a tree that reached 0.216 ns on the slow
  corner's (run record Closure at the 64% outline, Corner capacitance).
- Density rules were not run; the block ships without fill, which is left to
  the top level.
- The first ECO's repair branch (sizing and buffering where a path misses)
  is not used at 6.85 ns, because nothing misses there. At a trial budget of
  8.4 ns on the closed base it sized three cells and took the worst capture
  input from -0.222 to +0.150 ns, routed clean (run `eco1_trial`, not signed
  off; run record ECOs on the closed base).

The RTL is frozen at commit `990fb97`, the last change to `rtl/`. Line and
branch coverage meet the 90% bar (99.2% and 98.3%, `full3`), and later RTL
changes need a reason from a report, a review or a failing test.

## Using the repository

The block is built by make from its own checkout and the installed tools:

| Command | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan insertion, placement, clock tree, routing and GDS into `build/psr_engine/` (about 2 minutes on 8 threads) |
| `make eco1`, `make eco2` | the two ECOs on the routed base, each into its own database in `build/psr_engine/eco/` |
| `make eco-count`, `eco-equiv`, `eco-checks`, `eco-scan-sim`, `eco-timing` | the ECOs' instance count, equivalence, layout checks, scan shift and timing |
| `make views` | the hand-off views of both layouts: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode |
| `make paths` | the worst setup and hold path of each clock group on the final layout |
| `make checks` | the project's own utilization, floorplan, scan and clock checks of the layout |
| `make check-cases` | shows that each own check fails on its bad input in `tests/cases/` |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make probes` | the probe test: slice clock gates, link-table rotation, bank reads past a stream's end, the fetch invariant |
| `make model` | the Murphi models of the segment protocol (outside CI, a few minutes) |
| `make ci` | the landing checks, as `.ci/run` calls them |
| `make signoff` | rebuilds both layouts from a clean build folder, runs every own check, writes the views and runs the whole sign-off of each (47 to 113 minutes on 8 threads, runs `rel1` to `rel4`) |

The test command is `make ci`. Sign-off is the installed `signoff` command,
which this project needs: `signoff run signoff/psr_engine.toml` judges the
base layout against the locked targets in `signoff/psr_engine.limits.toml`,
`signoff run signoff/psr_engine_eco.toml` judges the layout after both ECOs
against the same targets, the ECO targets in
`signoff/psr_engine_eco.limits.toml` and the frozen items of the base, and
`signoff/psr_engine_drc_extra.toml` runs the kit's extra DRC rules alone (47 to
82 minutes; `-D layout=eco/eco2` for the ECO layout). Open items stand in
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
  something; `runs/release_1.0.rst` holds the release runs,
  `runs/ecos.rst` the ECOs and `runs/floorplan_64.rst` the closure at the
  64% outline.
