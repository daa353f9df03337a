Sizing and first bench runs
===========================

First synthesis
---------------

The first synthesis of the whole block at four slices gave 64,832 cells with
9,518 registers (5.155 mm2 with the macros), and the last one before RTL
freeze 64,850 cells with 9,386 registers. A slice synthesized to about 9,400
cells with 1,402 flip-flops, well under the plan's estimate of 13,000, and
the other units also came in under their estimates, so the block is about
65,000 cells against the plan's 90,000.

Four slices is the largest value that the specification accepts, so
``SLICES`` stays at 4. The placed standard-cell area is 1.195 mm2 against the
1.65 mm2 that 64% of the core less the macros allows, and the flip-flops are
14% of the cells, within the budget of about 10,000.

========================  ============  ==========
Figure                    Plan          Synthesis
========================  ============  ==========
Cells                     about 90,000  64,850
Registers                 about 10,000  9,386
Cells of one slice        13,000        9,428
Placed cell area (mm2)    1.65 at most  1.195
========================  ============  ==========

Scroll case
-----------

The first bench runs on the integrated RTL passed nine of ten runs. The
``scroll`` run failed on the line after a storage error::

  MERGE_COUNT is 50, expected 51
  FAIL_LINE is 0x002a0001, expected 0x00290001
  FREE_COUNT is 146, expected 186

Line 41 failed as the model predicted, but line 42 failed too, although it
needed one segment and 26 would be free once line 41's new segments were
returned. The merge pipeline overlaps two lines, and line 42 asked for its
head segment while line 41 was still being built. The free list was empty at
that moment, and nothing was on its way back yet, so the allocator failed
line 42 at once.

Two changes fixed it. An allocation that finds no free segment now fails
only for the oldest line in flight, and waits otherwise. The next line takes
its head segment only once the older line has stopped allocating. The lines
therefore allocate in the order that the no-error rule assumes.

================================  ==========  =========
Run                               Before      After
================================  ==========  =========
``scroll``                        fail        pass
Other nine runs                   pass        pass
``FIGURE merge_line_cycles``      609         623
Goal ``merge_line_cycles * 4``    2,436       2,492 (at most 2,520)
================================  ==========  =========

The wait for the older line costs 14 cycles a line in a full-screen update,
which stays within the throughput goal.

Not checked
-----------

The storage outcome between the two bounds of the no-error rule, which
depends on where scanout is, is not tested with scanout running.
