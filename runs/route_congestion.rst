Global-route overflow south of the directory
============================================

In the engine's floorplan (specification, Floorplan) the directory starts at x 2450 um,
only 36 um east of bank5's top corner, and reaches to the core's east edge. Two pockets
lie south of it: the gap between bank5 and the scanout buffers (x 2413 to 2554 um) and
the 40 um strip between the directory and scanout buffer 1 (y 610 to 650 um). No macro
pin edge faces either pocket, and only the scanout pins lie at the foot of the gap. From
the band, vertical wires reach them only through the 36 um opening at x 2413 to 2450 um,
or round the directory in the 20 um margin between the core and the east edge of the die.

These runs used the same netlist as the layout of 23:33 (64,850 cells) and were built in
a build folder of their own with 8 threads.

Cause
-----

Global routing of the base layout reported::

  [INFO GRT-9010] 193 gcell edges exceed the adjusted capacity by 518 tracks; all have free tracks.
  [INFO GRT-9010] 254 gcell edges exceed the adjusted capacity by 520 tracks; all have free tracks.

The first line is the route after the tree and the second the incremental route after
timing repair. Sorted by place, the edges of the first route were these:

=====================================================  =====  ======
Place                                                  Edges  Tracks
=====================================================  =====  ======
Opening between bank5 and the directory                45     223
Die margin east of the directory and scanout buffer 1  92     260
Central band and elsewhere                             33     35
=====================================================  =====  ======

The report lists 170 of the 193 edges. The worst edges carried up to 13 tracks over a capacity of 19, for example::

  comment: capacity:19 usage:32 congestion:13
  bbox = (2419.2000, 640.8000) - (2426.4000, 648.0000) on Layer -

The placer had put band logic into both pockets: 95 registers of ``u_merge`` and about
80 of the slices in the gap, and repair buffers and the directory's write-data selects in
the strip. One such cell drives ``A_DIN[8]`` of the directory from y 635 um, under the
macro, although the pin is on its top edge. Their nets, and the write port of the scanout
buffers, which no placement can move, then shared the opening and the die margin. The
band itself held only single-track overflows.

Fix
---

``flow/place.tcl`` now sets three hard placement blockages before the first global
placement: the whole gap between bank5 and the scanout buffers, the strip under the
directory, and the opening with 50 um of the band north of it. Every experiment below was
judged at the global route after the tree, with the flow's layer adjustments.

=================================================================  =============
Placement                                                          Edges, tracks
=================================================================  =============
Base                                                               193, 518
Strip and gap blocked                                              6, 6
Strip blocked, gap above y 100 um                                  12, 12
Strip, gap above y 300 um and opening blocked                      21, 21
Strip, gap and opening blocked (the fix)                           2, 2
Fix, density 0.65                                                  13, 13
Fix, density 0.60                                                  265, 812
Fix, density 0.75                                                  11, 11
Fix, 60 % density limit over x 1300 to 1800, y 850 to 1350 um      708, 845
Fix, one site of padding each side                                 313, 1292
Fix, routability target 0.95 or 0.9                                6 or 4
Fix, hard blockages under the TopMetal1 straps in the band         46, 96
Fix, placement seed 2 or 3                                         5 or 8
=================================================================  =============

A lower density target or cell padding spreads the logic back into the pockets, and the
opening and the die margin overflow again. The layer adjustments were left as they were.
With Metal2 at 0.60 in place of 0.65 the fix still kept 1 to 5 edges over, depending on
the seed, so the margin is not what limits the route. Routing clocks on Metal3 to Metal5,
routing without timing and more congestion rounds did not help either.

Results
-------

==============================  ==========  ==========
Figure                          Base        Fix
==============================  ==========  ==========
First global route              193, 518    2, 2
Incremental global route        254, 520    2, 2
Worst setup slack (ns)          +0.42       +0.42
Worst hold slack (ns)           +0.06       +0.07
TNS (ns)                        0           0
Detailed-route violations       0           0
Utilization, routed             46.0 %      45.7 %
Signal wire                     4.71 m      4.61 m
Detailed route, wall time       18.8 s      12.2 s
==============================  ==========  ==========

