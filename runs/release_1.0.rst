Release 1.0 runs
================

These runs built and signed off the base layout on the 3,160 x 1,977 um die
and the layout after both ECOs, each from a clean clone placed beside the
locked limits, so that the sign-off command compared the project with the
lock. ``rel3`` is the release run. ``rel1`` and ``rel2`` signed off the
layout of commit ``e01e755``, before the trees aimed at 0.17 ns and the
corners took their capacitance factors (run record Closure at the 64%
outline, Corner capacitance); their sections below keep what they measured. Every run used eight threads for the flow and eight sign-off cores,
unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
     - Time
   * - ``rel1``
     - ``make signoff``, clean clone of ``e01e755``
     - 24 of 25 steps; the ECO sign-off failed only its record
     - 47 min
   * - ``ci1``
     - ``.ci/run``, clean clone of ``e01e755``, empty HOME
     - ``ci: 21 passed, 0 failed``
     - 34 min
   * - ``drc_extra2``
     - the kit's extra DRC rules on the base (``rel1``'s build, 4 cores)
     - PASS
     - 47 min
   * - ``eco_record``
     - the ECO sign-off with ``--record`` (``rel1``'s build)
     - SIGNOFF PASS, 17 figures written
     - 32 min
   * - ``drc_extra_eco``
     - the kit's extra DRC rules after both ECOs (``rel1``'s build, 3 cores)
     - PASS
     - 50 min
   * - ``rel2``
     - ``make signoff``, clean clone of ``ae26f74``
     - 25 of 25 steps; both layouts SIGNOFF PASS against their records
     - 112 min
   * - ``ci2``
     - ``.ci/run``, clean clone of ``ae26f74``, empty HOME
     - ``ci: 21 passed, 0 failed``
     - 53 min
   * - ``rel3``
     - ``make signoff``, clean clone of ``744ca0b``
     - 25 of 25 steps; both layouts SIGNOFF PASS against their records
     - 113 min
   * - ``ci3``
     - ``.ci/run``, clean clone of ``744ca0b``, empty HOME
     - ``ci: 21 passed, 0 failed``
     - 54 min
   * - ``drc_extra3``
     - the kit's extra DRC rules on the base of ``corner1`` (2 cores), whose
       DEF equals ``rel3``'s byte for byte
     - not finished: still running after 165 min when that machine was
       replaced
     - over 165 min
   * - ``drc_extra_eco3``
     - the same after both ECOs
     - not finished, as ``drc_extra3``
     - over 165 min
   * - ``ci4``
     - ``.ci/run``, clean clone of ``dc28399`` (the release's flow and
       checks), empty HOME, on the machine after ``rel3``'s
     - ``ci: 21 passed, 0 failed``
     - 49 min
   * - ``drc_extra4``
     - the kit's extra DRC rules on the base, built by ``make`` at
       ``dc28399`` on that machine (4 cores)
     - PASS
     - 81 min
   * - ``drc_extra_eco4``
     - the same after both ECOs (4 cores)
     - PASS
     - 82 min
   * - ``rel4``
     - ``make signoff``, clean clone of ``6bb4dc7`` (the release's flow and
       checks), on the machine of ``ci4``, alone on it
     - 25 of 25 steps; both layouts SIGNOFF PASS against their records
     - 110 min

``rel1``, ``ci1`` and the two DRC runs overlapped on the machine's 15 cores,
and so did ``rel2`` and ``ci2``, ``rel3``, ``ci3`` and the DRC runs on
the next machine, and ``ci4`` and the two DRC runs on the one after it, so
their times are longer than a run alone.

Earlier base, rel1: base layout
-------------------------------

The whole sign-off run ``full`` inside ``rel1``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  gatesim      20 of 20 items passed, 1445 s
  PASS  drc          3 of 3 items passed, 1508 s
  PASS  lvs          14 of 14 items passed, 1515 s
  PASS  ir           2 of 2 items passed, 1654 s
  PASS  mutants      2 of 2 items passed, 1833 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS psr_engine: 31 passed; not applicable: frozen, levels, faults

Its figures equal the record in ``runs/signoff.csv``, written by a run of the
same flow on the previous machine: setup +0.155 ns, hold +0.114 ns, cell
area 1.2075 mm2, wire length 4.72 m, power 49.9 mW (estimate), IR drop
0.37 % (4.5 mV, estimate). The frozen check has no start database in the
base configuration, and levels and faults have nothing to judge in this
one-level block. The views that ``rel1`` built equal, byte for byte, the eight committed
views, which were built on the previous machine, and the base and ECO DEFs of
``rel1`` and ``ci1`` are identical; ``ci1``'s layout groups printed the same
slack figures.

``drc_extra2`` ran ``signoff run signoff/psr_engine_drc_extra.toml --only drc``
on the base::

  PASS  drc          3 of 3 items passed, 2797 s
          note: density was not checked

Earlier base, rel1: layout after both ECOs
------------------------------------------

The whole sign-off run ``eco_full`` inside ``rel1`` passed every check but the
record, for which ``runs/signoff.csv`` had no row yet::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  frozen       7 of 7 items passed, 557 s
          note: pins: frozen.except allows 21 changes
  PASS  gatesim      20 of 20 items passed, 1505 s
  PASS  ir           2 of 2 items passed, 1575 s
  PASS  drc          3 of 3 items passed, 1599 s
  PASS  lvs          14 of 14 items passed, 1643 s
  PASS  mutants      2 of 2 items passed, 1886 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for psr_engine_eco: run once with --record, and commit it
  SIGNOFF FAIL psr_engine_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

