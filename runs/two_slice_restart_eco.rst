Two-slice layout with the restart ECO
=====================================

The two-slice layout built afresh on the fixed timing generator (``s2pass2``,
``s2sign2``) missed setup by 3.050 ns at sign-off, against 0.808 ns on the
first full pass, and lost the spare reach and the clean antennas that the first
pass had. This record covers the cause, the trials, and the layout that now
ships: the first pass's routed database with the fix added by ECO.

Cause
-----

The fix clears five pipeline registers of the timing generator, a few cells in
the panel domain. The layout at 64% was placed again for it, and the new
placement sent slice 1's encoder write data to bank 3 round the crowded band.
On the worst path three inverters that timing repair had put in on global
routes took 5.4 ns: ``rebuffer12984``, an ``sg13g2_inv_1``, drove 511 fF with
a 3.2 ns slew after detailed routing. The flow repaired slew, load and setup on
global routes only, and on the extracted wires it repaired hold alone, so a
driver sized for the planned wire kept a detour several times as long. The
same placement change moved a register of scanout control's packer into the
strip between bank6 and the scanout buffers, which holds no spare cluster
(270 um from a spare gate), left 813 decaps in the middle channel against 960
planned, and took detailed routing from 23 to 56 minutes.

Trials
------

``s2a``
   The fixed netlist's clock-tree database, routed with ``repair_design``
   after global routing and ``repair_design`` and setup repair on the
   extracted wires before the hold repair. Global routing reached -0.002 ns,
   but the first detailed route was still at 1,176 violations after 18
   minutes; stopped. A layout placed again is a new draw of the band's
   congestion, so the spare reach, the decaps and the route time would stay
   to chance.
``s2b``
   The same with the middle channel outside the band held to 50% placement
   density. The placer then found the free area 73.9% full, over its 0.70
   target, and spread every region evenly: at the clock tree the decap gaps
   held 1,634 cells in all against 6,843, none in the middle channel; stopped.
``s2f``
   The RTL of the freeze (``eco/restart_frozen.patch``) on the present flow:
   29,442 cells, and a route DEF equal to the first pass's.
``s2t``
   ``eco/restart.tcl`` on that database, with hold repaired to the route
   stage's 0.1 ns margin: 307 cells changed, flow setup -0.688 to -0.069 ns,
   hold +0.106 to +0.136 ns, slew violations 176 to 30, load violations 9 to
   0, router violations 242 to 199, but 7 spacing faults against the start's
   4, which the kit's deck read as 7 DRC faults (``s2sign3``).
``s2v``
   Hold repaired only where an end misses the margin: 137 cells changed, but
   the router stopped at 389 violations with 40 dead ends. The ECO's rule
   refused it.
``s2r``
   One more detailed route on the ``s2t`` result: 158 violations, 3 spacing
   faults, in 8 minutes.

Fix
---

The derivative's layout is built from its freeze's RTL, and the scanout
restart fix goes in by ``eco/restart.tcl`` on the routed database
(specification, Scanout restart fix in the two-slice layout). The ECO gates
the 19 stage registers' data with ``running``, repairs slew, load, setup and
hold on the extracted wires with the clock network held, and routes the
changes. The ECO routing round now allows a block that routes with violations
no more of any kind than its start left, and routes again, up to two more
calls, until it does. The sign-off compares the result with the synthesized
present RTL and keeps the start's ports, pins, outline and clock tree
(``frozen``).

The router's rest rule counts elapsed time (``DRT-9976``: "9 start(s) in a row
left 1248 violations or more, and the router rests ... -droute_time_limit
gives over 388 s" in one run, 392 s in the next), so the ECO's route is not
always repeatable: ``s2t`` and the first build from the committed ECO ended
their first call after 331 s at 199 violations, while ``s2pass3``, the build
before it (``s2sign4``) and the landing run ``ci25`` ended it after about
190 s at 1,326 and came out equal. The rule above holds every outcome to the
start's counts.

Result
------

``s2pass3`` is ``make BLOCK=psr_engine_s2 final checks paths`` on 8 threads
(37 minutes to the first GDS, 19 minutes for the ECO with its extra route), and
``s2sign5`` its sign-off. Its ECO held the clock nets don't-touch while it
routed, which has since been taken out again: the clock wires moved all the
same, and the run without it (sign-off ``s2sign4``) gave the same router
counts, wire length (4.226 m) and sign-off figures.

