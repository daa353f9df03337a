Two-slice derivative, first part
================================

This record covers the two-slice block ``psr_engine_s2`` up to its RTL freeze:
the RTL fault that kept two slices from working, the four-slice layouts rebuilt
from the corrected RTL, the synthesis at two slices, the floorplan trials and
the first full pass of the derivative.

RTL at two slices
-----------------

With ``SLICES`` set to 2 and nothing else changed, the locked bench passed
``regs`` alone::

  FAIL  bench        6 of 16 items passed, 116 s
    fail run/test=workload: MISMATCH workload at 224342.492 ns (core cycle 21313): display line 7 column 144: expected 0b695, seen 00000
    fail run/test=latency: stored lines for scanout, FREE_COUNT: register 014 reads 00000588, expected 0000038f

A slice is 400 columns at two slices, and the column and pixel counts of the
slice, its decoder, parser, expander, merge stage, capture reader and encoder
and of scanout control were 8 bits wide, so they wrapped at 256 (400 mod 256 is
144). The packer also had the head share hard-wired to two words, and the
fetch counted words of a slice row in 7 bits. Every such width now follows
from the package (``COLUMN_BITS``, ``ROW_WORDS_MAX``, ``HEAD_WORDS``). At four
slices every width is unchanged.

The width fix exposed the fault of the design review's finding 20. A scanout
fill takes about 1,220 core cycles at two slices and ran to its end after a
panel reset or a frame start had dropped its request, so line 0 was late after
a restart near a line request, and the ``latency`` and ``resets`` runs showed
it black. The core now stops a fill whose request falls before its
acknowledge (``LINE_STOP``, ``so_cancel`` to the scanout decoders), and the
timing generator withdraws a request that a frame start overtakes. The least
margin over the restarts of the bench (39 at two slices, 38 at four, at the
808-cycle line) is 1,059 core cycles at two slices and 1,655 at four, between
the end of line 0's fill and the start of its display, measured with a monitor
bound into the timing generator and scanout control.

.. list-table:: Bench, coverage and mutants on the RTL (sign-off command)
   :header-rows: 1

   * - Figure
     - Four slices
     - Two slices
     - Runs
   * - Bench, 11 runs
     - pass
     - pass
     - ``rtl_bench4``, ``rtl_bench2``
   * - Merge cycles a line, scanout latency
     - 623, 8
     - 1,216, 8
     - the same
   * - Goal ``merge_line_cycles * slices`` (at most 2,520)
     - 2,492
     - 2,432
     - the same
   * - Line and branch coverage
     - 99.2%, 98.2%
     - 98.4%, 97.2%
     - ``rtl_cov4``, ``rtl_cov2``
   * - Mutants caught, all and control (bars 26 and 14)
     - 26 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - ``rtl_mut4``, ``rtl_mut2``

At two slices the sign-off mutant run misses its bar by one. Its survivors are
the six kinds of release 2.0 and one more: the first-write test of slice 0's
scanout packer with ``comp[0]`` stuck at 0, which writes a green component
into red's bits that the same fill overwrites before the line is shown, so no
port sees it. The locked bench cannot be changed, so the probe test catches it
instead (a new check that no bit of the scanout buffer is written twice with
other values in one fill, and the fault ``first_green`` in ``make
probes-bad``). The miss stands in the pending list.

Synthesis
---------

``make synth`` gives the flat netlist of the flow, and ``make synth-units``
a synthesis that keeps the units, for the area by unit (run ``synth21``).

.. list-table:: Synthesis at two and four slices
   :header-rows: 1

   * - Figure
     - Plan's estimate at two slices
     - Two slices
     - Four slices
   * - Cells (flat netlist)
     - about 35,000
     - 29,442
     - 52,380 (52,112 in release 2.0)
   * - Flip-flops
     - about 6,650
     - 5,757
     - 9,396
   * - Standard-cell area, synthesized
     -
     - 0.500 mm2
     - 0.859 mm2
   * - Placed standard-cell area
     -
     - 0.665 mm2 at placement, 0.711 mm2 routed
     - 1.171 mm2 routed
   * - Core less macros at 64%
     - about 1.22 mm2
     - 1.10 mm2
     - 1.86 mm2

