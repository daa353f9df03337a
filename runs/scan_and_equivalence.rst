Scan shift and equivalence of the routed netlist
================================================

These runs check the routed netlist ``final.v`` of the layout built at 23:33 from the RTL
as committed with the allocation fix (synthesis at 23:29: 64,850 cells, 9,386 registers).
Each target first copies ``final.v``, ``synth.v``, the synthesis stages and the flow's
stitch report into ``build/scan/``, so that a rebuild of the flow cannot change them
during a run. All runs used at most 4 threads.

========================  =====================================  ========  ======
Target                    What it checks                         Time      Result
========================  =====================================  ========  ======
``make scan-sim``         chains traced, then shifted             10-15 s  pass
``make scan-sim-bad``     two chains cross halfway                19 s     fails
``make equiv``            RTL against the routed netlist          20 s     pass
``make equiv-layout``     synthesized against routed netlist      4 s      pass
``make equiv-bad``        one NAND turned into a NOR              88 s     fails
========================  =====================================  ========  ======

Scan shift
----------

``scripts/scan_chains.tcl`` reads the flat netlist and follows each ``scan_out[i]`` back
through buffers, inverters and the SCD pins of the scan flops to ``scan_in[i]``. On the
way it checks that every flop of chain i is clocked from that chain's clock and has its
SCE on ``scan_en``, and that no flop is on two chains or on none. The lengths must equal
those of the flow's stitch report. It writes ``build/scan/scan_chains.svh`` with the
lengths and ``scan_chains.txt`` with the flops in shift order.

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1
and the resets released, and runs all three clocks at 50 ns. It shifts a 136-bit pattern
into every chain at once (alternating bits, pairs, a walking one, a walking zero, the
chain number and 64 bits of a chain's own LFSR) for 770 cycles, the longest chain plus
the pattern. Each ``scan_out[i]`` must deliver the pattern, without X, starting exactly
after its chain's length. The simulator runs the netlist with the kit's cell models
(``-nospecify``) and the SRAM models (``-DFUNCTIONAL``).

=====  =========  ======  ======
Chain  Clock      Flops   Result
=====  =========  ======  ======
0      clk_core   633     pass
1-3    clk_core   634     pass
4      clk_core   633     pass
5-8    clk_core   634     pass
9      clk_core   633     pass
10-13  clk_core   634     pass
14     clk_axi    201     pass
15     clk_panel  312     pass
=====  =========  ======  ======

All 9,386 flops are on the chains, and no bit was lost at the clock gates or between
leaves of the clock tree, although the cell models have no delay.

``make scan-sim-bad`` swaps the SCD nets of the middle flops of chains 3 and 9 in a copy.
Both parts fail, as they must::

  scan_chains: FAIL chain 3 is broken after 633 flops from its output: it starts at scan_in[9]
  scan_chains: FAIL chain 9 is broken after 634 flops from its output: it starts at scan_in[3]
  ERROR: tests/scan/scan_shift_tb.sv:135: SCAN chain  3:  634 flops, 62 of 136 bits wrong (0 unknown), FAIL
  ERROR: tests/scan/scan_shift_tb.sv:135: SCAN chain  9:  633 flops, 62 of 136 bits wrong (0 unknown), FAIL

Equivalence
-----------

``make equiv`` writes the reference of the RTL without ``scan_out`` and removes that port
from a copy of the routed netlist, since the RTL ties it low. The job lists the three
clocks, turns the control rule off, holds ``scan_en`` and ``test_mode`` at 0, takes the
synthesis stages as hints and runs in the real folder under the build link
(``/var/cache/psr_build/scan/equiv/rtl``). The reference reports two x sources (a
constant and a read of ``walk_entry`` that can pass its end), so the job lets an x of the
RTL take any value. The result::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
  test_mode=0; ... boxes, compared at their pins alone: 13

``make equiv-layout`` compares the synthesized netlist with the routed one, register by
register. It passed in 4 s and shows that scan insertion, repair and routing changed
nothing in functional mode.

``make equiv-bad`` turns the first two-input NAND (``_056998_``) of a copy into a NOR.
Both checks end as NOT-EQUIVALENT (exit 1) and name that cell first::

  Found difference for PO: u_xbar.g_bank[5].u_port.u_sram.u_macro.A_ADDR[10] (index 0)
  diagnosis: suspect: _056998_ (sg13g2_nor2_1) net _001571_, should be the complement of the golden's _699_[4]; a change here can mend all

A netlist older than the RTL
----------------------------

The first runs compared the working-tree RTL with the layout that had been built at 23:01,
before ``merge_ctrl.sv``, ``seg_alloc.sv`` and ``psr_engine.sv`` changed at 23:13. They
failed (exit 1 after 64 s in mode replace, and after 235 s from a reset of all three
domains). The difference showed at ``u_xbar.g_bank[1].u_port.u_sram.u_macro.A_WEN``,
reached through ``u_merge.ctx_head``. The synthesized netlist of the same build failed
in the same way, and it matched the routed one register by register. Once the flow had
been rebuilt from the current RTL, ``make equiv`` passed. The target now names every RTL
file that is newer than the copied netlist before it runs.

Not checked
-----------

The equivalence covers functional mode only. Shift and capture with ``test_mode`` = 1,
glitches on clocks and resets, and the clock-domain crossings are left to the scan shift
above and to sign-off's crossing check. The shift uses zero-delay cell models, so it
shows the connection of the chains and not their hold timing. No capture cycle and no
ATPG pattern was run.
