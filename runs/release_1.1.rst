Release 1.1: spare cells and decaps
====================================

Release 1.1 adds 995 spare cells in 59 clusters and 8,039 decaps to the base
layers, and re-closes the base layout and the layout after both ECOs with
them. The plan is in the specification (Floorplan, Spare cells and
Decoupling capacitance) and its review in the design review's last table.
Every flow run used eight threads unless stated; trials that stopped at
global routing used seven, which gives the same placement and routes as
eight (the trial ``vF`` and the final build have byte-equal routed DEFs at
seven and eight threads).

.. image:: psr_engine_spares.png
   :alt: Spare clusters in red and decaps in green over the standard cells of the release 1.1 base layout

The map shows the spare clusters in red, decap area in green and other
standard cells in grey, at 5 um a pixel, with the SRAMs in blue
(``make runs/psr_engine_spares.png``).

Trials before the flow settled
------------------------------

Global routing of the 64% floorplan ended at zero edges over the adjusted
capacity in release 1.0 with no margin, and the flow stops on any edge over
(run record Closure at the 64% outline). Each trial below changed the
placement a little, and most ended with one to four gcell edges one or two
tracks over, nearly always at the directory's west corners, once at bank2's
south-east corner and twice in the band's middle. Every trial below placed
the clusters before the first global placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clusters
     - Edges over after global routing
   * - first
     - grid of 200 um, 100 um between clusters, every cluster 67.2 um wide;
       the row above each row was taken from the next list entry
     - 32
     - not routed: the spare check would have failed on distance (up to
       788 um), the reader's first finding
   * - t1
     - row above found by height
     - 66
     - 2, directory's north-west corner
   * - t2
     - widths by contents, 90 um between clusters, doubled clusters at half
       pitch over the whole of bank6's channel
     - 83
     - 1, directory's south-west corner
   * - t3
     - 150 um between clusters
     - 62
     - 1, bank2's south-east corner
   * - t4
     - doubled clusters only under the AXI4-Lite pins, single ones with four
       flip-flops in the rest of bank6's channel
     - 60
     - 1, directory's north-west corner
   * - vA, vF
     - no cluster in bank6's channel but under the AXI4-Lite pins
     - 58
     - 0 (at seven and eight threads, the same placement)
   * - vB, vG, vK, vL, vM
     - vA with no clusters in the strip above the directory; with 100 um
       between clusters; with the grid aligned to the band; with 100 um west
       of x = 2,000 um; with one cluster in the channel's middle
     - 57 to 65
     - 2, 2, 1, 2, 1
   * - vC, vD
     - 100 um between clusters with half-density screens at three macro
       corners; with two flip-flops only in the channel's clusters
     - 67
     - 3, 3
   * - P1 to P3
     - Metal3 reserve 0.35, Metal2 reserve 0.45, both (on one placement)
     - 58
     - 4, 4, 3
   * - T1
     - no spare cells at all, soft blockage at the east edge
     - 0
     - 3
   * - T2
     - spares as vF, no soft blockage at the east edge
     - 58
     - 0

More rounds of the global router (100 and 300 in place of 50) left the same
edges over, and region capacity cuts round the directory's corner gave 24 to
34. The trial without any spare (T1) overflowed too, so the spares do not
cause the overflow by themselves: the floorplan's global routing is at its
limit, and the soft blockage that the reader's fifth finding asked for moved
the placement enough to tip it. The flow keeps the configuration of vF and
T2, keeps the strip at the east edge free of decaps instead of blocking it,
and the route stage now ends with no edge over.

Layout faults found on the way
------------------------------

vF's layout failed two own checks:

- The link table's clock pin had moved up the tree onto a wide net near its
  root and reached 0.230 ns of slew at the slow corner, over the SDCs'
  0.20 ns. The clock tree stage now moves an SRAM clock pin up only while the
  upper net gives it at most 0.17 ns (placement estimate). In the final
  build bank2's and bank4's clock pins stay on their leaves, at an estimated
  0.206 and 0.224 ns on the upper net.
- Chain 15 ended on a spare flip-flop, which was don't-touch, so the port
  buffering left ``scan_out[15]`` on the spare's output with no buffer, and the
  chain tracer found the chain broken. The spare flip-flops are now held by
  their fixed place and the spare check alone.

A first attempt to keep chains from ending on a spare, and a tree whose cells
stood at most 200 or 250 um apart, each changed the placement and overflowed
again (4 and 1 edges), and were dropped. One build (S1) met global routing
but had a tree net from the pocket to the strip above the directory that
runs round the directory's west end, at 0.216 ns; the final placement does
not have it (worst clock-path slew 0.185 ns).

