Closure at the 64% outline
==========================

The first base layout passed sign-off on a 3,260 x 2,145 um die, but its
standard cells filled only 45.6% of the core less the macros. These runs
rebuilt the floorplan for a die of at most 6.25 mm2 (3,160 x 1,977 um, 1.60:1)
and closed it again. All runs use the frozen RTL. Up to the row "new
netlist" they use the netlist of the first base (64,837 cells), after it the
netlist synthesized with the transition limits of both modes' SDCs (64,850
cells). Every run used eight threads, or the thread count given.

Arrangements
------------

Three banks fit along the new core with 747 um to spare, less than a bank or
the directory (both 784 um wide). So each arrangement keeps two rows of three
banks facing a central band and turns bank6 into the north-east corner, and
they differ in where the directory, the link table and the scanout buffers
go. They were judged after placement and global routing, with the flow of the
first base (Metal2 reserve 0.65, Metal3 0.5, above 0.15).

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Overflow (edges, tracks)
     - Wire length (HPWL, m)
     - Worst setup after the tree (ns)
     - Cell area (mm2), utilization
   * - A: directory in the band under bank2, pins up; link table in the
       pocket above the turned scanout buffers
     - 273, 303
     - 4.317
     - core +0.469, clk_core to clk_axi +4.88, clk_axi +12.59, panel
       +21.08, inputs +2.24, outputs +3.19
     - 1.158, 62.3 %
   * - B: as A, with the scanout buffers upright in the south-east corner,
       their channel open east to the edge and west into a 61 um gap
     - 1,084, 4,079
     - 4.151
     - core +0.451, clk_core to clk_axi +4.86, clk_axi +12.93, panel
       +21.50, inputs +2.13, outputs +3.22
     - 1.159, 62.4 %
   * - C: directory under bank6, pins down into the pocket; link table at
       the band's west end; scanout buffers turned as in A
     - 97, 117
     - 4.230
     - core +0.434, clk_core to clk_axi +4.96, clk_axi +12.69, panel
       +21.14, inputs +2.07, outputs +3.56
     - 1.158, 62.3 %

No path runs from a clk_axi register to a clk_core register: the AXI4-Lite
registers drive only the panel domain, through its synchronizers. Cell area
and utilization are after placement, before the tree and repair.

A crowds the band's east end, where the directory splits the band into two
246 um channels: the overflow lies round its west end (x 1,400 to 1,800, y
700 to 1,200) and in bank6's channel. B adds the 61 um gap, through which the
timing-generator channel reaches the band: 360 of its 1,084 edges lie there
(x 2,400, y 300 to 600). C moves the directory out of the band, and its
overflow falls to the dead-end slot between bank5 and scanout buffer 0 (x
2,300 to 2,400, y 500 to 700) and bank6's channel. A directory under bank1
(4,214 edges) and a link table under bank2 (969 edges) were worse still.

.. image:: floorplan_a.png
.. image:: floorplan_b.png
.. image:: floorplan_c.png

The maps show cell density after placement in 10 um squares (white is full),
the macros in blue and the gcells over capacity in red.

From C to no overflow
---------------------

