Release 1.2: revision 2 in metal
================================

Release 1.2 answers SLVERR (2'b10) on B and R for an AXI4-Lite access of an
unmapped word address and reads ``ID`` as 0x50535202. The change is made on
both release 1.1 databases in Metal1 to Metal5 and their vias alone, from the
spare cells that release 1.1 put into the base layers. The specification
describes it (ECOs, Revision 2 in metal), the interface specification states
the new rule (AXI4-Lite), and the design review's last table holds its
findings. Every flow run used eight threads.

Test before the change
----------------------

The bench of revision 2 (``eco/rev2/slverr.patch``, applied to a copy of
``tb/``) was written from the interface specification before the RTL change
was read. Its ``slverr`` run fails on the RTL of release 1.1 and passes on
the revised RTL (``make rev2-bench-old``, in the simulator)::

    rev2-bench-old: slverr on the RTL of release 1.1
    MISMATCH slverr at 5732.407 ns (core cycle 545): ID: register 000 reads 50535201, expected 50535202 (mask ffffffff)
    MISMATCH slverr at 73035.651 ns (core cycle 6939): before the sweep: register 000 reads 50535201, expected 50535202 (mask ffffffff)
    MISMATCH slverr at 73855.679 ns (core cycle 7016): write to 034 answered 0, expected 2
    rev2-bench-old: failed as expected
    rev2-bench-old: slverr on the revised RTL
    BENCH PASS

With the revised bench, ``regs`` and ``resets`` fail on release 1.1 too (on
``ID``); the other eight runs pass there.

The change
----------

The make stage ``rev2`` synthesized the revised RTL and compared it with the
release 1.1 netlist register by register. The comparison found the planned
points and no others (``rev2-compare``)::

    changes: differs s_axi_bresp[1]
    changes: differs s_axi_rresp[1]
    changes: differs u_axi.s_axi_rdata[0]$_DFFE_PP_:data
    changes: differs u_axi.s_axi_rdata[1]$_DFFE_PP_:data
    changes: new u_axi.read_error$_DFFE_PP_
    changes: new u_axi.write_error$_DFFE_PP_
    changes: PASS, 6 points as planned

It then found the patch's 20 taps in each database's netlist, mapped the
patch onto 23 spare gates and put it, with two spare flip-flops, on the
spares of clusters 43 and 44. Both databases got the same taps, spares and
nets. From the base's log (run ``build12``)::

    eco: before, worst setup slack 0.302 ns, hold 0.124 ns
    eco: write_error on spare_c44_flop_axi1 at (2478.5, 1925.9) um, driving s_axi_bresp[1] through _111612_
    eco: read_error on spare_c44_flop_axi0 at (2461.7, 1925.9) um, driving s_axi_rresp[1] through _111614_
    eco: 23 patch cells
    eco: 25 spares used, list in build/psr_engine/rev2/base.spares.txt
    eco: farthest spare in use spare_c43_nand20, 164 um from a cell that the patch serves
    eco: 137093 cells, fill and decaps included, each with its master, place and status
    eco: 73 pin connections changed on 52 nets, list in build/psr_engine/rev2/base.nets.txt
    eco: routed with no violation
    eco: after, worst setup slack 0.302 ns, hold 0.123 ns

The stage took under two minutes a database.

Spares in use
`````````````

The same 25 spares on both databases, with their place (cell origin, um) and
the patch cell or register they build:

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - x
     - y
     - Builds
   * - ``spare_c44_flop_axi1``
     - ``sg13g2_sdfrbpq_1``
     - 2,478.48
     - 1,925.91
     - ``write_error``, drives ``s_axi_bresp[1]``
   * - ``spare_c44_flop_axi0``
     - ``sg13g2_sdfrbpq_1``
     - 2,461.68
     - 1,925.91
     - ``read_error``, drives ``s_axi_rresp[1]``
   * - ``spare_c44_nand20`` to ``nand23``
     - ``sg13g2_nand2_1``
     - 2,420.64 to 2,426.40
     - 1,922.13
     - decodes, load enables
   * - ``spare_c43_nand20`` to ``nand22``
     - ``sg13g2_nand2_1``
     - 2,420.64 to 2,424.48
     - 1,820.07
     - ``ID`` bits 1:0, read decode
   * - ``spare_c44_nor20`` to ``nor23``
     - ``sg13g2_nor2_1``
     - 2,428.32 to 2,434.08
     - 1,922.13
     - write decode
   * - ``spare_c43_nor20`` to ``nor23``
     - ``sg13g2_nor2_1``
     - 2,428.32 to 2,434.08
     - 1,820.07
     - read decode, ``read_error`` with the reset
   * - ``spare_c44_inv0``, ``inv1``, ``inv3``
     - ``sg13g2_inv_1``
     - 2,435.76, 2,437.20, 2,440.08
     - 1,922.13
     - polarity of taps
   * - ``spare_c43_inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - 2,435.76, 2,437.20
     - 1,820.07
     - ``s_axi_rdata[0]`` next value, polarity
   * - ``spare_c44_a21oi0``, ``a21oi1``
     - ``sg13g2_a21oi_1``
     - 2,442.00, 2,444.40
     - 1,922.13
     - ``write_error`` next value and its hold
   * - ``spare_c43_a21oi0``
     - ``sg13g2_a21oi_1``
     - 2,442.00
     - 1,820.07
     - ``read_error`` hold

The stage's ``base.spares.txt`` gives each spare's pins and nets. Both spare
flip-flops keep their clock leaf (``clk_axi``), ``RESET_B`` on its tie high,
their scan enable and their place on chain 14. In shift they pass the chain's
data as before. In capture they take the response bits.

Nets routed again
`````````````````

The 52 nets whose pins changed, the same on both databases, with their pin
counts after the change: taps ``_008586_`` (8), ``_008739_`` (3),
``_008819_`` (6), ``_008820_`` (4), ``_008823_`` (4), ``_008835_`` (4),
``_008836_`` (4), ``_018584_`` (4), ``_018588_`` (8), ``net12640`` (3),
``net14537`` (7), ``net28642`` (5), ``net28643`` (6), ``net28644`` (6),
``net28645`` (6) and ``net29157`` (9); the old next values of
``s_axi_rdata[1:0]``, ``_033741_`` (2) and ``net31369`` (2); the tie of the
response port buffers, ``net9996`` (3); the spare flip-flops' outputs
``spare_c44_flop_axi0_Q`` and ``spare_c44_flop_axi1_Q`` (4 each); the new
nets ``rev2_01`` to ``rev2_19``, ``rev2_rdata0_fixed``, ``rev2_rdata1_fixed``,
``rev2_read_error_next`` and ``rev2_write_error_next`` (2 each, ``rev2_02``
3); and the spare ties that lost loads, ``spare_c43_tielow0_net`` (3),
``spare_c43_tielow1_net`` (1), ``spare_c43_tielow2_net`` (4),
``spare_c44_tielow0_net`` (1), ``spare_c44_tielow1_net`` (1),
``spare_c44_tielow2_net`` (2), ``spare_c44_tielow3_net`` (7) and
``spare_c44_tielow5_net`` (7). A tie left with no load keeps its net, so that
no cell loses every connection.

Faults found while building it
------------------------------

A wrong tap. The first tap finder took 2,048 fair random patterns. For
``read_index == 0`` it chose an AOI (``_018262_``) that matched the decode on
every pattern but also took ``MERGE_COUNT`` bit 30 in the ``MERGE_COUNT``
decode (proved afterwards: the AOI's output is the complement of
``read_index == 0`` or ``read_index == 6`` with bit 30 set). A read of
``MERGE_COUNT`` with bit 30 set would have cleared bit 0 and set bit 1 of the
read data. The equivalence run of the patched base against the revised RTL
ended without a proof after 12 minutes::

    diagnosis: points that differ, with registers paired by name or behaviour (2): _17101_[0]:data, _17101_[1]:data
    diagnosis: suspect: spare_c44_o21ai0 (sg13g2_o21ai_1) net rev2_01
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The patterns now come in eight parts, four with every input leaning one way,
and the nearest candidate of each tap is proved over every value of the free
nets that it and the tap read before it is taken. For ``read_index == 0`` two
nearer candidates were refuted and ``net14537``, 122 um from the patch, was
proved. Both revised netlists are then equivalent to the revised RTL, in
about a minute each (``rev2-equiv``).

A far NAND2. With every spare kind the patch mapped to 21 cells with nine
NAND2, and the two AXI clusters hold eight, so the ninth came from cluster 42
at y 1,219 um, 640 um south of the ``s_axi_rdata[1]`` register that it
drives. Without o21ai the mapping is 23 cells (7 NAND2, 8 NOR2, 5 inverters,
3 AOI) and all of them fit in clusters 43 and 44; the farthest spare in use is
164 um from a cell that the patch serves.

Timing before and after
-----------------------

The flow's own timing on extracted wires (``make rev2-timing``, run
``build12``), worst path into each clock, functional mode. Shift mode is
unchanged from release 1.1 on every group (setup +8.200 ns into
``clk_core`` at the slow corner, hold +0.123 ns into ``clk_axi`` at the fast
corner after the change, +0.124 ns before).

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - ``clk_core`` setup / hold (ns)
     - ``clk_axi`` setup / hold (ns)
     - ``clk_panel`` setup / hold (ns)
   * - base, release 1.1
     - slow
     - +0.302 / +0.403
     - +3.874 / +0.388
     - +2.421 / +0.377
   * - base, revision 2
     - slow
     - +0.302 / +0.403
     - +3.872 / +0.386
     - +2.421 / +0.377
   * - base, release 1.1
     - fast
     - +3.688 / +0.147
     - +6.188 / +0.124
     - +6.095 / +0.131
   * - base, revision 2
     - fast
     - +3.688 / +0.147
     - +6.188 / +0.123
     - +6.095 / +0.131
   * - ECO, release 1.1
     - slow
     - +0.302 / +0.403
     - +3.874 / +0.388
     - +2.421 / +0.420
   * - ECO, revision 2
     - slow
     - +0.302 / +0.403
     - +3.872 / +0.386
     - +2.421 / +0.420
   * - ECO, release 1.1
     - fast
     - +2.638 / +0.147
     - +6.188 / +0.124
     - +6.095 / +0.150
   * - ECO, revision 2
     - fast
     - +2.638 / +0.147
     - +6.188 / +0.123
     - +6.095 / +0.150

