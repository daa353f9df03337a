Clock-path slew on the kit's via resistance
===========================================

Both four-slice layouts had one clock pin over the SDCs' clock-path slew
limit of 0.20 ns at the slow corner, in both modes, while the project's own
clock check passed them. This record covers the cause, the fix in the flow
and both layouts closed again with it.

Cause
-----

The pin is the input of the panel clock's leaf buffer
``clkbuf_leaf_0_clk_panel``. Its net ``clknet_1_0__f_clk_panel`` runs from
an ``sg13g2_buf_16`` at (2610, 913) um to two loads, 480 um south and 556 um
north of it, about 1,100 um of wire with 0.24 pF.

The flow sources the platform's wire settings at every stage. Besides the
wire values per layer, they set Via1 to Via4 to 2 ohms a cut and TopVia1 to
0.4 ohms, a tenth of the technology LEF's 20 and 4 ohms, and the setting is
stored in the database. The flow's extraction, its repairs on extracted
wires, the final SPEF that the own clock check reads and the hand-off SPEF
therefore carried a tenth of the via resistance. Sign-off extracts with the
technology LEF's values. On this net that is 866 ohms against 1,516 ohms in
all, at equal capacitance:

.. code-block:: text

   own check, flow SPEF (build23):
   check: pass clk_panel    561 tree pins, worst slew 0.156 ns at clkbuf_leaf_0_clk_panel/A (sg13g2_buf_16), limit 0.200 ns
   own check, sign-off's extraction of the same layout:
   check: FAIL slew 0.217 ns at clkbuf_leaf_0_clk_panel/A on the clk_panel tree, over the 0.200 ns limit

The flow's slew repair after global routing could not have helped here
either: it sizes a tree buffer up, and the net's driver was already the
largest.

Fix
---

- The flow gives every via layer the technology LEF's resistance again,
  right after the platform's wire settings (``use_kit_via_resistance``), at
  every stage of the four-slice block and its ECOs. The final extraction,
  which the own checks and the hand-off views read, and the timing reports
  take the LEF's values on every block.
- After detailed routing, on the extracted wires, a clock net that the
  largest buffer drives past 0.19 ns at the slow corner gets an
  ``sg13g2_buf_8`` halfway to its slowest sink, which then drives that sink.
  On the panel net the extracted slew was 0.196 ns, and a buffer went in
  halfway to the leaf buffer.
- A first try split such nets already on the global routes' estimate. That
  estimate read the panel net at 0.345 ns, 0.15 ns above its extraction, and
  split ten nets of the core clock's tree besides it: ``clk_core``
  insertion 3.142 ns and skew 0.685 ns, both over their limits. Splitting was
  then moved after extraction.

The two-slice layout keeps the platform's via values and no split while it
is built, because it is the routed database of its RTL freeze with the
restart ECO. Built with the LEF's values, the restart ECO's setup repair
added 866 buffers and resized a flip-flop on the frozen tree, which the ECO
stops on. Its final extraction, own checks and views take the LEF's values.

Runs
----

``build26`` rebuilt both four-slice layouts and their views on 8 threads.
A first sign-off of it (``full26a``, ``eco26a``, ``make signoff-both``, 4
cores each, about 50 minutes) passed every check but ``rebuilt``, which found
no views because they were written after the run started. With the views in
place, ``full26`` and ``eco26`` (the same command, 68 minutes beside the
two-slice sign-off) end ``SIGNOFF PASS`` on both layouts, with the same
figures. The record check passes 19 of 19 on each against the figures of
``full23`` and ``eco23``.

.. code-block:: text

   full26:
   PASS  electrical   19 of 19 items passed, 852 s
           pass slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer15088/A 1.072 ns (at most 1.263)
   PASS  clocks       22 of 22 items passed, 1290 s
   SIGNOFF PASS psr_engine: 31 passed; not applicable: frozen, levels, faults
   eco26:
   SIGNOFF PASS psr_engine_eco: 32 passed; not applicable: levels, faults