.. list-table::
   :header-rows: 1

   * - Change (each kept unless said)
     - Overflow (edges, tracks)
     - Cause found
   * - C
     - 97, 117
     - Cells in the slot between bank5 and scanout buffer 0 reach the band
       only upward
   * - Cells kept out of that slot
     - 61, 65
     - Bank6's channel (120 um) carries bank6's port, the AXI4-Lite pins
       and the timing generator's register copies
   * - North banks abutting, core clock moved to the south gap (not kept)
     - 19, 21
     - The channel gains 20 um; the banks' Metal3 and NWell shapes reach
       their edges, so abutting is not safe
   * - North banks 2 um apart
     - 24, 28
     - The channel gains 16 um
   * - Metal3 reserve 0.4, directory 10 um under bank6
     - 9, 10
     - Left: the directory's west end and bank2's south-east corner. A
       trial to GDS here routed with no DRC, no antenna, setup +0.46 and
       hold +0.05 ns
   * - New netlist, transition limits in both SDCs
     - 12, 15
     - Same corners
   * - Placement aims at 90% of the routing capacity, Metal2 reserve 0.55
     - 5, 5
     - Same corners
   * - Directory 50 um under bank6
     - 3, 3
     - The wires between the pocket and bank6's channel pass only round
       the directory's west end
   * - Metal4 reserve 0.1
     - 2, 2
     - Same
   * - Directory 40 um off the east edge
     - 6, 6
     - The east end clears; what is left lies in the band's middle
   * - Metal5 reserve 0.1
     - 2, 2
     - Directory's west end, bank2's corner
   * - Global routing by capacity alone (no timing weights)
     - 1, 1
     - Bank2's corner
   * - AXI4-Lite pins 45 um clear of bank2's corner
     - 1, 1
     - Directory's west end
   * - Metal2 reserve 0.5
     - 0, 0
     - Detailed routing then left one Metal2 short at capture buffer 0's
       pins and 204 antenna nets

Changes tried and dropped: a region holding the timing generator in the
south-east (1,323 edges), half-density screens at the two corners (17), a
hard blockage in the doorway under the directory (37), macro edges on the
gcell grid (35 and 78), a directory 60 um off the east edge (11), and a
placement aim of 0.85 (3). The global router ends a few edges over the reserve
whatever the capacity, so only arrangement and reserve together reach zero.

Detailed routing and hold
-------------------------

The flow now routes in detail before the fill, and repairs antennas with
diodes and routes again, up to three rounds: one round cleared the 204 nets
and the Metal2 short. With the fill placed first, the diodes had no room.

Hold then read +0.01 ns on the extracted wires, against +0.1 ns on the global
routes. The route stage now extracts, repairs hold with the same 0.1 ns
margin, and routes the repairs in detail: 39 to 65 endpoints were below the
margin, mended with about 1,030 delay and buffer cells, and hold reads +0.12
to +0.13 ns at the final stage.

One SRAM clock pin came 3 ps later than its read registers after routing
(scanout buffer 0, port B), which the clock check fails. The tree stage now
moves an SRAM's clock pin up until it leads its read registers by 0.05 ns.

Violations by class
-------------------

Counts before the fix that removed each class and on the final base, with the
cause that was fixed. "Before" is the first run on the new outline that showed
the class.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - Final base
     - Cause and fix
   * - Global-route overflow
     - 97 edges (arrangement C)
     - 0 at both global routes
     - cells in a dead-end slot, bank6's channel and the directory's ends;
       the steps of "From C to no overflow"
   * - Setup, every clock group
     - none negative (arrangements A to C)
     - none negative; core +0.381 ns at sign-off
     - (no miss to fix)
   * - Hold, fast corner
     - +0.01 ns on extracted wires, 39 to 65 endpoints under the margin
     - +0.126 ns at sign-off
     - repair on global-route wires alone; the route stage now extracts and
       repairs with a 0.1 ns margin
   * - Hold, shift mode
     - +0.022 ns at sign-off on reset-port paths
     - +0.126 ns
     - the flow's constraints had cut the reset ports' hold; they are now
       kept in the flow
   * - Hold, slow corner
     - none negative
     - at least +0.393 ns in every group (flow)
     - (no miss to fix)
   * - Data slew, capacitance, fanout
     - 98 pins over the new 1.263 ns slew limit (first base, worst
       1.722 ns)
     - 0, 0, 0 (sign-off electrical, 19 of 19)
     - the limit was missing from the SDCs; synthesis and repair now see it
   * - Clock-path slew
     - no limit in the SDCs; once it was added, 0.192 ns on nominal wires
       and 0.216 ns at 7 clk_core tree pins on the slow corner's
     - 0.191 ns worst against 0.20 ns, on the slow corner's wires
     - the limit was added; the clock check reads each corner's
       capacitance factor, and the trees aim at 0.17 ns (Corner
       capacitance, below)
   * - SRAM clock against its read registers
     - 1 pin 3 ps late (scanout buffer 0, port B)
     - every SRAM leads its read registers by at least 0.13 ns (slow)
       and 0.05 ns (fast)
     - the tree stage now moves an SRAM's clock pin up to a 0.05 ns lead
   * - DRC
     - 1 Metal2 short; later 2 M1.e faults at the link table's edge
     - 0
     - the short cleared in the routing round after the first antenna
       repair; for M1.e, router Metal1 is now kept 2 um clear of every macro
   * - Antennas
     - 204 nets
     - 0
     - diodes had no room once fill was placed; routing now comes before
       fill, with up to three repair rounds
   * - Static IR drop
     - 0.36 % (first base, estimate)
     - 0.42 % (estimate)
     - (within the 3 % limit; no fix)

