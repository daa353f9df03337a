Scanout restart
===============

The panel outputs showed three more cycles of a stopped frame when ``SO_EN``
was set again within five AXI4-Lite cycles of being cleared. This record
covers the fault, the test that shows it, the fix in the timing generator and
the four-slice layouts closed again with it.

Fault
-----

The timing generator carries its timing four stages from the counters to the
output register (``de_pipe``, ``hsync_pipe``, ``vsync_pipe`` and
``shown_pipe``, with the read, buffer and offset stages beside them). The
output register was held low only while ``running`` was low, and the stages
were not cleared. A clearing write followed by a setting write accepted 2 to
5 ``clk_axi`` cycles later drops the synchronized ``SO_EN`` for one to three
panel cycles, so ``running`` fell for that long and rose again with the new
frame, and the output register then took the stages that still held the
stopped frame's last cycles. With writes 6 or more cycles apart the stages had
emptied before ``running`` rose.

The stages that decide what reaches the bus (``de_pipe``, ``hsync_pipe``,
``vsync_pipe``, ``shown_pipe`` and ``read_pipe``) now clear while the
generator is stopped, so nothing that entered them before a stop reaches the
outputs after it. The buffer select and pixel offset stages are read only
under the read and shown stages and keep shifting. The first cycle of a new
frame still reaches the outputs 8 panel cycles after the setting write, and
the outputs still go low 4 cycles after the clearing write.

Test
----

The main bench never clears ``SO_EN`` and sets it again within a few cycles.
The restart bench ``psr_restart_tb`` (``tests/bench/restart_tb.sv``) does, at
two panel timings and 16 restarts a run (Verification of the PSR frame
engine, Scanout restart bench). Run with the timing generator of ``f69c7e7``
(``make restart-bench-before``), 9 of the 16 cases of each run fail at four
and at two slices, every case whose writes were accepted 2 to 5 cycles
apart::

  restart:   MISMATCH case 0 at 106249.517 ns (panel cycle 3538): so_de 1 so_hsync 0 so_vsync 0 so_data 08091 1 panel cycles after the outputs went low (panel cycle 3537) and 5 after the clearing write, before the new frame's first cycle: the stopped frame is shown again
  restart: vsync_first failed (exit 1), see build/psr_engine/restart/before/vsync_first.log
  RESTART FAIL, 2 of 2 runs
  restart-bench-before: failed as expected

.. list-table:: Restart bench, cases failed of 16 (accepted gap in AXI cycles)
   :header-rows: 1

   * - RTL
     - Four slices
     - Two slices
   * - Timing generator of ``f69c7e7``
     - 9 and 9 (gaps 2 to 5)
     - 9 and 9 (gaps 2 to 5)
   * - Fixed (``310eeda``)
     - 0 and 0
     - 0 and 0

The fixed RTL passes the bench in Verilator at both slice counts, in four
states (``make restart-bench``), and as an extra bench of the sign-off's
coverage and mutant checks. The locked bench passes all 11 runs at both slice
counts (``rtl_bench23``, ``signoff run --only design,bench``).

Four-slice layouts closed again
-------------------------------

The fix changes the synthesized netlist (52,269 cells against 52,380), so the
base and the layout after both ECOs were built again from the source. The
first rebuild (``build23a``) came out with a clock tree three levels deeper
than before. The top of the tree fed slice 3's gate six levels down, at
1.64 ns in the estimate after the tree against 0.94 ns before, and the tree
builder then delayed every other branch to match. The core tree's insertion
rose from 2.490 to 2.811 ns. Two checks then failed:

- the link table's clock came 11 ps after the first of its read registers
  (``make checks``), because moving its pin onto its read gate's clock net
  gave 0.238 ns of slew, so it stayed on a leaf of its own two levels lower;
- the AXI tree, whose root is delayed until its mean latency meets the core
  tree's in the estimate after the tree, reached 3.002 ns, over the 3.0 ns
  insertion limit (``build23b``), because that estimate put the core tree's
  mean 0.31 ns later than the routed tree has it.

The second ECO also stopped on two gcell edges over capacity. Those markers
came from the base's last incremental global route, under edges that its
detailed routing had cleared, and the ECO's incremental route reported them
as its own (GRT-1279).

Three flow changes mend these, and ``build23`` passes every own check:

- Where an SRAM's clock pin cannot move to its read gate's clock net for
  slew and is the only load of its leaf buffer, that buffer moves onto the
  gate's clock net instead (``clkbuf_leaf_94_clk_core`` for the link table).
- The AXI root delay stops before its latest register passes 2.85 ns in the
  estimate (15 root buffers against 17).