Every path through an output of the 25 spares in use was timed at both
corners in both modes: worst setup +4.712 ns (slow, functional) and worst
hold +0.194 ns (fast), on both databases. The ``clk_axi`` hold figure moves
by 1 ps because the taps carry more load. The worst path of the block is
still a bank read into its read register.

Sign-off
--------

Both revised databases give ``SIGNOFF PASS`` with ``--record`` (runs
``full12`` for the base and ``eco12`` for the ECO database, side by side with
seven threads each, 63 minutes)::

    SIGNOFF PASS psr_engine_rev2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS psr_engine_eco_rev2: 31 passed; not applicable: levels, faults, record

From ``full12``'s log, the checks that judge the change::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  bench        16 of 16 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 400 s
    PASS  slack        30 of 30 items passed, 544 s
    PASS  frozen       9 of 9 items passed, 911 s
    PASS  coverage     3 of 3 items passed, 2045 s
    PASS  rtl          7 of 7 items passed, 2512 s
    PASS  lvs          14 of 14 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 2961 s
    PASS  gatesim      22 of 22 items passed, 2981 s
    PASS  routing      6 of 6 items passed, 3032 s
    PASS  mutants      2 of 2 items passed, 3566 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.1 (``full11``)
     - Base, revision 2 (``full12``)
     - ECO, 1.1 (``eco11``)
     - ECO, revision 2 (``eco12``)
   * - Worst setup slack, all modes and corners
     - +0.287 ns
     - +0.287 ns
     - +0.287 ns
     - +0.287 ns
   * - Worst hold slack
     - +0.120 ns
     - +0.120 ns
     - +0.126 ns
     - +0.126 ns
   * - Cell area
     - 1.221 mm2
     - 1.221 mm2
     - 1.222 mm2
     - 1.222 mm2
   * - Wire length
     - 4.74 m
     - 4.74 m
     - 4.75 m
     - 4.75 m
   * - Power on the workload (estimate)
     - 50.4 mW
     - 50.4 mW
     - 50.4 mW
     - 50.4 mW
   * - Static IR drop, worst rail (estimate)
     - 0.43%
     - 0.43%
     - 0.43%
     - 0.43%
   * - Line and branch coverage
     - 99.2%, 98.3%
     - 99.2%, 98.3% (revised RTL)
     - 99.2%, 98.3%
     - 99.2%, 98.3% (revised RTL)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (revised RTL)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (revised RTL)