Corner capacitance
------------------

The kit's extraction rules are nominal only, and the sign-off command times
the slow corner with the extracted capacitance times 1.12 and the fast corner
with it times 0.88. The flow, its clock check and its hand-off models had read
the nominal extraction at both corners. On the layout of runs ``rel1`` and
``rel2`` this was traced path by path: timed with the sign-off command's slow
SPEF, the flow's timer gave +0.155 ns on the merge-front path, the sign-off
figure, against +0.340 ns on the nominal SPEF; the two extractions hold
777 pF and 791 pF of nominal capacitance in all. The same SPEF put 7 clk_core
tree pins over the SDCs' 0.20 ns clock-path limit, up to 0.216 ns at the
input of ``clkbuf_5_3_0_clk_core``, where the nominal wires read 0.192 ns.
The sign-off command does not judge the clock-path limit (its electrical
check reports the data limit), so the project's clock check is the one that
covers it.

Two changes followed, in commit ``e98a5a4``. Every timing of the flow, the
ECOs, the clock check and the models now reads the extraction with each
corner's factor (a copy of the SPEF whose capacitance unit is scaled), and
the trees aim at 0.17 ns of slew: 0.20 ns less the 12 % more capacitance,
less a few picoseconds for the tree's own estimate. Run ``corner1`` (``make
final eco2 checks paths`` on that commit, eight threads):

======================================  ===============  ===============
Figure                                  Before           After
======================================  ===============  ===============
Worst clock-path slew, slow corner      0.216 ns         0.191 ns
clk_core insertion, skew (slow)         2.282, 0.268 ns  2.341, 0.215 ns
Setup, slow corner (flow)               +0.155 ns        +0.401 ns
Hold, fast corner (flow)                +0.110 ns        +0.126 ns
======================================  ===============  ===============

The "before" figures are the layout of ``rel2`` on the sign-off command's
corner SPEFs. The tree has two levels more, its skew fell, and the
merge-front path gained from it: a bank read now limits setup.

Final base
----------

Built from the committed scripts at commit ``e98a5a4``, eight threads (run
``corner1``), and signed off on that build with ``--record`` (run ``full3``);
the release run rebuilt the same layout in a clean clone (run record Release
1.0 runs).

======================================  ==================================
Figure                                  Value
======================================  ==================================
Global-route overflow                   0 edges, at both global routes
Detailed-route DRC, antennas            0, 0
Setup, hold (flow, extracted)           +0.40 ns, +0.13 ns
Setup, hold (sign-off)                  +0.381 ns, +0.126 ns
Standard cells, area                    78,276 cells, 1.199 mm2
Utilization                             64.5 % (target 64 % +- 2)
clk_core insertion, skew (slow)         2.341 ns, 0.215 ns
clk_core insertion, skew (fast)         0.917 ns, 0.084 ns
Worst clock-path slew (slow)            0.191 ns (limit 0.20 ns)
At the first ECO's 6.85 ns budget       +1.328 ns on the worst capture
                                        input, +2.275 ns on the worst
                                        ready output
