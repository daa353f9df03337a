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

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | `744ca0b` | the base closed at the 64% outline, both ECOs |
| 1.1 | `804639b` | spare cells and decaps, both layouts closed again |
| 1.2 | `6355bda` | revision 2 (SLVERR for unmapped AXI4-Lite addresses, `ID` 0x50535202) made in metal on spare cells of both 1.1 layouts |

Each release rebuilds from its own commit with `make signoff` in a clean
clone. The latest release is 1.2, commit `6355bda`; its figures and runs are
in the run record Release 1.2.

main now holds revision 2 in the source: the SLVERR answer is part of `rtl/`,
the testbench and reference model check it (`slverr` run), and the metal-only
stage, its configurations and views are gone. `make signoff` builds the base
and the layout after both ECOs from this source. The work on main toward
release 2.0 gates the clocks to cut the power on the sustained workload to at
most 38.0 mW (specification, Power); until that release the figures below are
those of release 1.2.

## Targets and results

Figures come from these runs of the release: `build12` is the flow, both
ECOs, revision 2 on both databases and the own checks (`make final eco2 rev2
rev2-checks rev2-spares-bad rev2-scan-sim rev2-xcheck rev2-equiv rev2-timing
rev2-bench-old views-rev2`), and `full12` (base) and `eco12` (after both
ECOs) are the whole sign-off runs of the revised databases with `--record`.
The figures of release 1.1 (`full11`, `eco11`) are beside them in the run
record Release 1.2, and those of 1.0 in the run record Release 1.1.

| Target | Specification | Base layout | After both ECOs | Source |
|---|---|---|---|---|
| Core clock, setup | 95 MHz (10.526 ns), 3% uncertainty, slow corner with 5% OCV | +0.287 ns worst setup slack, both modes, all corners | +0.287 ns | `full12`, `eco12` |
| Hold | 50 ps uncertainty, all corners | +0.120 ns worst hold slack (fast corner) | +0.126 ns | `full12`, `eco12` |
| Core insertion delay, skew | at most 3.0 ns, 0.6 ns | 1.87 ns, 0.20 ns (slow); 0.75 ns, 0.10 ns (fast); both modes | the same tree, the same figures | `build12`: `make rev2-checks` |
| Clock-path slew | 0.20 ns in both modes' SDCs | 0.185 ns worst, slow corner, with its capacitance factor | 0.185 ns | `build12`: `make rev2-checks` |
| Capture and descriptor ports | 5.8 ns; 6.85 ns after the first ECO | met | met at 6.85 ns: +1.487 ns on the worst capture input (flow timing) | `full12`, `eco12`; `build12`: `make rev2-timing` |
| Other port budgets | AXI 45%, scanout 40% of their periods | met | met, scanout on the east edge | `full12`, `eco12` |
| Utilization | 64% of the core less the macros | 65.7% | 65.7% | `build12`: `make rev2-checks` |
| Die | at most 6.25 mm2, about 3:2 | 3,160 x 1,977 um, 6.247 mm2, 1.60:1 | the same outline | `full12`, `eco12` goals |
| Cells | about 90,000 (estimate) | 64,837 synthesized in 1.1 (64,585 for the revised RTL), 79,994 placed with spares, tree, repair, decaps and fill aside | 80,015 placed | `full12`, `eco12` |
| Spare cells | about 1% of the cell area, within stated distances of the control units | 995 cells, 13,051 um2 (1.08%); 25 in use by revision 2, 970 tied | the same | `build12`: `make rev2-checks` |
| Decaps | row space less room for later cells | 8,039 cells, 95,543 um2, each in place | the same | `build12`: `make rev2-checks` |
| Revision 2 | metal and vias only: no cell added, moved, resized or removed | 0 of each; 52 nets with changed pins, 64 rerouted by the frozen check's count | the same | `build12`: `make rev2`; `full12`, `eco12` frozen |
| ECO changes | at most 3,000 instances each; tree, SRAMs, outline, other pins frozen | | first ECO 0 cells, second 21 port buffers added | run record Release 1.1 (`eco11`) |
| Merge throughput | merge cycles x slices at most 2,520 | 623 x 4 = 2,492 | the same RTL | bench `workload`, `full12` |
| Scanout latency | at most 8 core cycles | 8 | the same RTL | bench `latency`, `full12` |
| Static IR drop | 3% per rail | 0.43% (5.1 mV) worst rail (estimate) | 0.43% (estimate) | `full12`, `eco12` |
| Power | | 50.4 mW on the workload (estimate) | 50.4 mW (estimate) | `full12`, `eco12` |
| DRC, LVS, antennas, routing | clean | clean, the kit's extra rules too | clean, the kit's extra rules too | `full12`, `eco12`; extra rules `drc_extra12`, `drc_extra_eco12` |

