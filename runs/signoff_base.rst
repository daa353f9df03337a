Sign-off of the base layout
===========================

These runs were made on the base layout with single-cut via stacks under the
core straps (Global-route overflow south of the directory), built from commit ``f7c3510``. The
flow scripts have not changed since, and a rebuild from a clean clone gave the
same figures.

=============  ======  ========================================  =======
Run            Passed  Failed or open                            Verdict
=============  ======  ========================================  =======
``full4``      27      gatesim, power, ir (pending, ``tool:``)   OPEN
``gatesim5``   4       none (``--only bench,gatesim,power,ir``)  PARTIAL
``drc_extra``  1       none (``--only drc``, extra rules)        PARTIAL
``signoff2``   28      record                                    FAIL
``full5``      29      none                                      PASS
``signoff3``   29      none                                      PASS
=============  ======  ========================================  =======

``full4`` still used the old bench, whose AXI drive the command's gate-level
build could not follow. ``gatesim5`` ran the four affected checks with the
corrected bench (Gate-level simulation, power and IR drop in sign-off), and the pending list was
emptied.

``drc_extra`` ran the kit's extra DRC rules alone, with the configuration
``signoff/psr_engine_drc_extra.toml``, in 46 minutes::

  PASS  drc          3 of 3 items passed, 2776 s
          note: density was not checked

``signoff2`` is ``make signoff`` in a clean clone of commit ``fa65f1e``: the
flow, every own check and the whole sign-off run. Twelve of the thirteen steps
passed. The sign-off run failed only its record check, because the power
figure was new::

  FAIL  record       17 of 18 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The clone had no locked limits beside it, so its lock check read N/A. Every
other figure equalled those of ``full4``.

``full5`` is the whole run on the same layout in the project, with
``--record``, which wrote ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed, 1539 s
  PASS  lvs          14 of 14 items passed, 1615 s
  PASS  mutants      2 of 2 items passed, 1765 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS psr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff3`` is ``make signoff`` again in a clean clone, of commit
``da19184``, after the record. All 13 steps passed in 33 minutes, and the
sign-off run compared every figure with the record::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS psr_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  signoff: 13 passed, 0 failed

Its lock check read N/A for the same reason as in ``signoff2``.

==========================  =========  =========
Figure                      ``full3``  ``full5``
==========================  =========  =========
Setup slack (ns)            +0.420     +0.484
Hold slack (ns)             +0.049     +0.032
Cell area (mm2)             1.182      1.180
Wire length (m)             4.61       4.56
Global-route overflow       2          0
Workload power (mW)         .          52.1
Worst static IR drop        .          0.36 %
==========================  =========  =========

Hold slack fell by 17 ps with the new placement and stays positive at both
corners. The frozen, rebuilt, levels and faults checks had nothing to judge on
this one-level block without ECOs.

First ECO budget on this layout
-------------------------------

The routed layout was timed with the capture and descriptor budget of the
first ECO (``make timing STAGE=route CAPTURE_BUDGET_NS=6.85``) before any ECO
work. The worst paths at that budget still met timing::

  Startpoint: cap_psr (input port clocked by clk_core)          1.597   slack (MET)
  Endpoint: cap_ready (output port clocked by clk_core)         1.779   slack (MET)
  Startpoint: dsc_data[56] (input port clocked by clk_core)     0.115   slack (MET)  (hold)
  Endpoint: dsc_ready (output port clocked by clk_core)         0.244   slack (MET)  (hold)

On the previous grid the same trial left 1.73 ns and 2.08 ns, so the new
placement moved the port registers by less than 0.3 ns of budget.
