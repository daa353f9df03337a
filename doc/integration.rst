Integration notes
=================

``psr_engine`` is delivered as a hardened block with GDS, LEF, Liberty views
at the slow, typical and fast corners, the final netlist, SPEF and the SDC of
each mode. Two databases are delivered, because the revised top-level
floorplan is not yet approved, and both are signed off against the same
targets.

Which database to take
----------------------

Release 2.0 ships both layouts built from the source, with revision 2 of the
interface specification (SLVERR for unmapped AXI4-Lite word addresses, ``ID``
0x50535202) in the RTL and the clocks gated.

.. list-table::
   :header-rows: 1

   * - Database
     - Take it for
     - Differs from the other in
   * - Base layout (``build/psr_engine/final.*``, views in
       ``build/psr_engine/views/base/``)
     - the current top-level floorplan, with the panel on the south side of
       the block
     - scanout bus on the south edge; capture and descriptor budget 5.8 ns
   * - ECO layout (``build/psr_engine/eco/eco2.*``, views in
       ``build/psr_engine/views/eco/``)
     - the revised top-level floorplan, with the panel on the east side
     - scanout bus on the east edge (second ECO); capture and descriptor
       budget 6.85 ns (first ECO)

Every pin other than the second ECO's scanout bus stands where release 1.1
and 1.2 put it, so a top level built on their LEF keeps its pins. The second
ECO's bus follows its rule on the new placement and spans 18.90 to 69.30 um,
as on release 1.0, in place of 31.50 to 81.90 um on releases 1.1 and 1.2.

The ECO layout is the base with the two ECOs of the specification (section
ECOs) applied. Its outline, SRAMs, clock tree and every pin other than the 21
scanout outputs are the base's, which the sign-off command's frozen-item check
compares, and so are the clock nets' wires (``make eco-clock-wires``). Both have the same die, 3,160 x 1,977 um, with the core inset by
about 20 um on each side.

Four slices or two
------------------

The same RTL is built at four slices (``psr_engine``, the two layouts above)
and at two slices (``psr_engine_s2``, the define ``PSR_SLICES=2``). Both have
the module name ``psr_engine``, the same ports, clocks, resets, modes, SRAMs
and registers, and ``CONFIG`` reads the slice count, so a chip takes one of
the two and never both. The two-slice block merges a line in about 1,220 core
cycles instead of 630, which a full-screen update of the 1056 x 525 panel
timing still fits within two fifths of a frame.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four slices (both layouts)
     - Two slices
   * - Die
     - 3,160 x 1,977 um
     - 2,880.96 x 1,901.34 um
   * - Views
     - ``build/psr_engine/views/base/``, ``.../eco/``
     - ``build/psr_engine_s2/views/s2/``
   * - Capture and descriptor budget
     - 5.8 ns (base), 6.85 ns (ECO layout)
     - 6.85 ns
   * - Scanout bus
     - south (base), east (ECO layout)
     - east, ``so_data[0]`` to ``so_vsync`` from y = 274.68 um, 2.52 um
       apart, with ``clk_panel`` and ``rst_panel_n`` just south of it
   * - AXI4-Lite pins
     - north, x = 2,422 to 2,508 um
     - north, x = 2,751 to 2,861 um
   * - ``clk_core``, ``rst_core_n``
     - south, x = 1,607.04 um
     - south, x = 1,440.48 um
   * - Sign-off
     - passed
     - not yet: the two-slice layout, its freeze's routed database with the
       scanout restart fix added by ECO, still misses routing, timing and
       clock targets, and its views are not for a top level

The two-slice pins, grid and feed points are given by its own LEF and its
sign-off configuration's power sources (``make BLOCK=psr_engine_s2
power-sources``); the sections below describe the four-slice layouts.

Pins
----

Both layouts put their pins on the die edge, on Metal2 to Metal4:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position (um, both layouts unless stated)
   * - ``cap_*``
     - west, Metal3
     - y = 700.56 to 859.32
   * - ``dsc_*``
     - west, Metal3
     - y = 880.32 to 1,079.40
   * - ``scan_*``, ``test_mode``
     - west, Metal3
     - y = 1,100.40 to 1,260.00
   * - ``s_axi_*``, ``irq``, ``clk_axi``, ``rst_axi_n``
     - north, Metal2 and Metal4
     - x = 2,422.08 to 2,507.52
   * - ``clk_core``, ``rst_core_n``
     - south, Metal4 and Metal2
     - x = 1,607.04
   * - ``clk_panel``, ``rst_panel_n``
     - south, Metal4 and Metal2
     - x = 2,705.28
   * - ``so_*`` (base layout)
     - south, Metal2 and Metal4
     - x = 2,735.04 to 2,799.36
   * - ``so_*`` (ECO layout)
     - east, Metal3
     - x = 3,159.64, y = 18.90 to 69.30, in the order below

