Runs
====

Each row is one run of the flow that decided something, named by its record (Flow bring-up
on the placeholder top, First layouts of the engine). Slacks are the flow's own on
extracted wires at both corners, or on estimated wires where the run stopped before
routing. Utilization is standard-cell area over the core less the macros. Overflow counts
gcell edges over the adjusted capacity after global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Utilization
   * - Placeholder bring-up (core Metal5 straps)
     - placeholder, 1,422 cells
     - floorplan, stopped in the grid
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - Placeholder bring-up
     - placeholder, 1,422 cells
     - GDS
     - +0.18
     - 0
     - +0.01
     - 0
     - 0
     - 0.103
     - 4.0 %
   * - First layouts (root buffers misplaced)
     - engine, 64,832 cells
     - clock tree
     - +0.48
     - 0
     - +0.10
     - .
     - .
     - 1.191
     - 46.0 %
   * - First layouts (ties behind buffers)
     - engine, 64,832 cells
     - GDS
     - +0.38
     - 0
     - +0.07
     - .
     - 0
     - 1.193
     - 46.1 %
   * - First layouts (ties split, SRAM clock)
     - engine, 64,832 cells
     - GDS
     - +0.41
     - 0
     - +0.08
     - .
     - 0
     - 1.195
     - 46.2 %
   * - First layouts (input buffers restored)
     - engine, 64,832 cells
     - GDS
     - +0.40
     - 0
     - +0.08
     - 26
     - 0
     - 1.195
     - 46.2 %
   * - First layouts (clean build)
     - engine, 64,543 cells
     - GDS
     - +0.39
     - 0
     - +0.08
     - 44
     - 0
     - 1.181
     - 45.6 %
   * - Overflow south of the directory (base)
     - engine, 64,850 cells
     - GDS
     - +0.42
     - 0
     - +0.06
     - 254
     - 0
     - 1.189
     - 46.0 %
   * - Overflow south of the directory (pockets blocked)
     - engine, 64,850 cells
     - GDS
     - +0.42
     - 0
     - +0.07
     - 2
     - 0
     - 1.182
     - 45.7 %
   * - Sign-off full2 (before the pockets were blocked)
     - engine, 64,837 cells
     - sign-off
     - +0.260
     - 0
     - +0.038
     - 254
     - 0
     - 1.189
     - 46.0 %
   * - Sign-off full3 (pockets blocked)
     - engine, 64,837 cells
     - sign-off
     - +0.420
     - 0
     - +0.049
     - 2
     - 0
     - 1.182
     - 45.7 %
   * - Via stacks under the core straps (single cuts, straps every 151.2 um)
     - engine, 64,837 cells
     - GDS
     - +0.49
     - 0
     - +0.04
     - 0
     - 0
     - 1.180
     - 45.6 %
   * - Sign-off full4 (new grid, old bench)
     - engine, 64,837 cells
     - sign-off
     - +0.484
     - 0
     - +0.032
     - 0
     - 0
     - 1.180
     - 45.6 %
   * - Sign-off full5 (new grid, corrected bench, SIGNOFF PASS)
     - engine, 64,837 cells
     - sign-off
     - +0.484
     - 0
     - +0.032
     - 0
     - 0
     - 1.180
     - 45.6 %
   * - Floorplan at 64%, arrangement A (Closure at the 64% outline)
     - engine, 64,837 cells
     - global route
     - +0.469
     - 0
     - .
     - 273
     - .
     - 1.158
     - 62.3 %
   * - Floorplan at 64%, arrangement B
     - engine, 64,837 cells
     - global route
     - +0.451
     - 0
     - .
     - 1,084
     - .
     - 1.159
     - 62.4 %
   * - Floorplan at 64%, arrangement C (kept)
     - engine, 64,837 cells
     - global route
     - +0.434
     - 0
     - .
     - 97
     - .
     - 1.158
     - 62.3 %
   * - Arrangement C, Metal3 reserve 0.4, directory 10 um under bank6
     - engine, 64,837 cells
     - GDS
     - +0.46
     - 0
     - +0.05
     - 9
     - 0
     - .
     - .
   * - Final base at 64%, release run rel1 (flow)
     - engine, 64,850 cells
     - GDS
     - +0.34
     - 0
     - +0.12
     - 0
     - 0
     - 1.208
     - 65.0 %
   * - Sign-off rel1 full (base, SIGNOFF PASS)
     - engine, 64,837 cells
     - sign-off
     - +0.155
     - 0
     - +0.114
     - 0
     - 0
     - 1.208
     - 65.0 %
   * - Sign-off rel1 eco_full (both ECOs, record missing)
     - engine, 64,837 cells
     - sign-off
     - +0.155
     - 0
     - +0.114
     - 0
     - 0
     - 1.208
     - 65.0 %
   * - Sign-off rel2 full (base, SIGNOFF PASS)
     - engine, 64,837 cells
     - sign-off
     - +0.155
     - 0
     - +0.114
     - 0
     - 0
     - 1.208
     - 65.0 %
   * - Sign-off rel2 eco_full (both ECOs, SIGNOFF PASS)
     - engine, 64,837 cells
     - sign-off
     - +0.155
     - 0
     - +0.114
     - 0
     - 0
     - 1.208
     - 65.0 %
   * - Final base, trees aimed at 0.17 ns, corner capacitance factors, run corner1 (flow)
     - engine, 64,850 cells
     - GDS
     - +0.40
     - 0
     - +0.13
     - 0
     - 0
     - 1.199
     - 64.5 %
   * - Sign-off full3 (base, SIGNOFF PASS, recorded)
     - engine, 64,837 cells
     - sign-off
     - +0.381
     - 0
     - +0.126
     - 0
     - 0
     - 1.199
     - 64.5 %
   * - Sign-off eco3 (both ECOs, SIGNOFF PASS, recorded)
     - engine, 64,837 cells
     - sign-off
     - +0.381
     - 0
     - +0.126
     - 0
     - 0
     - 1.199
     - 64.5 %
   * - Release run rel3, make signoff in a clean clone (both SIGNOFF PASS, records matched)
     - engine, 64,837 cells
     - sign-off
     - +0.381
     - 0
     - +0.126
     - 0
     - 0
     - 1.199
     - 64.5 %
   * - Release run rel4, make signoff in a clean clone on the next machine (both SIGNOFF PASS, records matched)
     - engine, 64,837 cells
     - sign-off
     - +0.381
     - 0
     - +0.126
     - 0
     - 0
     - 1.199
     - 64.5 %
   * - Spare and decap trials t1 to t4, vA to vM, P1 to P3, T1, T2 (record Release 1.1)
     - engine, 57 to 83 spare clusters
     - global route, most stopped there
     - .
     - .
     - .
     - 0 to 4
     - .
     - .
     - .
   * - Release 1.1 build, build11 (flow, both ECOs, own checks)
     - engine, 64,837 cells, 995 spares, 8,039 decaps
     - GDS
     - +0.30
     - 0
     - +0.12
     - 0
     - 0
     - 1.221
     - 65.7 %
   * - Sign-off full11 (base, SIGNOFF PASS, recorded)
     - engine, 64,837 cells, 995 spares, 8,039 decaps
     - sign-off
     - +0.287
     - 0
     - +0.120
     - 0
     - 0
     - 1.221
     - 65.7 %
   * - Sign-off eco11 (both ECOs, SIGNOFF PASS, recorded)
     - engine, 64,837 cells, 995 spares, 8,039 decaps
     - sign-off
     - +0.287
     - 0
     - +0.126
     - 0
     - 0
     - 1.222
     - 65.7 %
   * - Release run rel11, make signoff in a clean clone of 804639b (both SIGNOFF PASS, records matched)
     - engine, 64,837 cells, 995 spares, 8,039 decaps
     - sign-off
     - +0.287
     - 0
     - +0.120
     - 0
     - 0
     - 1.221
     - 65.7 %
   * - Release 1.2 build, build12 (revision 2 on both 1.1 databases, own checks)
     - engine, 1.1 netlist with 23 spare gates and 2 spare flip-flops in use
     - GDS
     - +0.30
     - 0
     - +0.12
     - 0
     - 0
     - 1.221
     - 65.7 %
   * - Sign-off full12 (revised base, SIGNOFF PASS, recorded)
     - engine, revision 2
     - sign-off
     - +0.287
     - 0
     - +0.120
     - 0
     - 0
     - 1.221
     - 65.7 %
   * - Sign-off eco12 (revised ECO database, SIGNOFF PASS, recorded)
     - engine, revision 2
     - sign-off
     - +0.287
     - 0
     - +0.126
     - 0
     - 0
     - 1.222
     - 65.7 %
   * - Release run rel12, make signoff in a clean clone of 6355bda (1.1 digests matched, both revised SIGNOFF PASS, records matched)
     - engine, revision 2
     - sign-off
     - +0.287
     - 0
     - +0.120
     - 0
     - 0
     - 1.221
     - 65.7 %
   * - Release 2.0 trial integ (208 gates, the slices' encoder side ungated, placed and routed)
     - engine, revision 2, gated
     - GDS; sign-off power 30.3 mW
     - .
     - .
     - .
     - 2
     - .
     - .
     - 63.2 %
   * - Release 2.0, every group gated (300 gates)
     - engine, revision 2, gated
     - global route, stopped on overflow
     - +0.41
     - .
     - +0.10
     - 5
     - .
     - .
     - 60.2 % (placed)
   * - Release 2.0, high-load groups on their enables, thinned corners, directory on the gcell grid, Metal3 at 35%
     - engine, revision 2, 290 gates
     - GDS; skew 0.64 ns, clock slew 0.232 ns over
     - +0.45
     - 0
     - +0.12
     - 0
     - 0
     - .
     - 62.3 %
   * - Release 2.0 build, build20 (pins of release 1.1, clock slew repair, spare delays, own checks)
     - engine, revision 2, 290 gates
     - GDS, both ECOs
     - +0.52
     - 0
     - +0.12
     - 0
     - 0
     - 1.154
     - 62.1 %
   * - Release run rel20, make signoff with --record in a clean clone of ff015ed (both SIGNOFF PASS)
     - engine, revision 2, 290 gates
     - sign-off
     - +0.515
     - 0
     - +0.122
     - 0
     - 0
     - 1.154
     - 62.1 %

   * - Two-slice trial A, bank pairs at 64% (clock tree, global route, Metal2 35%, Metal3 25%)
     - engine at two slices, 182 gates
     - global route
     - -1.18
     - .
     - -0.25
     - 5,110
     - .
     - 0.692
     - 65.6 %
   * - Two-slice trial B, middle channel at 64% (chosen), same settings
     - engine at two slices, 182 gates
     - global route
     - -0.31
     - .
     - -0.09
     - 4,610
     - .
     - 0.689
     - 65.0 %
   * - Four-slice build21, corrected RTL, directory corner thinned to 30% (both ECOs, own checks)
     - engine, stopping scanout fill, 290 gates
     - GDS, ECOs
     - +0.421
     - 0
     - +0.139
     - 0
     - 0
     - 1.171
     - 63.0 %
   * - Sign-off full21 and eco21, make signoff-both with --record (both SIGNOFF PASS)
     - engine, stopping scanout fill, 290 gates
     - sign-off
     - +0.417
     - 0
     - +0.129
     - 0
     - 0
     - 1.171
     - 63.0 %
   * - Two-slice first full pass s2pass1 (middle channel, 64%, routed with overflow)
     - engine at two slices, 182 gates
     - GDS
     - -0.463
     - .
     - +0.106
     - about 4,600
     - 242
     - 0.716
     - 64.9 %
   * - Sign-off s2sign1 of the first full pass (SIGNOFF FAIL: drc, lvs, clocks, electrical; open: mutants, routing, slack, record)
     - engine at two slices, 182 gates
     - sign-off
     - -0.808
     - .
     - +0.073
     - .
     - 5 DRC, 26 LVS shorts
     - 0.716
     - 64.9 %

   * - Landing checks ci21, .ci/run in a clean clone of 3d6f891 (35 passed, the two-slice layout-signoff short of two pending rows, added since)
     - both blocks
     - GDS, own checks, sign-off groups
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - Rebuild build22 and views views22 of a6f7c92 (record The ECO layout's hand-off constraints): ECO layout's SDC at 6.85 ns, LEF and Liberty unchanged
     - engine, 52,380 cells, both ECOs
     - GDS, views
     - .
     - .
     - .
     - 0
     - 0
     - 1.171
     - 63.0 %
   * - Sign-off full22 and eco22 with the views of views22 (SIGNOFF PASS, figures equal to the record)
     - engine, base and after both ECOs
     - sign-off
     - +0.417
     - .
     - +0.129
     - .
     - 0
     - 1.171
     - 63.0 %
   * - Landing checks ci22, .ci/run in a clean clone of 89054c4 with an empty HOME (35 passed, 0 failed, the two-slice clock check a listed miss, 61 minutes)
     - both blocks
     - GDS, own checks, sign-off groups
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - Locked bench rtl_bench23 on the fixed timing generator, four and two slices (signoff --only design,bench; record Scanout restart)
     - engine, output stages cleared while stopped
     - RTL
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - Four-slice build23a, rebuild from 310eeda (link table clock 11 ps after its read registers; second ECO stopped on stale global route markers)
     - engine, 52,269 cells
     - GDS
     - +0.44
     - 0
     - +0.13
     - 0
     - 0
     - 1.173
     - 63.1 %
   * - Four-slice build23b, link table's leaf buffer on its read gate's clock (clk_axi insertion 3.002 ns, over 3.0)
     - engine, 52,269 cells
     - GDS
     - +0.45
     - 0
     - +0.11
     - 0
     - 0
     - 1.173
     - 63.1 %
   * - Four-slice build23 of 5deabc3, AXI root delay stopped at 2.85 ns, ECO route without stale markers (both ECOs, own checks, views views23)
     - engine, 52,269 cells, both ECOs
     - GDS, ECOs, views
     - +0.323
     - 0
     - +0.122
     - 0
     - 0
     - 1.173
     - 63.1 %
   * - Sign-off full23 and eco23, make signoff-both with --record (both SIGNOFF PASS, 48 minutes)
     - engine, base and after both ECOs
     - sign-off
     - +0.433
     - 0
     - +0.124
     - 0
     - 0
     - 1.173
     - 63.1 %
   * - Two-slice second full pass s2pass2 of 5deabc3 (middle channel, 64%, routed with overflow)
     - engine at two slices, 182 gates
     - GDS
     - -2.724
     - .
     - +0.105
     - 123
     - 126
     - 0.718
     - 65.1 %
   * - Sign-off s2sign2 of the second full pass (SIGNOFF FAIL before the pending rows were renewed: antenna, clocks, rebuilt; open: mutants, routing, drc, lvs, slack, electrical, record)
     - engine at two slices, 182 gates
     - sign-off
     - -3.050
     - .
     - +0.004
     - .
     - 1 DRC, 12 LVS shorts
     - 0.718
     - 65.1 %
   * - Extra DRC drc_extra23 and drc_extra_eco23 of build23, signoff --only drc with the kit's extra rules (PASS, 110 minutes each)
     - engine, base and after both ECOs
     - DRC
     - .
     - .
     - .
     - .
     - 0
     - .
     - .
   * - Landing checks ci23, .ci/run in a clean clone of 3cf2315 with an empty HOME (36 passed, 0 failed, the two-slice clock and spare checks listed misses, 100 minutes; DEFs equal to build23 and s2pass2)
     - both blocks
     - GDS, own checks, sign-off groups
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - Two-slice trial s2a, repair of slew, load and setup on global routes and on extracted wires (record Two-slice layout with the restart ECO; stopped in detailed routing at 1,176 violations after 18 minutes)
     - engine at two slices, fixed RTL
     - detailed routing
     - -0.002 (global routes)
     - .
     - .
     - .
     - .
     - .
     - .
   * - Two-slice trial s2b, middle channel held to 50% placement density (stopped: uniform density 0.74, decap gaps for 1,634 cells at the clock tree against 6,843)
     - engine at two slices, fixed RTL
     - clock tree
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - Two-slice s2f, RTL of the freeze on the present flow (route DEF equal to the first full pass)
     - engine at two slices, 29,442 cells
     - routing
     - .
     - .
     - .
     - .
     - 242
     - .
     - .
   * - Restart ECO s2t on the first pass's routed database, hold to 0.1 ns (7 spacing faults against the start's 4; sign-off s2sign3: 7 DRC faults)
     - freeze and restart ECO, 307 cells changed
     - ECO
     - -0.069
     - .
     - +0.136
     - .
     - 199
     - .
     - .
   * - Restart ECO s2v, hold only where an end misses (refused: 389 router violations, 40 dead ends)
     - freeze and restart ECO, 137 cells changed
     - ECO, failed
     - .
     - .
     - .
     - .
     - 389
     - .
     - .
   * - One more detailed route s2r on the result of s2t
     - freeze and restart ECO
     - routing
     - .
     - .
     - .
     - .
     - 158
     - .
     - .
   * - Two-slice s2pass3, freeze with the restart ECO and its extra route (own checks; sign-off of the same flow without held clock nets: s2sign4, equal figures)
     - freeze and restart ECO, 307 cells changed
     - GDS, views
     - -0.068
     - .
     - +0.136
     - .
     - 170
     - 0.718
     - 65.1 %
   * - Sign-off s2sign5 of s2pass3 (SIGNOFF FAIL: clocks, whose row came after the run started; open: mutants, routing, drc, lvs, slack, electrical, record)
     - freeze and restart ECO
     - sign-off
     - -0.321
     - .
     - +0.128
     - .
     - 4 DRC, 17 LVS shorts
     - 0.718
     - 65.1 %
   * - Landing checks ci25, .ci/run in a clean clone of 35783c6 with an empty HOME (37 passed, 0 failed, the two-slice clock check a listed miss, 51 minutes; DEFs equal to build23 and s2pass3)
     - both blocks
     - GDS, own checks, sign-off groups
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - Four-slice trial of the kit's via resistance with clock nets split on the global routes' estimate (record Clock-path slew on the kit's via resistance; 12 nets split, clk_core insertion 3.142 ns and skew 0.685 ns, over; not kept)
     - engine, 52,269 cells
     - GDS
     - .
     - .
     - .
     - 0
     - 0
     - .
     - .
   * - Four-slice build26 of 5c1ff1d, kit's via resistance, panel clock net split after extraction (both ECOs, own checks, views)
     - engine, 52,269 cells, both ECOs
     - GDS, ECOs, views
     - +0.44
     - 0
     - +0.12
     - 0
     - 0
     - 1.174
     - 63.2 %
   * - Sign-off full26a and eco26a of build26, make signoff-both (every check passed but rebuilt, whose views were written after the run started; rebuilt26 then passed 6 of 6 on each)
     - engine, base and after both ECOs
     - sign-off
     - +0.437
     - 0
     - +0.122
     - 0
     - 0
     - 1.174
     - 63.2 %
   * - Sign-off full26 and eco26 of build26 with its views in place, make signoff-both (both SIGNOFF PASS, figures of full26a, 68 minutes)
     - engine, base and after both ECOs
     - sign-off
     - +0.437
     - 0
     - +0.122
     - 0
     - 0
     - 1.174
     - 63.2 %
   * - Two-slice s2pass4 of 5c1ff1d, the layout of s2pass3 built again (freeze route 242 violations, ECO 307 cells and 170 violations); final extraction, own checks and flow timing on the kit's via resistance
     - freeze and restart ECO, 307 cells changed
     - GDS, views
     - -0.58
     - -5.27
     - +0.13
     - .
     - 170
     - 0.718
     - 65.1 %
   * - Sign-off s2sign6 of s2pass4 (SIGNOFF FAIL: size, equiv and gatesim ran before the synthesized netlist was built and passed in s2sign6b and s2sign6c; open: mutants, routing, drc, lvs, slack, clocks, electrical, record; figures equal to s2sign5)
     - freeze and restart ECO
     - sign-off
     - -0.320
     - .
     - +0.128
     - .
     - 4 DRC, 17 LVS shorts
     - 0.718
     - 65.1 %
   * - Landing checks ci26, .ci/run in a clean clone of befbc59 with an empty HOME (37 passed, 0 failed, the two-slice clock check a listed miss, 43 minutes; DEFs equal to build26 and s2pass4)
     - both blocks
     - GDS, own checks, sign-off groups
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - Four-slice build27 of 5a834db: base as build26 (views and picture equal), second ECO with the clock wires held (21 port buffers, every clock net as the first ECO's)
     - base and both ECOs
     - GDS, own checks, views
     - +0.441
     - 0
     - +0.119
     - 0
     - 0
     - 1.175
     - 63.2 %
   * - Sign-off eco27 of the second ECO with blockages on Metal1 alone (SIGNOFF PASS, 32 passed, record 19 of 19)
     - layout after both ECOs
     - sign-off
     - +0.437
     - .
     - +0.122
     - .
     - 0
     - 1.175
     - 63.2 %
   * - Sign-off eco28 of build27's second ECO, blockages on Metal1 and Metal2 (SIGNOFF PASS, 32 passed, record 19 of 19)
     - layout after both ECOs
     - sign-off
     - +0.437
     - .
     - +0.122
     - .
     - 0
     - 1.175
     - 63.2 %
   * - Two-slice restart ECO with the clock wires held, best trial (blockages on Metal1 and Metal2, seed 1, five antenna rounds): every clock net as the freeze's, clk_core insertion 3.373 ns and skew 1.050 ns; not kept
     - freeze and restart ECO, 307 cells changed
     - GDS
     - -0.066
     - .
     - +0.136
     - .
     - 173
     - .
     - .
   * - Two-slice s2pass5 of d3d6767, the ECO routing as before: equal to s2pass4 (views equal, 170 router violations), 30 clock nets moved
     - freeze and restart ECO, 307 cells changed
     - GDS, views
     - -0.068
     - .
     - +0.136
     - .
     - 170
     - 0.718
     - 65.1 %
   * - Landing checks ci27, .ci/run in a clean clone of 0c3471a with an empty HOME (39 passed, 0 failed, the two-slice clock check and clock wire check listed misses, 48 minutes; DEFs equal to build27 and s2pass5)
     - both blocks
     - GDS, own checks, sign-off groups
     - .
     - .
     - .
     - .
     - .
     - .
     - .

For the arrangements, WNS is the worst core setup after the clock tree on
estimated wires; the other clock groups of each are in the record. The worst
setup and hold path of every clock group on the final base, with its largest
stage delays, is in the record "Closure at the 64% outline". In the runs
up to rel2 the sign-off setup path ran in the merge front, and from corner1 on
a bank read limits setup.