.. list-table:: Standard cells by unit, from the synthesis that keeps the units
   :header-rows: 1

   * - Unit
     - Two slices: cells, flip-flops, um2
     - Four slices: cells, flip-flops, um2
   * - ``slice`` (all copies)
     - 16,074, 2,844, 260,882
     - 31,950, 5,612, 516,795
   * - ``bank_xbar``
     - 4,963, 806, 78,268
     - 8,802, 1,164, 131,724
   * - ``capture``
     - 2,416, 610, 46,856
     - 2,742, 688, 52,843
   * - ``seg_alloc``
     - 1,445, 409, 29,562
     - 1,808, 516, 37,091
   * - ``scanout_ctrl``
     - 1,296, 297, 23,395
     - 2,500, 553, 44,278
   * - ``timing_gen``
     - 866, 248, 18,180
     - 885, 248, 18,307
   * - ``axi_regs``
     - 824, 201, 15,446
     - 828, 201, 15,432
   * - ``merge_ctrl``
     - 339, 248, 13,243
     - 444, 320, 17,117
   * - top level, scanout wrappers, reset synchronizers
     - 1,647, 94, 17,845
     - 2,884, 94, 29,119
   * - All
     - 29,870, 5,757, 503,677
     - 52,843, 9,396, 862,706

The derivative is smaller than the plan expected: 0.71 mm2 of routed cells
against about 0.78, so the core less the macros at 64% is 1.10 mm2 and the
core 5.30 mm2.

Floorplan trials
----------------

At 64% the macros take four fifths of the core. Release 2.0's arrangement,
shrunk to 64%, keeps its east column (bank6, directory, scanout buffers) at
1,940 um in a core that is then 1,700 um high, and four flat banks in a row
give about 1.9:1, so both trials turn the banks. Each was built to the clock
tree at 64% and routed globally with the routing stage's settings
(``make BLOCK=psr_engine_s2 TRIAL=... groute STAGE=cts``).

Trial A, bank pairs (commit ``42cc46e``, ``floorplan.tcl`` there)
   Four banks north and three south, facing in pairs across channels of
   110 um, the capture buffers and the directory in the band, the scanout
   buffers and the link table in the south-east corner. Die 2,816 x 1,928 um,
   1.46:1.

Trial B, middle channel (chosen)
   Bank0 and bank4 face a channel along the west edge, banks 1, 2, 5 and 6 one
   channel in the middle, bank3 a channel along the east edge under the
   AXI4-Lite pins. Die 2,881 x 1,901 um, 1.52:1.

.. list-table:: Trials at the clock tree and global routing
   :header-rows: 1

   * - Figure
     - Trial A
     - Trial B
   * - Utilization at the clock tree
     - 65.6%
     - 65.0%
   * - Gcell edges over capacity, Metal2 held 50%, Metal3 35%
     - 6,794
     - 6,108
   * - The same with Metal2 held 35%, Metal3 25%
     - 5,110
     - 4,610
   * - Worst setup, global routes
     - -1.18 ns
     - -0.31 ns
   * - Worst hold, global routes
     - -0.25 ns
     - -0.09 ns
   * - Where the overflow lies
     - the band under the directory and the second capture buffer, the
       mouths of both channels
     - the band round the capture buffers and the directory, the middle
       channel

.. image:: floorplan_s2_pairs.png
   :alt: Trial A at the clock tree, cell density with the global router's overfull gcells in red

.. image:: floorplan_s2_middle.png
   :alt: Trial B at the clock tree, cell density with the global router's overfull gcells in red

Trial B takes four banks to the crossbar in one place, which shortens the
worst paths, and left a tenth fewer edges over capacity. Three further runs
of trial B measured what drives the overflow: 10 um halos on every macro edge
instead of 10 um at the pin edge and 4 um elsewhere gave 7,835 edges at the
first reserve; 62% instead of 64% gave 4,175 at the second; 56%, outside the
utilization band, with 10 um halos and the first reserve, still left 2,795,
nearly all in the middle channel, which carries the ports of four banks. Moving
the capture buffers next to the middle channel gave 7,968. A middle channel of
140 um is not possible: the VDD straps that the turned banks' pin bands need
are 151.2 um apart, so the next width is about 260 um, and the band then has
no room for the directory.

So at 64% and 1.52:1 the macros fit, but neither arrangement routes cleanly.
Utilization takes precedence, so the outline stays at 64%.

Four-slice layouts rebuilt
--------------------------

