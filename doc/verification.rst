Verification of the PSR frame engine
====================================

The testbench ``psr_engine_tb`` drives ``psr_engine`` only through its ports
and compares everything it sees with a reference model written from the
specification. It runs in Verilator (``--binary --timing``), once for each run
listed below, and every run ends with ``BENCH PASS`` or ``BENCH FAIL``. A
mismatch is reported with ``$error`` and a ``MISMATCH`` line that gives the
run, the simulated time, the core cycle, the expected and the seen value.

A few rules of the specification leave no trace at the ports. The probe test
checks them from inside the RTL. It is a project test of its own, outside the
sign-off bench, because the sign-off bench may not reach inside the design
(see Probe test).

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/psr_model_pkg.sv``
     - reference model: codec, segment sizes, frame store with the storage
       error rule, panel timing, descriptor rules, and the model's own check
   * - ``tb/psr_tb_pkg.sv``
     - error reporting and the AXI4-Lite master
   * - ``tb/psr_axi_if.sv``
     - the AXI4-Lite bus between master and DUT
   * - ``tb/psr_engine_tb.sv``
     - clocks, resets, capture and descriptor drivers, scanout monitor,
       reset checkers, the runs, and the hooks of the probe test, which
       expand to nothing unless ``PSR_PROBES`` is defined
   * - ``tb/cells/sg13g2_slgcp_1.sv``
     - behavioural clock gate for RTL simulation (the sign-off command brings
       its own cell models, so keep this file out of the bench file list)
   * - ``tests/bench/restart_tb.sv``
     - the scanout restart bench ``psr_restart_tb``, a second bench of the
       same top with its own checks (see Scanout restart bench)

