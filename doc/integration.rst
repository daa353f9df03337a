Integration notes
=================

``psr_engine`` is delivered as a hardened block with GDS, LEF, Liberty views
at the slow, typical and fast corners, the final netlist, SPEF and the SDC of
each mode. Two databases are delivered: the base layout and the layout after
both ECOs, because the revised top-level floorplan is not yet approved. Take
the views of the one that matches your floorplan.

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
is balanced to the same insertion target.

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
     - Budget outside the block
   * - ``cap_*``, ``dsc_*``
     - west
     - 5.8 ns in and out, 6.85 ns after the first ECO
   * - ``s_axi_*``, ``irq``
     - north
     - 45% of 21.052 ns
   * - ``so_*``
     - south, east after the second ECO
     - output 40% of 30.03 ns
   * - ``scan_*``, ``test_mode``
     - west
     - 10 ns in and out at 50 ns in scan shift

Budgets count from the mean clock arrival at the block's port registers.
Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load.

Power
-----

The block's grid is on Metal5 and TopMetal1, and its supply pins are the
TopMetal1 straps. TopMetal2 is yours. The block's static IR drop of at most
3% per rail is measured from the points where your TopMetal2 straps cross
the block's TopMetal1 straps, so run your TopMetal2 straps across the block
at the pitch that the block's sign-off assumed (given with the power sources
in the sign-off configuration). The drop above those points is part of your
own budget. The block's sign-off assumed horizontal TopMetal2 straps of each
net every 180 um across the whole block, with VDD at y = 60 um and VSS 90 um
above each VDD strap.

The block's TopMetal1 straps are 4.0 um wide, vertical, and alternate between
VDD and VSS every 75.6 um, so each net has a strap every 151.2 um.

Fill
----

The block's GDS holds no metal or active fill. Its DRC passes the kit's main
and extra rules, and the density rules are left to the fill that you add at
the top level.

Views
-----

``make views`` writes the hand-off views of the base layout into
``build/psr_engine/views/``:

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
     - extracted parasitics
   * - ``psr_engine.sdc``
     - functional constraints as the layout was timed

Each timing model is written in a session that holds only its own corner,
because with several corners loaded the fast model takes the slow corner's
clock-to-output delays. The models are written without the driving cell on
the input ports, so that your own drivers are not counted twice. Timing
exceptions with a ``-to`` point are not carried into the models. All of
them are internal clock-domain crossings, so the port arcs are complete.
