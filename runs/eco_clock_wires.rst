Clock wires held through the ECOs
=================================

Every ECO must keep the clock tree of its start, its wires included. The
two-slice restart ECO routed 30 nets of the core clock's tree again, the root
net ``clknet_0_clk_core`` among them, and four clock figures of the two-slice
layout ended worse than on the freeze's own layout. The four-slice second ECO
routed two leaf nets of the core clock again near the east edge. This record
covers the cause, the fix on the four-slice block, and the trials on the
two-slice layout, where the fix does not yet serve.

Cause
-----

An ECO legalizes its new and resized cells and takes the old wires off the
nets that they touch. The router then routes those nets, and on the way rips
up and routes again wires near them, clock nets included. The sign-off's
frozen-item check compares the tree's cells and connections, which did not
change, so it passed.

On the four-slice second ECO two of the 21 scanout port buffers were legalized
on top of the Metal1 wiring of ``clknet_leaf_4__000777_`` and
``clknet_leaf_7__000767_``, which ran through the empty row space beside the
core's east edge. The router had to move those two nets to clear the shorts.

A first fix held the clock nets' wires alone and left the cells where they
were legalized. The router then reported what it had done before:

.. code-block:: text

   violation type: Short
     srcs: net:so_data[4] net:clknet_leaf_4__000777_
     bbox = (3123.6250, 31.4200) - (3123.8850, 31.5800) on Layer Metal1
   ...
   Error: eco2.tcl, 111 eco: the router left violations, see build/psr_engine/eco/eco2.drc.rpt

On the two-slice layout the ECO changes 307 cells and routes 589 nets in the
crowded band, where the freeze's route already left 242 violations (237
shorts on Metal5 over bank 5 and the band, six of them on clock nets).

Fix
---

``route_changes`` in ``eco/eco_common.tcl`` now holds every routed clock net:

- While the changes are legalized, each Metal1 and Metal2 shape of a clock
  net, grown by 0.3 um and outside the net's own cells, is a placement
  blockage. A new or resized cell can then neither short a clock wire on
  Metal1 nor sit with its pins under one on Metal2. With Metal1 alone the
  two-slice ECO's router reported "Long searches have found no way past
  fixed metal" (``DRT-9997``) at pins walled in by clock wires.
- Every cell of the start stays locked whenever the ECO legalizes, the
  antenna rounds' diodes included, so that the blockages move no cell.
- While the ECO routes, each clock net is a special net whose wires are fixed
  shapes, and its cells are locked. The router never moves a special net's
  shapes. Each net gets its own wire back before the rows are filled.
- The antenna repair gets up to five rounds, the last two with diodes alone,
  since the router leaves antennas alone while it is far from closing
  (``ANT-9407``) and the bridges of the first rounds route the nets again.
- A block setting, ``eco_hold_clock_wires``, turns the hold on. The
  four-slice block holds its clock wires; the two-slice block does not yet
  (below).

``scripts/eco_clock_wires.tcl`` compares every ``USE CLOCK`` net of an ECO's
DEF with its start's, connections and wires, and fails on any difference,
on a missing net and on an added one. ``make eco-clock-wires`` runs it on
each ECO of a block, and ``make ci`` and ``make signoff`` run it on both
blocks. ``make check-cases`` sees it fail on nets of the old second ECO
(``tests/cases/clock_wires_*.def``). ``make eco-count`` now counts the
two-slice ECO's cells as well.

Four-slice result
-----------------

``build27`` is ``make final eco2`` and the ECO checks on 8 threads in a fresh
build folder. The base is built as before: its views and its picture equal
the committed ones. The first ECO changes no cell, and its clock nets equal
the base's. The second ECO's 21 port buffers stand at the east edge as
before, 16 of them at other sites, and it routes with no violation.

.. code-block:: text

   eco: 15705 placement blockages over the clock nets' Metal1 and Metal2
   eco: 21 cells changed, 42 nets to route again
   eco: 3203 clock nets held as they are routed, 12596 cells on them locked
   eco: routed with no violation
   eco-clock-wires: eco/eco2.def against eco/eco1.def
   check: 3203 clock nets in the start, 3203 in the ECO
   check: pass no clock net with other wires or connections

.. list-table:: Four-slice layout after both ECOs
   :header-rows: 1

   * - Figure
     - Before (``ad2c2b4``, ``eco26``)
     - Clock wires held (``build27``, ``eco28``)
   * - Clock nets with other wires than the first ECO's
     - 2 (``clknet_leaf_4__000777_``, ``clknet_leaf_7__000767_``)
     - none
   * - Scanout bus setup slack (flow, slow)
     - +14.721 ns
     - +14.682 ns
   * - Setup, hold (sign-off)
     - +0.437, +0.122 ns
     - +0.437, +0.122 ns
   * - ``clk_core`` insertion, skew (own check, slow)
     - 2.869, 0.410 ns
     - 2.869, 0.410 ns
   * - Power (estimate)
     - 26.00 mW
     - 26.01 mW
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 32 passed, record 19 of 19

