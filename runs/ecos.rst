ECOs on the closed base
=======================

Both ECOs were applied by make on the base layout of 3,160 x 1,977 um, in
release run ``rel1`` (``make signoff`` in a clean clone of commit
``e01e755``, eight threads). Each ECO opens the database before it, changes
it, routes what it touched and writes its own database, DEF, netlist, SPEF,
SDC and GDS into ``build/psr_engine/eco/``. The base database is not changed.
The same stages, run by ``.ci/run`` in a second clean clone of the same
commit, gave the same figures.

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
  eco1: eco1.before.rpt worst setup slack 0.340 ns, capture input 1.317 ns, ready output 2.394 ns
  eco1: no path misses, so the ECO is the constraint change alone

The limiting paths are the same before and after. On the input side it is
``cap_vsync`` to ``u_capture.vsync_pulse``: the input buffer, a slew buffer
and two repair inverters of 0.41 ns each, 1.42 ns from the port to the
register. On the output side it is ``u_capture.dsc_ready_q`` to
``dsc_ready``, 0.93 ns from the clock pin through the output buffer and two
hold buffers.

===============================  ======  ======
Func mode, flow timing (ns)      Before  After
===============================  ======  ======
Capture input, setup (slow)      +1.317  +1.317
Ready output, setup (slow)       +2.394  +2.394
Worst setup slack (slow)         +0.340  +0.340
Worst hold slack (fast)          +0.116  +0.116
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
Scanout output, setup (slow)     +14.587  +14.155
Scanout output, hold (fast)      +0.150   +0.266
Worst setup slack (slow)         +0.340   +0.340
Worst hold slack (fast)          +0.116   +0.116
===============================  =======  =======

The worst scanout output is ``so_vsync``: 2.88 ns from its register's clock
pin, of which 0.31 ns in the new port buffer, against the 18.0 ns that the
40% budget leaves.

Counts and equivalence
----------------------

``make eco-count`` compared each ECO's DEF with its start's, fill aside::

  check: pass eco changes, 0 cells added, resized or moved of 79048, within 3000
  check: pass eco changes, 21 cells added, resized or moved of 79048, within 3000

and ``make eco-count-bad`` failed on its case of 2,998 added, one resized and
two moved cells::

  check: FAIL eco changes, 3001 cells added, resized or moved of 8, over the limit of 3000

``make eco-equiv`` proved both ECO netlists equivalent to the RTL, and each to
the netlist of its start, register by register. With one NAND of the second
ECO's netlist turned into a NOR, the comparison with its start reported the
difference (``make eco-equiv-bad``).

Sign-off
--------

ECO_SIGNOFF_PLACEHOLDER

Trial on the first base
-----------------------

Before the revised floorplan closed, the same scripts ran on the first base
(3,260 x 2,145 um, sign-off run ``full5``). There too the first ECO was the
constraint change alone (+1.597 ns on the worst capture input), and the
second moved the bus to 273.42 to 323.82 um on the east edge and routed clean.
The repair branch of the first ECO, which neither base needs, was tried there
once with a budget of 8.8 ns, written outside the build folder: four
endpoints missed by up to 0.353 ns, timing repair resized five cells, and the
capture input ended at +0.145 ns. That branch has not run on the closed base.
