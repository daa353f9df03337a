Design review
=============

Before design work the plan was read against the requirements for faults in
normal operation, at limits and mode changes, and against its budgets. Each
fault was worked through a concrete case and is kept only with its failing
case. The plan was fixed as the table says, and each row names the test or run
that covers it. The bench runs are described in the verification plan
(Verification of the PSR frame engine). The floorplan rows refer to the first outline of
6.99 mm2. The revised floorplan for the 64% outline was read the same way,
against the track counts of its channels and at placement and global routing,
and its findings are in the third table. The plan for spare cells and decaps
of release 1.1 was read against the requirements and the specification, with
a fix in the AXI4-Lite registers, one in the allocator and one in the timing
generator worked through it gate by gate, and its findings are in the fourth
table. The metal-only change of release 1.2 was read the same way against the
release 1.1 databases and the sign-off configurations, and its findings, with
two faults found while building it, are in the fifth table. The plan for
release 2.0 (revision 2 in the source and clock gating) was read by one
reader with no part in it, against the requirements, the specification, the
RTL, the flow and the power data of release 1.2, with a slice stage idle in
mid-line, a register read only with its valid flag, a gate in scan capture,
an enable path at the slow corner and a reset of one domain alone worked
through it. Its findings, the five of the plan's own review and three faults
found in the flow are in the sixth table. The plan for the two-slice
derivative was read by one reader with no part in it, against the requirements,
the plan, the released project, the draft limits of the derivative and a run of
the locked bench at two slices, and its five findings, with the faults found in
the floorplan trials and the first full pass and one found later in the flow's
wire values, are in the last table.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - One chain per slice row needs at least one segment per slice and line,
       1,920 segments for a blank frame at four slices against 1,792, so even
       a blank frame fails at line 448.
     - high
     - A line is one head segment shared by the slices plus one overflow chain
       per slice. A flat line takes one segment, a blank line none.
     - bench run ``blank`` (blank frame, full-screen flat update,
       ``FREE_COUNT`` = 1,312); segment protocol model
   * - The allocator, link table and AXI logic in the north-east reach the
       central band only through about 175 tracks against 300 to 470 wires.
     - high
     - East column rearranged: bank6 at the top with the AXI logic in its pin
       channel, link table and directory facing each other across an
       allocator channel that opens west.
     - placement and global route of the first trial, congestion map in runs/
   * - 1.65 mm2 of cells at 64% holds at 90,000 cells only below about 12%
       flip-flops.
     - medium
     - Flip-flop budget of about 10,000, checked at the first synthesis.
       ``SLICES`` is chosen only while the placed area fits.
     - first synthesis and every placement, recorded in runs/
   * - Old and new copies of a line coexist until commit and retired lines
       wait for scanout, so a full-screen scroll can fail although the final
       frame fits.
     - medium
     - The specification states the reserve, the no-error rule and the
       certain-failure bound, and ``FAIL_LINE`` records the first and last
       failed line.
     - bench runs ``reserve`` and ``scroll``
   * - Stretching or cutting vertical blanking locks almost two frames after
       PSR exit in the worst phase.
     - medium
     - A new frame starts at the first synchronized source vertical sync, in
       any phase, and the rest of the interrupted frame is not shown.
     - bench run ``psr`` (vertical sync in the active area, in blanking and at
       frame start)
   * - An asynchronous clear of AXI flip-flops lands anywhere in the core
       cycle, across paths timed as synchronous.
     - medium
     - Every reset is asserted and released through its synchronizer and
       clears flip-flops synchronously. ``test_mode`` bypasses the
       synchronizers.
     - sign-off timing of the reset paths in ``func``; bench run ``resets``
   * - Writing each component with its own bit mask needs 2,700 writes a line
       on the scanout buffer's single write port.
     - low
     - Only each slice's first component is written alone, and the rest are
       packed into whole words.
     - bench run ``fill`` (scanout with a merge running, no underrun)
   * - Counted from the clock pin, the ready outputs miss the first ECO's
       budget by 0.21 ns.
     - none as stated
     - No change: budgets count from the mean clock arrival at the port
       registers. The base layout is also timed at 6.85 ns before the tree
       is frozen.
     - timing of the base layout with the first ECO's budget, in runs/
   * - Giving the block the whole 3% IR-drop budget leaves nothing for the
       top level.
     - none
     - No change: 3% per rail is the block's own share, fed at the top
       level's TopMetal2 crossings, which the integration notes state.
     - sign-off IR drop with those feed points as sources
   * - The two synchronous clock pins are almost 1 mm apart and their skew is
       not budgeted. With ``clk_axi`` 0.3 ns late, a core-to-AXI path closed
       at zero hold slack fails by 0.25 ns, and neither block nor top-level
       timing sees it.
     - high
     - The top level must deliver the two clock pins within 0.15 ns of each
       other. That skew is added to the setup and hold uncertainty between
       the two clocks in both directions, and the integration notes state
       the limit.
     - sign-off timing in ``func`` with the inter-clock uncertainty
   * - The no-error condition looked only at the final frame size. Moving
       complex content up the screen over an old frame of equal size (1,200
       segments each) runs out after 147 lines, although the reserve was met.
     - medium
     - The no-error rule is stated for every intermediate frame: merged new
       lines, plus old lines still stored, plus the new line and two retired
       lines. The reference model uses the same rule.
     - bench run ``scroll``

