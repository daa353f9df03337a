ECOs on the closed base
=======================

Both ECOs were applied by make on the base layout of 3,160 x 1,977 um, in
run ``corner1`` (``make final eco2`` at commit ``e98a5a4``, whose trees aim
at 0.17 ns and whose timing takes each corner's capacitance factor, eight
threads). Each ECO opens the database before it, changes
it, routes what it touched and writes its own database, DEF, netlist, SPEF,
SDC and GDS into ``build/psr_engine/eco/``. The base database is not changed.
The same stages gave the same figures in the release run, ``make
signoff`` in a clean clone (run record Release 1.0 runs). The ECOs on the
earlier base of commit ``e01e755`` (runs ``rel1``, ``rel2``) moved the same
pins to the same places and added the same 21 buffers.

======================  ======================================================
Command                 Result
======================  ======================================================
``make eco1``           no path misses at 6.85 ns, the constraint change alone
``make eco2``           21 pins moved, 21 port buffers added, routed clean
``make eco-count``      passed: 0 cells changed by the first ECO, 21 by the
                        second
``make eco-count-bad``  failed on 3,001 cells, as expected
``make eco-checks``     utilization, floorplan with the bus on the east edge,
                        clocks in both modes at both corners: all pass
``make eco-scan-sim``   SCAN PASS, 16 chains shifted their pattern
``make eco-equiv``      four proofs, all equivalent
``make eco-equiv-bad``  difference found, as expected
``make eco-timing``     slack in the tables below
======================  ======================================================

First ECO
---------

The base was timed on its extracted wires with the capture and descriptor
budget at 6.85 ns. Nothing missed, so the ECO is the constraint change
alone, and its database is the base's, written again with the new SDC::

  eco1: capture and descriptor budget 6.85 ns
  eco1: eco1.before.rpt worst setup slack 0.401 ns, capture input 1.328 ns, ready output 2.275 ns
  eco1: no path misses, so the ECO is the constraint change alone

The limiting paths are the same before and after. On the input side it is
``cap_psr`` to ``u_capture.psr_level``: a repair buffer and two repair
inverters of 0.46, 0.49 and 0.37 ns, 1.43 ns from the port to the register.
On the output side it is ``u_capture.cap_ready_q`` to ``cap_ready``, 0.99 ns
from the clock pin through the output buffer and three hold buffers.

===============================  ======  ======
Func mode, flow timing (ns)      Before  After
===============================  ======  ======
Capture input, setup (slow)      +1.328  +1.328
Ready output, setup (slow)       +2.275  +2.275
Worst setup slack (slow)         +0.401  +0.401
Worst hold slack (fast)          +0.126  +0.126
===============================  ======  ======

Second ECO
----------

The timing generator's registers that drive the bus have a median height of
30.24 um, since the timing generator sits in the core's south-east corner.
The rule of the specification then puts the first pin on the first Metal3
track of the core, and the 21 pins span 18.90 um to 69.30 um at x =
3,159.64 um::

  eco2: bus centred on y 30.24 um, first pin at y 18.90 um, pitch 2.52 um on Metal3
  eco: 21 cells changed, 42 nets to route again
  eco: routed with no violation

Each pin got a ``sg13g2_buf_4`` at the core's east edge. The router started
with 19 violations, cleared them in its first pass, and found no antenna
violation.

===============================  =======  =======
Func mode, flow timing (ns)      Before   After
===============================  =======  =======
Scanout output, setup (slow)     +14.610  +14.142
Scanout output, hold (fast)      +0.139   +0.221
Worst setup slack (slow)         +0.401   +0.401
Worst hold slack (fast)          +0.126   +0.126
===============================  =======  =======

The worst scanout output is ``so_vsync``: 2.83 ns from its register's clock
pin, of which 0.32 ns in the new port buffer, against the 18.0 ns that the
40% budget leaves.

Counts and equivalence
----------------------

``make eco-count`` compared each ECO's DEF with its start's, fill aside::

  check: pass eco changes, 0 cells added, resized or moved of 78289, within 3000
  check: pass eco changes, 21 cells added, resized or moved of 78289, within 3000

and ``make eco-count-bad`` failed on its case of 2,998 added, one resized and
two moved cells::

  check: FAIL eco changes, 3001 cells added, resized or moved of 8, over the limit of 3000

``make eco-equiv`` proved both ECO netlists equivalent to the RTL, and each to
the netlist of its start, register by register. With one NAND of the second
ECO's netlist turned into a NOR, the comparison with its start reported the
difference (``make eco-equiv-bad``).

Sign-off
--------

``signoff run signoff/psr_engine_eco.toml --record`` on the build of run
``corner1`` (run ``eco3``, seven sign-off cores beside the base's run) judged
the layout after both ECOs against the locked limits, the ECO limits and the
base database as its frozen start::

  PASS  frozen       7 of 7 items passed, 1748 s
          note: pins: frozen.except allows 21 changes
  PASS  gatesim      20 of 20 items passed, 2650 s
  PASS  drc          3 of 3 items passed, 2826 s
  PASS  ir           2 of 2 items passed, 2900 s
  PASS  lvs          14 of 14 items passed, 2982 s
  PASS  mutants      2 of 2 items passed, 3348 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS psr_engine_eco: 31 passed; not applicable: levels, faults, record

Its figures: setup +0.381 ns and hold +0.126 ns (the base's), the worst
capture or descriptor output +2.497 ns at the 6.85 ns budget (``cap_ready``,
slow corner), cell area 1.1993 mm2, 78,297 placed cells, wire length
4.77 m, power 50.0 mW and IR drop 0.42 % (estimates). The release run
compares the rebuilt ECO layout with this record (run record Release 1.0
runs).

Trial on the first base
-----------------------

Before the revised floorplan closed, the same scripts ran on the first base
(3,260 x 2,145 um, sign-off run ``full5``). There too the first ECO was the
constraint change alone (+1.597 ns on the worst capture input), and the
second moved the bus to 273.42 to 323.82 um on the east edge and routed clean.
The repair branch of the first ECO, which neither base needs, was tried there
once with a budget of 8.8 ns, written outside the build folder: four
endpoints missed by up to 0.353 ns, timing repair resized five cells, and the
capture input ended at +0.145 ns. On the closed base it ran in run ``eco1_trial``, below.

Repair branch on the closed base
--------------------------------

Run ``eco1_trial`` ran the first ECO's stage on the closed base with a trial
budget of 8.4 ns in place of 6.85 ns, so that its repair branch has a miss to
mend, at commit ``c251da6`` on eight threads, with its database written
outside the build folder (``make /var/cache/eco_trial/eco1.odb
ECO_DIR=/var/cache/eco_trial ECO_CAPTURE_BUDGET_NS=8.4``)::

  eco1: capture and descriptor budget 8.4 ns
  eco1: eco1.before.rpt worst setup slack -0.222 ns, capture input -0.222 ns, ready output 0.725 ns
  eco: 3 cells changed, 5 nets to route again
  eco: routed with no violation
  eco1: eco1.after.rpt worst setup slack 0.150 ns, capture input 0.150 ns, ready output 0.725 ns

Two endpoints missed (``u_capture.psr_level`` from ``cap_psr``, -0.222 ns,
and ``u_capture.vsync_pulse``; total -0.28 ns). Timing repair sized three
cells up and inserted none, and the ECO routed the five nets that they touch
in 20 seconds. The worst capture input is then ``cap_vsync`` at +0.150 ns,
through its input buffer and two repair inverters; hold stays at +0.13 ns
(flow timing). This trial was not signed off, and the ECO scripts and
limits keep the 6.85 ns budget of the specification.
