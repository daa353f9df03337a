Gate-level simulation and power of the final layout
===================================================

These runs check the synthesized netlist (23:29) and the routed netlist and layout (23:33)
of the current base build with the project's own targets. They stand in for three checks
of the sign-off command that cannot give an answer on this design. In the command's
Verilator build of its flattened netlist, the STATUS register select, a purely
combinational net decoded from ``s_axi_araddr``, kept its old value after the port
changed. The first AXI reads therefore returned wrong data, every bench run failed on both
netlists, and the power and ir checks, which run the workload the same way, could not
start. The same bench passes on the same netlists in the four-state simulator, so the three
checks stay pending against the tool, and the targets below take their place.

Each target first copies ``synth.v``, ``final.v``, ``final.def`` and ``final.spef`` into
``build/power/``, so that a rebuild of the flow cannot change them during a run.

==========================  =============================================  ===========  =======
Target                      What it checks                                 Time         Result
==========================  =============================================  ===========  =======
``make gatesim-own``        ten bench runs, two netlists, five starts      see below    partial
``make gatesim-own-bad``    one gate before ``s_axi_rdata[3]`` swapped     3 min 35 s   fails
``make power-own``          workload power, static IR drop of VDD and VSS  13 min 21 s  pass
``make power-own-bad``      each rail fed at one corner point alone        6 s          fails
==========================  =============================================  ===========  =======

Gate-level bench
----------------

``make gatesim-own`` runs every entry of the bench's plusargs in ``design.json`` on both
netlists with the kit's cell models (``-nospecify``) and SRAM models (``-DFUNCTIONAL``),
at ``+period_ns=10.526``. The starts are X (four states), three random two-state starts of
``psr_engine`` and a two-state start of all ones. A run passes only when the simulator
exits 0 and the last line of its log is ``BENCH PASS``. ``GATESIM_STARTS``,
``GATESIM_NETLISTS`` and ``GATESIM_SELECT`` (a pattern on the plusargs) narrow the set, and
``GATESIM_JOBS`` (6 by default) bounds the parallel runs.

All 20 runs from X passed, in 2 min 18 s on 4 jobs::

  gatesim: pass synth     x         test=workload     41 s  exit 0
  gatesim: pass final     x         test=workload     65 s  exit 0
  gatesim: pass final     x         test=resets       62 s  exit 0
  gatesim: 20 of 20 runs passed

A two-state start makes the simulator run the block at its plain pace, about 30 times
slower than from X (``test=regs`` on the synthesized netlist took 4 s from X and 127 s
from all ones). The whole set of 80 two-state runs would take about 3 hours on 6 jobs, so
only a sample was run:

=========  ==========  ===============================================  ======
Netlist    Start       Runs (time of each)                              Result
=========  ==========  ===============================================  ======
synth      X           all 10 (4 to 41 s)                               pass
final      X           all 10 (7 to 65 s)                               pass
synth      random:1    regs, reserve, dsc, psr, scroll, latency         pass
                       (123 to 715 s)
final      random:1    regs, reserve, dsc, psr, scroll, latency         pass
                       (239 to 1,122 s)
synth      ones        regs (127 s), dsc (511 s)                        pass
final      ones        regs (295 s), dsc (1,003 s)                      pass
=========  ==========  ===============================================  ======

The other 64 two-state runs were not run to the end and remain unchecked: every run from
random:2 and random:3, ``workload``, ``blank``, ``fill`` and ``resets`` from any two-state
start, and ``reserve``, ``psr``, ``scroll`` and ``latency`` from all ones.

``make gatesim-own-bad`` swaps the gate that drives the D pin of the ``s_axi_rdata[3]``
flop for its dual in a copy of the synthesized netlist (``break_netlist.tcl driver``, here
an ``o21ai`` turned into an ``a21oi``) and runs the ten runs from X. Eight of ten fail, so
the target fails as it must::

  break_netlist: _083717_ before s_axi_rdata[3] is now sg13g2_a21oi
  gatesim: FAIL synth_bad x  test=regs  5 s  exit 1  MISMATCH regs at 6111.343 ns (core cycle 581):
    after reset, H_SYNC: register 024 reads 03c80340, exp...
  gatesim: 2 of 10 runs passed
  gatesim-own-bad: failed as expected