The pockets no longer carry any overflow. Both rounds of the fix leave the same two
edges, in the middle of the band::

  comment: capacity:8 usage:9 congestion:1
  bbox = (1598.4000, 1044.0000) - (1605.6000, 1051.2000) on Layer -
  comment: capacity:10 usage:11 congestion:1
  bbox = (1706.4000, 1065.6000) - (1713.6000, 1072.8000) on Layer -

Both lie under TopMetal1 straps (x 1599.48 and 1712.88 um). The grid joins its Metal1
rails to the straps with a via stack at every row, which blocks Metal2 to Metal5 across
the 4 um strap, so a gcell under a strap keeps about half its vertical capacity. Across
seeds most residual edges were vertical and one track over on such a column. The grid is
the likely place to clear them, and it was not changed here. Hard blockages under the
straps pushed logic back into the opening, as the table shows.

``make checks`` passed on this layout (utilization 44.5 % after placement, floorplan,
clocks at both corners). Sign-off's placement, parasitics, electrical, corners, slack,
constrained, exceptions, clocks, sdc and routing groups all passed on it, with a setup
slack of 0.420 ns and a hold slack of 0.049 ns over both modes and all corners::

  figures: ... setup_slack_ns=0.42024 hold_slack_ns=0.049032 timed_endpoints=39591 ...
  SIGNOFF PARTIAL flow2 (not signed off): 10 passed; ...

Not checked
-----------

The pockets hold no fill cells, since the filler keeps to the blockages, and no DRC deck
has been run on the empty rows. Sign-off was not run on the base layout of this netlist,
so its hold slack has no direct comparison. The residual two edges are not closed.

Narrower core straps
--------------------

The two edges left lie under core TopMetal1 straps, whose stacked vias to the
Metal1 rails block part of Metal2 to Metal5 in every row. Narrower straps were
tried once, in a separate build. At 2.0 um the macros' Metal5 straps no longer
joined the core straps (``PSM-9098 Cut off from the main part of net VDD``,
12 parts). At 3.0 um the grid was whole and timing met (+0.45 ns setup,
+0.06 ns hold, no router violation), but the placement moved and global
routing ended with 9 edges over the adjusted capacity. The straps stay at
4.0 um, and the two edges remain open.

Via stacks under the core straps
--------------------------------

The stacks that join the Metal1 rails to the TopMetal1 straps were as wide as
the strap (4.0 um, nine cuts a level) and stood in every row, so the Metal2
and Metal4 tracks under a strap were lost to through routes. The gcell
edges under a strap had a capacity of 8 to 10 against about 19 elsewhere,
and every residual overflow lay on such a column. The runs below used the
same netlist, were built in separate folders with 7 threads, and were judged
at the global route after the tree. The last row is the flow at its own 8
threads.

======================================================  ===============  ===============
Core grid                                               Edges over       Detailed route
======================================================  ===============  ===============
Strap-wide stacks, straps every 75.6 um per net (base)  2 (capacity 8)   clean
At most two cuts a level                                4 (capacity 19)  not run
One cut a level                                         1 (capacity 17)  1 Metal2 short
One cut a level, on tracks of Metal2 to Metal4          1 (capacity 19)  clean
The same, Metal5 on tracks too                          1 (capacity 19)  not run
The same, router layer adjustments set for placement    6                not run
One cut on tracks, straps every 151.2 um per net        0                clean
The same, 8 threads (the flow)                          0                clean
======================================================  ===============  ===============

With single cuts the capacity under a strap came back to that of the rest of
the band, and the edges left over were single tracks in the middle of the
band, still under straps, where the Metal5 landing pads of the top vias
take a horizontal track in every other row. Halving the number of straps
removed half of those columns, and no edge was left over. The run with one
cut off the tracks left a Metal2 spacing violation at bank6's west edge, so
the router did not reach its antenna repair and 302 nets kept antenna
violations. That variant was dropped.

The flow's own report on the adopted grid gave +0.49 ns setup and +0.04 ns
hold (+0.51 and +0.06 with one cut on tracks at the old pitch). One cut a
level is enough for a rail's current: at 40 mW the segment of a row between
two straps of one net draws a few microamperes, by estimate. The IR drop of
the adopted grid is given with the power figures.

``flow/route.tcl`` now stops when a global route leaves any gcell edge over
its adjusted capacity. Run once on the old grid (4 threads), it stopped::

  Error: route.tcl, 32 route: global routing left edges over their adjusted capacity, see build/psr_engine/congestion.rpt