To build and run the bench by hand, give Verilator the kit's SRAM models with
``-DFUNCTIONAL`` (the per-macro files plus
``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` and
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`` from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog``), the cell model, the
RTL and the four bench files, in that order::

   verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
     --top-module psr_engine_tb -j 4 --Mdir build/tb/obj SRAM_FILES \
     tb/cells/sg13g2_slgcp_1.sv rtl/psr_pkg.sv RTL_FILES \
     tb/psr_model_pkg.sv tb/psr_axi_if.sv tb/psr_tb_pkg.sv tb/psr_engine_tb.sv
   build/tb/obj/Vpsr_engine_tb +test=workload +period_ns=10.526

Add ``+verilator+error+limit+20`` to see more than the first mismatch, and
``-DPSR_SLICES=2`` to build the two-slice design. The bench reads the slice
count from ``CONFIG`` and scales every figure that depends on it.

Clocks and stimulus
-------------------

``clk_core`` takes its period from ``+period_ns``. ``clk_axi`` is generated
in the same process, so its rising edges coincide with every second core
rising edge. ``clk_panel`` runs at 30.03 ns from an offset of 3.377 ns, so
its edges drift against the other two. Every input changes 1 ns after the
edge of its clock and every output is sampled at the edge. The AXI master
writes its interface 1 ns after the edge, and the bench copies those eleven
inputs to the DUT's ports at the next falling core edge. A two-state
simulator of the flattened netlist otherwise misses the master's writes where
only gates read the port, and the copy still arrives half a core cycle ahead
of the sampling edge.

Each run asserts all three resets from time 0. The ``resets`` run holds them
for exactly 8 cycles of each clock, the other runs for 16. No output is judged
before its domain's reset has acted, and nothing inside the DUT is set by the
bench. Most runs program the shortest legal frame (``H_TOTAL`` 808,
``V_TOTAL`` 482, vertical sync in line 481) so that a displayed line takes
2,305 core cycles. To see a line soon after an update, the bench restarts the
panel frame with a ``cap_vsync`` pulse and compares lines 0 upward.

Reference model
---------------

The codec encodes a slice row exactly as the code format defines it
(prediction, residual mapping, accumulator, Rice, run and escape codes, and
the encoder's choice) and packs the stream into 64-bit words as stored. A
decoder in the model reads the stream back. From the stream lengths the model
gives the segments of a line, one head segment plus the overflow segments of
each slice row.

The frame store holds the content, size and stored flag of every line, the
segments in use, the sticky storage error and both fields of ``FAIL_LINE``.
For every rectangle line it decides the merge from the segments in use ``U``
(old copy of the line included) and the new size ``N``:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - ``U + N > 1792``
     - the line fails and keeps its old content
   * - ``U + N + 98 <= 1792``
     - the line is stored
   * - scanout disabled and ``U + N <= 1792``
     - the line is stored, since no retired line is held
   * - anything else
     - undecided, which the bench never builds

The panel part gives ``so_de``, ``so_hsync``, ``so_vsync`` and ``so_data`` for
each ``h`` and ``v`` of the programmed timing.

The model checks itself at the start of the ``regs`` run, at two and at four
slices: hand-coded streams (a black row, a one-step row, an escape followed by
``k = 3``, a green escape and a run split at 256), round trips of random,
gradient, toggling and sparse rows, word packing, segment bounds, the flat
frame of 480 segments, both storage bounds, and the top-down rule against a
line-by-line replay of a scroll of 1,680 segments.

What is checked in every run
----------------------------

.. list-table::
   :header-rows: 1

   * - Checker
     - Rule
   * - Scanout monitor
     - Locks on line 0 of each frame and then predicts every output of every
       panel cycle. Each complete line of 800 pixels must equal a version of
       that line that scanout may show: while merges are under way the old and
       every newer version are allowed, a line never goes back to an older
       version, and after the merges are confirmed only the newest one is
       allowed. ``so_data`` is black while ``so_de`` is low, and every output
       is low while scanout is disabled or the panel is in reset.
   * - Capture stream
     - No beat is accepted while no valid descriptor is waiting for pixels.
       ``cap_ready`` may stay high for one cycle after the last beat, because
       ``cap_valid`` is registered at the pin, but not for two.
   * - Core reset
     - ``cap_ready`` and ``dsc_ready`` are low from the third edge after
       ``rst_core_n`` falls until 512 cycles after the reset has ended.
   * - AXI reset
     - every ready and valid output and ``irq`` are low from the third edge
       after ``rst_axi_n`` falls to the second edge after it rises.
   * - AXI4-Lite
     - R follows the accepted address in the next cycle, B within two cycles
       of the later of address and data, and a held response does not change.
       The response is OKAY for a listed register and, from revision 2,
       SLVERR for an unmapped word address, as the model's response map gives
       it for the accepted address. Release 1.1's bench expects OKAY
       everywhere.
   * - Store
     - After each batch of rectangles, ``MERGE_COUNT``, ``FREE_COUNT``, the
       sticky bits of ``STATUS`` and ``FAIL_LINE`` equal the model's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Design-review finding
   * - ``+test=workload``
     - Shows the blank frame, then updates the full screen (flat lines with a
       gradient or sparse line every eight) while scanout runs, and polls
       ``MERGE_COUNT`` to print ``FIGURE merge_line_cycles`` (mean core
       cycles between the first and last commit seen) and ``FIGURE slices``
       from ``CONFIG``. Then eight overlapping rectangles, down to one beat
       wide and on both edge columns, while scanout runs. This run gives the
       activity for power.
     - a blank frame failing at line 448
   * - ``+test=latency``
     - Stores eight lines, starts scanout with nothing else running and reads
       ``SO_LATENCY`` after two requests. They must agree and lie between 1
       and 8. Prints ``FIGURE scanout_latency_cycles``. Then 32 more lines of
       mixed content are stored, so that the bank arbiters are left pointing
       at different slices when a line starts, and ``SO_LATENCY`` is read
       after the request of each of 39 lines. Every reading must equal the
       first, whichever slice is served first. Last comes the link table
       case described below.
     -
   * - ``+test=blank``
     - Blank frame after reset, then a full-screen flat update: no storage
       error and ``FREE_COUNT`` of 1,792 - 480.
     - a blank frame failing at line 448
   * - ``+test=reserve``
     - With scanout running, fills the store so that one tuned line reaches
       ``U + N + 98 = 1792`` exactly and must be stored. With scanout stopped,
       fills to an exact fit (``FREE_COUNT`` 0) and then fails line 6 by one
       segment. With scanout running again, three lines over the
       certain-failure bound fail, and after ``STORE_ERR`` is cleared one more.
       Checks ``STORE_ERR``, both ``FAIL_LINE`` fields, ``irq`` and that
       failed lines show their old content.
     - a frame that fits failing at 1,790 of 1,792 segments
   * - ``+test=scroll``
     - Writes an old frame of complex lines near the top of a nearly full
       store, then moves it up by four lines as one rectangle with scanout
       stopped. The first failed line must be the one that the top-down rule
       gives, and ``FAIL_LINE``, ``FREE_COUNT`` and the stale lines on the
       panel must match the model.
     - a full-screen scroll running out at line 36 and leaving stale lines
   * - ``+test=psr``
     - Locks to a source vertical sync in the active area, ignores one in self
       refresh (``STATUS.PSR`` set), locks to the first one after the exit,
       to one in the vertical blanking of the line that fetches line 0, and to
       one that meets the frame start from ``SO_EN`` (five offsets of one panel
       cycle). Each lock must start the frame within 16 panel cycles of the
       pulse, with the same delay to line 0 within 1.5 panel cycles, and only
       one frame may start.
     - the source vsync at active line 100 locking one frame late
   * - ``+test=resets``
     - All three resets at their minimum length together from the start state,
       then each reset alone in mid-traffic: the core reset empties the store
       and keeps the AXI registers, the AXI reset drops a write in flight,
       restores every register and lets the merge finish, the panel reset
       restarts the frame. A descriptor and a read are offered in the first
       cycle after the core reset ends and a read in the first cycle after
       the AXI reset ends. Then all three together in mid-traffic, the panel
       reset at 22 offsets and the core reset at 10 offsets across the line
       handshake, AXI and core resets in each core cycle after a
       ``DSC_ERR`` event, and AXI resets among commits. An AXI reset also
       falls after a write's data was taken and before its address, and the
       next write, with its data six cycles after its address, must write its
       own data. Last, each reset is pulsed once with ``test_mode`` high: the
       core reset must empty the store and start the directory clear, the AXI
       reset must restore every register and the panel reset must restart the
       frame.
     - reset assertion across the core to AXI paths
   * - ``+test=fill``
     - Rewrites 24 complex lines four at a time (96 merges) while scanout
       fills every line from the same banks. No underrun and every displayed
       line whole. Then the two segment protocol cases described below.
     - 2,700 scanout buffer writes a line
   * - ``+test=regs``
     - Reset values, ``INIT_BUSY`` for 512 cycles after the core reset,
       unmapped and read-only addresses, every read-write register with full
       words, each byte strobe, no strobe and address bits 1:0 set, address
       and data in either order, slow B and R channels, a write and a read of
       one register accepted in the same cycle (the read returns the old
       value), ``STATUS`` write-one-to-clear with strobes, ``PSR``, ``irq``
       against each enable, a sweep of 40 relative timings of a ``DSC_ERR``
       event against its clear (the bit is lost only if it was never seen),
       and ``UNDERRUN`` while the core is held in reset.
     -
   * - ``+test=slverr`` (revision 2)
     - ``ID`` reads 0x50535202. Every unmapped word address from 0x034 to
       0xFFC written with ones and read back (zero data, SLVERR), with address
       bits 1:0 and the strobes varied, each followed by a read and a write of
       a listed register (OKAY, no change), and all 13 registers checked after
       the sweep. Address before data, data before address and both together;
       a write and a read accepted in the same cycle (listed and unmapped in
       both orders, a read-only register with an unmapped address, both
       unmapped); and a write and a read offered in the first AXI cycle after
       each reset alone and all together. While a valid is low the master
       shows an address of the other kind on its bus, so a response taken
       from anything but the accepted address is wrong.
     -
   * - ``+test=dsc``
     - Ten invalid descriptors (odd edges, empty and reversed ranges, edges past
       800 and 480), each setting ``DSC_ERR`` with no pixels taken, reserved
       bits ignored, the last column and line, one line merged with nothing
       else running, a queue of four while no pixels are sent, three merges
       of one line in a row and two of another, and random valid gaps on both
       channels with invalid descriptors in between.
     -

Revision 2 bench
----------------

Revision 2 (SLVERR for unmapped AXI4-Lite word addresses, ``ID``
0x50535202) is part of the RTL and the bench. The reference model holds the
response map (``axi_response``, with its own check at the start of ``regs``),
the AXI4-Lite master checks every response against it, and the ``slverr`` run
covers every unmapped word on both channels, interleaved with mapped
accesses. Run on the RTL of release 1.1 it failed first on ``ID`` and then on
the first unmapped write::

    MISMATCH slverr at 5732.407 ns (core cycle 545): ID: register 000 reads 50535201, expected 50535202 (mask ffffffff)
    MISMATCH slverr at 73855.679 ns (core cycle 7016): write to 034 answered 0, expected 2

Scanout restart bench
---------------------

The main bench never sets ``SO_EN`` again within a few AXI4-Lite cycles of
clearing it. The restart bench ``psr_restart_tb`` does, and checks the rule of
the specification (Panel timing and realignment) from the ports alone. It
resets all three domains, stores lines 0 to 5 with non-uniform pixels through
the descriptor and capture ports, programs a short frame, sets ``SO_EN`` and
then makes 16 restarts: while a stored line is in its active part it writes
``CTRL`` = 0 and then ``CTRL`` = 1, with the second write offered 1 to 8
``clk_axi`` cycles after the first was accepted, in two places of the frame
and at drifting phases of the panel clock. The slave takes a write two
cycles after the one before at the earliest, so offers after one and two
cycles are both accepted after two.

A monitor samples every output at each falling panel edge and requires,
counted in panel cycles from the ``clk_axi`` edge that accepts each write:

- the stopping frame correct until all ``so_*`` outputs are low, within six
  cycles of the clearing write;
- every ``so_*`` output low from then until the new frame's first cycle;
- that first cycle within ten cycles of the setting write, and every later
  cycle exact, line 0 from column 0 with the stored pixels.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing
     - How the frame's first cycle is seen
   * - ``+timing=vsync_first``
     - ``H_TOTAL`` 900, ``H_SYNC`` 830 to 870, ``V_TOTAL`` 490,
       ``V_SYNC`` 489 to 490
     - ``so_vsync`` is high in line ``V_TOTAL - 1``, so the first cycle shows
   * - ``+timing=hsync_first``
     - ``H_TOTAL`` 808, ``H_SYNC`` 802 to 806, ``V_TOTAL`` 482,
       ``V_SYNC`` 480 to 481, panel clock phase moved by 8.5 ns
     - placed 802 cycles before the first ``so_hsync`` pulse, with every
       output low before it

Each run takes about 1.5 ms of simulated time and 2 to 4 s. The sign-off
command runs the bench as an extra bench in its coverage and mutant checks,
and ``make restart-bench`` runs it in four states on the RTL (in
``make ci`` for both blocks). ``make restart-bench-before`` runs it with the
timing generator of commit ``f69c7e7``, whose output pipeline kept the stopped
frame's last cycles: 9 of the 16 cases of each run fail at four and at two
slices, those with writes accepted 2 to 5 cycles apart, for example::

    MISMATCH case 0 at 122474.243 ns (panel cycle 4078): so_de 1 so_hsync 0 so_vsync 0 so_data 13961 1 panel cycles after the outputs went low (panel cycle 4077) and 5 after the clearing write, before the new frame's first cycle: the stopped frame is shown again

Segment protocol cases
----------------------

The fill run ends with the two directed cases that the segment protocol models
call for (Segment protocol models, Directed tests). While they run, a
background reader samples ``FREE_COUNT`` and ``MERGE_COUNT`` in turn, about
every 16 core cycles, and no sample may exceed 1,792.

Commit against the scanout read
   Line 2 is written with random content (about 38 segments) and then updated
   with one flat line (one segment), released a fixed time before the scanout
   request for line 2. The first trial, released 2,200 cycles ahead, measures
   when the commit is seen, and a bisection over 96 cycles then finds the
   release at which the panel changes from the new copy to the old one. Three
   more trials are released one cycle before, at and after that point. The
   trials must show both copies. When the panel shows the old copy in the
   frame of the trial, ``FREE_COUNT`` must not rise above its value before
   the update until 580 cycles after the request, because scanout decodes
   600 components a slice before it leaves the line. Every trial checks that
   the line is shown whole, and after the last one the next frame must show
   the new copy with ``FREE_COUNT`` and ``STATUS`` equal to the model's. At
   the present RTL the commit meets the read for a release 1,090 cycles
   before the request, and the old copy is freed about 650 cycles after the
   request.

Two updates of one line back to back
   Line 5 receives a random full line and then a flat rectangle over columns
   0 to 599, sent together so that the second descriptor waits while the
   first line is merged. After scanout has passed the line, ``FREE_COUNT``
   must equal the model's, ``STORE_ERR`` must be clear, and the panel must
   show the flat columns on top of the random ones.

Link table order
----------------

The latency run ends with a directed case for the link table's rotation.
Lines 0 to ``2 SLICES - 1`` are rewritten with scanout disabled. Even lines
toggle in one slice and are flat in the others (slice 0 in line 0, slice 1 in
line 2, and so on), so only that slice has an overflow chain. Odd lines toggle
in every slice with the same pattern. Scanout then shows the frame twice with nothing
else running, and the monitor checks every line at the ports.

The order itself shows at no port, so the probe test checks it. An even line
leaves the last link grant at its slice's scanout decoder. At the start of the
odd line after it, every scanout decoder asks for its first link entry in the
same cycle. The probes read the line's directory entry at the directory SRAM
and follow each decoder's chain through the link reads. The first link
reads of the line, one a slice, must come in the order of the rotation from
the port granted last: at four slices 1, 2, 3, 0 after line 0, then 2, 3, 0,
1, then 3, 0, 1, 2, and 0, 1, 2, 3 after line 6. Later lines are checked the
same way whenever the last grant is known. At least ``2 SLICES`` line starts
must be checked, and at least ``2 SLICES - 2`` of them must serve a slice
other than slice 0 first, which a fixed order never does. The RTL gives ten
checked starts, six of them rotated, at four slices, and four, two of them
rotated, at two.

At two slices the first overflow segments of both slices often share one
word of the link table, so the reads alone cannot tell the order. The link
table's arbiter is therefore also judged grant by grant, as the bank
arbiters are (Probe test).

Findings about the floorplan, the cell area, the ECO budget and the IR drop
are covered by placement and sign-off runs, not by the testbench.

Two-slice build
---------------

The two-slice design is built from the same RTL with the define
``PSR_SLICES=2`` (sign-off configuration ``signoff/psr_engine_s2.toml``). The
bench, the reference model and the probe test are the same files at both
slice counts. The table gives the results of the RTL with the stale-fill rule
of the specification (Scanout).

.. list-table::
   :header-rows: 1

   * - Check
     - Four slices
     - Two slices
   * - Sign-off bench, all eleven runs
     - pass (``rtl_bench4``)
     - pass (``rtl_bench2``)
   * - ``merge_line_cycles``, ``scanout_latency_cycles``
     - 623, 8
     - 1,216, 8
   * - Coverage, lines and branches
     - 99.2%, 98.2% (``rtl_cov4``)
     - 98.4%, 97.2% (``rtl_cov2``)
   * - Mutants, over all modules and in control logic
     - 26 of 30, 18 of 20 (``rtl_mut4``)
     - 25 of 30, 18 of 20 (``rtl_mut2``), one under the bar (Known
       weaknesses)
   * - Probe test, ``regs``, ``latency``, ``dsc``, ``fill``
     - ``PROBES PASS``
     - ``PROBES PASS``

The run folders are under ``build/signoff/``. Before the widths were derived
from the slice count, only ``regs`` passed at two slices. The first failures
were a black pixel at column 144 of line 7 in ``workload`` (400 columns
counted in 8 bits) and ``FREE_COUNT`` reading 1,416 where the model gives 911
in ``latency``. With the widths fixed and fills still running to their end,
``latency`` and ``resets`` failed on line 0 shown black after a frame start
at a source vertical sync and after a panel reset across the line
handshake.

The resets run sweeps the panel reset across the handshake at offsets scaled
by the fill time, and the latency and psr runs restart the frame at a source
vertical sync. In these runs the fill of line 0 after each panel reset or
withdrawn request was timed once in simulation against the start of the
line's display, at the shortest line of 808 panel cycles. At two slices 25
fills were stopped, and over 39 such frame starts the fill of line 0 ended
at least 1,059 core cycles before the line was shown. At four slices 22 fills
were stopped and the least margin over 38 frame starts was 1,655 core
cycles.

Probe test
----------

The probe test runs the bench on the RTL with probes bound into the design.
It compiles the unchanged RTL, the kit's SRAM models, the bench with
``PSR_PROBES`` defined and the files in ``tests/probes/`` together in the
simulator. Run it with::

   make probes

It runs ``regs``, ``latency``, ``dsc`` and ``fill`` (``PROBE_RUNS`` in the
Makefile) in a few seconds, prints the probe summary of each run and ends
with ``PROBES PASS`` or ``PROBES FAIL``. The logs are written to
``build/psr_engine/probes/rtl/``. A run passes when the simulator exits with
0, the bench's last word is ``BENCH PASS``, no ``MISMATCH`` line is printed
and all six probe summaries are present. A bench built without the probes prints no
summary, so its runs fail.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/probes/psr_probes_pkg.sv``
     - records and checks of the probes, and the windows that the bench's
       hooks open
   * - ``tests/probes/psr_probes.sv``
     - the probe modules and their ``bind`` statements
   * - ``tests/probes/run_probes.sh``
     - runs the bench with the probes and gives the verdict
   * - ``tests/probes/break_rtl.tcl``
     - faulty copies of the RTL for ``make probes-bad``

The probes are bound by module name, which reaches each copy wherever it
stands: the clock gate cell ``sg13g2_slgcp_1``, the SRAM macros,
``slice_fetch``, ``bank_port`` and ``seg_link``. A gate probe judges a slice's gate only
where its instance path ends in ``u_slice.u_gate``; every other clock gate
is counted and reported apart. A probe takes its slice or bank from the number after
``g_slice`` or ``g_bank`` in its hierarchical name. The bench calls the probe
test through its ``PROBE`` macro after each reset, after each batch of
rectangles, during the line fills of the latency run, around the link table
case, around one line merged alone in the dsc run and, for the summary, at
the end of each run.

.. list-table::
   :header-rows: 1

   * - Probe
     - Bound to
     - Rule and check
   * - Slice clock gates
     - ``sg13g2_slgcp_1``, one in each slice
     - The gated clock runs while the slice has work and is stopped otherwise
       (specification, Pixels, lines and slices). No slice may take a clock
       edge in the 256 cycles after each reset and after each batch of
       rectangles merged with scanout disabled (an idle window). In the
       latency run the window from ``5 W`` cycles after each line start to
       ``5 W`` cycles after the next one must hold one unbroken stretch of
       gated clock for the line fill, ``3 W`` to ``5 W`` cycles long, and no
       other edge (a busy window). ``W`` is the slice width, so this is 600
       to 1,000 cycles from 1,000 cycles on at four slices and 1,200 to
       2,000 from 2,000 at two. The dsc run checks one line merged alone in
       the same way over 3,000 cycles. A slice passes one component a cycle,
       so its ``3 W`` components need at least ``3 W`` cycles.
   * - Bank reads
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, the seven banks, with the link
       table and directory probes
     - No decoder reads a word past the end of its slice row's stream
       (specification, Segment store). The bank probes number every write,
       and the link table probe keeps a copy of the table. A directory write
       with the stored bit set is a commit, and its chains are walked. A word
       becomes readable when it starts its slice's run in the segment (head
       word ``2 s``, overflow word 0) or was written after that word. Every
       bank read from the end of the first core reset must hit a readable
       word of a committed segment.
   * - Link table order
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and
       ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - The rotation of the link table (interface specification, Where
       requests meet), in the link table case of the latency run.
   * - Bank arbiter order
     - ``bank_port``, the seven banks
     - The rotation of each bank (interface specification, Where requests
       meet). The ``3 SLICES`` ports of a bank (twelve at four slices, six
       at two) are numbered three a slice, merge decoder, encoder and
       scanout decoder, from slice 0. A bank grants the first requesting port
       after the one granted last, wrapping from the last port to port 0, and
       starts at port 0 after reset; a cycle without requests keeps the
       position (in the RTL, ``mask_q`` holds the ports above the last
       grant). At each falling core edge from the end of the first core
       reset, every grant must be the rotation's choice, and no request may
       let ``3 SLICES`` grants pass. A grant is contested when several
       ports request. A bank with at least 16 contested grants in a run must
       have served some pair of ports in both orders, which a fixed order
       never does.
   * - Link table arbiter order
     - ``seg_link``
     - The same rules as a bank arbiter, over the link table's three ports a
       slice (merge decoder, scanout decoder, encoder). A cycle in which the
       allocator takes the table counts as one without requests. No reach is
       required, and the figures are printed with the link table summary.
   * - Scanout buffer writes
     - ``scanout_ctrl``
     - A fill writes each bit of the scanout buffer with one value
       (specification, Scanout). From each line start, every write to bits
       already written in the same fill must repeat their values. Each
       slice's first component is written alone and again in its packed
       word, so the latency and fill runs must see such repeated bits.
   * - Fetch invariant
     - ``slice_fetch``, two in each slice
     - ``held`` plus ``take_data`` never exceeds ``DEPTH`` (3 in the merge
       decoders, 2 in the scanout decoders), so the sum never reaches 4. The
       check is an immediate assertion on the gated clock from the end of the
       first core reset.

A probe that finds nothing to judge fails its run. Every run must find one
slice gate and two fetches in each slice (the other gates are counted in the
summary), seven banks, the link table, the directory, seven bank arbiters and
the link table's arbiter, and must reach at least what the table below gives.
A run missing from the table fails, because nothing states what it should
reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Must reach
     - The RTL gives at four slices
     - The RTL gives at two slices
   * - ``regs``
     - 1 idle window
     - 1 idle window, no bank read
     - the same
   * - ``latency``
     - 1 idle and 39 busy windows, 1 bank read, ``2 SLICES`` link table
       line starts, 16 contested grants in each bank
     - 3 idle and 39 busy windows, 11,683 bank reads, 10 line starts of
       which 6 rotated, fills of 602 to 637 cycles, 537 contested grants
       (52 to 126 a bank) with 43 port pairs served both ways
     - 3 idle and 39 busy windows, 10,432 bank reads, 4 line starts of
       which 2 rotated, fills of 1,201 to 1,234 cycles, 191 contested
       grants (20 to 35 a bank) with 11 port pairs served both ways
   * - ``dsc``
     - 1 idle and 1 busy window, 1 bank read, and at four slices 16
       contested grants in each bank
     - 6 idle and 1 busy window, 1,938 bank reads, a merge of 615 to 621
       cycles, 317 contested grants (25 to 64 a bank) with 68 port pairs
       served both ways
     - 6 idle and 1 busy window, 1,806 bank reads, 134 contested grants
       (7 to 25 a bank) with 13 port pairs served both ways
   * - ``fill``
     - 1 idle window, 1 bank read, 16 contested grants in each bank
     - 2 idle windows, 26,453 bank reads, 1,795 contested grants (148 to
       379 a bank) with 128 port pairs served both ways
     - 2 idle windows, 26,496 bank reads, 797 contested grants (64 to 164
       a bank) with 38 port pairs served both ways

At two slices half as many ports compete for a bank, and in the dsc run bank
2 makes only 7 contested grants, so that run requires no arbiter reach at two
slices. The latency and fill runs reach 16 in every bank at both slice
counts.

To run the probe test at two slices, name the block, whose RTL defines the
simulator then takes::

   make probes BLOCK=psr_engine_s2

``make probes-bad`` shows that each check fails. It writes faulty copies of
the RTL to ``build/psr_engine/probes/FAULT/rtl``, never into ``rtl/``, and runs the
probe test on each. Every copy must fail its run with the messages below.
The target takes a few seconds. The bench without the probes passes every run
on the first five copies and on ``first_green``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change in the copy
     - Run
     - Expected messages
   * - ``gate_open``
     - ``test_enable`` of slice 0's clock gate tied high (mutant 28)
     - latency
     - ``slice 0 ran 256 of 256 cycles while the slice was idle`` and
       ``slice 0 ran 2305 cycles in 1 stretches``
   * - ``fixed_order``
     - ``hit != '0`` inverted for ``mask_q`` in ``seg_link`` (mutant 99)
     - latency
     - ``where the rotation serves slice 1``
   * - ``mask_enable_off``
     - ``hit != '0`` in the enable of ``bank_port``'s ``u_mask_gate`` stuck
       at 0, in every bank, so ``mask_q`` keeps its reset value
     - latency
     - ``bank 5 granted port 1 (slice 0 encoder) where the rotation after
       port 1 serves port 7`` and ``bank 0 served every pair of ports in one
       order``
   * - ``mask_clock_off``
     - the clock input of ``u_mask_gate`` stuck at 0 once reset ends, in
       every bank. Stuck from time 0, ``mask_q`` would stay unknown in the
       simulator and the bench would fail as well.
     - dsc
     - ``bank 5 granted port 1 (slice 0 encoder) where the rotation after
       port 1 serves port 4`` and ``bank 6 served every pair of ports in one
       order``
   * - ``early_demand``
     - demand condition inverted in the fetch of slice 1's merge decoder
       (mutant 111)
     - dsc
     - ``past the end of the slice row``
   * - ``extra_credit``
     - slice 0's merge decoder starts a row with ``DEPTH`` credits instead
       of ``DEPTH - 1``
     - dsc
     - ``fetch holds 3 words and takes one more``
   * - ``no_gate_cell``
     - the cell in ``clock_gate`` replaced by a latch and an AND
     - regs
     - ``0 slice clock gates found for 4 slices``
   * - ``first_green``
     - slice 0's packer takes the green component of its first pixel as a
       first component as well, so green is written into red's bits and
       red is written over it later (mutant 18 of the two-slice run)
     - latency
     - ``written again in one fill with other values``

Built at two slices, every copy fails the same run. ``fixed_order`` fails
there through the link table arbiter check (``link table granted port 1
(slice 0 scanout decoder) where the rotation after port 1 serves port 4``),
because the read order alone cannot tell the two slices apart, and
``gate_open`` through a busy window of 2,305 cycles where 1,200 to 2,000 are
allowed. At four slices ``fixed_order`` now also fails the link table arbiter
check, ahead of the order check.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the following
reading and fails when the design differs:

- A domain is in reset from the second rising edge after its port falls, so
  outputs are judged from the third edge on. The reset ends at the second
  edge after the port rises, so the first transfer can be accepted at the
  third edge.
- ``MERGE_COUNT`` counts committed lines only, not failed ones. It keeps its
  value through a core reset (it may lose commits in flight) and restarts at
  0 after an AXI reset.
- With scanout disabled no retired line is held, so a merge succeeds exactly
  when ``U + N <= 1792``, also straight after a failed line, whose segments
  are freed at once.
- A descriptor stays held, and counts against the queue of four, until its
  pixels have been taken.
- Lock to a source vertical sync "at once" is read as a frame start within 16
  panel cycles of the pulse.
- In ``test_mode`` the port is the domain's reset, so the domain is in reset
  from the first edge after the port falls until the first edge after it
  rises. Outputs are then judged from the second edge after the fall, and the
  512 cycles of the directory clear count from the first edge after the rise.
- A write to ``CTRL`` counts from the ``clk_axi`` edge that accepts its
  address and data, not from its response, in the restart bench's six- and
  ten-cycle limits. A sync range ends at most at its total, so
  ``V_SYNC_END`` may equal ``V_TOTAL``.

What is not checked
-------------------

- The largest line of 49 segments: no content found reaches it (toggling
  content gives 41), so only the bound is checked in the model.
- A source vertical sync in the blanking after line 479, and the panel's own
  frame start after a whole frame, because one frame at the shortest timing
  takes about 1.2 million core cycles. The blanking case uses the line that
  fetches line 0 instead.
- Lines in the undecided band of the storage rule with scanout running.
- Scan shift, which has its own simulation. ``test_mode`` is raised only
  around the reset pulses of the resets run.
- The default 1056 x 525 timing on the panel (only its reset values are
  read back), and frames past line 24 except during the full-screen updates.
- The rules of the probe test in the sign-off runs, whose bench sees only
  the ports, and on netlists, because the probe test runs on the RTL alone.
- The moment a slice's clock gate closes. The probes require it stopped in
  fixed windows (256 cycles after a batch of merges, and from 1,000 cycles
  after a line start), so a gate that stays open a few cycles too long
  passes.
- The link table order other than at the line starts of the link table case,
  because the requests themselves are not seen at the SRAM.
- Scanout restarts with the clearing write in blanking or in line 0, with
  the address and data of a write on different cycles, and restarts from a
  source vertical sync or a panel reset within a few cycles of a stop. The
  restart bench ties ``cap_vsync`` and ``cap_psr`` low, and its gaps of two
  to eight cycles meet the panel clock at phases that its drift gives, not
  at chosen ones.

Known weaknesses
----------------

The sign-off mutant run draws 30 changes over all modules and 20 more in
control logic, and its bench sees only the ports. The bars are 26 and 14.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - Four slices (``rtl_mut4``)
     - 26 of 30
     - 18 of 20
     - 5, 16, 22, 30, 103, 107
   * - Two slices (``rtl_mut2``)
     - 25 of 30, one under the bar
     - 18 of 20
     - 2, 6, 13, 18, 20, 100, 103

At four slices the six survivors are those of release 2.0 under new numbers.
Three of them turn an arbiter's rotation into a fixed order, which no port
shows, and the probe test catches each. Two are equivalent in practice and
one is equivalent. The two-slice draw has the same six kinds and one more,
mutant 18, which writes a wrong value into the scanout buffer that the same
fill overwrites before the line is shown. No port sees it, so the two-slice
run misses the bar over all modules by one. The scanout buffer probe
catches it.

.. list-table::
   :header-rows: 1

   * - Mutant (four, two slices)
     - Change
     - ``make probes``
   * - 5, 2
     - Bit 2 of ``held + take_data`` in ``slice_fetch`` stuck at 0 (merge
       decoder of slice 0)
     - Nothing to catch. The fetch starts a row with one read and
       ``DEPTH - 1`` credits, and a row starts only when no read is in
       flight, so ``held`` plus the reads in flight plus the credits equal
       ``DEPTH`` (3) and the sum never reaches 4. The fetch invariant check
       asserts this in every run (fault ``extra_credit`` shows that it can
       fail).
   * - 16, 13
     - The reset of capture buffer 0's return tag pipeline (``tag_q2``)
       lost
     - Nothing to catch at a port: ``tag_q2`` takes ``tag_q1``, which the
       reset clears, on every edge, so it is clear one cycle into the reset
       and no read returns before the reset ends.
   * - 22, 20
     - The clock of bank5's mask gate stuck at 0, so that arbiter's rotation
       stops
     - Caught by the bank arbiter check, in the dsc run at four slices and
       in the latency run at two (fault ``mask_clock_off``).
   * - 30, 6
     - ``~rst`` stuck at 1 in the scanout decoder's start (slice 0)
     - Nothing to catch: scanout control, under the same reset, offers no
       start while the reset is high.
   * - none, 18
     - ``comp[0]`` stuck at 0 in ``comp == 2'd0`` of ``is_first`` in slice
       0's packer, so the green component of the first pixel is also
       written alone, into red's bits, before the packed word writes red
     - Caught in the latency run by the scanout buffer check (fault
       ``first_green``).
   * - 103, 100
     - ``hit != '0`` inverted for ``mask_q`` in ``seg_link``, which turns the
       link table's rotation into a fixed order
     - Caught in the latency run by the link table arbiter check at both
       slice counts, and at four slices also by the link table order check
       (fault ``fixed_order``).
   * - 107, 103
     - ``hit != '0`` stuck at 0 in the enable of bank0's mask gate, so that
       arbiter serves in a fixed order
     - Caught in the latency run by the bank arbiter check (fault
       ``mask_enable_off``, in every bank).

A clock gate's test enable stuck at 1 holds the gate open, which changes no
port in functional mode; such sites add to the draw with every gate and can
be answered only where a probe sees the gated clock, as for the slice gates.
