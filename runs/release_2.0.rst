Release 2.0
===========

Release 2.0 folds revision 2 into the source and gates the clocks. The
function, the clocks, the outline, the pins, the SRAMs and the four slices are
those of release 1.2. This record gives the power of release 1.2 that led to
the change, the gating, the faults found in the flow while closing the gated
base, and the figures before and after.

Power of release 1.2
--------------------

``make power-report`` read the sign-off run ``full12`` of release 1.2 (its
per-instance power, the workload's activity and the routed netlist). The
workload run draws 50.4 mW at the typical corner, averaged over the whole
run.

.. list-table:: Power by group, release 1.2 (``full12``)
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Flip-flops
     - 9,468
     - 31.03
   * - Clock tree, leaf buffers
     - 1,425
     - 7.70
   * - Clock tree, upper levels
     - 362
     - 4.69
   * - Clock gates
     - 4
     - 0.02
   * - SRAM, capture buffers
     - 2
     - 3.49
   * - SRAM, banks
     - 7
     - 0.95
   * - SRAM, the rest
     - 4
     - 0.55
   * - Logic
     - 50,495
     - 1.13
   * - Repair, hold and other buffers
     - 13,548
     - 0.82

.. list-table:: Power by unit, release 1.2 (``full12``), mW
   :header-rows: 1

   * - Unit
     - Flip-flops
     - In flip-flops
     - In the clock tree
     - Total
   * - Four slices
     - 5,612
     - 18.01
     - 7.05
     - 26.08
   * - Capture
     - 686
     - 2.61
     - 0.65
     - 7.14
   * - Crossbar
     - 1,164
     - 4.11
     - 1.22
     - 6.35
   * - Scanout control
     - 553
     - 2.04
     - 0.51
     - 2.70
   * - Allocator
     - 514
     - 1.87
     - 0.47
     - 2.49
   * - Merge control
     - 320
     - 1.13
     - 0.29
     - 1.42
   * - Timing generator
     - 246
     - 0.39
     - 0.14
     - 0.62
   * - AXI4-Lite registers
     - 199
     - 0.40
     - 0.12
     - 0.52

The slice gates were the only gates. Each held 1,403 flip-flops and was open
in 88.2% to 88.7% of the cycles. The load rate of a register group is the
share of cycles in which its hold logic picks new data, read from the static
probability of the select net in the activity; 122 of the 9,468 flip-flops had
a structure that the report could not read and are left out.

.. list-table:: Largest register groups by power, release 1.2
   :header-rows: 1

   * - Group
     - Bits
     - uW
     - Load rate
   * - ``u_xbar.ret_data_q``
     - 512
     - 1,855
     - 0.46%
   * - ``u_capture.cb_rdata``
     - 128
     - 482
     - 13.8%
   * - ``u_scanout.out_data``
     - 128
     - 448
     - 8.7%
   * - ``u_alloc.queue_entry``
     - 112
     - 398
     - 0.01%
   * - ``u_merge.ctx_old``
     - 112
     - 397
     - 0.14%
   * - ``u_alloc.u_link.ret_data_q``
     - 88
     - 318
     - 0.06%
   * - ``u_merge.ctx_ovf``
     - 88
     - 316
     - 0.07%
   * - each bank's ``rdata`` (seven)
     - 64
     - 210 to 215
     - 100% (no enable)
   * - each merge decoder's ``slot_word[*]`` (twelve)
     - 64
     - 203 to 216
     - 0.04% to 0.16%
   * - each slice's ``collect``
     - 64
     - 204 to 208
     - 81.9%
   * - each slice's ``ew_wdata``, ``queue_data``
     - 64
     - 194 to 196
     - 0.7%

Of the 31.0 mW in flip-flops, 20.3 mW were in 303 groups of eight bits or
more that load in under half of the cycles.

Gating
------

The units were gated side by side at the rule of the specification (Power
and clock gating), each unit's bench run passing before it joined. A trial of
all units but the slices' encoder side, placed and routed with 208 gates,
read 30.3 mW in the sign-off power check (estimate, run ``integ``).

Faults found while closing the gated base
-----------------------------------------

Probe test
   The gate probes took every gate in a slice's path as that slice's gate,
   so the first gate outside a slice failed the run ("4 slice clock gates
   found for 4 slices, 22 more outside a slice"). The probes now judge a
   gate only where its path ends in ``u_slice.u_gate`` and count the others
   apart; ``probes-bad`` still fails on each of its five faults.

Mutant proofs
   With the fetch slots, the capture reader's slots and the accumulators on
   separate gated clocks, the unpacked arrays became multi-clock memories
   (``$mem_v2``), which the sign-off command's prover cannot model, so no
   survivor was tried for equivalence: 25 of 30 caught, under the bar of 26
   (run ``function_gated``). The arrays are packed vectors now; the same draw
   then caught 26 of 30 and 18 of 20 (run ``function_packed``).

Utilization
   Gating every group of eight bits or more removed the hold logic of about
   7,600 flip-flops: 60.2% at the clock tree, about 61.5% once routed, under
   the 62% floor. The packer's collected bits, the encoder's chunk and
   capture's beat count and partial word load in 82% to 99.9% of the cycles,
   so a gate would save little there; they keep their multiplexers, and the
   routed base reads 62.3%.

Global routing
   The gated base overflowed by one to three tracks on one to five gcell
   edges, at the directory's two west corners and at bank2's south-east
   corner, where wires turn round the macros and the macro and its halo take
   part of each gcell. Routability-driven placement with a lower target moved
   the edges but kept them. The directory's west corners now lie on the
   7.2 um gcell grid (the macro moves 2.7 um east and 3.4 um south), the
   placement beside those corners is thinned to 40%, and 35% of Metal3 is
   held for pin access instead of 40%: no overflow, and detailed routing
   clean.

Clock-path slew
   Routed at the slow corner, 18 clock pins passed the 0.20 ns limit, worst
   0.237 ns: leaf buffers fed by a ``sg13g2_buf_2`` running 230 um, gate
   outputs driving several leaf buffers, and the root buffer's input at
   0.232 ns, fed 1,000 um from the pin. The tree builder's own estimate had
   read them under its 0.17 ns aim. After global routing every clock net whose
   sink slew passes 0.17 ns with the slow corner's capacitance now gets a
   larger driver or a buffer after its gate (81 buffers sized and 16 gates
   buffered), and a buffer halfway along the pin-to-root run drives the root:
   worst 0.181 ns. Repeating that run by the tool's own wire repair at 300 um
   instead put the mean insertion at 3.7 ns, and was dropped.

Skew
   The slew repair sped up the short branches that hold the scattered spare
   flip-flops, which then set the skew at 0.64 ns. Moving them to a leaf near
   the mean found no leaf with room within 100 um; each early spare now gets
   delay buffers in front of its clock pin after extraction (19 buffers):
   0.578 ns.

SRAM clocks
   Read registers behind a gate come later than the SRAM's leaf, but the
   link table's clock stayed on a leaf 6 ps later than its read registers.
   An SRAM whose read registers sit behind one gate now takes that gate's
   input net where its slew stays under 0.17 ns, and otherwise moves up the
   tree as before; every SRAM clock comes before its read registers.

Spare reach
   The allocator's free count now lies in bank6's channel, 310 um from the
   nearest spare gate, against the 290 um limit set on release 1.1's
   layout. The limit is 320 um now (specification, Spare cells); a change
   there needs a cluster's buffer.

Figures before and after
------------------------
