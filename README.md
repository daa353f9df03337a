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
| Core clock, setup | 95 MHz (10.526 ns), 3% uncertainty, slow corner with 5% OCV | +0.420 ns worst setup slack, both modes, all corners | sign-off run `full3` |
| Hold | 50 ps uncertainty, slow and fast corners | +0.049 ns worst hold slack | sign-off run `full3` |
| Core insertion delay, skew | at most 3.0 ns, 0.6 ns | 1.75 ns, 0.08 ns (slow); 0.93 ns, 0.13 ns (fast) | `make check-clocks` on the same layout |
| Port budgets | capture 5.8 ns, AXI 45%, scanout 40% | met; at the first ECO's 6.85 ns, 1.73 ns left on the worst capture input and 2.08 ns on the worst ready output | sign-off `full3`; `make timing STAGE=route CAPTURE_BUDGET_NS=6.85` |
| Utilization | 64% of the core less the macros | 44.5% after placement, 45.7% routed | `make check-utilization` |
| Die | within 7 mm2, about 3:2 | 3,260 x 2,145 um, 6.99 mm2, 1.52:1 | sign-off `full3` |
| Cells | about 90,000 (estimate) | 64,837 synthesized, 9,386 registers | sign-off `full3` |
| Merge throughput | merge cycles x slices at most 2,520 | 623 x 4 = 2,492 | bench `workload` |
| Scanout latency | at most 8 core cycles | 8 | bench `latency` |
| Static IR drop | 3% per rail | 0.23% VDD, 0.24% VSS (estimate) | `make power-own` |
| Power | | 40.3 mW on the workload, typical corner (estimate) | `make power-own` |
| DRC, LVS, antennas, routing | clean | clean (kit's main rules; the extra rules and density not run) | sign-off `full3` |

A later `make signoff` from a clean build repeated the same figures: all 16
steps passed and the whole sign-off run gave `SIGNOFF OPEN` with 27 checks
passed, the figures within the record of `runs/signoff.csv`.

The sign-off run `full3` (26 checks passed, `SIGNOFF OPEN`) was made on the
layout built from commit `f068bb4` (the flow, constraints and RTL have not changed since). The IR-drop and power figures rest on the
SRAMs' typical and abstract views and are estimates.

## Status

The block is not signed off. Every check of the sign-off command passes
except three that the command cannot serve here, which stand in
`signoff/pending` with reasons that start with `tool:`: its gate-level
simulation of the bench fails inside its own build of the netlist (a
combinational net keeps a stale value), and its power and IR checks depend on
that simulation. The project's own checks stand in for them: `make
gatesim-own` runs the bench on the synthesized and routed netlists in the
four-state simulator, and `make power-own` measures the workload's power and
the static IR drop. Only the runs from X and a sample of the random two-state
starts of `gatesim-own` were run (see `runs/power_and_gatesim.rst`).

Global routing still ends with two gcell edges one track over the adjusted
capacity, under TopMetal1 power straps, before a clean detailed route
(`runs/route_congestion.rst`). The two ECOs are not started.

The RTL is frozen at commit `990fb97`, the last change to `rtl/`. Line and
branch coverage meet the 90% bar, and later RTL changes need a reason from a
report, a review or a failing test.

## Using the repository

The block is built by make from its own checkout and the installed tools:

| Command | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan insertion, placement, clock tree, routing and GDS into `build/psr_engine/` (about 2 minutes on 8 threads) |
| `make checks` | the project's own utilization, floorplan, scan and clock checks of the layout |
| `make check-cases` | shows that each own check fails on its bad input in `tests/cases/` |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make model` | the Murphi models of the segment protocol (outside CI, a few minutes) |
| `make ci` | the landing checks, as `.ci/run` calls them |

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