The frozen check found no change in the ports, logic, clock tree, placement,
other pins or outline against the base, and counted 21 cells added, none
removed, resized or moved, and 47 nets rerouted. Its figures: setup
+0.155 ns and hold +0.114 ns (the base's), the worst capture or descriptor
output +2.516 ns at the 6.85 ns budget (slow corner), cell area 1.2078 mm2,
wire length 4.73 m, power 49.9 mW and IR drop 0.37 % (estimates).

``eco_record`` ran the same configuration on the same build with
``--record``, which wrote the ECO configuration's 17 figures into
``runs/signoff.csv`` beside the base's::

  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS psr_engine_eco: 31 passed; not applicable: levels, faults, record

``drc_extra_eco`` ran the kit's extra DRC rules on the layout after both
ECOs (``signoff run signoff/psr_engine_drc_extra.toml -D layout=eco/eco2
--only drc``)::

  PASS  drc          3 of 3 items passed, 3001 s
          note: density was not checked

Earlier base, rel2
------------------

``rel2`` ran ``make signoff NUM_THREADS=8 SIGNOFF_CORES=8`` in a clean clone
of commit ``ae26f74`` beside the locked limits, on a new machine whose build
folder started empty. All 25 steps passed: the flow, the own checks and their
bad inputs, both ECOs with their count, scan shift and equivalence, the views
(compared by ``[[rebuilt]]``, and the clone's committed views unchanged), and
both sign-off runs, each compared with its record::

  SIGNOFF PASS psr_engine: 31 passed; not applicable: frozen, levels, faults
  PASS  frozen       7 of 7 items passed, 780 s
          note: pins: frozen.except allows 21 changes
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS psr_engine_eco: 32 passed; not applicable: levels, faults
  signoff: 25 passed, 0 failed

The ECO run's figures: setup +0.155 ns, hold +0.114 ns, cell area
1.2078 mm2, wire length 4.73 m, power 49.9 mW (estimate); the base's equal
its record, which ``rel1`` wrote. Both mutant runs left survivors 4, 28, 99
and 111, as listed in the verification plan's known weaknesses.

Release commit
--------------

``rel3`` ran ``make signoff NUM_THREADS=8 SIGNOFF_CORES=8`` in a clean clone
of commit ``744ca0b`` beside the locked limits, with an empty build folder.
All 25 steps passed: the flow, the own checks and their bad inputs, both ECOs
with their count, scan shift and equivalence, the views (compared by
``[[rebuilt]]``; the clone's committed views unchanged), and both sign-off
runs, each compared with the record that ``full3`` and ``eco3`` wrote::

  SIGNOFF PASS psr_engine: 31 passed; not applicable: frozen, levels, faults
  PASS  frozen       7 of 7 items passed, 1703 s
          note: pins: frozen.except allows 21 changes
  PASS  drc          3 of 3 items passed, 2833 s
  PASS  mutants      2 of 2 items passed, 2958 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS psr_engine_eco: 32 passed; not applicable: levels, faults
  signoff: 25 passed, 0 failed

Figures, base and after both ECOs: setup +0.381 ns and hold +0.126 ns, cell
area 1.1990 and 1.1993 mm2, wire length 4.76 and 4.77 m, power 50.0 mW and
IR drop 0.42 % (estimates). The base and ECO DEFs of ``rel3`` equal those of
run ``corner1`` byte for byte. Both mutant runs left survivors 4, 28, 99 and
111, as listed in the verification plan's known weaknesses. ``ci3`` ran
``.ci/run`` on another clean clone of the same commit at the same time.

The kit's extra DRC rules (``drc_extra3``, ``drc_extra_eco3``) were started
on the layouts of run ``corner1`` with two cores each and had not finished
when the release was recorded: after 165 minutes each was still in the kit's
maximal deck, and the machine was then replaced.

Extra DRC rules on the release layouts
--------------------------------------

On the machine of ``ci4`` the base and ECO layouts were built again by ``make
build/psr_engine/eco/eco2.gds NUM_THREADS=8`` at commit ``dc28399``, whose
flow, ECO scripts and checks are those of the release commit. Both DEFs equal
those of ``ci4``, built on the same machine from a clean clone, byte for
byte, and ``ci4``'s layout groups printed the recorded figures of both
layouts (setup +0.3815 ns, hold +0.12591 ns, cell area 1.1990 and 1.1993 mm2,
wire length 4.7582 and 4.7665 m). The DEFs of ``rel3`` and ``corner1`` were
lost with the earlier machine, so the byte comparison with them was not made. ``drc_extra4`` ran ``signoff run signoff/psr_engine_drc_extra.toml
--only drc -j 4`` on the base and ``drc_extra_eco4`` the same with ``-D
layout=eco/eco2``, side by side and beside ``ci4``::

  PASS  drc          3 of 3 items passed, 4865 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, ... (the kit's)
          note: density was not checked

  PASS  drc          3 of 3 items passed, 4898 s    (after both ECOs)

The SRAMs are checked as the kit's black boxes, and the density rules were
not run.

``rel4`` then ran ``make signoff NUM_THREADS=8 SIGNOFF_CORES=8`` in a clean
clone of commit ``6bb4dc7``, which differs from the release commit only in
documents and run records, alone on the same machine. All 25 steps passed,
and the clone's committed views were unchanged::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS psr_engine: 31 passed; not applicable: frozen, levels, faults
  PASS  frozen       7 of 7 items passed, 773 s
          note: pins: frozen.except allows 21 changes
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS psr_engine_eco: 32 passed; not applicable: levels, faults
  signoff: 25 passed, 0 failed

Its base and ECO DEFs equal those of ``ci4`` and of the build that
``drc_extra4`` and ``drc_extra_eco4`` checked, byte for byte.
