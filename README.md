# Nipigon-RFB PSR frame engine

`psr_engine` is the panel-self-refresh frame engine of an eDP timing
controller for one 800 x 480 RGB666 panel. It keeps every displayed frame in a
compressed store of 1,792 segments in seven SRAM banks, merges selective-update
rectangles into it line by line, and scans the panel out of it at 33.3 MHz. It
is one hardened block in IHP SG13G2 at 95 MHz with 13 SRAM macros and four
slices per line.

![Layout of psr_engine](runs/psr_engine_layout.png)

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 95 MHz (10.526 ns), 3% uncertainty, slow corner with 5% OCV | +0.484 ns worst setup slack, both modes, all corners | sign-off run `full5` |
| Hold | 50 ps uncertainty, slow and fast corners | +0.032 ns worst hold slack | sign-off run `full5` |
| Core insertion delay, skew | at most 3.0 ns, 0.6 ns | 1.77 ns, 0.21 ns (slow); 0.76 ns, 0.08 ns (fast); both modes | `make check-clocks` on the routed layout |
| Port budgets | capture 5.8 ns, AXI 45%, scanout 40% | met; at the first ECO's 6.85 ns, 1.60 ns left on the worst capture input and 1.78 ns on the worst ready output | sign-off `full5`; `make timing STAGE=route CAPTURE_BUDGET_NS=6.85` |
| Utilization | 64% of the core less the macros | 44.5% after placement, 45.6% routed | `make check-utilization` |
| Die | within 7 mm2, about 3:2 | 3,260 x 2,145 um, 6.99 mm2, 1.52:1 | sign-off `full5` |
| Cells | about 90,000 (estimate) | 64,837 synthesized, 9,386 registers | sign-off `full5` |
| Merge throughput | merge cycles x slices at most 2,520 | 623 x 4 = 2,492 | bench `workload` |
| Scanout latency | at most 8 core cycles | 8 | bench `latency` |
| Static IR drop | 3% per rail | 0.36% (4.4 mV) worst rail (estimate) | sign-off run `full5` |
| Power | | 52.1 mW on the workload (estimate) | sign-off run `full5` |
| Global routing | no overflow | no gcell edge over the adjusted capacity | `flow/route.tcl`, run of commit `f7c3510` |
| DRC, LVS, antennas, routing | clean | clean, the kit's extra rules included; density left to the top level's fill | sign-off `full5`, `drc_extra` |

The layout of these figures was built from commit `f7c3510`; the flow has
not changed since, and `make signoff` in a clean clone of commit `da19184`
rebuilt it with the same figures and passed all its steps
(`runs/signoff_base.rst`). The IR-drop and power figures rest on
the SRAMs' typical and abstract views and are estimates.

## Status

The base layout is signed off: the whole sign-off run `full5` gives
`SIGNOFF PASS` with 29 checks passed, in both modes at the slow, typical and
fast corners, and `signoff/pending` is empty. The project's own checks pass
on the same layout: scan shift through all 16 chains, the four-state reset
check, utilization, floorplan and scan targets, insertion delay and skew in
both modes at both corners, and equivalence of the routed netlist with the
RTL. The two ECOs are not started.

The RTL is frozen at commit `990fb97`, the last change to `rtl/`. Line and
branch coverage meet the 90% bar, and later RTL changes need a reason from a
report, a review or a failing test.

## Using the repository

The block is built by make from its own checkout and the installed tools:

| Command | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan insertion, placement, clock tree, routing and GDS into `build/psr_engine/` (about 2 minutes on 8 threads) |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC |
| `make checks` | the project's own utilization, floorplan, scan and clock checks of the layout |
| `make check-cases` | shows that each own check fails on its bad input in `tests/cases/` |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make model` | the Murphi models of the segment protocol (outside CI, a few minutes) |
| `make ci` | the landing checks, as `.ci/run` calls them |
| `make signoff` | rebuilds the block from a clean build folder, runs every own check and the whole sign-off run (about 35 minutes on 8 threads) |

The test command is `make ci`. Sign-off is the installed `signoff` command,
which this project needs: `signoff run signoff/psr_engine.toml` judges the
built layout against the locked targets in `signoff/psr_engine.limits.toml`,
and open items stand in `signoff/pending`. The tools behind each flow step,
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
  something.
