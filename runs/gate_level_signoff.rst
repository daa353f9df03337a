Gate-level simulation, power and IR drop in sign-off
====================================================

Until this run the sign-off command's gatesim, power and ir checks stood in the
pending list with reasons that started with ``tool:``. Every gate-level run failed
at the first AXI reads, on both netlists::

  MISMATCH workload at 616.771 ns (core cycle 59): CONFIG reads 50535205, no slice count that the model takes
  MISMATCH regs at 553.615 ns (core cycle 53): INIT_BUSY low straight after the core reset

The checks were run again with command version 1.6d (run ``so_gatesim``, on the
layout of the old grid) and failed in the same way.

Cause
-----

The bench's AXI master is a class that writes the signals of the AXI interface
1 ns after a rising clock edge, and the DUT's ports were connected straight to
those interface signals. In the RTL every such port is read by a register, and
the runs pass. In the command's flattened netlist the address is decoded by
gates, and in its two-state simulator the decoded selects kept their old values
after the master's write, although the port itself showed the new address. A
copy of the ports through ``always @(axi.araddr)`` blocks, tried earlier, did
not help.

Fix
---

The bench now copies the eleven AXI inputs into its own variables at each
falling edge of the core clock and connects those to the DUT. The master drives
1 ns after a rising edge, so each input still reaches the port half a core
cycle before the edge that samples it, and the cycle-level drive is unchanged.
The design and the command were not changed.

The bench was first built by hand with the command's own Verilator line on the
synthesized netlist, where all ten runs passed from seed 1. Then the checks were
run by the command.

Results
-------

Sign-off run ``gatesim5`` (``--only bench,gatesim,power,ir``, layout of the new
grid, commit ``7844ec3`` less the pending rows)::

  PASS  bench        15 of 15 items passed, 546 s
  PASS  power        5 of 5 items passed, 769 s
  PASS  gatesim      20 of 20 items passed, 1070 s
  PASS  ir           2 of 2 items passed, 1181 s
  figures: bench_merge_line_cycles=623 bench_slices=4 bench_scanout_latency_cycles=8 power_mw=52.148

=====================================  =======================  ====================
Figure                                 Before (own stand-ins)    ``gatesim5``
=====================================  =======================  ====================
Gate-level runs passed                 0 of 20 (command)         20 of 20
Workload power                         40.3 mW (estimate)        52.1 mW
Worst static IR drop                   0.24 % (old grid)         0.36 % (4.36 mV)
=====================================  =======================  ====================

The command reads its activity from a run without cell delays, so glitch power
is left out. Its power and IR figures use the SRAMs' views as the kit gives
them and are estimates for the SRAMs' share. On the same new grid the project's
own grid solver, before it was retired, gave 0.94 % for VDD and 0.73 % for VSS
from the same feed points. That solver drew its activity from the four-state
simulator. The reason for the factor of two and a half between the two
figures was not looked into, and both lie far inside the 3 % limit.

The three pending rows were removed, and ``make gatesim-own`` and ``make
power-own``, which only stood in for these checks, were retired. The generator
of the sign-off feed points stays as ``make power-sources``.