.. list-table:: Two-slice layouts
   :header-rows: 1

   * - Figure
     - First pass ``s2pass1``, ``s2sign1``
     - Built afresh ``s2pass2``, ``s2sign2``
     - Freeze and ECO ``s2pass3``, ``s2sign5``
   * - Setup, sign-off (slow)
     - -0.808 ns, 28 endpoints
     - -3.050 ns, 51 endpoints
     - -0.321 ns, 21 endpoints
   * - Setup, flow (``make paths``)
     - -0.463 ns
     - -2.724 ns
     - -0.068 ns
   * - Hold, sign-off
     - +0.073 ns
     - +0.004 ns
     - +0.128 ns
   * - Data slew over 1.263 ns, slow corner
     - 180 pins, worst 2.2 ns
     - 99 pins, worst 3.85 ns
     - 42 pins, worst 1.69 ns
   * - Load over its limit
     - 9 pins, worst 276 fF against 64
     - 6 pins, worst 511 fF against 300
     - none
   * - Router violations left
     - 242 (237 shorts, 4 spacing, 1 notch)
     - 126
     - 170 (166 shorts, 4 spacing)
   * - DRC, LVS (sign-off)
     - 5 spacing faults, 26 shorts
     - 1 spacing fault, 12 shorts
     - 4 spacing faults (M5.b), 17 shorts
   * - Antennas
     - clean
     - 5 nets
     - clean
   * - ``clk_core`` insertion, skew, clock-path slew (own check)
     - 3.082, 0.913, 0.750 ns (15 pins over)
     - 3.015, 0.795, 0.648 ns (10 pins over)
     - 3.079, 0.906, 0.736 ns (14 pins over)
   * - Port register skew, typical clock slew (sign-off)
     - 0.559 ns, 185 ps
     - pass
     - 0.567 ns, 163 ps
   * - Farthest control register from a spare gate
     - 206 um
     - 270 um
     - 206 um
   * - Middle-channel decaps (planned 960)
     - 1,075
     - 813
     - 1,075
   * - Utilization
     - 64.9%
     - 65.1%
     - 65.1%
   * - Power, IR drop (estimates)
     - 17.6 mW, 0.64%
     - 17.4 mW, 0.62%
     - 17.6 mW, 0.66%

The ECO put in 19 gates, 39 buffers for slew and load and 162 hold buffers,
and resized 87 cells. Setup improved by 0.49 ns at sign-off, slew and load
violations fell, and the spare reach, the decaps and the antennas are the
first pass's. The worst path moved to slice 1's merge decoder fetch, whose
late segment arrives over the band::

  fail setup/func/slow_1p08V_125C: -0.3205 ns (at least 0),
    g_slice[1].u_slice.u_merge_decoder.u_fetch.link_flight$_DFFE_PP_/Q to
    g_slice[1].u_slice.u_capture.next_addr[8]$_DFF_P_/D; 21 of 12655 endpoints miss

Four figures ended a little worse than on the first pass. The sign-off's port
register skew, a spare flip-flop on a port path, rose from 0.559 to 0.567 ns:
the ECO's route moved wires of 30 clock nets, the core clock's root net among
them, and holding the clock nets don't-touch during that route did not stop
it. Gate enables of ``clk_core`` went from +0.786 to +0.745 ns and the inputs
from +0.219 to +0.214 ns (``make paths``), and the IR drop estimate from 0.64%
to 0.66% with the added cells. The sign-off's own rows for these stand in the
pending list where the target is missed.

Landing checks
--------------

``.ci/run`` in a clean clone of ``35783c6`` with an empty HOME (``ci25``)
passed in 51 minutes: 37 steps, the derivative's own clock check a listed
miss. Its DEFs equal those of ``build23`` and ``s2pass3``, the freeze's route
and the ECO's result included. A first try with both chains at full cores
(``ci24``) was set for about 64 minutes, since the two-slice chain (about 53
minutes alone) shared the cores with the four-slice sign-off runs, and was
stopped; the four-slice chain now runs at nice 5 with 5 sign-off cores.

The four-slice layouts do not change: ``make final eco2`` on the present flow
gave DEFs of the base and of both ECOs equal to those of ``build23``.

Not run or still open
---------------------

- The layout is not closed: routing at 64%, setup, the clock tree, data slew,
  DRC and LVS stay in the pending list with the figures above.
- The ECO's route is not repeatable between runs, as above.
- Density rules and the kit's extra DRC rules were not run on the derivative.