Decaps and Metal1
-----------------

Release 1.0's route stage filled the rows with plain fill because decaps
"break rule M1.b", which no run had shown. Trial ``trial_m1b`` took release
1.0's routed database, removed its fill and filled every gap with
``sg13g2_decap_8``, ``sg13g2_decap_4`` and plain fill after detailed routing,
as the old flow would have done:

::

    trial: 20538 decaps placed after detailed routing
    [INFO DRT-0199]   Number of violations = 0.          (detailed_route -check_only)
    KLayout DRC run for tables 'metal1' completed in 419.9 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The router's Metal1 (49,934 segments in release 1.0) serves pin access on
the cells' own pins and does not reach into the gaps, so the rule does not
fail on this design. The decaps are placed before detailed routing all the
same, so that the router sees them, and the cells placed after routing
(1,068 hold cells, antenna diodes, the second ECO's buffers) are legalized
around them in the reserve that each gap keeps.

Own checks on the final build
-----------------------------

``make spares-bad`` removes the 66 spare cells of bank6's channel from a copy
of the base and the spare check fails with 84 failures, among them::

    check: FAIL flop_clk_axi        0 of    4 planned
    check: FAIL u_axi       199 registers, farthest gate spare 800 um (sg13g2_nand2_1, ...), over 220
    check: FAIL u_axi      no clk_axi spare flip-flop, over 220
    check: FAIL u_timing    246 registers, farthest gate spare 500 um (sg13g2_buf_2, ...), over 370

Sign-off and release runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
     - Time
   * - ``full11``
     - whole sign-off of the base, ``--record`` (build of ``4e722e0``, whose
       layout ``804639b`` keeps)
     - SIGNOFF PASS, 30 checks, record written
     - 54 min, beside ``eco11``
   * - ``eco11``
     - whole sign-off after both ECOs, ``--record``
     - SIGNOFF PASS, 31 checks, frozen 7 of 7 (21 pin changes and 21 cells
       added, none moved, resized or removed)
     - 55 min
   * - ``rel11``
     - ``make signoff``, clean clone of ``804639b`` beside the locked
       limits, empty HOME
     - 26 of 26 steps; both layouts SIGNOFF PASS against their records
       (record 19 of 19 each); base and ECO DEFs equal to those of
       ``full11`` and ``eco11`` byte for byte
     - 121 min, beside the next three
   * - ``ci11``
     - ``.ci/run``, clean clone of ``511d5aa``, empty HOME, ``CI=true``
     - ``ci: 22 passed, 0 failed``
     - 65 min
   * - ``drc_extra11``
     - the kit's extra DRC rules on the base (``--only drc``, 3 cores)
     - PASS, 3 of 3
     - 97 min
   * - ``drc_extra_eco11``
     - the kit's extra DRC rules after both ECOs (``-D layout=eco/eco2``)
     - PASS, 3 of 3
     - 96 min

A first start of the two extra-rule runs without ``--only drc`` ran the
whole configuration, which holds no crossing entries, and failed its
crossing check after 13 minutes; it was stopped and started again with
``--only drc``. Commits after ``804639b`` change documents, run records and
the two picture scripts (``scripts/density_map.py``,
``scripts/spare_map.py``, whose pictures stay the same byte for byte); the
flow, the constraints, the checks and the committed views are those of the
release. From ``rel11``'s log::

    SIGNOFF PASS psr_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS psr_engine_eco: 32 passed; not applicable: levels, faults
    signoff: 26 passed, 0 failed

Figures before and after
------------------------

Release 1.0's figures are those of its records (``full3``, ``eco3`` and the
flow run ``corner1``); release 1.1's come from ``full11`` and ``eco11`` (both
``SIGNOFF PASS`` with ``--record``) and from the flow and own checks of the
same build (``build11``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base
     - 1.1 base
     - 1.1 after both ECOs
   * - Worst setup slack, sign-off (ns)
     - +0.381
     - +0.287
     - +0.287
   * - Worst hold slack, sign-off (ns)
     - +0.126
     - +0.120
     - +0.126
   * - Utilization, own check
     - 64.5%
     - 65.7%
     - 65.7%
   * - Cell area, sign-off (mm2)
     - 1.199
     - 1.221
     - 1.222
   * - Placed cells, decaps and fill aside
     - 78,276
     - 79,994
     - 80,015
   * - Wire length (m)
     - 4.76
     - 4.74
     - 4.75
   * - Power on the workload (mW, estimate)
     - 50.0
     - 50.4
     - 50.4
   * - Static IR drop, worst rail (estimate)
     - 0.42%
     - 0.43% (5.1 mV)
     - 0.43%
   * - ``clk_core`` insertion and skew, slow (ns)
     - 2.34, 0.22
     - 1.87, 0.20
     - 1.87, 0.20
   * - ``clk_core`` insertion and skew, fast (ns)
     - 0.92, 0.08
     - 0.75, 0.10
     - 0.75, 0.10
   * - Worst clock-path slew, slow (ns, limit 0.20)
     - 0.191
     - 0.185
     - 0.185
   * - Hold cells placed after detailed routing
     - 948
     - 1,068
     - 1,068
   * - Spare cells, decaps
     - none
     - 995, 8,039
     - 995, 8,039

The lower insertion delay comes from the new tree: the spare flip-flops
join it, and the tree builder ran on a new placement. Power rises by 0.4 mW,
of which the decaps' leakage is about 0.006 mW by the typical Liberty (791 pW a
decap_8); the rest is the new placement's switching and the spares' clock pins.