The stopping fill changes the four-slice netlist (52,380 cells against
52,112, two more flip-flops), so the base and the layout after both ECOs were
closed again from the corrected RTL (run ``build21``). The first route left two
gcell edges one track over at the directory's south-west corner; the placement
beside the directory's west end is thinned to 30% instead of 40%, and the
rebuild routed with no overflow and no router violation. Both ECOs ran as
before: 0 cells for the first, the 21 port buffers for the second.

.. list-table:: Four-slice base, release 2.0 and now
   :header-rows: 1

   * - Figure
     - Release 2.0 (``build20``, ``rel20``)
     - Rebuilt (``build21``)
   * - Cells synthesized
     - 52,112
     - 52,380
   * - Utilization
     - 62.1%
     - 63.0%
   * - Worst setup and hold, flow
     - +0.515, +0.122 ns (sign-off)
     - +0.421, +0.139 ns (``make paths``)
   * - ``clk_core`` insertion, skew (slow)
     - 2.661 ns, 0.456 ns
     - 2.490 ns, 0.545 ns
   * - ``clk_axi`` insertion
     - 2.815 ns
     - 2.504 ns
   * - Worst clock-path slew (slow)
     - 0.177 ns
     - 0.175 ns
   * - Enable setup (core, axi, panel)
     - +1.673, +7.436, +23.866 ns
     - +1.645, +7.265, +23.836 ns
   * - Own checks
     - pass
     - pass (utilization, floorplan, clocks in both modes at both corners,
       spares, decaps, gates, scan shift, four-state reset, equivalence, ECO
       counts, every bad input)

.. list-table:: Sign-off of the rebuilt four-slice layouts
   :header-rows: 1

   * - Figure
     - Base (``full21``)
     - After both ECOs (``eco21``)
   * - Verdict
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed, frozen 7 of 7
   * - Setup, hold
     - +0.417 ns, +0.129 ns
     - +0.417 ns, +0.129 ns
   * - Power on the workload, IR drop (estimates)
     - 25.34 mW, 0.33%
     - 25.34 mW, 0.33%
   * - Placed cells, cell area
     - 72,080, 1.171 mm2
     - 72,101, 1.172 mm2
   * - Coverage, mutants
     - 99.2% and 98.2%; 26 of 30 and 18 of 20
     - the same

An excerpt of ``full21``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  equiv        6 of 6 items passed, 303 s
  PASS  antenna      1 of 1 items passed, 734 s
  PASS  bench        16 of 16 items passed, 1190 s
  SIGNOFF PASS psr_engine: 30 passed; not applicable: frozen, levels, faults, record

First full pass of the derivative
---------------------------------

