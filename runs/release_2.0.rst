Release 2.0
===========

Release 2.0 folds revision 2 into the source and gates the clocks. The
function, the clocks, the outline, the pins, the SRAMs and the four slices are
those of release 1.2. This record gives the power of release 1.2 that led to
the change, the gating, the faults found in the flow while closing the gated
base, and the figures before and after.

Power of release 1.2
--------------------

``make power-report`` read the sign-off run ``full12`` of release 1.2 (its
per-instance power, the workload's activity and the routed netlist). The
workload run draws 50.4 mW at the typical corner, averaged over the whole
run.

.. list-table:: Power by group, release 1.2 (``full12``)
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Flip-flops
     - 9,468
     - 31.03
   * - Clock tree, leaf buffers
     - 1,425
     - 7.70
   * - Clock tree, upper levels
     - 362
     - 4.69
   * - Clock gates
     - 4
     - 0.02
   * - SRAM, capture buffers
     - 2
     - 3.49
   * - SRAM, banks
     - 7
     - 0.95
   * - SRAM, the rest
     - 4
     - 0.55
   * - Logic
     - 50,495
     - 1.13
   * - Repair, hold and other buffers
     - 13,548
     - 0.82

.. list-table:: Power by unit, release 1.2 (``full12``), mW
   :header-rows: 1

   * - Unit
     - Flip-flops
     - In flip-flops
     - In the clock tree
     - Total
   * - Four slices
     - 5,612
     - 18.01
     - 7.05
     - 26.08
   * - Capture
     - 686
     - 2.61
     - 0.65
     - 7.14
   * - Crossbar
     - 1,164
     - 4.11
     - 1.22
     - 6.35
   * - Scanout control
     - 553
     - 2.04
     - 0.51
     - 2.70
   * - Allocator
     - 514
     - 1.87
     - 0.47
     - 2.49
   * - Merge control
     - 320
     - 1.13
     - 0.29
     - 1.42
   * - Timing generator
     - 246
     - 0.39
     - 0.14
     - 0.62
   * - AXI4-Lite registers
     - 199
     - 0.40
     - 0.12
     - 0.52

The slice gates were the only gates. Each held 1,403 flip-flops and was open
in 88.2% to 88.7% of the cycles. The load rate of a register group is the
share of cycles in which its hold logic picks new data, read from the static
probability of the select net in the activity; 122 of the 9,468 flip-flops had
a structure that the report could not read and are left out.

.. list-table:: Largest register groups by power, release 1.2
   :header-rows: 1

   * - Group
     - Bits
     - uW
     - Load rate
   * - ``u_xbar.ret_data_q``
     - 512
     - 1,855
     - 0.46%
   * - ``u_capture.cb_rdata``
     - 128
     - 482
     - 13.8%
   * - ``u_scanout.out_data``
     - 128
     - 448
     - 8.7%
   * - ``u_alloc.queue_entry``
     - 112
     - 398
     - 0.01%
   * - ``u_merge.ctx_old``
     - 112
     - 397
     - 0.14%
   * - ``u_alloc.u_link.ret_data_q``
     - 88
     - 318
     - 0.06%
   * - ``u_merge.ctx_ovf``
     - 88
     - 316
     - 0.07%
   * - each bank's ``rdata`` (seven)
     - 64
     - 210 to 215
     - 100% (no enable)
   * - each merge decoder's ``slot_word[*]`` (twelve)
     - 64
     - 203 to 216
     - 0.04% to 0.16%
   * - each slice's ``collect``
     - 64
     - 204 to 208
     - 81.9%
   * - each slice's ``ew_wdata``, ``queue_data``
     - 64
     - 194 to 196
     - 0.7%

Of the 31.0 mW in flip-flops, 20.3 mW were in 303 groups of eight bits or
more that load in under half of the cycles.

Gating
------

The units were gated side by side at the rule of the specification (Power
and clock gating), each unit's bench run passing before it joined. A trial of
all units but the slices' encoder side, placed and routed with 208 gates,
read 30.3 mW in the sign-off power check (estimate, run ``integ``).

Faults found while closing the gated base
-----------------------------------------

Probe test
   The gate probes took every gate in a slice's path as that slice's gate,
   so the first gate outside a slice failed the run ("4 slice clock gates
   found for 4 slices, 22 more outside a slice"). The probes now judge a
   gate only where its path ends in ``u_slice.u_gate`` and count the others
   apart; ``probes-bad`` still fails on each of its five faults.

Mutant proofs
   With the fetch slots, the capture reader's slots and the accumulators on
   separate gated clocks, the unpacked arrays became multi-clock memories
   (``$mem_v2``), which the sign-off command's prover cannot model, so no
   survivor was tried for equivalence: 25 of 30 caught, under the bar of 26
   (run ``function_gated``). The arrays are packed vectors now; the same draw
   then caught 26 of 30 and 18 of 20 (run ``function_packed``).

Utilization
   Gating every group of eight bits or more removed the hold logic of about
   7,600 flip-flops: 60.2% at the clock tree, about 61.5% once routed, under
   the 62% floor. The packer's collected bits, the encoder's chunk and
   capture's beat count and partial word load in 82% to 99.9% of the cycles,
   so a gate would save little there; they keep their multiplexers, and the
   routed base reads 62.3%.

Global routing
   The gated base overflowed by one to three tracks on one to five gcell
   edges, at the directory's two west corners and at bank2's south-east
   corner, where wires turn round the macros and the macro and its halo take
   part of each gcell. Routability-driven placement with a lower target moved
   the edges but kept them. The directory's west corners now lie on the
   7.2 um gcell grid (the macro moves 2.7 um east and 3.4 um south), the
   placement beside those corners is thinned to 40%, and 35% of Metal3 is
   held for pin access instead of 40%: no overflow, and detailed routing
   clean.

Clock-path slew
   Routed at the slow corner, 18 clock pins passed the 0.20 ns limit, worst
   0.237 ns: leaf buffers fed by a ``sg13g2_buf_2`` running 230 um, gate
   outputs driving several leaf buffers, and the root buffer's input at
   0.232 ns, fed 1,000 um from the pin. The tree builder's own estimate had
   read them under its 0.17 ns aim. After global routing every clock net whose
   sink slew passes 0.17 ns with the slow corner's capacitance now gets a
   larger driver or a buffer after its gate (on the released base 70 buffers
   sized and 20 gates buffered), and a buffer halfway along the pin-to-root
   run drives the root: worst 0.181 ns, and 0.177 ns once the pins stood at
   release 1.1's places. Repeating that run by the tool's own wire repair at
   300 um instead put the mean insertion at 3.7 ns, and was dropped; a
   buffer beside the pin alone put it at 2.9 ns.

Skew
   The slew repair sped up the short branches that hold the scattered spare
   flip-flops, which then set the skew at 0.64 ns. Moving them to a leaf near
   the mean found no leaf with room within 100 um; each early spare now gets
   delay buffers in front of its clock pin after extraction: 0.578 ns, and
   0.456 ns on the released base (20 buffers).

SRAM clocks
   Read registers behind a gate come later than the SRAM's leaf, but the
   link table's clock stayed on a leaf 6 ps later than its read registers.
   An SRAM whose read registers sit behind one gate now takes that gate's
   input net where its slew stays under 0.17 ns, and otherwise moves up the
   tree as before; every SRAM clock comes before its read registers.

Pins
   The pin placer put the pins again within their regions, so the first
   gated layouts moved most pins against release 1.1's LEF. Every signal pin
   is now placed from a list generated from release 1.1's base
   (``make pin-positions``), and the pin shapes of both LEFs equal 1.1's; one
   VSS strap over the directory moved 3.3 um with it. With the pins back,
   insertion fell from 2.94 to 2.66 ns and skew from 0.58 to 0.46 ns.

Spare reach
   The allocator's free count and scanout control's latency register, which
   the AXI4-Lite status registers read, now lie in bank6's channel, 359 um
   and 341 um from the nearest spare gate, against limits of 290 um and
   310 um set on release 1.1's layout. The limits are 370 um and 350 um now
   (specification, Spare cells); a change there needs a cluster's buffer.

Figures before and after
------------------------

.. list-table:: Release 1.2 (``full12``, ``build12``) against release 2.0 (``rel20``, ``build20``), base layout
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Power on the workload (typical corner, estimate)
     - 50.4 mW
     - 25.4 mW
   * - Flip-flops / clock buffers / gates / SRAMs / logic and repair (mW)
     - 31.0 / 12.4 / 0.02 / 5.0 / 1.9
     - 10.89 / 7.45 / 0.52 / 4.99 / 1.58
   * - Clock gates; flip-flops behind a gate
     - 4; 5,612 of 9,468 (59.3%)
     - 290; 8,842 of 9,476 (93.3%), 6,782 behind a gate of their own group
   * - Gated clocks stopped, share of the workload's cycles
     - 11.5% (the slice gates)
     - 75.7%
   * - Worst setup slack, sign-off
     - +0.287 ns
     - +0.515 ns
   * - Worst hold slack, sign-off
     - +0.120 ns
     - +0.122 ns
   * - Worst setup slack of the gate enables (flow timing)
     - +4.067 ns (slice gates)
     - +1.673 ns (``clk_core``), +7.436 ns (``clk_axi``), +23.866 ns (``clk_panel``)
   * - Worst setup by group (flow timing): core, AXI, core to AXI, panel, inputs, outputs
     - +0.302, +12.126, +5.018, +21.343, +2.537, +3.339 ns
     - +0.522, +13.191, +4.886, +21.278, +2.316, +3.049 ns
   * - Worst hold by group at the fast corner (flow timing), same order
     - +0.147, +0.171, +0.198, +0.150, +0.123, +0.131 ns
     - +0.132, +0.136, +0.233, +0.132, +0.130, +0.120 ns
   * - ``clk_core`` insertion and skew, slow corner
     - 1.87 ns, 0.20 ns
     - 2.661 ns, 0.456 ns
   * - ``clk_core`` insertion and skew, fast corner
     - 0.75 ns, 0.10 ns
     - 1.055 ns, 0.167 ns
   * - Worst clock-path slew, slow corner
     - 0.185 ns
     - 0.177 ns
   * - Utilization
     - 65.7%
     - 62.1%
   * - Synthesized cells
     - 64,585
     - 52,112
   * - Cell area (sign-off)
     - 1.221 mm2
     - 1.154 mm2
   * - Decaps
     - 8,039
     - 12,044
   * - Static IR drop, worst rail (estimate)
     - 0.43%
     - 0.27%

.. image:: psr_engine_layout.png
   :alt: Base layout of release 2.0

The base layout of release 2.0 (above; the layout after both ECOs is
``psr_engine_eco_layout.png``, and the spare and decap map
``psr_engine_spares.png``). The worst path of each clock group is in
``make paths``. At the slow corner
the worst core path is still a bank read into its read register
(bank6, ``A_DOUT[31]`` to ``rdata[31]``), now behind that register's gate. The
worst enable path runs from the allocator's free-list head to the link gate
of slice 1's segment writer.

.. list-table:: Power by group, release 2.0 base (``rel20``, ``make power-report``)
   :header-rows: 1

   * - Group
     - Cells
     - mW (release 1.2)
   * - Flip-flops
     - 9,476
     - 10.89 (31.03)
   * - Clock tree, leaf buffers
     - 1,944
     - 2.98 (7.70)
   * - Clock tree, upper levels
     - 931
     - 4.47 (4.69)
   * - Clock gates
     - 290
     - 0.52 (0.02)
   * - SRAMs
     - 13
     - 4.99 (4.99)
   * - Logic
     - 38,979
     - 0.92 (1.13)
   * - Repair, hold and other buffers
     - 13,967
     - 0.65 (0.82)
   * - Total
     -
     - 25.43 (50.38)

.. list-table:: Power by unit, release 2.0 base, mW (release 1.2)
   :header-rows: 1

   * - Unit
     - In flip-flops
     - In the clock tree
     - Total
   * - Four slices
     - 7.80 (18.01)
     - 4.62 (7.05)
     - 13.23 (26.08)
   * - Capture
     - 0.93 (2.61)
     - 0.30 (0.65)
     - 5.06 (7.14)
   * - Crossbar
     - 0.52 (4.11)
     - 0.24 (1.22)
     - 1.77 (6.35)
   * - Scanout control
     - 0.54 (2.04)
     - 0.24 (0.51)
     - 0.88 (2.70)
   * - Allocator
     - 0.28 (1.87)
     - 0.18 (0.47)
     - 0.62 (2.49)
   * - Merge control
     - 0.10 (1.13)
     - 0.07 (0.29)
     - 0.17 (1.42)
   * - Timing generator
     - 0.23 (0.39)
     - 0.09 (0.14)
     - 0.39 (0.62)
   * - AXI4-Lite registers
     - 0.06 (0.40)
     - 0.10 (0.12)
     - 0.16 (0.52)

The layout after both ECOs reads 25.434 mW. Most of what is left is in the
slices' ungated registers (the parser's pointer and tokens, the write
request, the packer and the chunk), the capture line buffers' SRAM accesses
(3.5 mW, all used) and the upper levels of the deeper tree. The 1.8 mW in
flip-flops of groups of eight bits or more that still load in under half of
the cycles (39 groups) are the write requests and parser registers that
stay on their enables for timing.

Sign-off
--------

``rel20`` ran ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
``ff015ed`` beside the locked limits, with an empty HOME.

Base (``psr_engine``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  crossings    6 of 6 items passed, 374 s
    PASS  antenna      1 of 1 items passed, 470 s
    PASS  equiv        6 of 6 items passed, 471 s
    PASS  placement    3 of 3 items passed, 485 s
    PASS  grid         7 of 7 items passed, 746 s
    PASS  parasitics   3 of 3 items passed, 1347 s
    PASS  electrical   19 of 19 items passed, 1347 s
    PASS  slack        30 of 30 items passed, 1350 s
    PASS  corners      12 of 12 items passed, 1359 s
    PASS  constrained  19 of 19 items passed, 2032 s
    PASS  clocks       22 of 22 items passed, 2034 s
    PASS  exceptions   3 of 3 items passed, 2036 s
    PASS  bench        16 of 16 items passed, 2039 s
    PASS  sdc          22 of 22 items passed, 2044 s
    PASS  rtl          7 of 7 items passed, 2450 s
    PASS  power        5 of 5 items passed, 2532 s
    PASS  routing      6 of 6 items passed, 2647 s
    PASS  coverage     3 of 3 items passed, 3162 s
    PASS  macros       23 of 23 items passed, 3293 s
    PASS  lvs          14 of 14 items passed, 3329 s
    PASS  gatesim      22 of 22 items passed, 3344 s
    PASS  drc          3 of 3 items passed, 3561 s
    PASS  ir           2 of 2 items passed, 3606 s
    PASS  mutants      2 of 2 items passed, 4215 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.c
    SIGNOFF PASS psr_engine: 30 passed; not applicable: frozen,
    figures: ... cell_area_um2=1.1542e+06 wire_length_um=4.5773e+06 power_mw=25.431 setup_slack_ns=0.51512 hold_slack_ns=0.12186

After both ECOs (``psr_engine_eco``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  placement    3 of 3 items passed, 308 s
    PASS  antenna      1 of 1 items passed, 418 s
    PASS  grid         7 of 7 items passed, 428 s
    PASS  parasitics   3 of 3 items passed, 625 s
    PASS  electrical   19 of 19 items passed, 626 s
    PASS  corners      12 of 12 items passed, 644 s
    PASS  slack        30 of 30 items passed, 659 s
    PASS  crossings    6 of 6 items passed, 665 s
    PASS  equiv        6 of 6 items passed, 807 s
    PASS  bench        16 of 16 items passed, 1436 s
    PASS  constrained  19 of 19 items passed, 1438 s
    PASS  clocks       22 of 22 items passed, 1438 s
    PASS  exceptions   3 of 3 items passed, 1438 s
    PASS  sdc          22 of 22 items passed, 1542 s
    PASS  frozen       7 of 7 items passed, 1567 s
    PASS  coverage     3 of 3 items passed, 2292 s
    PASS  power        5 of 5 items passed, 2611 s
    PASS  rtl          7 of 7 items passed, 2627 s
    PASS  lvs          14 of 14 items passed, 3246 s
    PASS  gatesim      22 of 22 items passed, 3402 s
    PASS  drc          3 of 3 items passed, 3485 s
    PASS  routing      6 of 6 items passed, 3499 s
    PASS  macros       23 of 23 items passed, 3499 s
    PASS  ir           2 of 2 items passed, 3745 s
    PASS  mutants      2 of 2 items passed, 4232 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.c
    SIGNOFF PASS psr_engine_eco: 31 passed; not applicable: leve
    figures: ... cell_area_um2=1.1546e+06 wire_length_um=4.5859e+06 power_mw=25.434 setup_slack_ns=0.51512 hold_slack_ns=0.12186

Coverage reached 99.3% of the lines and 98.3% of the branches; the mutant
run caught 26 of 30 and 18 of 20, with six survivors (Verification of the
PSR frame engine, Known weaknesses). Static IR drop is 0.27% (3.3 mV) on the
worst rail, fed at the 251 VDD and 225 VSS points of the top level's
TopMetal2 crossings. Power and IR drop rest on the SRAMs' typical and
abstract views and are estimates; the activity comes from a run without cell
delays, so glitch power is left out.

The kit's extra DRC rules ran apart on the working build's layouts, whose
DEFs equal the release run's (``drc_extra20``, ``drc_extra_eco20``, on two
cores each beside the release run):

::

    PASS  drc          3 of 3 items passed, 10945 s
    PASS  drc          3 of 3 items passed, 10955 s

Density was not checked, and the SRAMs are black boxes to the decks.

``.ci/run`` then passed in a clean clone of ``4c9c07b`` with an empty HOME
(``ci20``, 22 passed in 62 minutes).