- The ECO route drops the start's global route markers before it routes.

.. list-table:: Four-slice base
   :header-rows: 1

   * - Figure
     - Before (``build22``, ``full22``)
     - Now (``build23``, ``full23``)
   * - Cells synthesized
     - 52,380
     - 52,269
   * - Utilization
     - 63.0%
     - 63.1%
   * - Setup, hold (sign-off)
     - +0.417, +0.129 ns
     - +0.433, +0.124 ns
   * - ``clk_core`` insertion, skew (slow)
     - 2.490 ns, 0.545 ns
     - 2.792 ns, 0.399 ns
   * - ``clk_core`` insertion, skew (fast)
     - 1.009 ns, 0.221 ns
     - 1.121 ns, 0.179 ns
   * - ``clk_axi`` insertion, means apart
     - 2.504 ns
     - 2.754 ns, 0.067 ns
   * - Worst clock-path slew (slow)
     - 0.175 ns
     - 0.167 ns
   * - Enable setup (core, axi, panel), flow
     - +1.645, +7.265, +23.836 ns
     - +0.948, +7.103, +24.067 ns
   * - Power on the workload, IR drop (estimates)
     - 25.34 mW, 0.33%
     - 25.97 mW, 0.28%
   * - Decaps
     - 10,655
     - 11,105
   * - Farthest register from a spare gate (allocator, scanout control,
       timing generator)
     - 328, 287, 358 um
     - 289, 261, 356 um

The deeper tree costs 0.63 mW on the workload, 0.56 mW of it in the clock
network (8.44 mW against 7.89 mW in the sign-off's power groups). Both ECOs ran as before: 0 cells for the
first, the 21 port buffers of the scanout bus for the second, with no router
violation.

Sign-off
--------

``make signoff-both SIGNOFF_RECORD=--record`` on ``build23`` (``full23`` and
``eco23``, 48 minutes) gave ``SIGNOFF PASS`` on both layouts and wrote their
figures to ``runs/signoff.csv``::

  PASS  coverage     3 of 3 items passed, 1308 s
  PASS  mutants      2 of 2 items passed, 2862 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS psr_engine: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS psr_engine_eco: 31 passed; not applicable: levels, faults, record

The kit's extra DRC rules pass on both layouts (``signoff run
signoff/psr_engine_drc_extra.toml --only drc``, ``drc_extra23`` and
``drc_extra_eco23``, 110 minutes each, 0 errors of the maximum rule set).
Mutants stay at 26 of 30 and 18 of 20 with the same six survivors. Line and
branch coverage are 99.2% and 98.2%. The views of both layouts were written
again (``views23``); their pins and outline are unchanged and only the
antenna figures of the LEF and the timing models differ.

Two-slice block
---------------

The derivative takes the same RTL. Its second full pass ``s2pass2`` (6 threads,
about 55 minutes to GDS beside the four-slice sign-off, most of it in
detailed routing) and sign-off ``s2sign2`` changed with the
placement that the new netlist gave, as an unclosed layout at 64% does:

.. list-table:: Two-slice block, first and second full pass
   :header-rows: 1

   * - Figure
     - ``s2pass1``, ``s2sign1``
     - ``s2pass2``, ``s2sign2``
   * - Cells synthesized
     - 29,442
     - 29,400
   * - Router violations left
     - 242
     - 126
   * - Setup, sign-off (slow)
     - -0.808 ns
     - -3.050 ns, slice 1's encoder write segment to bank 3's data inputs
   * - ``clk_core`` insertion, skew, clock-path slew (own check)
     - 3.082, 0.913, 0.750 ns
     - 3.015, 0.795, 0.648 ns
   * - Farthest register from a spare gate
     - 206 um
     - 270 um, in scanout control's packer
   * - DRC, LVS, antennas (sign-off)
     - 5 spacing faults, 26 shorts, clean
     - 1 spacing fault, 12 shorts, 5 nets
   * - Power, IR drop (estimates)
     - 17.6 mW, 0.64%
     - 17.4 mW, 0.62%

The sign-off's clock check now passes there, so its pending row is gone, and
the antenna faults and the spare-reach miss are new rows. Mutants stay at 25
of 30 with the same survivors, and the workload run keeps its length of
7,760,431 ns. The layout is not closed; that remains the derivative's own
work. The record Two-slice layout with the restart ECO replaces this layout
with the first pass's routed database and the fix added by ECO.

Not run or still open
---------------------

- Density rules, as before.
- The clock tree is deeper than release 2.0's, with 0.21 ns of insertion
  margin on ``clk_core``; the top of the tree still feeds slice 3's gate
  late, and the flow does not yet steer that.
