First sign-off runs
===================

Three whole runs of the sign-off command were made on the routed block in
both modes at the slow, typical and fast corners. The last, ``full3``, was
recorded in ``runs/signoff.csv``.

==============  ======  ============================================================  ==========
Run             Passed  Failed or open                                                Verdict
==============  ======  ============================================================  ==========
``full1``       22      bench, coverage, mutants, gatesim, power, ir, goals, record   FAIL
``full2``       26      gatesim, power, ir, record                                    FAIL
``full3``       26      gatesim, power, ir (pending, ``tool:``)                       OPEN
``signoff``     27      gatesim, power, ir (pending, ``tool:``)                       OPEN
==============  ======  ============================================================  ==========

``full1`` ran with a design description that named only the first bench
files, so the bench did not build, and every check that runs the bench
failed with it. Timing, routing, DRC and LVS passed on that layout.

Gate-level simulation
---------------------

In ``full2`` the bench passed on the RTL, but every gate-level run failed on
both netlists at the first AXI reads::

  MISMATCH workload at 616.771 ns (core cycle 59): CONFIG reads 50535205, no slice count that the model takes
  MISMATCH regs at 553.615 ns (core cycle 53): INIT_BUSY low straight after the core reset

The command's own build of the run was repeated with a monitor bound into
the bench. At the clock edge that took the read of ``STATUS``, the input
``s_axi_araddr[3]`` and its buffered net were 1, but the ``STATUS`` select
that is decoded from it in the flattened netlist was still 0, although every
input of that select was known and no clock lies on the path. The read
therefore returned ``ID``. Routing the AXI inputs through module-level
variables in the bench changed nothing. The same bench passes on the same
netlists in the four-state simulator, from X and from random two-state
starts, so the fault lies in the command's gate-level build, not in the
netlist. The ``gatesim``, ``power`` and ``ir`` checks are listed as pending
with reasons that start with ``tool:``, and ``make gatesim-own`` and ``make
power-own`` stand in (Gate-level simulation and power of the final layout).

Figures
-------

======================  ========  ========
Figure                  full2     full3
======================  ========  ========
Setup slack (ns)        +0.260    +0.420
Hold slack (ns)         +0.038    +0.049
Cell area (mm2)         1.189     1.182
Wire length (m)         4.71      4.61
Synthesized cells       64,837    64,837
Merge cycles x slices   2,492     2,492
Scanout latency         8         8
======================  ========  ========

``full3`` ran on the layout with the pockets south of the directory blocked
(Global-route overflow south of the directory). The kit's extra DRC rules and the density
rules were not run, and the frozen, rebuilt, levels and faults checks had
nothing to judge.

The run ``signoff``, made by ``make signoff``, rebuilt the block from a clean build folder and ran
every own check, the stand-ins and the whole sign-off run in one go. All 16
steps passed, and the sign-off run gave the same slack figures as ``full3``
and passed its record check against ``runs/signoff.csv``.