The floorplan and placement are those of ``build23``. The tree changed from
the start of routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``build23``, ``full23``)
     - After (``build26``, ``full26``, ``eco26``)
   * - Worst clock-path slew, slow corner, own check on the flow's SPEF
     - 0.167 ns (``clk_core``), 0.156 ns (``clk_panel``)
     - 0.186 ns (``clk_core``), 0.168 ns (``clk_panel``)
   * - The same on the sign-off's extraction
     - 0.217 ns at ``clkbuf_leaf_0_clk_panel/A``, over
     - 0.184 ns (``clk_core``), 0.168 ns (``clk_panel``)
   * - ``clk_core`` insertion, skew (slow)
     - 2.792 ns, 0.399 ns
     - 2.869 ns, 0.410 ns
   * - ``clk_core`` insertion, skew (fast)
     - 1.121 ns, 0.179 ns
     - 1.189 ns, 0.189 ns
   * - ``clk_axi`` insertion (slow), means apart
     - 2.754 ns, 0.067 ns
     - 2.777 ns, 0.023 ns
   * - ``clk_panel`` insertion, skew (slow)
     - 1.336 ns, 0.131 ns
     - 1.452 ns, 0.139 ns
   * - Setup, hold (sign-off, both layouts)
     - +0.433 ns, +0.124 ns
     - +0.437 ns, +0.122 ns
   * - Port-register skew, typical clock slew (sign-off)
     - not recorded
     - 0.242 ns, 96 ps
   * - Gate enables of ``clk_core`` (flow timing)
     - +0.948 ns
     - +0.919 ns
   * - Power on the workload, IR drop (estimates)
     - 25.97 mW, 0.28%
     - 26.00 mW, 0.28%
   * - Standard cells placed, utilization
     - 72,147, 63.1%
     - 71,727, 63.2%
   * - Decaps
     - 11,105
     - 11,013
   * - ECO changes
     - 0 and 21 cells
     - 0 and 21 cells

Nothing else checked by the own scripts changed class: floorplan, spares,
gates, the SRAM clocks against their read registers and the decaps per
region pass on both layouts. The farthest registers from a spare gate
stay as they were (allocator 289 um, scanout control 261 um, timing
generator 356 um).

The two-slice layout was built again as ``s2pass4``. Its freeze's route
left the same 242 router violations and the restart ECO changed the same 307
cells and left the same 170 (4 spacing faults, 166 shorts), and its LEF and
SDC views are equal to the committed ones, so it is the layout of
``s2pass3``. Only its final extraction took the kit's via resistance, which
the own clock check and the flow's timing now read. Its sign-off
``s2sign6``, which extracts on its own, gives the figures of ``s2sign5``.

.. list-table::
   :header-rows: 1

   * - Two-slice figure
     - ``s2pass3`` (platform's vias)
     - ``s2pass4`` (kit's vias)
   * - ``clk_core`` insertion, skew, clock-path slew (own check, slow)
     - 3.079 ns, 0.906 ns, 0.736 ns on 14 pins
     - 3.168 ns, 0.944 ns, 0.782 ns on 23 pins
   * - Bank 5's clock after its read registers
     - 0.079 ns
     - 0.091 ns
   * - Worst setup, flow's final report
     - -0.068 ns
     - -0.58 ns (-0.434 ns between registers)
   * - Gate enables of ``clk_core``, inputs (``make paths``)
     - +0.745 ns, +0.214 ns
     - +0.195 ns, +0.012 ns
   * - Setup, hold, port-register skew, power (sign-off)
     - -0.321 ns, +0.128 ns, 0.567 ns, 17.646 mW (``s2sign5``)
     - -0.320 ns, +0.128 ns, 0.567 ns, 17.646 mW (``s2sign6``)

The landing checks ``ci26`` (``.ci/run`` in a clean clone of ``befbc59``
with an empty HOME, 43 minutes) passed 37 steps, with the two-slice clock
check a listed miss, and built DEFs of all five layouts equal to those of
``build26`` and ``s2pass4``.

Not run here: the kit's extra DRC rules and density on the rebuilt
four-slice layouts, and a clean-clone ``make signoff``.