The LEF of each layout gives every pin's exact shape.

Scanout pins of the ECO layout
``````````````````````````````

The second ECO places the 21 scanout outputs on the east edge, south to
north, on Metal3, 2.52 um apart (six Metal3 tracks), by the rule of the
specification (section ECOs, Scanout pins after the second ECO). The rule
centres the bus on the timing generator's output registers and keeps it inside
the core's height; on this layout the bus sits at the core's south end, next
to the timing generator beside the two scanout buffers.

.. list-table::
   :header-rows: 1

   * - Pins, south to north
     - Height of the pin's centre (um)
   * - ``so_data[0]`` to ``so_data[17]``
     - 18.90 + 2.52 n for ``so_data[n]``
   * - ``so_de``
     - 64.26
   * - ``so_hsync``
     - 66.78
   * - ``so_vsync``
     - 69.30

``clk_panel`` and ``rst_panel_n`` stay on the south edge in both layouts.

Clocks
------

``clk_axi`` must be the core clock divided by two, with its rising edges
aligned with every second rising edge of ``clk_core`` at the block's pins.
The block times the paths between the two clocks as synchronous and allows
0.15 ns of skew between the two clock pins, in either direction, on top of
its own uncertainty. You must deliver the two pins within 0.15 ns of each
other at every corner. A larger skew can break hold on paths inside the
block that neither the block's timing nor a timing run on its Liberty view
can see, because the view does not contain the block's internal
register-to-register paths.

``clk_panel`` is asynchronous to both. The block's insertion delay on
``clk_core`` is at most 3.0 ns, with at most 0.6 ns of skew, and ``clk_axi``
is balanced to the same insertion target. The clock tree is the same in both
layouts. Release 2.0 gates most registers behind their own clock gates, so
the tree is deeper than before: the figures of the release are in the README
and the run record Release 2.0, from the project's clock check on the slow
corner's wires in both modes' constraints. Release 1.2's tree had 1.87 ns of
insertion and 0.20 ns of skew at the slow corner.

Resets
------

Each reset port is synchronized inside the block and may be driven from any
source. The minimum lengths are 8 cycles of the domain's own clock, and the
effect of each reset alone is given in the specification. Tie ``test_mode``
and ``scan_en`` low in functional operation.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block, base layout
     - ECO layout
   * - ``cap_*``, ``dsc_*``
     - west
     - 5.8 ns in and out
     - 6.85 ns in and out
   * - ``s_axi_*``, ``irq``
     - north
     - 45% of 21.052 ns
     - the same
   * - ``so_*``
     - south (base), east (ECO)
     - output 40% of 30.03 ns
     - the same
   * - ``scan_*``, ``test_mode``
     - west
     - 10 ns in and out at 50 ns in scan shift
     - the same

Budgets count from the mean clock arrival at the block's port registers.
Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load. Each
output is driven by an output buffer, which the hold repair may follow with a
delay buffer; in the ECO layout each scanout output has in addition its own
``sg13g2_buf_4`` at the core's east edge.

Power
-----

The block's grid is on Metal5 and TopMetal1, and its supply pins are the
TopMetal1 straps. TopMetal2 is yours. The core's TopMetal1 straps are 4.0 um
wide and vertical; each net has one every 151.2 um, VDD centred at
x = 113.66 + 151.2 k um and VSS at x = 189.26 + 151.2 k um. A few more
TopMetal1 straps stand over the turned SRAMs; the LEF gives them all.

The block's static IR drop of at most 3% per rail is measured from the points
where your TopMetal2 straps cross the block's TopMetal1 straps, so run your
TopMetal2 straps across the block at the pitch that the block's sign-off
assumed. The block's sign-off assumed horizontal TopMetal2 straps of each net
every 180 um across the whole block, VDD at y = 60 + 180 k um and VSS at
y = 150 + 180 k um, and took a feed point at every crossing with a TopMetal1
strap of the same net (251 for VDD, 225 for VSS). The points are listed in the
sign-off configuration's power sources, and ``make power-sources`` generates
them from the layout. The drop above those points is part of your own budget.
The same grid and feed points serve both layouts.

Spare cells and decaps
----------------------

Both four-slice layouts carry 995 spare cells in 59 clusters and 11,105
decaps (``sg13g2_decap_8`` and ``sg13g2_decap_4``), placed as the
specification says (Floorplan, Spare cells and Decoupling capacitance). A
later fix to this block can then be made in Metal1 to Metal5 and their vias
alone, with base layers unchanged. The spares are named ``spare_*``, have
their inputs tied and their outputs open, and their flip-flops are sinks of
their domain's clock tree and sit on its scan chain, so the scan chains'
lengths include them (chain 14 has 207 flip-flops, chain 15 335). In the
netlist they show as cells that drive nothing, and the spare flip-flops as
registers whose only load is a scan input; an equivalence run of your own on
the block's netlist must let them stand unmatched.