The IR-drop and power figures rest on the SRAMs' typical and abstract views
and are estimates. Wire length is 4.74 m on the base and 4.75 m after the
ECOs. A bank read limits setup on both layouts: the SRAM's data comes about
9.5 ns after its clock at the slow corner, into its read register. The slow
and fast corners are timed with the extracted capacitance times 1.12 and
0.88, in sign-off as in the flow, its own checks and the hand-off models. The
run record Release 1.2 gives the worst setup and hold path into each clock
before and after the change, and the paths through every spare in use
(worst setup +4.712 ns, worst hold +0.194 ns).

## Status

Closed: both revised layouts, as above. The project's own checks pass on
each: scan shift through all 16 chains, the four-state reset check,
utilization, floorplan and scan targets, insertion delay, skew and clock-path
slew in both modes at both corners, the spare and decap check with the spares
in use, and equivalence of each revised netlist with the revised RTL. The
change's comparison with the 1.1 netlist finds exactly its planned points, and
the 1.1 layouts rebuild to their digests. Each own check is seen to fail on
its bad input (`make check-cases`, `spares-bad`, `rev2-spares-bad`, `rev2-bad`,
`xcheck-bad`, `scan-sim-bad`, `equiv-bad`, `probes-bad`, `eco-count-bad`,
`eco-equiv-bad`, and `rev2-bench-old` for the revised bench).

Open, and what limits each:

- Spares near the AXI4-Lite registers after revision 2: one NAND2, no NOR2,
  three inverters, one AOI, four each of OAI, mux, XOR and buffer, and two
  `clk_axi` flip-flops are left in the two clusters under the pins; the next
  NAND2 and NOR2 in bank6's channel are 600 um south (specification, Revision
  2 in metal).
- Spare reach: in bank6's channel south of the AXI4-Lite pins and beside the
  link table's west edge, registers of five control units lie 283 to 361 um
  from the nearest spare, beyond the 230 um that a spare gate drives alone; a
  fix there needs a cluster's buffer on its longer wires. Clusters in the
  channel left global routing over capacity in every trial (run record
  Release 1.1). A rewrite of a whole counter compare of the timing
  generator needs more XOR gates than the spares near it hold.
- Mutants: four sign-off mutants survive the bench (93.3% caught, 90.0% of
  the control mutants, the same four on the revised RTL in `full12`). Three of them (a slice clock gate's test enable stuck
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

The RTL in `rtl/` is frozen at commit `990fb97`, its last change; revision 2
is the patch in `eco/rev2/`. Line and branch coverage of the revised RTL meet
the 90% bar (99.2% and 98.3%, `full12`), and later RTL changes need a reason
from a report, a review or a failing test.

## Using the repository

The block is built by make from its own checkout and the installed tools:

| Command | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan insertion, placement, clock tree, routing and GDS into `build/psr_engine/` (about 2 minutes on 8 threads) |
| `make eco1`, `make eco2` | the two ECOs on the routed base, each into its own database in `build/psr_engine/eco/` |
| `make eco-count`, `eco-equiv`, `eco-checks`, `eco-scan-sim`, `eco-timing` | the ECOs' instance count, equivalence, layout checks, scan shift and timing |
| `make paths` | the worst setup and hold path of each clock group on the final layout |
| `make checks` | the project's own utilization, floorplan, scan, clock, spare and decap checks of the layout |
| `make check-cases`, `make spares-bad` | show that each own check fails on its bad input in `tests/cases/`, and the spare check on a layout without bank6's channel's spares |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make probes` | the probe test: slice clock gates, link-table rotation, bank arbiter rotation, bank reads past a stream's end, the fetch invariant |
| `make model` | the Murphi models of the segment protocol (outside CI, a few minutes) |
| `make ci` | the landing checks, as `.ci/run` calls them |
| `make views` | the hand-off views of both layouts: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode |
| `make signoff` | builds the base and both ECOs from a clean build folder, runs every own check, writes the views and signs off both layouts side by side |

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
  something; `runs/release_1.2.rst` holds revision 2 and the release runs of
  1.2, `runs/release_1.1.rst` the spare and decap work and the release runs
  of 1.1, `runs/release_1.0.rst` those of 1.0,
  `runs/ecos.rst` the ECOs and `runs/floorplan_64.rst` the closure at the
  64% outline.