Worst path of each clock group, from ``make paths`` on the flow's extracted
wires (setup at the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - Group, check
     - 1.0 (ns)
     - 1.1 (ns)
     - 1.1 path
   * - core, setup
     - +0.401
     - +0.302
     - bank0 ``A_DOUT[25]`` to its read register ``rdata[25]``, through one
       repair buffer (0.11 ns)
   * - clk_core to clk_axi, setup
     - +3.782
     - +5.018
     - ``u_alloc.u_dir.init_busy`` to ``u_axi.s_axi_rdata[8]``
   * - clk_axi, setup
     - +12.641
     - +12.206
     - ``u_axi.merge_count[1]`` to ``merge_count[31]``
   * - panel, setup
     - +21.266
     - +21.343
     - scanout buffer 0 ``B_DOUT[27]`` to its read register
   * - inputs, setup
     - +2.378
     - +2.537
     - ``cap_vsync`` to ``u_capture.vsync_pulse``
   * - outputs, setup
     - +3.325
     - +3.339
     - ``u_capture.cap_ready_q`` to ``cap_ready``
   * - core, hold
     - +0.138
     - +0.147
     - ``u_alloc.fail_q[17]`` to the scan input of ``queue_entry[14]``
   * - clk_core to clk_axi, hold
     - +0.256
     - +0.198
     - ``fail_line_held[3]`` to ``u_axi.fail_line_first[3]``
   * - clk_axi, hold
     - +0.170
     - +0.172
     - spare ``spare_c43_flop_axi0`` to the scan input of
       ``u_axi.merge_count[3]``
   * - panel, hold
     - +0.152
     - +0.150
     - ``u_timing.u_ack_sync.meta`` to the scan input of
       ``u_timing.buffer_pipe[0]``
   * - inputs, hold
     - +0.126
     - +0.124
     - ``s_axi_awaddr[5]`` to ``u_axi.aw_index_held[3]``
   * - outputs, hold
     - +0.139
     - +0.131
     - ``u_timing.so_data[6]`` to ``so_data[6]``

No path runs from ``clk_axi`` to ``clk_core``. A bank read still limits
setup. The SRAM clock pins of bank2 and bank4 now stay on their leaves,
because the net above would have given them more than 0.17 ns of slew; the
worst setup path is bank0's, whose clock pin moved up one level.

Violations brought by the spares and decaps, by class
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before the fix
     - Cause and fix
     - After
   * - Spare distance (own check)
     - 788 um (first placement script)
     - rows that a macro splits found no row above; looked up by height
     - within every unit's limit
   * - Global-routing overflow
     - 1 to 4 edges, 1 or 2 tracks
     - placement at the floorplan's limit; no clusters in bank6's channel
       but under the AXI4-Lite pins, no soft blockage at the east edge
     - 0
   * - Clock-path slew
     - 0.230 ns at the link table's clock pin
     - SRAM clock pin moved onto a wide net; the move now stops at 0.17 ns
     - 0.185 ns worst
   * - Unbuffered scan output, broken chain trace
     - ``scan_out[15]`` on a spare's output
     - don't-touch spare flip-flop; flip-flops left free
     - every output buffered, 16 chains traced
   * - Netlist equivalence
     - INCONCLUSIVE, unmatched registers
     - spare flip-flops have no partner; tied off in the compared copy
     - EQUIVALENT
   * - Second ECO's pins (own floorplan check)
     - 5 pins outside 18.9 to 69.3 um
     - the rule's new centre on this placement; the check takes 31.5 to
       81.9 um
     - pass
   * - Router DRC, antennas, sign-off DRC and LVS
     - none
     - decaps placed before detailed routing
     - none