Only ``test=blank`` and ``test=psr`` passed the broken netlist.

Workload activity
-----------------

The workload run (``+test=workload``, 4.29 ms of simulated time) was first written as a
VCD, which reached 8 GB in its first 0.2 ms and was stopped. The simulator instead counts
the toggles and the high time of every net of ``psr_engine_tb.dut`` and writes them as
SAIF (5 MB, 13 min 15 s on one thread, ``BENCH PASS``). The file of this record was
written by the same command as the target's, started by hand. ``read_saif`` matches pins alone
and annotated only the 280 ports from this file, so ``scripts/power_activity.tcl`` gives
every pin of each net the net's toggle density and duty with ``set_power_activity``. All
77,478 nets of the layout were found, and 274,504 of 274,588 pins and ports (99.97%) have
their own activity. The 84 left are the 81 output ports and the three clock ports.

Power
-----

``scripts/power_report.tcl`` reads the final DEF with the typical Liberty of the cells and
SRAMs (``typ_1p20V_25C``), the functional SDC and the extracted SPEF, then reports power
over the whole workload:

==============  ========  =========  =======  =====  =====
Group (mW)      Internal  Switching  Leakage  Total  Share
==============  ========  =========  =======  =====  =====
Sequential      18.1      0.21       0.007    18.3   45.5%
Combinational   0.47      1.38       0.007    1.85   4.6%
Clock           7.07      8.07       0.001    15.1   37.6%
Macro           4.97      0.01       0.013    4.99   12.4%
Total           30.6      9.67       0.028    40.3   100%
==============  ========  =========  =======  =====  =====

The macro row is an estimate, because it rests on the SRAMs' Liberty models alone, at
the typical corner.

Static IR drop
--------------

The block's supply pins are its TopMetal1 straps (4.0 um wide, 75.6 um pitch, vertical).
The top level is assumed to run horizontal TopMetal2 straps of each net every 180 um, VDD
at y = 60 um and VSS 90 um above it. ``scripts/power_sources.tcl`` places a feed point at
every crossing that lies on one of the net's TopMetal1 wires, 516 for VDD and 462 for
VSS, writes them to ``signoff/psr_engine_power.toml`` for the sign-off configuration and
gives the same points to ``analyze_power_grid`` as voltage sources. The limit is 3% of
1.2 V.

======  ============  ============  ==============================
Rail    Drop (mV)     Drop (%)      Feed
======  ============  ============  ==============================
VDD     2.8           0.23          516 crossings, 180 um pitch
VSS     2.9           0.24          462 crossings, 180 um pitch
VDD     224.1         18.67         one point at (49.68, 60.0)
VSS     213.9         17.83         one point at (87.48, 150.0)
======  ============  ============  ==============================

The first two rows are ``make power-own`` (``check: pass``), and the last two are
``make power-own-bad``, which keeps only the south-west crossing of each rail::

  power: FAIL VDD static drop 224.1 mV (18.67% of 1.2 V) over 3.00%, 189125 nodes
  power: FAIL VSS static drop 213.9 mV (17.83% of 1.2 V) over 3.00%, 189112 nodes
  check: FAIL
  power-own-bad: failed as expected

The drops are estimates. The SRAMs are seen through their abstract LEF views, so their
current enters at their supply pins and the drop inside the arrays is not included. The
current is the workload's average at the typical corner, and the drop above the
TopMetal2 crossings belongs to the top level's budget.

Unchecked
---------

Of the 100 gate-level runs, 64 two-state runs were not run to the end (see the table in
the gate-level section). The activity is taken from the whole workload run, including reset and register
set-up, which take the first 127 us of 4.29 ms.