.. list-table:: Decisions taken while writing the specification
   :header-rows: 1
   :widths: 40 8 30 22

   * - Case
     - Severity
     - Decision
     - Covered by
   * - A toggle handshake for line requests loses its phase when one side is
       reset alone, and the other side then sees a request or an
       acknowledge that was never sent.
     - medium
     - The line request uses a four-phase handshake, which returns to idle
       by itself after a reset of either side.
     - bench run ``resets`` (reset at each phase of the handshake)
   * - Freeing a chain by splicing it into the free list needs its tail, which
       a decoder that skips a covered slice never learns.
     - low
     - A freed line is walked segment by segment through the link table,
       which also counts its segments for ``FREE_COUNT``. Every chain ends in
       a link entry of none.
     - bench runs ``blank``, ``reserve`` and ``scroll`` (free count)
   * - A one-cycle ``cap_vsync`` pulse is shorter than a panel clock period.
     - low
     - The core stretches it to eight core cycles before the panel domain
       synchronizes it, so a core reset alone cannot create a false edge.
     - bench runs ``psr`` and ``resets``

.. list-table:: Findings on the revised floorplan
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Three banks leave 747 um beside the rows, less than the 784 um of a
       bank or the directory, so the directory cannot share the east column
       with bank6 and the scanout buffers.
     - high
     - The directory sits under bank6 with its west end 78 um into the
       band, pins down into the pocket above the scanout buffers.
     - placement and global routing of the three arrangements
       (run record Closure at the 64% outline)
   * - With the directory in the band under bank2, the band's east end
       splits into two 246 um channels, and global routing leaves 273 gcell
       edges over capacity round its west end.
     - high
     - Directory under bank6, link table at the band's west end, where
       traffic is light.
     - arrangement C in the run record Closure at the 64% outline: 97 edges, then none
   * - Upright scanout buffers in the south-east reach the band only
       through the 61 um gap beside bank5 (1,084 edges).
     - high
     - The scanout buffers are turned to face each other across a channel
       that opens south onto their pins and north onto the pocket.
     - arrangement B against C in the run record Closure at the 64% outline
   * - Bank6's channel carries bank6's port, the AXI4-Lite pins and the
       timing generator's register copies, about 360 signals, where 120 um
       leaves about 350 tracks.
     - medium
     - North banks 2 um apart, which widens the channel to 136 um; AXI4-Lite
       pins 45 um clear of bank2's corner.
     - global routing with no edge over capacity (run record Closure at the 64% outline)
   * - Turned macros take their supply only from TopMetal1, and a strap grid
       at a fixed offset misses the short VDD! pins along their pin edges.
     - medium
     - The grid's offset puts a VDD strap in bank6's band, and the turned
       buffers are placed on the same grid, with the capture channel one
       pitch less one band wide.
     - sign-off grid check, power grid connected in the floorplan stage
   * - Hold read 0.1 ns worse on extracted wires than on global routes, and
       one SRAM clock came 3 ps after its read registers once routed.
     - medium
     - Hold is repaired again on the extracted wires with a 0.1 ns margin,
       and SRAM clock pins lead their read registers by 0.05 ns.
     - make checks (clock report) and sign-off slack