Lines of ``eco28`` (``signoff run signoff/psr_engine_eco.toml -j 6``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 525 s
   PASS  slack        30 of 30 items passed, 788 s
   PASS  clocks       22 of 22 items passed, 1068 s
   PASS  lvs          14 of 14 items passed, 1502 s
   PASS  routing      6 of 6 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 1893 s
   SIGNOFF PASS psr_engine_eco: 32 passed; not applicable: levels, faults

``eco27`` signed off the first version of the fix, with blockages on Metal1
alone (``SIGNOFF PASS``, the same figures); the layout of ``eco28`` replaced
it when the blockages took in Metal2 for the two-slice block.

Two-slice trials
----------------

Every trial below held the clock wires on the freeze's routed database
(``route.def``, 242 router violations) and repaired and routed the ECO's 307
cells as before. The first three kept the blockages on Metal1 alone.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router calls and violations
     - Outcome
   * - Clock wires held
     - 1,228, 962, 226 (13 spacing faults), antennas on 6 nets
     - stopped: more spacing faults than the start, antennas left
   * - Every wire held that the ECO does not route
     - 1,318 on the ECO's own nets, then 9,760 after the first antenna round
     - stopped: the ECO's nets do not fit among fixed wires
   * - Clock wires held, a 20 and a 40 minute limit on each router call
     - the same counts as without a limit
     - stopped
   * - Blockages on Metal1 and Metal2, nets of the ECO routed first
     - 963, 647, 211, 178 (8 spacing faults)
     - stopped
   * - Blockages on Metal1 and Metal2, seed 1
     - 1,094, 784, 147, 145, then 1 antenna fault after three rounds
     - the antenna rounds' legalization moved 2,841 cells of the start off
       the blockages (found by ``eco_changes.tcl``); rounds then extended to
       five and every start cell locked
   * - The same, every start cell locked, five antenna rounds
     - 1,094, 232, 173 (171 shorts, 2 spacing faults), antennas clean
     - routed, 307 cells changed, every clock net as the freeze's, but
       ``clk_core`` insertion 3.373 ns and skew 1.050 ns against 3.157 and
       0.940 ns on the freeze's own layout
   * - The same, the 71 nets of the tree's non-default rule left to the
       router and routed first
     - 188 shorts, antennas clean
     - 6 of those nets moved, insertion 3.203 ns, skew 0.984 ns, bank 5's
       clock 0.073 ns after its read registers

The extraction shows why holding the wires is not enough there. The tree's
upper nets carry a non-default rule of about twice the layer's spacing
(``CTS_NDR_0``: 0.56 um on Metal2, 0.365 um on Metal5). Held as special
nets, they keep only the layer's own spacing from the nets that the router
moves, and in the band the router puts those at that spacing. Their
extracted capacitance rose by up to 54% (``clknet_0__00766_`` 0.136 to
0.209 pF, ``clknet_leaf_0_clk_core`` 0.074 to 0.136 pF). Shapes widened by
the rule's extra spacing stood in the way of supplies and of pins that the
start reaches closer, and the router reported them as faults it could not
clear.

The two-slice ECO therefore routes as it did before (``eco_hold_clock_wires``
0), and its clock nets' wires still move. ``make BLOCK=psr_engine_s2
eco-clock-wires`` fails on it and stands in the pending list. Holding them
needs a band that routes with room, which is the two-slice closure.

``s2pass5`` built the two-slice block with this code on 8 threads
(``make BLOCK=psr_engine_s2 final views-s2 eco-clock-wires eco-count``):
its router ended at 170 violations (166 shorts, 4 spacing faults) as on
``s2pass4``, with 307 cells changed and flow setup -0.068 ns, and its LEF,
Liberty and SDC views equal the committed ones, so the layout is that of
``s2pass4`` and its sign-off figures (``s2sign6``) stand.

.. code-block:: text

   check: FAIL 30 clock nets with other wires or connections (clknet_0__00767_,
     clknet_0__00780_, clknet_0__00781_, clknet_0_clk_core, clknet_2_0_0__00766_, ...)
   check: pass eco changes, 307 cells added, resized or moved of 49769, within 3000

Not run or still open
---------------------

- The two-slice layout keeps the four clock figures above worse than on the
  freeze's own layout, and its ECO moves 30 clock nets; both stand in the
  pending list.
- No new sign-off of the two-slice layout, whose layout did not change.
- No clean-clone ``make signoff``; the landing checks ran in a clean clone.