The chosen floorplan went through scan insertion, placement, the clock tree,
routing and GDS on 8 threads (run ``s2pass1``, ``make BLOCK=psr_engine_s2
final checks paths``), with the routing settings of the two-slice block:
35% of Metal2 and 25% of Metal3 held for pin access, global routing allowed
to end over capacity, and the extraction kept despite router shorts. Global
routing left about 4,600 gcell edges over capacity, and detailed routing
ended with 242 violations in the band and at the channels' mouths::

  [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 219% near (734.4, 763.2) um.
  [WARNING DRT-9910] 242 violations are left after 7 rounds; this call does not close the route.
  [INFO DRT-9984] Why: ... Cure: fewer wires over blocks (most over u_capture.g_buffer\[1\].u_sram.u_macro):
  move or turn them so that buses go round, widen the channels, or thin out the supply straps that cross them.

.. list-table:: Worst paths of each clock group, ``s2pass1`` (``make paths``, extracted wires)
   :header-rows: 1

   * - Group
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``clk_core``
     - -0.463 (merge decoder's fetch, slice 0)
     - +0.106
   * - ``clk_axi``
     - +12.712
     - +0.141
   * - ``clk_core`` to ``clk_axi``
     - +3.721
     - +0.213
   * - ``clk_panel``
     - +21.782
     - +0.141
   * - Inputs, outputs
     - +0.219, +1.526
     - +0.136, +0.137
   * - Gate enables (core, axi, panel)
     - +0.786, +7.265, +23.694
     - +0.244 (core)

.. list-table:: Own checks, ``s2pass1``
   :header-rows: 1

   * - Check
     - Result
   * - Utilization
     - 64.9% (0.716 mm2 of cells in 1.103 mm2), pass
   * - Floorplan and scan
     - die 2,880.96 x 1,901.34 um, every macro in its slot, pins in order,
       16 chains with all scan flip-flops, pass
   * - ``clk_core`` tree, both modes
     - slow corner: insertion 3.082 ns, skew 0.913 ns, clock-path slew over
       0.20 ns at 15 pins (up to 0.750 ns), bank5's clock 0.07 ns after its
       read registers: fail; fast corner: insertion 1.272 ns, skew
       0.409 ns, slew over at 8 pins: fail
   * - ``clk_axi``, ``clk_panel`` trees, both modes
     - slow corner: insertion 2.464 ns and 1.404 ns, skew 0.063 ns and
       0.126 ns, slew 0.152 ns and 0.148 ns; fast corner: 1.024 ns and
       0.588 ns; pass
   * - Spares
     - 36 clusters; farthest register from a spare gate 206 um
       (``u_merge``), 189 (``u_capture``), 187 (``u_timing``), 186
       (``u_scanout``), 183 (``u_axi``), 178 (``u_alloc``), all within
       230 um; pass
   * - Decaps
     - 6,124 in five regions, pass
   * - Clock gates
     - 182 (2 slice gates), pass

The tree misses its limits where clock nets detour round the crowded band:
the slowest edges are the leaf buffers of one gated branch of the merge
decoders, whose nets the router took over the capture buffer.

.. image:: psr_engine_s2_layout.png
   :alt: First full pass of the two-slice block

Sign-off of the first full pass
```````````````````````````````

``make BLOCK=psr_engine_s2 full-signoff`` (run ``s2sign1``, 6 threads) judged
the first full pass against the derivative's locked targets in both modes at
the slow, typical and fast corners. It ended ``SIGNOFF FAIL``: drc, lvs,
clocks and electrical failed and mutants, routing, slack and record were open.
All eight misses now stand in ``signoff/pending``, so that the command ends
``SIGNOFF OPEN`` on this layout.

.. list-table:: Items of ``s2sign1`` by class
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - Function
     - design, bench, gatesim, coverage, rtl, equiv, crossings
     - pass: 11 bench runs on the RTL and on both netlists, coverage 98.4%
       and 97.2%
   * - Mutants
     - mutants
     - 25 of 30 caught (bar 26), 18 of 20 in control logic
   * - Timing
     - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - Slack
     - slack
     - setup -0.808 ns at the slow corner in the merge decoder's fetch of
       slice 0, 28 of 12,655 endpoints; hold +0.073 ns
   * - Clocks
     - clocks
     - one spare flip-flop on a port path 0.56 ns from the mean arrival
       (limit 0.5); two clock pins at 185 ps at the typical corner (limit
       150)
   * - Electrical
     - electrical
     - 180 pins over the 1.263 ns data slew at the slow corner; capture
       buffer 1's read data at up to 276 fF (limit 64)
   * - Layout
     - placement, macros, grid, antenna
     - pass
   * - Routing, DRC, LVS
     - routing, drc, lvs
     - the router's check: 259 Metal5 shorts by rule between 231 pairs of
       nets and 4 spacing faults; the kit's deck: five spacing faults (M2.b,
       M5.b); LVS: 26 shorts
   * - Power and IR drop (estimates)
     - power, ir
     - 17.6 mW (goal at most 25.0 mW) on the workload of 7,760,431 ns; IR drop 0.48% (VDD) and
       0.64% (VSS)
   * - Project
     - lock, rebuilt, goals, record
     - lock, rebuilt and goals pass (power 17.6 mW, merge 1,216 x 2 = 2,432, latency 8, slices 2); no record yet

The misses all come from the crowded band: the router's shorts and detours
there give the data slew, the capture buffer's load, the clock slew and the
setup path, whose wires cross the band twice. The function, the equivalence,
the crossings, the grid and the power pass on this layout.

Landing checks
--------------

``.ci/run`` ran in a clean clone of ``3d6f891`` with an empty HOME (run
``ci21``, 127 minutes): 35 steps passed, ``s2:check-clocks`` failed as its
pending row lists, and ``s2:layout-signoff`` failed on clocks and electrical,
which the pending list of that commit did not yet name. With the current list
the same layout-signoff ends open (routing, slack, clocks, electrical) and
exits 0. The clean build's derivative equals ``s2pass1``: the same setup
(-0.808 ns), hold (+0.073 ns) and wire length (4.241 m) at sign-off. The
function checks of both blocks now run side by side, which takes the 22
minutes of the two-slice bench, coverage and mutants off the landing time.