Release 2.0 against 1.2
-----------------------

For software nothing changes: the registers, their responses and ``ID``
(0x50535202) are those of release 1.2. The outline, the SRAMs, the grid and
its feed points, and every pin but the second ECO's bus are those of release
1.2. The line directory stands 2.7 um further east and 3.4 um lower, inside
the block. The placement and the clock tree were built again with about 290
clock gates, so take the Liberty views of 2.0 for timing. The power on the
sustained workload falls from 50.4 mW to the figure that the README gives
(both estimates on the SRAMs' typical and abstract views); plan the supply
and the IR-drop budget above the feed points on 1.2's figure if you want the
margin.

Release 1.2 against 1.1
-----------------------

For software, an AXI4-Lite write or read of a word address that names no
register (0x034 to 0xFFC) now answers SLVERR (2'b10) on B or R, and ``ID``
reads 0x50535202. Every listed register still answers OKAY, read-only ones
included. The read data of an unmapped address stays zero and such a write has
no effect, as before. A driver that probes past the register table must take
the error.

For the top level, ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` are no longer
tied low: each comes from a register of the AXI domain through the same output
buffer as before, with the same budget as the other AXI4-Lite outputs, and the
Liberty views have arcs for them. Bit 0 of both stays low. The die, the pins,
the grid and its feed points, the SRAMs and the clock tree are those of
release 1.1, and the LEF of each revised layout equals release 1.1's byte for
byte, so a top level placed with 1.1's LEF needs no change of floorplan. Take
the revised Liberty views for timing.

The change uses 23 spare gates and 2 spare flip-flops of ``clk_axi`` in the
two clusters under the AXI4-Lite pins (specification, section ECOs, Revision 2
in metal). Those flip-flops now hold the response bits and stay on chain 14,
so the chains' lengths are unchanged. The other 970 spares are still tied and
open.

Release 1.1 against 1.0
-----------------------

The outline, the SRAMs' places, the grid, the feed points, the pin regions
and every pin's edge and layer are those of release 1.0. The placement and
the clock tree were built again, so 213 of the 280 signal pins stand at other
places within their regions, the clock tree's insertion delay is lower, and
the second ECO's bus spans 31.50 to 81.90 um in place of 18.90 to 69.30 um.
Take the LEF and Liberty views of 1.1; a top level built on 1.0's LEF must
take the new pin places.

What the block leaves to the top level
--------------------------------------

- Fill: the block's GDS holds no metal or active fill. The DRC of both
  layouts passes the kit's main and extra rules, with the SRAMs as the kit's
  black boxes. The density rules were not run and are left to the fill that
  you add at the top level.
- TopMetal2 and the feed points above, and the 0.15 ns alignment of
  ``clk_axi`` with ``clk_core``.
- Seal ring and pads: none in the block.

Views
-----

``make views`` writes the hand-off views of both layouts into
``build/psr_engine/views/base/`` and ``build/psr_engine/views/eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``psr_engine.gds``
     - layout with the standard cells and SRAMs merged in
   * - ``psr_engine.lef``
     - abstract, with every used layer blocked over the die
   * - ``psr_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the functional mode with the built clock tree
   * - ``psr_engine.v``
     - final netlist
   * - ``psr_engine.spef``
     - extracted parasitics, nominal, with the technology LEF's via
       resistance (20 ohms a cut on Via1 to Via4): the slow corner takes its
       capacitance times 1.12 and the fast corner times 0.88
   * - ``psr_engine_func.sdc``, ``psr_engine_shift.sdc``
     - constraints of each mode as the layout was timed

The kit's extraction rules are nominal only. The slow and fast models are
timed with the extracted capacitance times 1.12 and 0.88, the factors with
which the block was signed off; time the SPEF with the same factors in a
flat run. Each timing model is written in a session that holds only its own corner,
because with several corners loaded the fast model takes the slow corner's
clock-to-output delays. The models are written without the driving cell on
the input ports, so that your own drivers are not counted twice. Timing
exceptions with a ``-to`` point are not carried into the models. All of
them are internal clock-domain crossings, so the port arcs are complete.

The LEF, the three Liberty models and the two SDC files of each layout are
also kept in the repository under ``views/base/``, ``views/eco/`` and
``views/s2/``, as generated files written by ``make commit-views``; the
sign-off run compares them with freshly built ones. The functional SDC of
each layout carries the capture and descriptor budget it was signed off at:
5.8 ns for the base, 6.85 ns for the ECO layout and the two-slice block.