The frozen check finds no change of ports, base layers (the same cells in the
same places, fill and decaps included), clock tree, pins, outline, or the
wires and vias of TopMetal1 and TopMetal2 against each 1.1 start: 0 cells
added, removed, resized or moved, and 64 nets rerouted by the check's count.
The stage changed the pins of 52 nets, and the router may move the wires of
nets beside them. The ``equiv`` check proves all
9,388 registers, 65 outputs and 3,394 macro inputs of each revised netlist
equal to the resynthesized revised RTL. The ``rtl`` check proves 9,377 of
the registers against the revised RTL and leaves 11 to 64 random runs of
20,000 cycles (no difference), as for release 1.1. The gate-level runs pass
all eleven bench runs, ``slverr`` included, on the synthesized and the final
netlist from three random start states and from all ones. The structure
check allows only ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` as constant
outputs.

The own checks of both revised databases pass (``build12``): utilization
65.7%, floorplan and scan targets, insertion delay, skew and clock-path slew
(0.185 ns) in both modes at both corners, the spare and decap check with the
spares in use (``rev2-checks``; ``rev2-spares-bad`` fails as expected on
release 1.1's layout checked as if the change had used its spares), scan
shift through all 16 chains (``rev2-scan-sim``), the four-state check
(``rev2-xcheck``, 9,640 cycles, no unknown control output) and equivalence
with the revised RTL (``rev2-equiv``).

Checks of the change on bad inputs
``````````````````````````````````

``make rev2-bad``, added after the release commit and run in ``make ci`` and
``make signoff``, gives the comparison a plan without ``s_axi_rdata[1]`` and
the tap finder a tap that the wrong AOI of the first fault matches on every
random pattern, widened by a read that no pattern hits. Both fail::

    changes: FAIL differs u_axi.s_axi_rdata[1]$_DFFE_PP_:data is not in the plan
    taps: FAIL rare_read: none of 3 candidates is proved, 1 refuted
    rev2-bad: both failed as expected

Of the three candidates, the AOI was refuted and two were not decided, since
they and the tap read more than 22 free nets.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
     - Time
   * - ``full12``
     - whole sign-off of the revised base, ``--record``
     - SIGNOFF PASS, 31 checks, record written
     - 63 min, beside ``eco12``
   * - ``eco12``
     - whole sign-off of the revised ECO database, ``--record``
     - SIGNOFF PASS, 31 checks, record written
     - 63 min
   * - ``rel12``
     - ``make signoff``, clean clone of ``6355bda`` beside the locked
       limits, empty HOME
     - 34 of 34 steps; the 1.1 layouts and netlists equal their digests;
       both revised layouts SIGNOFF PASS against their records (record 19 of
       19 each), their DEFs equal to those of ``full12`` and ``eco12`` byte
       for byte
     - 82 min, beside ``ci12``
   * - ``ci12``
     - ``.ci/run``, clean clone of ``789c3cb``, empty HOME, ``CI=true``
     - ``ci: 29 passed, 0 failed``
     - 113 min, beside the three runs above

The kit's extra DRC rules pass on both revised layouts: ``drc_extra12``
(``--only drc``, ``-D layout=rev2/base``, 3 cores, 103 minutes, ``PASS drc 3
of 3``) and ``drc_extra_eco12`` (``-D layout=rev2/eco``, 101 minutes, ``PASS
drc 3 of 3``), side by side with each other.

``ci12`` ran on ``789c3cb``. Until the release commit ``6355bda`` the flow
then changed only in the rule that draws the README's pictures and in the
metal-only change script, where a net's driver is found in one place; the
revised DEFs stayed equal byte for byte. From ``rel12``'s log::

    rel12: start 09:40:35
    SIGNOFF PASS psr_engine_rev2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS psr_engine_eco_rev2: 32 passed; not applicable: levels, faults
    signoff: 34 passed, 0 failed
    rel12: end 11:02:51 exit 0

Not done
--------

- Density rules were not run, as in release 1.1.
- The remaining spares near the AXI4-Lite registers are one NAND2, no NOR2,
  three inverters, one AOI, four each of OAI, mux, XOR and buffer, and two
  ``clk_axi`` flip-flops (specification, Revision 2 in metal).