.. list-table:: Findings on the spare cells and decaps
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Decaps are spacer cells to the placer. The second ECO's script removed
       all fill and refilled plain fill, so the database after both ECOs would
       ship with no decaps, and rows full of decaps would leave no room for
       the hold repair after routing (about 1,000 cells), antenna diodes or
       the second ECO's 21 port buffers.
     - high
     - Every stage after the decaps, the ECOs included, removes plain fill
       alone, by cell name. Each gap keeps 30% of its width, and at least
       4.32 um, free of decaps.
     - own spare check on both layouts: 8,522 decaps of the base all in
       place after both ECOs; route stage placing 1,056 hold cells after the
       decaps
   * - A spare flip-flop tied off, or placed after the chains are stitched,
       is a clock sink that the tree does not have and a register on no
       chain, in a full-scan block.
     - high
     - Spare flip-flops take their domain's clock and scan enable when they
       are placed, before stitching, with ``D`` tied low and ``RESET_B``
       tied high, and join their domain's chain.
     - scan shift through all 16 chains of both layouts; own spare check
       (clock, ties and chain of each spare flip-flop)
   * - The placement script paired each row segment with the next entry of
       its row list, so a row that a macro splits found no row above it: 32
       clusters of 66, none in the timing-generator channel, and the timing
       generator's output registers 788 um from a spare.
     - high
     - The row above is looked up by its height.
     - own spare check (distance of every listed unit's registers)
   * - The change of the next release (SLVERR for unmapped addresses and a
       new ``ID``) needs about 30 gates, a ``clk_axi`` flip-flop with a hold
       mux and two port buffers near the AXI4-Lite registers, and only one
       cluster lay within 230 um of them.
     - high
     - Two clusters under the AXI4-Lite pins, 100 um apart, each with two
       gate sets and two ``clk_axi`` flip-flops: 40 gates, 4 buffers and
       4 flip-flops of the AXI domain.
     - own spare check: AXI4-Lite registers within 211 um of every spare
       kind
   * - The capture port registers stand in a strip 62.88 um wide west of
       capture buffer 0, narrower than the 67.2 um that every cluster
       reserved for four flip-flops, so the nearest spare was 264 um away.
     - medium
     - Each cluster reserves only what it holds: 34 um for one gate set and
       its ties, 16.8 um a flip-flop.
     - own spare check
   * - A late fix that rewrites a 10-bit or 11-bit counter compare of the
       timing generator needs 10 or 11 XOR gates near the counters, and a
       cluster has one.
     - medium
     - None. The two clusters under the AXI4-Lite pins hold four XOR gates
       near the counters, which covers a change of a few compare bits. A
       whole new compare is a change of the base layers.
     - none
   * - Nineteen scanout flip-flops of release 1.0 reach into the strip at
       the core's east edge where the second ECO puts its 21 port buffers,
       and decaps would leave no room for them to move aside.
     - low
     - No decap goes into the strip, 20 um wide and 100 um high, so the
       cells there can move aside. A soft placement blockage over it was
       tried and dropped, because it moved the placement enough for global
       routing to end over capacity.
     - make eco2 (21 buffers placed and routed, no router violation)
   * - Global routing of the 64% floorplan has no margin: small changes of
       the placement (clusters in bank6's channel, 100 um between clusters,
       a soft blockage at the east edge) left one to four gcell edges one or
       two tracks over, mostly at the directory's west corners.
     - medium
     - Bank6's channel takes clusters only under the AXI4-Lite pins, and
       clusters keep 150 um apart. Registers in the channel's middle are then
       up to 361 um from a spare, which a fix there bridges with a cluster's
       buffer.
     - route stage: no gcell edge over capacity; own spare check limits
   * - Release 1.0 left the rows to plain fill because decaps would break
       the kit's Metal1 spacing rule (M1.b), a case that no run showed.
     - low
     - Tested on release 1.0's layout with 20,538 decaps placed after
       detailed routing: no violation in the router's check or the kit's
       Metal1 rules. The decaps are placed before detailed routing anyway.
     - trial in the run record of release 1.1; sign-off DRC and routing of
       both layouts

.. list-table:: Findings on the metal-only change of release 1.2
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The change put into ``rtl/`` makes a clean ``make signoff`` rebuild
       the release 1.1 base from the revised RTL, so the metal-only start is
       not the released layout, and the 1.1 configurations' RTL and
       gate-level checks compare 1.1 netlists against the revised RTL and
       bench.
     - high
     - ``rtl/``, ``tb/`` and ``design.json`` stay on release 1.1. The change
       is a patch in ``eco/rev2/`` that make applies to a copy in the build
       folder, and the two revised configurations name the design file
       ``eco/rev2/design.json`` of that copy.
     - ``make signoff`` in a clean clone: the rebuilt 1.1 layouts and
       netlists equal their digests in the release record
       (``release-1.1-check``), and the revised ones are built from them
   * - SLVERR is 2'b10, so bit 0 of ``s_axi_bresp`` and ``s_axi_rresp``
       stays tied low, and dropping the whole constant-output allowance
       fails the structure check, while keeping it would hide a stuck bit 1.
     - medium
     - The revised configurations allow ``s_axi_bresp[0]`` and
       ``s_axi_rresp[0]`` alone, with that reason.
     - sign-off structure of both revised databases
   * - The revised ECO database judged against the locked limits alone
       holds the capture and descriptor ports to 5.8 ns instead of ECO 1's
       6.85 ns, about 1.05 ns too kind.
     - medium
     - The revised ECO configuration includes ECO 1's and ECO 2's targets
       ahead of the locked limits and sets the 6.85 ns budget in ``func``,
       as the ECO database's configuration of release 1.1 does.
     - sign-off of the revised ECO database
   * - The first tap of ``read_index == 0`` equalled that decode on 2,048
       fair random patterns but was an AOI that also took ``MERGE_COUNT``
       bit 30 in another decode. The patched netlist differed from the
       revised RTL on a read of ``MERGE_COUNT``, a case that the bench does
       not reach, and the netlist comparison did not prove it.
     - high
     - Patterns in eight parts, four of them with every input leaning one
       way, and each chosen tap proved over every value of the free nets
       that it and its function read. The two nearer candidates were
       refuted.
     - ``rev2-equiv``: both revised netlists equivalent to the revised RTL
   * - With every spare kind the patch mapped to nine NAND2, one more than
       the two clusters under the AXI4-Lite pins hold, and the ninth came from
       cluster 42, 600 um south of the ``s_axi_rdata[1]`` register it drives.
     - low
     - The patch is mapped without ``o21ai``: 23 cells, all in clusters 43
       and 44, the farthest 164 um from a cell that the patch serves.
     - make stage ``rev2`` (spares in use and their distance)

.. list-table:: Findings on the clock gating of release 2.0
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Power window not locked: with the window cut to reset and the blank
       frame (3% of the run), the unchanged release 1.2 base read 28.7 mW and
       passed a 38 mW goal with no design change.
     - high
     - The power run starts at 0 and a goal holds its length to at least
       4,100,000 ns (the run is 4,287,732 ns).
     - sign-off goals on both databases
   * - A pending row ``*`` in the testbench's list seemed to let the locked
       bench itself be listed, so an edited workload could land.
     - none
     - The sign-off command refuses such a row, and a changed locked file
       fails ``lock`` whatever the list holds.
     - sign-off ``lock`` in the landing checks
   * - The goal's derivation gave 38.4 mW from its own figures and put
       5.5 mW in the clock buffers where the report has 12.4 mW.
     - low
     - Restated from the measured split; registers of eight bits or more are
       gated. Measured: 25.4 mW on both databases (run ``rel20``, run record
       Release 2.0).
     - sign-off power and goals
   * - A figure from the ``psr`` run would need an own copy of the power
       check, and self-refresh is 8% of that run.
     - low
     - Dropped from the figures.
     - none
   * - A gate held open on a register read only with its valid flag changes
       no output, and the probe test failed as soon as a gate was added
       outside a slice, since it expected exactly one gate per slice.
     - low
     - Such registers are listed in the specification (Power and clock
       gating); the probe test finds the slice gates by instance name and
       counts the others apart.
     - ``make probes``, ``probes-bad``; sign-off mutants
   * - Utilization. Gating every register of eight bits or more removes
       about 17 um2 of hold logic a flip-flop. With 7,600 flip-flops behind
       gates the routed base fell to about 61.5%, under the 62% floor, and
       the outline is frozen.
     - medium
     - The groups that load in most cycles (the packer's collected bits,
       the encoder's chunk, capture's beat count and partial word, 82% to
       99.9% of the cycles) keep their multiplexers, since a gate would stop
       them in few cycles: 62.1% routed.
     - ``make check-utilization`` on the base and the ECO layout
   * - Gate count and power estimate not reproducible from the rule: the
       rule as written covers about 7,150 flip-flops on about 300 enables,
       not 4,300 on 138, and 468 flip-flops of the table were left out.
     - low
     - The count and the share behind a gate are measured on the layout
       (``make check-gates``) and the power by sign-off on the gated
       netlist, with the breakdown by group and unit.
     - ``make check-gates``; sign-off power
   * - Enable budget: a gate's clock pin runs 0.4 to 0.9 ns ahead of its
       registers, more for wide and nested gates, and the latch needs 0.1 to
       0.3 ns of setup, so the plan's 0.5 ns undercounts the outer gates.
     - low
     - Every enable is timed against its own gate's clock pin, as a class
       of its own; no enable with a long or SRAM-fed path was gated (the
       slice write request and the parser's pointer keep their
       multiplexers). Worst enable +1.67 ns in the flow's timing.
     - ``make paths`` enable groups; sign-off slack
   * - Open-gate mutants: a gate stuck open on a register read only with its
       valid flag, or a test enable stuck, changes no port, so the locked
       bench cannot catch it and each gate adds such sites.
     - low
     - No change; survivors of this kind are listed, and the probe test
       checks the slice gates by name.
     - sign-off mutants on the gated RTL
   * - The tree builder's slew estimate read a buffer's 230 um run to three
       leaf buffers, and a gate's output, under its 0.17 ns aim; routed at
       the slow corner they reached 0.24 ns.
     - medium
     - After global routing, every clock net whose sink slew passes 0.17 ns
       with the slow corner's capacitance gets its driver sized up, or a
       strong buffer after a gate; the wire from the clock pin to the root
       buffer is buffered.
     - ``make check-clocks`` in both modes at both corners
   * - The tree builder and the slew repair gave the scattered spare
       flip-flops short, fast branches: 0.64 ns of skew.
     - medium
     - Each early spare flip-flop gets delay buffers in front of its clock
       pin after extraction.
     - ``make check-clocks``; spare check (ungated leaf, chain)
   * - Global routing overflowed by one to three tracks at the directory's
       west corners and at bank2's south-east corner, where the macros took
       part of each gcell that the turning wires needed.
     - low
     - The directory's west corners lie on the 7.2 um gcell grid, the
       placement beside those corners is thinned to 40%, and 35% of Metal3
       is held for pin access instead of 40%.
     - route stage (stops on any overflow)

.. list-table:: Findings on the two-slice derivative
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A stale scanout fill at two slices: a fill took about 1,220 core
       cycles and ran to its end after a panel reset dropped its request. In
       the ``resets`` run, at the shortest line (808 panel cycles, about
       2,305 core cycles), line 0 was filled about 90 cycles after it was
       shown, so it was black and ``UNDERRUN`` was set. A frame restart at a
       synchronized ``cap_vsync`` within about 150 cycles of a request did
       the same.
     - high
     - A fill whose request falls before its acknowledge stops: the core
       cancels its scanout decoders and returns to idle, and the timing
       generator withdraws a request that a frame start overtakes and holds
       the next one for three panel cycles. The rule is the same at every
       slice count, and the ``rst_panel_n`` row of the specification says so.
     - Bench ``resets`` and ``psr`` at two and four slices, on the RTL and on
       each netlist (sign-off bench and gatesim); the worst restart margin
       in the run record
   * - The outline was to be locked from an estimate: a 5.8 mm2 ceiling at
       about 3:2 leaves no room beside three flat banks for a turned one, and
       would put utilization near 55%.
     - high
     - No outline in the draft limits. It is set at RTL freeze from the
       chosen floorplan at 64%, after two arrangements with turned banks
       were compared at placement and global routing.
     - Floorplan trials in the run record; ``make check-utilization``;
       sign-off goals once the outline is locked
   * - A cell ceiling of 120,000 would let sign-off's size check pass 180,000
       synthesized cells, five times the estimate.
     - medium
     - ``cells`` is 70,000, twice the estimate of 35,000. The block
       synthesizes to about 29,400 cells.
     - Sign-off size
   * - A power goal of 38 mW and a run-length floor of 6.0 ms constrain
       nothing: a derivative without its register gates would pass, and a
       window could drop the rectangle phase.
     - medium
     - ``power_mw`` at most 25.0, the four-slice figure of release 2.0; the
       run-length floor is set at RTL freeze from the frozen RTL's run.
     - Sign-off power and goals
   * - Release 2.0 signed off without a rebuild: ``make signoff`` rebuilds
       every level from the source, so an equivalent four-slice netlist
       would not keep the released layouts.
     - medium
     - The rebuilt four-slice layouts must equal release 2.0's where the
       synthesized netlist is unchanged. The stopping fill changes it (52,380
       cells against 52,112), so both four-slice layouts are closed again,
       with records and views renewed and the mutant run repeated.
     - Clean-clone ``make signoff`` with ``--record``; DEFs compared with
       release 2.0's
   * - A turned bank takes its supply from TopMetal1 alone, through the short
       VDD! pins along its pin edge, so a VDD strap must cross that 38.8 um
       band. With straps every 151.2 um, two facing banks stand either
       about 110 um or about 260 um apart; a 140 um middle channel became
       245 um and left no room for the directory in the band.
     - medium
     - The floorplan moves each bank east until a strap lies within 12 um of
       its band's middle, and the channels are sized to the first step.
     - Floorplan stage's grid check; sign-off grid
   * - The four-slice layout rebuilt from the new netlist left two gcell
       edges one track over at the directory's south-west corner.
     - low
     - The placement beside the directory's west end and bank2's corner is
       thinned to 30% instead of 40%.
     - Route stage (stops on any overflow)
   * - At 64% the two-slice macros take four fifths of the core. Each turned
       bank sends about 150 wires along its channel to the band, and the
       capture buffers and the directory must stand in the band because no
       row has room for them, so both trial arrangements left thousands of
       gcell edges over capacity at global routing, and at 56% the middle
       channel alone still did.
     - high
     - None in this part: utilization takes precedence, and the first full
       pass routes on with the overflow to measure the rest of the flow. The
       closing work must make the 64% outline route.
     - Floorplan trials and first full pass in the run record; pending
       items of the two-slice sign-off
   * - Vias at a tenth of their resistance: the platform's wire settings give
       Via1 to Via4 2 ohms a cut against the technology LEF's 20, so the
       flow's extraction and its own clock check read the input of the panel
       clock's leaf buffer on both four-slice layouts at 0.156 ns, where
       extraction with the LEF's values gives 0.217 ns, over the 0.20 ns
       clock-path limit. Its driver was already the largest buffer.
     - medium
     - The four-slice block is built with the LEF's values, and a clock net
       that the largest buffer drives past 0.19 ns after detailed routing
       gets a buffer halfway to its slowest sink. The final extraction, own
       checks and views take the LEF's values on both blocks. The two-slice
       layout keeps the platform's values while it is built, as its freeze
       was, until it is closed again.
     - ``make check-clocks`` on both blocks; run record Clock-path slew on
       the kit's via resistance

