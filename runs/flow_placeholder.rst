Flow bring-up on the placeholder top
====================================

The flow was first run end to end on the placeholder top, which instantiates the 13
memories through their wrappers with a few hundred registers around them (1,422 cells
after synthesis, 719 registers). Every stage reached its database, and the routed layout
was merged into a GDS.

Power grid
----------

The first floorplan stopped in the grid with ``PDN-0179 Unable to repair all channels``,
after 56 warnings of the kind::

  [WARNING PDN-0178] Remaining channel (19.6800, 672.6200) - (2439.8400, 688.1800) on Metal1 for nets: VDD

The channels were whole rows, 37.8 um apart. A core Metal5 strap of one net lay over the
Metal1 rail of the other net along each of these rows, and blocked every stacked via from
that rail up to TopMetal1. Centring each Metal5 strap on a rail of its own net moved the
channels onto the rails under the straps, since a stack cannot pass a Metal5 shape there
either. The core grid therefore has no Metal5 straps: Metal1 rails join the TopMetal1
straps directly, and Metal5 straps are drawn only over the upright macros, where they
cross the macros' Metal4 supply pins. Bank6's first macro grid had TopMetal1 straps of its
own that joined nothing else (``PSM-9098 Cut off from the main part of net VDD``). It now
only connects the core's TopMetal1 straps, one of which falls inside the 38.8 um band of
short VDD! pins, down to its Metal4 pins.

=====================================================  ==========================================
Core grid                                              Result
=====================================================  ==========================================
Metal5 straps every 75.6 um, across the rails          PDN-0179, 56 rows without vias
Metal5 straps centred on rails of their own net        PDN-0179, the rows under the straps
Metal1 rails and TopMetal1 only, Metal5 over macros    ``All shapes on net VDD are connected``
=====================================================  ==========================================

Timing of the routed placeholder
--------------------------------

The first final report showed a hold slack of -0.62 ns into the banks' data inputs at the
slow corner. The parasitics of ``extract_parasitics`` had reached only one of the two
corners of the session, and the slow corner was timed without wires. Writing the SPEF and
reading it for each corner gave +0.009 ns on the same path. The final script now does
that.

=====================  ========  ========  ======  =====  =========  ============
Stage                  WNS (ns)  TNS (ns)  Hold    DRC    Cells      Utilization
=====================  ========  ========  ======  =====  =========  ============
Placement (estimate)   -0.48     -3.20     -0.42   .      7,064      3.8 %
Routed, extracted      +0.18     0         +0.01   0      7,372      4.0 %
=====================  ========  ========  ======  =====  =========  ============

Utilization is the project's figure, standard-cell area over the core less the macros.
The negative slack before the tree comes from the placeholder's sum of all seven banks'
read data, which crosses the die. The AXI chain had no flops to hold in this top and
stayed open, which the floorplan check reports.