======================================  ==================================

The flow's setup figure is 0.02 ns above sign-off's, now that both read the
corners with the same capacitance factors; before, it was 0.19 ns above
(Corner capacitance, above). The flow's hold margin of 0.1 ns leaves
+0.126 ns at sign-off (the first base, repaired with 0.03 ns, ended at
+0.032 ns).

.. image:: floorplan_final.png

The utilization check now fails on either side of 64 +- 2 points. Run on the
first base's final layout it fails as it should::

  check: core 6780255 um2, macros 4192460 um2, free 2587794 um2
  check: 75342 standard cells, 1180059 um2
  check: FAIL utilization 45.6 % of the core less the macros, target 64.0 % +- 2.0

Worst paths by clock group on the final layout (``make paths`` on the build
of commit ``e98a5a4``, run ``corner1``), functional mode, flow timing with each
corner's capacitance factor, with the largest stage delays:

.. list-table::
   :header-rows: 1

   * - Group, check, corner
     - Slack (ns)
     - From, to
     - Largest stages (ns)
   * - core, setup, slow
     - +0.401
     - bank 3 ``A_DOUT[18]``, its read register ``rdata[18]``
     - the SRAM's read, 9.51 ns after its clock pin (2.12 ns); no logic
       between, and the register's clock comes 2.06 ns after the next edge
   * - clk_core to clk_axi, setup, slow
     - +3.782
     - ``u_alloc.u_dir.init_busy``, ``u_axi.s_axi_rdata[8]``
     - 0.57, 0.40, 0.38 in repair buffers across the die
   * - clk_axi, setup, slow
     - +12.641
     - ``u_axi.merge_count[0]``, ``merge_count[31]``
     - 0.29, 0.26, 0.25 in the counter's carry
   * - clk_axi to clk_core
     - none
     - no such path
     -
   * - panel, setup, slow
     - +21.266
     - scanout buffer 1 ``B_DOUT[6]``, its read register
     - 0.54 in one buffer
   * - inputs, setup, slow
     - +2.378
     - ``cap_psr``, ``u_capture.psr_level``
     - 0.47, 0.46, 0.36 in the input's buffers
   * - outputs, setup, slow
     - +3.325
     - ``u_capture.cap_ready_q``, ``cap_ready``
     - 0.19 and 0.10 in hold buffers, 0.15 in the output buffer
   * - core, hold, fast
     - +0.138
     - ``u_scanout.out_addr[26]``, scanout buffer 0 ``A_ADDR[8]``
     - 0.10, 0.07, 0.06
   * - clk_core to clk_axi, hold, fast
     - +0.256
     - ``fail_line_held[3]``, ``u_axi.fail_line_last[3]``
     - 0.17 in a hold buffer, 0.07, 0.04
   * - clk_axi, hold, fast
     - +0.170
     - ``u_axi.u_underrun_sync.meta``, scan input of ``merge_count[4]``
     - a direct scan connection
   * - panel, hold, fast
     - +0.152
     - scanout buffer 0 ``rd_data[25]``, scan input of
       ``u_timing.offset_pipe[14]``
     - a direct scan connection
   * - inputs, hold, fast
     - +0.126
     - ``s_axi_wstrb[3]``, ``u_axi.w_strb_held[3]``
     - 0.06, 0.05, 0.04
   * - outputs, hold, fast
     - +0.139
     - ``u_timing.so_data[13]``, ``so_data[13]``
     - 0.07 in the output buffer

At the slow corner hold is at least +0.393 ns in every group. A bank read
limits setup: the SRAM's data arrives 9.51 ns after its clock at the slow
corner, and its read register is the next cell. On the layout before the
trees aimed at 0.17 ns (runs ``rel1`` and ``rel2``), a logic path in the merge
front limited it at +0.155 ns (sign-off), from ``u_merge.front_x0[5]`` to
slice 0's ``last_addr[6]``. Hold is set by the 0.1 ns margin of the flow's
repair.
