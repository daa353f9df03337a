First layouts of the engine
===========================

These runs took the engine's RTL, as it stood in the working tree, from synthesis to a
merged GDS. Synthesis gave 64,832 cells with 9,518 registers (5.155 mm2 with the
macros), an estimated 0.04 ns to spare at 10.526 ns, and a proved self-check. Every flop
was swapped for its scan twin, and the 16 chains hold all 9,518 scan flops: 14 of 643 or
644 flops in clk_core, 201 in clk_axi and 312 in clk_panel. Each run below then went from
the floorplan to the final views in under two minutes on 8 threads.

Sign-off's own checks were run on these layouts with a trial configuration that lists the
two modes and the kit's SRAMs (``signoff run --only timing,placement,macros,grid,routing,
antenna``), since the project's configuration is not written yet.

AXI tree
--------

The tree builder left clk_axi's 201 registers at 0.49 ns against about 1.9 ns for
clk_core. The clock tree script delays the AXI root, one buffer at a time near the
``clk_axi`` pin, until its mean latency meets the core's. In the first run the pin's
position was read with the status word of ``getFirstPinLocation`` in place of x, and the
buffers were legalized at the west edge of the die, 2.5 mm from the pin. The clock report
then failed::

  check: FAIL clk_core and clk_axi mean latencies 0.717 ns apart, over the skew limit

With the position read right, 11 buffers next to the pin bring the two means within
0.029 ns at the slow corner and 0.106 ns at the fast one.

Tie cells and reset pins
------------------------

Synthesis ties the RESET_B pins of all 9,518 flops, whose resets are synchronous, to one
tie cell. Placement repaired that net before splitting it, and buffered it across the die,
so sign-off found::

  fail slew/func/slow_1p08V_125C: 27 pins over; worst u_xbar.g_bank[6].u_port.u_sram.rdata[1]$_DFF_P_/RESET_B 3.01 ns (at most 2.507)

Giving every tied pin its own tie cell before the first placement (10,109 high and 1,867
low) and letting repair share them by place (8,154 removed again) cleared it.

Shift mode and crossings
------------------------

In shift, every clock runs at 50 ns from the tester, and the first shift constraints
timed the functional paths into the synchronizers like any other::

  fail hold/shift/fast_1p32V_m40C: -0.092116 ns (at least 0), u_timing.panel_underrun$_DFF_P_/Q to u_axi.u_underrun_sync.meta$_DFF_P_/D

A scan flop takes its scan input in shift, so these paths carry nothing there. The shift
constraints now keep the functional bounds on the crossings to and from clk_panel.

SRAM clocks and input buffers
-----------------------------

At the fast corner the directory's clock came 21 ps after the first of its 56 read-data
registers. The clock tree script now moves an SRAM's clock pin up the tree, a level at a
time, while it is later than its read-data registers. The directory moved up one level and
now leads them by 25 ps at the fast corner and 0.24 ns at the slow one. Timing repair had
also taken out the input buffer of ``rst_panel_n``, which sign-off's ``port_buffers``
reported. A second ``buffer_ports -inputs`` after each repair puts such buffers back (1
after the tree, 6 after global routing).

Results
-------

======================  =========  ========  =========  ================  ===  ===========
Run                     WNS (ns)   TNS (ns)  Hold (ns)  Sign-off fails    DRC  Utilization
======================  =========  ========  =========  ================  ===  ===========
Root buffers misplaced  tree only  .         .          (clock report)    .    46.0 %
Ties behind buffers     +0.38      0         +0.07      slew, shift hold  0    46.1 %
Ties split, SRAM clock  +0.41      0         +0.08      port_buffers      0    46.2 %
Input buffers restored  +0.40      0         +0.08      none              0    46.2 %
======================  =========  ========  =========  ================  ===  ===========

Slacks are the flow's own, on extracted wires at both corners. On the last layout sign-off
read a setup slack of 0.386 ns and a hold slack of 0.067 ns over both modes and three
corners, and placement, grid, macros, antenna, parasitics, electrical, corners, slack,
exceptions, constrained, clocks, sdc and routing all passed (``SIGNOFF PARTIAL``, 13
checks). Standard cells take 1.195 mm2 and the signal wires 4.54 m. Global routing ends
with 26 gcell edges one track over the adjusted capacity, all in the middle of the band
near x 1220 to 1300 um and y 950 to 1000 um, where the crossbar's buses cross. Detailed
routing leaves no violation.

The clock report on the routed layout, with wires estimated from the placement:

=========  ====================  ===============  ====================  ===============
Clock      Insertion, slow (ns)  Skew, slow (ns)  Insertion, fast (ns)  Skew, fast (ns)
=========  ====================  ===============  ====================  ===============
clk_core   1.904                 0.125            0.955                 0.114
clk_axi    1.867                 0.011            0.795                 0.006
clk_panel  1.388                 0.019            0.738                 0.076
=========  ====================  ===============  ====================  ===============

A last run from an empty build folder (``make clean-flow final``) took the RTL as it stood
later, 64,543 cells with 9,386 registers, to the GDS in 1 min 46 s: setup +0.39 ns, hold
+0.08 ns, no router violation, 44 gcell edges one track over the adjusted capacity, 45.6 %
utilization, and the clock, floorplan and utilization checks all passing. This RTL was
still changing, so the figures above move by a few percent from run to run.

ECO 1 trial
-----------

With the capture and descriptor budget at 6.85 ns (``make timing CAPTURE_BUDGET_NS=6.85``)
the routed base layout keeps 1.666 ns on the worst capture input (``cap_vsync`` to
``u_capture.vsync_pulse``) and 2.164 ns on the worst ready output, so ECO 1 needs no
change to the tree. That input path still spends 0.74 ns in its input buffer, and its
register is clocked 0.2 ns before the mean, which the pin registers' placement should
improve.

Not checked
-----------

DRC and LVS decks, the power and IR checks (no workload yet), equivalence of the routed
netlist, and a scan shift simulation were not run on these layouts.
