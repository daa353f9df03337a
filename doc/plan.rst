PSR frame engine specification
==============================

The PSR frame engine (``psr_engine``) is the frame store of an eDP timing
controller that drives one 800 x 480 RGB666 panel. Every frame that the panel
shows is read out of a compressed store. The source updates the store with
selective-update rectangles, line by line, and the engine merges each
rectangle line into the stored line by decoding the old line, substituting the
new columns and encoding the line again. While the source is in panel self
refresh (PSR) the engine refreshes the panel on its own.

The block is one hardened level in IHP SG13G2 with 13 SRAM macros. Ports and
registers are specified in the PSR frame engine interface.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Relation
   * - ``clk_core``
     - 95 MHz
     - 10.526 ns
     - main clock
   * - ``clk_axi``
     - 47.5 MHz
     - 21.052 ns
     - the core clock divided by two outside the block, rising edges aligned
       with every second core edge, so paths between the two are timed as
       synchronous
   * - ``clk_panel``
     - 33.3 MHz
     - 30.03 ns
     - asynchronous to both

Each clock domain has its own active-low reset port (``rst_core_n``,
``rst_axi_n``, ``rst_panel_n``). In functional operation a two-stage
synchronizer samples the port, and its output resets the domain's flip-flops
synchronously, so both assertion and release are timed like data. A domain is
in reset from the second rising edge of its clock after the port falls until
the second rising edge after the port rises. In ``test_mode`` the port drives
the domain's reset directly.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 8 core cycles
     - Every rectangle, line and pixel in the block is dropped, and the store
       is emptied: after release the engine clears the line directory (512
       cycles, ``STATUS.INIT_BUSY``), after which every line is blank and all
       1,792 segments are free. ``cap_ready`` and ``dsc_ready`` are low from
       the second cycle of reset until the directory is clear. A line request
       from the panel side is answered once the directory is clear. The AXI
       registers keep their values, and events that were being passed to
       them may be lost. A ``cap_vsync`` in the last two core cycles before
       ``rst_core_n`` falls may be lost.
   * - ``rst_axi_n``
     - 8 AXI cycles
     - Every register returns to its reset value, so scanout is disabled and
       ``irq`` is low. A transaction in flight is dropped, and the ready
       outputs are low during reset. They rise at the third rising edge of
       ``clk_axi`` after ``rst_axi_n`` rises. Merging continues.
   * - ``rst_panel_n``
     - 8 panel cycles
     - The timing generator stops with every ``so_*`` output low. After
       release it starts a new frame, as on enable. The reset drops the line
       request, so a fill that the core had started stops, the handshake
       returns to idle by itself, and the core serves the new frame's first
       request at once (Scanout).

The minimum lengths cover the two synchronizer stages and the clearing edge,
with margin. A domain's outputs may change during the first two cycles after
its port falls, and a transfer accepted in those two cycles is dropped.

Modes are ``func`` and ``shift``. In ``func`` the inputs ``scan_en`` and
``test_mode`` are held low. In ``shift`` both are high and every clock runs at
20 MHz. The 16 scan chains are described under Test.

Slew is limited to 0.20 ns on the clock trees and to 1.263 ns on every other
net, at every corner and in both modes. The clock limit applies to every pin
of a tree: buffer inputs and outputs, clock gates and the clock pins of
flip-flops and SRAMs. It is measured at every such pin on the extracted wires
of the final layout, with the kit's via resistance of 20 ohms a cut on Via1
to Via4 (the platform's wire settings give 2 ohms, which read a long clock
net 0.06 ns too fast). Typical slews are about two thirds of the slow ones, so
a tree that meets 0.20 ns at the slow corner keeps its clock pins under the
150 ps allowed at the typical corner. The data limit is the library's last
table point below its 2.5 ns ceiling, about an eighth of the core period, so
that no delay is read at the edge of the characterized range.

Pixels, lines and slices
------------------------

A pixel is 18 bits: red in bits 17:12, green in 11:6 and blue in 5:0. Its
three 6-bit values are its components. The panel has 800 columns and 480
lines. Each line is split into ``SLICES`` vertical slices of equal width
``W = 800 / SLICES``, and slice ``s`` holds columns ``W s`` to
``W s + W - 1``. Each slice row (one slice of one line) is coded and decoded
on its own. ``SLICES`` is 4, and 2 in the two-slice build (the define
``PSR_SLICES``). It must divide both the 800 columns and the eight words of a
segment, so 3 is not built. Every width in the RTL that counts pixels or
words of a slice row follows from it.

.. list-table:: Figures that depend on the slice count
   :header-rows: 1

   * - Figure
     - Four slices
     - Two slices
   * - Slice width ``W``, components of a slice row
     - 200, 600
     - 400, 1,200
   * - Longest slice row, 31 bits a pixel
     - 6,200 bits (97 words)
     - 12,400 bits (194 words)
   * - Runs that code a slice row of equal pixels
     - one of 200
     - two, of 256 and 144
   * - Head share of each slice
     - 2 words (128 bits)
     - 4 words (256 bits)
   * - Directory entry
     - head and four overflow heads, bits 54:0
     - head and two overflow heads, bits 32:0
   * - Overflow segments of the longest slice row
     - 12
     - 24
   * - Largest line, and the reserve of two retired lines
     - 49 and 98 segments
     - 49 and 98 segments
   * - Decoding and encoding of one merged line
     - 600 cycles
     - 1,200 cycles
   * - Full-screen update, cycles a line (bench)
     - about 630 (623)
     - about 1,220 (1,216)
   * - Scanout fill of one line
     - about 620 cycles
     - about 1,220 cycles
   * - Packed scanout buffer writes
     - 0.75 a cycle
     - 0.375 a cycle
   * - Scanout buffer words shared by two slices
     - 112 and 337
     - none
   * - Ports of each bank arbiter
     - 12
     - 6

Each slice runs on its own gated copy of ``clk_core``. The gated clock runs in
every cycle in which the slice has work: while a merge or scanout start is
offered to it, while a merged line waits for its encoder, and until its
decoders, capture reader, merge and encoder are done. In every other cycle it
is stopped, so an idle slice takes no clock edge. The gate is also open during
the core reset and, in ``shift``, while ``scan_en`` is high.

Updates
-------

A rectangle is sent as one 64-bit descriptor on the ``dsc_`` channel, and its
pixels follow on the ``cap_`` stream.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``x0``
     - left column
   * - 25:16
     - ``x1``
     - right column plus one
   * - 40:32
     - ``y0``
     - top line
   * - 56:48
     - ``y1``
     - bottom line plus one
   * - others
     - reserved
     - ignored

A descriptor is valid when ``x0`` and ``x1`` are even, ``x0 < x1 <= 800`` and
``y0 < y1 <= 480``. An invalid descriptor is discarded as it is accepted,
so it takes no place among the four held, and sets ``STATUS.DSC_ERR``. No
pixels may be sent for it.

For each valid descriptor the stream carries ``(x1 - x0) / 2`` beats for each
line from ``y0`` to ``y1 - 1``, in raster order. A beat carries two pixels,
the left one in ``cap_data[17:0]``. The stream belongs to the oldest
descriptor whose pixels are not complete, and ``cap_ready`` stays low while
there is none. Up to four descriptors are held. The capture stream is
accepted at up to eight beats in nine cycles, because each 36-bit beat is
packed into 32-bit words of a capture buffer.

Rectangles are applied in the order of their descriptors, and their lines top
to bottom. A later rectangle that covers the same pixels wins. ``cap_vsync``
and ``cap_psr`` are sampled in every cycle, whatever ``cap_valid`` is.

Code format
-----------

Each slice row is coded as one bit stream of codes, one for each component
or one for a run of pixels. Components are taken in the order R, G, B of each
pixel, from the slice's left column.

Prediction
   The prediction of a component is the same component of the pixel to its
   left. The first pixel of a slice row predicts 0 for each component.

Residual
   With value ``x`` and prediction ``p``, ``e = (x - p) mod 64``. ``e`` is
   read as a signed value ``d`` from -32 to 31 and mapped to
   ``m = 2d`` for ``d >= 0`` and ``m = -2d - 1`` otherwise, so ``m`` is 0 to
   63.

Rice parameter
   Each component (R, G and B) has an 8-bit accumulator ``A``, zero at the
   start of the slice row. A code uses ``k = 0`` for ``A < 8``, 1 for
   ``A < 16``, 2 for ``A < 32``, 3 for ``A < 64`` and 4 otherwise. After each
   component of that colour, ``A`` becomes ``A - floor(A / 4) + m``, where a
   component inside a run counts as ``m = 0``. ``A`` never exceeds 255.

Codes
   With ``q = m >> k`` and ``r`` the low ``k`` bits of ``m``:

   .. list-table::
      :header-rows: 1

      * - Position
        - Kind
        - Bits
        - Length
      * - R, G, B
        - Rice, for ``q < 4``
        - ``q`` ones, a zero, ``r`` in ``k`` bits
        - ``q + 1 + k``
      * - R
        - run of ``n`` pixels, 1 to 256
        - ``11110``, then ``n - 1`` in 8 bits
        - 13
      * - R
        - escape
        - ``11111``, then ``m`` in 6 bits
        - 11
      * - G, B
        - escape
        - ``1111``, then ``m`` in 6 bits
        - 10

   Fields are sent most significant bit first. The code at the R position of
   a pixel is its head code. A run at pixel ``j`` states that pixels ``j`` to
   ``j + n - 1`` all equal pixel ``j - 1`` (black for ``j = 0``), and it never
   passes the end of the slice row. The code after a run is the head code of
   the next pixel.

Encoder choice
   At the head of pixel ``j``, if the pixel equals its left neighbour (black
   for ``j = 0``), the encoder codes a run of every following pixel that
   equals it, up to 256 pixels and the end of the slice row. Otherwise it
   codes R, G and B, each with a Rice code when ``q < 4`` and with an escape
   otherwise. The stream is therefore fixed by the pixels, and the reference
   model gives its exact length.

Bounds
   The longest code is 13 bits. A pixel costs at most 31 bits (11 + 10 +
   10), so a slice row codes into at most ``31 W`` bits.

Parse loop
   The decoder parses one code per cycle: a funnel shift selects the 13-bit
   window at the bit pointer, a leading-ones count finds the prefix, the
   code's length follows from the prefix, the position and ``k``, and the
   pointer adds the length. The kind of the next code depends on the current
   code only through its position and its kind (a run), never through the
   reconstructed value. The ``k`` of a code comes from the same colour's
   accumulator, which was last updated three components earlier, so the
   accumulator update has three cycles.

Segment store
-------------

The store has 1,792 segments of 512 bits (eight 64-bit words), 917,504 bits,
in seven banks of 2048 x 64. Segment ``s`` lies in bank ``s mod 7`` at words
``8 (s div 7)`` to ``8 (s div 7) + 7``. A segment number has 11 bits, and
``0x7FF`` means none.

A stored line is one head segment, shared by the slices, and one overflow
chain per slice. Each slice owns ``H = 8 / SLICES`` head words, slice ``s``
words ``H s`` to ``H s + H - 1``, and continues in its own chain of whole
segments only when its stream is longer. Stream bit ``i`` of a slice lies in word ``i div 64`` of its space
(its head words, then its overflow segments in chain order) at bit
``63 - (i mod 64)``. Bits after the last code are zero up to the end of that
word. A decoder reads only the words of its own stream, up to the word that
holds the last code. The words after it, in the slice's head words or in its
last segment, are never read and may hold anything.

.. list-table:: Line directory entry (512 x 64, one word per line)
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - head segment
   * - ``11 s + 21`` to ``11 s + 11`` for slice ``s``: 21:11, 32:22,
       43:33, 54:44 at four slices, 21:11 and 32:22 at two
     - first overflow segment of slice ``s``, or none
   * - 54:33 at two slices
     - zero
   * - 55
     - stored: 0 for a blank line, which has no segments and shows black
   * - 63:56
     - zero

The link table (1024 x 32) holds one 16-bit entry per segment, segment ``s``
in word ``s div 2``, bits 15:0 for even ``s`` and 31:16 for odd ``s``,
written by bit mask. Bits 10:0 name the next segment of the chain, or none at
the end of a chain. The same entries chain the free segments.

A segment is owned by exactly one of: the free list, a line being built, a
stored line, or a retired line waiting for scanout. Segments are taken from
the free list, and after reset, when the list is empty, in increasing order
from those never used. Freeing a line walks its chains and returns each
segment to the free list. ``FREE_COUNT`` gives the free segments, so it reads
1,792 after reset and 1,312 after a full-screen update of flat content.

Sizes
   A slice row of ``b`` bits takes ``max(0, ceil((b - 64 H) / 512))``
   overflow segments. A stored line takes one head segment plus those of its
   slice rows, so a flat line takes one segment, a blank frame none and a
   frame of flat lines 480. The largest line is
   ``1 + 4 ceil((6200 - 128) / 512) = 49`` segments at four slices and
   ``1 + 2 ceil((12400 - 256) / 512) = 49`` at two, so the reserve below is
   the same for both.

Merge
-----

The merge of line ``y`` reads the line's directory entry, allocates a new head
segment, and starts every slice. Each slice decodes its old slice row (a
blank line decodes as black), replaces the columns from ``x0`` to ``x1 - 1``
with the captured pixels, and encodes the result into the new head segment
and, as its stream grows, into new overflow segments. When every slice is
done, the new entry is written to the directory (commit), and the old line
is retired. A line takes ``3 W`` cycles of decoding and encoding, and lines
follow each other with a few cycles between them, so a full-screen update
merges a line in about ``3 W + 20`` cycles. Capture fills one buffer while
the merge reads the other.

The next line's directory read can be issued before the current line's commit.
When both name the same line, the read waits until after the commit.

Retired lines and scanout
   A retired line waits in a queue of two entries until scanout is not
   decoding that line, and is then freed. A fill that stops holds its line
   until its decoders have taken back their last reads. While the queue is
   full, the next commit waits. A scanout that read the directory before a commit therefore
   reads the whole old line, and one that read it after the commit reads the
   whole new line. When a commit and a scanout directory read fall in the same
   cycle, the scanout read goes first.

Directory and queue order
   The directory port serves, in this order, the clearing after reset, a
   scanout read, a commit write and a merge read. A commit waits for a free
   queue entry only when the old line was stored, so a failed line or a blank
   old line never waits. The queue frees its oldest entry first, one entry at
   a time. The allocator hands out one segment a cycle, and an allocation
   sees the free list as it stood at the start of that cycle. These rules
   were checked with the segment protocol models (Segment protocol models),
   which also show that the scanout guard on freeing and the interlock on the
   directory read are both needed.

Storage error
   An allocation that finds no free segment, while no retired line is being
   freed, fails the line. A retired line that waits for scanout, or behind
   one that does, is not being freed. Only the oldest line in the merge
   pipeline can fail: an allocation for the line behind it waits, and that
   line takes its head segment only once the line before it has stopped
   allocating, so the lines allocate in merge order. When every slice is
   done with the failed line, about one merge time after the failing
   allocation, its new segments are freed, the directory keeps the old line,
   ``STATUS.STORE_ERR`` is set, ``FAIL_LINE`` records the line, and ``irq``
   rises if enabled. The rest of the rectangle and later rectangles
   continue.

No-error rule
   Let ``U`` be the segments in use as the merge of a line starts. This
   counts every stored line, including the old copy of the line being merged,
   and every retired line. The merge succeeds when ``U + N + 98 <= 1792``,
   where ``N`` is the size of the new line and 98 covers two retired lines of
   at most 49 segments. It fails when ``U + N > 1792``. In between the
   outcome depends on where scanout is, and it succeeds when ``SO_EN`` was
   cleared at least a line time (3,012 core cycles) before the merge starts.

   For a top-down update of a whole frame from old line sizes ``old(i)`` to
   new sizes ``new(i)``, line ``k`` is stored without error when
   ``sum(new(i), i < k) + sum(old(i), i >= k) + new(k) + 98 <= 1792``. The
   frame is stored without error only when this holds at every line. The
   final size is not enough: a frame of 1,200 segments that moves complex
   content up the screen over an old frame of 1,200 segments fails at the
   first line where the sum exceeds 1,792. A source that does not know
   ``new(k)`` can use the worst case of 49, which gives a reserve of
   147 segments.

Scanout
-------

The timing generator asks for line ``y + 1`` at the start of line ``y`` while
it shows line ``y`` from the other scanout buffer (line ``y`` is in buffer
``y mod 2``), and asks for line 0 at the start of the last line of vertical
blanking. The request crosses to the core with a four-phase handshake: the
panel side raises a request with the line number held stable, the core fills
the buffer and raises its acknowledge, the panel side drops the request, and
the core drops the acknowledge. The handshake recovers by itself from a reset
of either side.

The core reads the line's directory entry and starts the scanout decoder of
every slice on it. The decoders write the line into the scanout buffer, which
holds pixel ``c`` at bits ``18 c`` to ``18 c + 17`` of the line, bit ``i`` in
word ``i div 32`` at bit ``i mod 32``. Each slice's first component is written
alone with its bit mask, and later ones are packed into 32-bit words, with bit
masks where a word is shared with the neighbouring slice. Without contention
the first write reaches the buffer 8 core cycles after the synchronized
request is registered:

.. list-table:: Scanout latency
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - synchronized request registered, directory address driven
   * - 1
     - directory samples the address
   * - 2
     - directory data registered in the scanout decoders' bank-request
       registers
   * - 3
     - bank samples the address
   * - 4
     - bank read data registered at the bank
   * - 5
     - read data registered at the decoder's port
   * - 6
     - first code parsed
   * - 7
     - first component reconstructed and driven, with its bit mask, to the
       scanout buffer
   * - 8
     - scanout buffer samples the write

``SO_LATENCY`` gives this figure for the most recent request. All slices
start on the line's head segment, in one bank, so only the first slice served
meets it.

If a line is not filled when its display starts, the line is shown black and
``STATUS.UNDERRUN`` is set.

A request can also fall before its acknowledge. A panel reset drops it, and
at a frame start the timing generator withdraws a request that is not yet
acknowledged and forgets one that is not yet raised. When the core sees the
request fall before it has raised its acknowledge, the fill stops at once:
the scanout decoders drop their work and release the line once their last
bank and link reads have returned, nothing more is written to the scanout
buffer, and the handshake returns to idle without an acknowledge. The core
then serves the next request as soon as it arrives. After a withdrawal the
timing generator waits three panel cycles before it raises the next request.
An acknowledge that the core raised just before it saw the withdrawal falls
again within four core cycles, so the wait keeps it out of the next
handshake. This needs four core cycles to be shorter than three panel
cycles, which the clocks meet with 48 ns to spare.

A fill takes about ``3 W + 20`` core cycles. Line 0 is requested one line
before it is shown, so after a frame start or a panel reset at the shortest
line (``H_TOTAL`` 808, about 2,305 core cycles) its fill completes about
1,655 core cycles before the line is shown at four slices and about 1,060 at
two, also when the frame start falls just after a line request.

Panel timing and realignment
----------------------------

The timing generator counts ``h`` from 0 to ``H_TOTAL - 1`` and ``v`` from 0
to ``V_TOTAL - 1``. Pixels are active for ``h < 800`` and ``v < 480``, where
``so_de`` is high and ``so_data`` carries pixel ``h`` of line ``v``.
``so_hsync`` is high for ``H_SYNC_START <= h < H_SYNC_END`` and ``so_vsync``
for ``V_SYNC_START <= v < V_SYNC_END``. The four outputs are registered and
aligned with each other. The reset values give 1056 x 525 at 33.3 MHz, a line
of 31.7 us (3,012 core cycles) and 60.06 frames a second.

A new frame starts at ``h = 0`` and ``v = V_TOTAL - 1`` (the line in which
line 0 is fetched). It starts when ``CTRL.SO_EN`` rises, after a panel reset
with ``SO_EN`` set, and at every synchronized ``cap_vsync`` while ``cap_psr``
is low, at once and in any phase. Its first cycle (``h = 0``,
``v = V_TOTAL - 1``) reaches the outputs within ten panel cycles of the write
that sets ``SO_EN``, the rise of ``rst_panel_n`` or the ``cap_vsync`` pulse.
The rest of an interrupted frame is not shown. After PSR exit the panel frame
therefore locks to the source's first vertical sync, within one frame. While
``cap_psr`` is high, ``cap_vsync`` is ignored and the panel runs on its own
timing. A change of ``cap_psr`` in the eight core cycles after a
``cap_vsync`` may or may not count for it. Every ``so_*`` output is low from
six panel cycles after the write that clears ``SO_EN`` until the next frame
starts.

Bank read path
--------------

A bank's read data arrives 9.0 ns after its clock at the slow corner, 9.5 ns
with the 5% late derate. With 0.316 ns of uncertainty and about 0.3 ns of
flip-flop setup, about 0.4 ns remains for wire and clock skew. Every SRAM's
read data is therefore captured by a register row along its pin edge, with
nothing between pin and flip-flop, and the SRAM's clock must not arrive later
than the clock of those flip-flops.

Power and clock gating
----------------------

Most of the block's power is clock power. On the sustained workload of
release 1.2 the 9,468 flip-flops drew 31.0 mW of 50.4 mW and the clock
buffers 12.4 mW, because nearly every flip-flop took every edge of its clock
while most of them load in under 1% of the cycles (run record Release 2.0).
The power target is 38.0 mW on that workload, averaged over the whole run at
the typical corner.

Grouping
   A register of eight bits or more, together with the registers that load
   under exactly the same condition, is clocked through its own clock gate,
   and the gate's enable is that load condition. The gate is the kit's
   latch-based integrated clock gate behind the ``clock_gate`` wrapper, so
   the enable is taken in the same cycle and no cycle count changes. A gated
   register has no enable multiplexer: it loads on every edge of its gated
   clock. Gates inside a slice sit below the slice's own gate and take its
   gated clock.

Test and reset
   Every gate's test enable is ``scan_en``, so every gate is open during
   shift. A capture cycle clocks through the functional enables, which come
   from scan flip-flops and ports. A gate over registers with a reset has the
   domain's synchronized reset in its enable, so the reset reaches them on
   the same edge as before, and in ``test_mode`` the reset port opens it
   directly. Registers without a reset behave as they did behind their
   multiplexer.

Registers read only with a valid flag
   Some gates open on a narrower condition than the register's old load,
   because the register is read only together with a flag that is set in
   the same cycles. A gate held open on such a register changes no output.

   .. list-table::
      :header-rows: 1

      * - Register
        - Gate opens on
        - Read only with
      * - SRAM read data of every bank, the directory, the link table and
          the capture and scanout buffers (``rdata``, ``rd_data``)
        - a read issued in the cycle before
        - the read's return tag; the macros hold their output between reads
      * - capture pin registers ``cap_data_q``, ``dsc_data_q``
        - the accepted beat or descriptor
        - ``cap_in``, ``dsc_in``
      * - descriptor size and beat product ``add_width_q``,
          ``add_height_q``, ``add_beats_q``
        - the descriptor step that computes them
        - the next step of the same descriptor
      * - slice row report ``done_overflow``, ``done_fail``
        - the encoder's last cycle of a row
        - ``merge_done_valid``

Left clocked
   Registers under eight bits, counters and pipelines that move on every
   cycle (``h``, ``offset_pipe``, ``so_data``, the tag pipelines), the
   synchronizers and the spare flip-flops stay on the free-running clocks.
   Four groups of eight bits or more keep their multiplexers for timing or
   because they load in most cycles:

   * the write request of each slice (``ew_wdata``, ``ew_seg``, ``ew_word``,
     ``write_seg``), whose load waits for the crossbar's grant at the end of
     the block's longest path;
   * the bit parser's pointer and token registers, whose load depends on the
     code end found in the same cycle;
   * the packer's collected bits and the encoder's chunk (``collect``,
     ``fill``, ``chunk_*``), and capture's beat count and partial word
     (``cur_beat``, ``low_word``), which load in 82% to 99.9% of the cycles;
   * the link-table arbiter's mask (``mask_q``), whose hold branch the probe
     test's fault model names.

   Keeping the multiplexers of the third group also keeps utilization at or
   above 62%: gating every register of eight bits or more removed about
   0.07 mm2 of hold logic, and the outline is frozen.

Physical
   Each gate is placed at the centre of its registers before the clock tree
   is built, and the tree is built below every gate. An enable is timed to
   its gate's clock pin, which comes earlier in the tree than the registers,
   so enable paths form a timing class of their own (``make paths``). An
   SRAM whose read registers sit behind one gate takes its clock from that
   gate's input net, which comes before them by the gate's delay, where
   that keeps its clock slew under 0.17 ns. Where it does not, and the
   SRAM's clock pin is the only load of its leaf buffer, that buffer moves
   onto the gate's input net instead. The tree of ``clk_axi`` is delayed at
   its root until its mean latency meets that of ``clk_core``, but never
   so far that its latest register passes 2.85 ns in the estimate after
   the tree, because the 3.0 ns insertion limit binds both trees. Spare
   flip-flops stay on ungated leaves. After global routing, every clock net whose sink slew
   passes 0.17 ns with the slow corner's capacitance gets a larger driver,
   or a buffer after its gate, since the kit has one gate size; a buffer
   halfway along the core clock's run from its pin to the root drives the
   root. After detailed routing, a clock net that the largest buffer drives
   past 0.19 ns on the extracted wires gets a buffer halfway to its slowest
   sink, which then drives that sink. This is done on extracted wires only,
   because the global routes' estimate reads such nets up to 0.15 ns slower
   and would split branches of the core tree that need no buffer. A spare
   flip-flop that the tree left early gets delay buffers
   in front of its clock pin, so that the skew stays within 0.6 ns.

Sizes and budgets
-----------------

Cells
   The RTL synthesizes to 52,269 cells at four slices, with 9,396
   flip-flops (9,478 in the layout, with the spare flip-flops), and to
   29,400 cells with 5,757 flip-flops at two (run record, Scanout
   restart). The four-slice outline was sized on the netlist of
   the first RTL freeze, about 65,000 cells with 9,386 flip-flops, whose
   standard cells took about 1.2 mm2 once routed with scan, the clock trees
   and repair. That figure replaced the early estimate of 90,000 cells.

Store
   917,504 bits against 6,912,000 for a raw frame (13%). A flat frame uses
   480 segments, leaving 1,312 for detail.

Throughput
   A line time is 3,012 core cycles. A four-slice merge takes about 630
   cycles, so a full-screen update takes about 300,000 cycles (3.2 ms), a
   fifth of a frame. A two-slice merge takes about 1,220 cycles, and a
   full-screen update about 590,000 cycles (6.2 ms), under two fifths of a
   frame.

Ports
   Capture and descriptor ports are registered at the pin, with no logic
   between the pin and its flip-flop, and the ready outputs come from
   flip-flops. With a budget of 5.8 ns outside, 4.4 ns is left inside the
   block for the pin, the wire and setup, and 3.4 ns at the 6.85 ns budget
   of the first ECO. Budgets count from the mean clock arrival at the port
   registers, so insertion delay cancels except for a register's distance
   from the mean.

Utilization
   The macros take 4.19 mm2. At 64% the 1.2 mm2 of standard cells needs
   1.86 mm2, so the core is 6.05 mm2, and with a 20 um inset and about 3:2
   the die is 3,160 x 1,977 um (6.25 mm2, 1.60:1). Utilization is
   standard-cell area, fill excluded, over core area less macro area, and
   it must stay within 2 points of 64%.

Floorplan
---------

Everything in the floorplan follows from the 64-bit words that twelve slice
ports exchange with seven banks. A bank is 784 um wide and has all its pins
on one long edge, with Metal1 to Metal4 blocked above it. Three banks fit
along the 3,120 um core with 747 um to spare, which is less than a fourth
bank or the directory (both 784 um). So six banks face each other across a
central band, bank6 is turned into the north-east corner, and the directory
sits under bank6 with its west end 78 um into the band. The slices, the
crossbar and the control units are placed in the band, where every bank pin
edge faces a channel.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation, pins
     - Position of the lower-left corner (um, die origin)
     - Why it is there
   * - bank0, bank1, bank2
     - R0, pins south
     - x 20, 806.48, 1592.96; y 1331.34
     - North row, 2 um apart, flush with the core's north edge
   * - bank3, bank4, bank5
     - MX, pins north
     - x 20, 814.48, 1608.96; y 20
     - South row, 10 um apart; ``clk_core`` enters between bank4 and bank5
   * - bank6
     - R270, pins west
     - x 2513.46, y 1173.56
     - Flush with the north-east corner; its pins face bank6's channel
   * - Line directory
     - R0, pins south
     - x 2318.40, y 928.80
     - Under bank6, 53 um below it and 37 um off the east edge, pins into
       the pocket above the scanout buffers, where the allocator sits; its
       west corners lie on the global router's 7.2 um gcell grid
   * - Link table
     - MX, pins north
     - x 638, y 820.79
     - Middle of the band's west end, where traffic is light; it moves one
       word a segment
   * - Capture buffers 0 and 1
     - R90 and R270, pins facing
     - x 92.92 and 396.66, y 780.70
     - West end of the band, across the capture channel, near the capture
       pins
   * - Scanout buffers 0 and 1
     - R90 and R270, pins facing
     - x 2479.89 and 2819.66, y 20
     - South-east corner, across the timing-generator channel, which opens
       south onto the scanout pins and north towards the east edge

The positions come from a few named values in the floorplan script: the
macro edge 20 um inside the die on the west and south and flush with the core
on the east and north, the gaps between banks, the channel widths and the
TopMetal1 strap grid. A turned macro has its Metal4 supply pins running
across, so only the TopMetal1 straps reach it, and the short VDD! pins lie in
a band 38.8 um deep (47 um for the two-port buffers) along its pin edge. The
strap grid is therefore offset so that a VDD strap falls in the middle of
bank6's band, and the turned capture and scanout buffers are placed on the
same grid. The capture channel is 112.4 um wide, the strap pitch less one
band, so that the two neighbouring VDD straps fall in the two bands.

Each channel is sized from the tracks that the buses crossing it need on
Metal2 to Metal5. The tracks are 0.48 um apart on the upright layers (Metal2
and Metal4) and 0.42 um on the flat ones (Metal3 and Metal5). The global
router leaves half of Metal2, 40% of Metal3 and a tenth of Metal4 and Metal5
for pin access, and the TopMetal1 strap stacks take one track of every row
under each strap. The counts below are the signals of the units' ports that
cross each channel.

.. list-table::
   :header-rows: 1

   * - Channel
     - Size (um)
     - Tracks left for signals
     - Signals crossing it
   * - Central band, at its middle
     - 685 high
     - about 2,100 along the band
     - about 1,500: seven 64-bit read returns, four 64-bit write words,
       twelve requests, capture data and the control buses
   * - Bank6's channel, between bank2 and bank6
     - 136 wide
     - about 395 upright
     - about 360: bank6's port (about 145), the AXI4-Lite pins (115) and the
       AXI registers' outputs
   * - Timing-generator channel
     - 120 wide
     - about 350 upright
     - about 200: both ports of two buffers and 24 pins
   * - Capture channel
     - 112 wide
     - about 330 upright
     - about 150: both capture buffers' ports
   * - Pocket above the scanout buffers
     - 227 high
     - about 800 across
     - about 350: the directory's port, the scanout buffers' write ports,
       the scanout decoders' output and the pins of the second ECO
   * - East of the directory
     - 40 wide
     - about 115 upright
     - wires between the pocket and bank6's channel
   * - Between the directory and bank6
     - 50 high
     - about 175 across
     - the same wires, on their way to the channel

Bank6's channel is the tightest, so the north banks stand only 2 um apart
(their Metal3 and NWell shapes reach their edges, so they do not abut), which
widens the channel by 16 um over 10 um gaps. Cells are kept out of the
dead-end slot between bank5 and scanout buffer 0. Every pin edge faces a
channel at least 112 um deep, and cells keep 10 um from every macro. Router
wires on Metal1 keep 2 um from every macro, whose wide Metal1 reaches its
edges and would break the kit's wide-line spacing rule beside a wire.

Pins are on the west edge of the band for capture (y 700 to 860),
descriptors (880 to 1,080) and scan (1,100 to 1,260), all on Metal3. The
AXI4-Lite pins, ``irq``, ``clk_axi`` and ``rst_axi_n`` are on the north edge
above bank6's channel (x 2,422 to 2,508), 45 um clear of bank2's corner,
where the channel's traffic turns into the band. ``clk_core`` and
``rst_core_n`` enter on the south edge between bank4 and bank5 (x 1,599 to
1,609), under the middle of the crossbar, so that the core tree's root sits
in the middle of the band. The scanout bus, ``clk_panel`` and ``rst_panel_n``
are on the south edge at the timing-generator channel (x 2,705 to 2,815). The
east edge is free for the second ECO. Within these regions every signal pin
stands where the pin placer put it for release 1.1; from release 2.0 on the
floorplan places each pin from a list of those positions
(``flow/pins.tcl``), so that a top level keeps its pins from one release to
the next. Signals route on Metal2 to Metal5 (cell
pins on Metal1), the grid is on Metal5 and TopMetal1, and TopMetal2 belongs
to the top level.

Spare cells
```````````

From release 1.1 the base layers hold spare cells, so that a late fix can be
made in Metal1 to Metal5 and their vias alone once the chip's base layers are
fixed. They stand in 59 clusters on a grid over the band and the channels.
Every cell of a cluster is named with the prefix ``spare_``, has its inputs
tied and its outputs open, and is fixed in place. No later stage, the ECOs
included, removes, resizes or moves one.

A cluster holds what a late fix in the control logic most often needs: the
gates of a changed decode or enable, a mux to hold a value, a compare bit, a
buffer to drive a longer wire or a port, a register of the local clock, and
constants. The two clusters under the AXI4-Lite pins hold two gate sets each,
since a change to the register map is the likeliest late fix.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - In the block
     - Use
   * - NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 122 each
     - decodes and enables
   * - Inverter
     - ``sg13g2_inv_1``
     - 2
     - 122
     - polarity
   * - AOI, OAI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 61 each
     - and-or terms of a decode or a next-state equation
   * - Multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 61
     - a hold path (load enable) for a spare flip-flop, or a select
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - 61
     - compares and parity
   * - Buffer
     - ``sg13g2_buf_2``
     - 1
     - 61
     - a longer wire, or a new driver for an output port
   * - Scan flip-flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1 of ``clk_core``; 1 of ``clk_panel`` east of the band; 2 of
       ``clk_axi`` under the AXI4-Lite pins
     - 59, 19 and 4
     - a new register of that domain
   * - Tie
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 to 6 low, 1 high
     - 183 and 59
     - tie the cluster's inputs, eight pins at most each, and give a fix
       its constants

A gate set (the first six rows) is 11 cells and 100 um2. The 995 spare
cells take 13,051 um2, 1.08% of the standard-cell area. Utilization, as the
project's check measures it, rises from 64.5% in release 1.0 to 65.7%: the
spares add 0.7 points, and the rest is repair and hold cells of the new
placement.

The spare flip-flops take their domain's clock from the start and sit on
that domain's scan chain, with ``D`` tied low and ``RESET_B`` tied high.
A fix that uses one therefore changes neither the clock tree's sinks nor the
chains: it takes the flip-flop's ``D``, and its ``Q`` as well as the scan
path it already drives. A flip-flop tied off instead would be a sink that the
clock tree does not have and a register on no chain. So they are placed and
fixed before the chains are stitched. The domains lie where the floorplan
puts their logic. The core domain is everywhere. The panel domain lies east of
the band: the timing generator's output registers sit in its channel and in
the strip between the directory and bank6, and its counters in bank6's
channel beside the AXI4-Lite registers that hold the panel timing. The AXI
domain lies in bank6's channel under the AXI4-Lite pins.

The cluster pitch follows from how far a spare can drive an ECO wire at
95 MHz without a buffer. The weakest spare outputs, ``sg13g2_a21oi_1`` and
``sg13g2_xor2_1``, reach an output slew of 0.63 ns, half the 1.263 ns data
limit, at about 48 fF at the slow corner. Wires on Metal2 to Metal5 carry
about 0.19 fF per um there (the kit's 0.173 fF per um times the slow
corner's 1.12), so with 3 fF of pin load a spare can drive about 230 um of
wire. It then adds about 0.45 ns, under 5% of the core period. The buffer of
a cluster (``sg13g2_buf_2``) reaches the same slew at about 100 fF, about
500 um. The clusters stand on a 200 um grid from the core's south-west
corner, so that in open rows every point is within 200 um of a cluster,
counted along x and y as wires run. A grid point that falls on a macro, its
halo or the blocked slot beside bank5 moves to the nearest rows, within
150 um, that have room for the cluster's gate row and, above it, its
flip-flop row. A point that then lies within 150 um of a cluster already
placed is dropped, so that two points moved off one macro do not both take
a cluster.

Bank6's channel, the tightest of the floorplan, takes clusters only at its
north end, under the AXI4-Lite pins, on a 100 um pitch. Global routing of this
floorplan has no margin at the directory's west corners, and trials with
clusters further south in the channel, or with 100 um between clusters, left
one to four gcell edges over capacity there. With 100 um between clusters, no
register of the listed units would lie further than about 200 um from a
spare. The registers further away lie in bank6's channel south of the AXI
group and beside the link table's west edge. A fix there drives its longer
wires through a cluster's buffer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Farthest register from a spare gate of every kind (um)
     - From a spare flip-flop of its domain (um)
     - Limit (um)
   * - AXI4-Lite registers (``u_axi``)
     - 201
     - 205
     - 202
     - 220
   * - Allocator with the directory and link-table control (``u_alloc``)
     - 516
     - 289
     - 279
     - 370
   * - Merge control (``u_merge``)
     - 320
     - 217
     - 207
     - 300
   * - Scanout control (``u_scanout``)
     - 553
     - 261
     - 240
     - 350
   * - Timing generator (``u_timing``)
     - 248
     - 356
     - 347
     - 370
   * - Capture (``u_capture``)
     - 688
     - 244
     - 243
     - 300

Distances run from cell centre to cell centre along x and y, on the
four-slice base layout. The limits are the project's spare check's, and every
layout that ships must meet them. The allocator's free count and scanout
control's elapsed-time count lie in bank6's channel, 289 um and 261 um from the
nearest spare gate, so a change there drives its wire through a cluster's
buffer, as for the timing generator.

The gates and tie cells of each cluster are set don't-touch from the start,
and so are the tie nets, so that no repair resizes, buffers or removes them.
The flip-flops are not. The tree builder stops at a don't-touch register,
whose clock pin it must connect to a leaf, and a don't-touch register also
keeps the repairs from buffering its output: a chain that ended on a spare
got no buffer at its scan output. The flip-flops are held by their fixed
placement, and no repair has cause to resize a register that drives one scan
input. The spare check compares every spare of the final layouts, gates and
flip-flops, with the list that the placement stage writes.

Decoupling capacitance
``````````````````````

From release 1.1 the rows also hold the kit's decoupling cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``), so that a switching edge draws
part of its charge from beside it and not through the grid. The decaps are
placed once placement, the clock tree and the repairs on global routes are
done, and before detailed routing, so the router sees their Metal1 and
routes around it. Each decap is fixed, and later legalization places new
cells around it.

Each gap between placed cells in a row takes decaps from its west end. At
its east end it keeps 30% of its width, and at least 4.32 um, free for the
cells that come after the decaps: the hold repair on extracted wires (1,068
delay cells in release 1.1, each 3.84 or 4.32 um wide), antenna diodes
(1.44 um) and the second ECO's 21 port buffers. Gaps under 9.6 um are left
free. No decap is placed in the strip at the core's east edge where the
second ECO puts the port buffers of the scanout bus, 20 um wide and 100 um
up from the core's south edge, so that the cells there can move aside for
them. What is left of every gap at the end is plain fill. Every stage after
the decaps, the ECOs included, removes and refills plain fill alone, by cell
name, and keeps every decap.

.. list-table::
   :header-rows: 1

   * - Region
     - Decaps
     - Decap area (um2)
     - Standard cells beside them (um2)
     - Decap area against cell area
   * - Central band, with the capture, link-table and pocket rows west of
       the band's east end
     - 8,630
     - 103,190
     - 864,438
     - 11.9%
   * - Bank6's channel
     - 410
     - 4,870
     - 54,842
     - 8.9%
   * - East column: pocket, timing-generator channel, strips around the
       directory
     - 2,065
     - 24,311
     - 253,796
     - 9.6%
   * - Whole block
     - 11,105
     - 132,371
     - 1,173,077
     - 11.3%

The decaps sit in the gaps that placement leaves, so they follow the free
space, not the switching activity. The band, where the slices and the
crossbar switch most, gets the most decap area, both in total and against its
cells. Of the 686,000 um2 of free row area, decaps take 19% and plain fill
the rest. At the point where
the decaps are placed, cells stand at about 64% in every part of the band, and
most gaps are narrower than 9.6 um. Those are left as plain fill, because the
hold repair after routing and the antenna diodes need room spread over the
whole block, close to the pins they serve.

Release 1.0 filled the rows with plain fill alone, on the ground that decaps
break the kit's Metal1 spacing rule (M1.b). That was tested on release 1.0's
routed layout: with 20,538 decaps placed after detailed routing in every gap,
the router's own check and the kit's Metal1 rules (M1.a to M1.i) found no
violation. The router's Metal1 (about 50,000 short segments) serves pin
access and stays on the cells' pins, so it does not reach into the gaps. The
decaps still go in before detailed routing, so that the router sees them in
any case, and so that the cells placed after routing are legalized around
them with the reserve above.

Two-slice floorplan
-------------------

The two-slice block, ``psr_engine_s2``, has the same 13 macros as the
four-slice block and about 0.71 mm2 of standard cells once routed, so the
macros take four fifths of a core sized for 64% utilization. At 64% the core
less the macros is 1.10 mm2, and the core is 5.30 mm2. With a 20 um inset and
the banks turned, the die is 2,880.96 x 1,901.34 um (5.48 mm2, 1.52:1).

Three flat banks are 2,353 um wide and a fourth or the directory adds
784 um, so a flat arrangement at about 3:2 cannot hold seven banks. The
four-slice arrangement shrunk to 64% needs an east column of 1,940 um (bank6,
directory and scanout buffers) in a core that is then only 1,700 um high.
The banks therefore stand turned (626.7 um wide, 784.5 um high), four in the
north row and three in the south row, with a band of 293 um between the rows.
A turned bank has its pins on a long side, so the banks face each other in
pairs across channels that run from the band to the die edge, and each bank's
ports lie in its channel.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation, pins
     - Position of the lower-left corner (um, die origin)
     - Why it is there
   * - bank0, bank4
     - R270, pins west
     - x 130; y 1097.96 and 20
     - Their pins face the west channel, which also holds the capture,
       descriptor and scan pin registers
   * - bank1, bank5
     - R90, pins east
     - x 758.70; y 1097.96 and 20
     - Back to back with bank0 and bank4, pins into the middle channel
   * - bank2, bank6
     - R270, pins west
     - x 1495.40; y 1097.96 and 20
     - Across the middle channel from bank1 and bank5, so that four of the
       seven banks meet the crossbar where the channel crosses the band
   * - bank3
     - R90, pins east
     - x 2124.10, y 1097.96
     - Pins into the east channel, which reaches the AXI4-Lite pins
   * - Line directory
     - R0, pins south
     - x 1505.40, y 896.62
     - Top of the band east of the middle channel, beside the allocator
   * - Link table
     - MX, pins north
     - x 2444.64, y 589.54
     - On the scanout buffers, its pins into the band's east end, where
       the allocator reaches both tables
   * - Capture buffers 0 and 1
     - MX and R0, pins north and south
     - x 140 and 566.64; y 814.48 and 896.62
     - West half of the band, one at the bottom and one at the top, clear
       of the west channel's mouth
   * - Scanout buffers 0 and 1
     - MX and R0, pins facing
     - x 2175.79; y 20 and 359.77
     - South-east corner, across the timing-generator channel, which opens
       east onto the scanout pins

The channels are 110 um wide. A turned macro takes its supply only from the
TopMetal1 straps, through the short VDD! pins in a band 38.8 um deep along its
pin edge, so a VDD strap must cross that band. With VDD straps every
151.2 um, two banks that face each other stand either about 110 um or about
260 um apart. The floorplan sets the strap grid from bank0's band and moves
each other bank east until a strap lies within 12 um of its band's middle.
Cells keep 10 um from a macro's pin edge and 4 um from its other edges.

.. list-table:: Pins of the two-slice block
   :header-rows: 1

   * - Ports
     - Edge and place
     - Layers
   * - ``cap_*``, ``dsc_*``, ``scan_*``, ``test_mode``
     - West, across the band (y 835 to 1069), every fourth track
     - Metal3
   * - ``s_axi_*``, ``irq``, ``clk_axi``, ``rst_axi_n``
     - North, over the east channel (x 2751 to 2861), 0.96 um apart
     - Metal2 and Metal4
   * - ``so_data[0]`` to ``so_data[17]``, ``so_de``, ``so_hsync``,
       ``so_vsync``
     - East, south to north from y 274.68 um, 2.52 um apart, at the
       timing-generator channel's mouth, in the second ECO's order
     - Metal3
   * - ``clk_panel``, ``rst_panel_n``
     - East, just south of the scanout bus
     - Metal3
   * - ``clk_core``, ``rst_core_n``
     - South, in the middle channel (x 1440.48), so that the core tree's
       root lands in the middle of the band
     - Metal4 and Metal2

Two arrangements of turned banks were compared at placement and global
routing, each at 64% (run record, Two-slice derivative). In the first, the
banks face each other in pairs (bank0 with bank1, bank2 with bank3, bank4
with bank5, and bank6 alone) across two channels in each row, at 1.46:1. In
the second, chosen here, four banks share the middle channel. It left fewer
gcell edges over capacity (4,610 against 5,110) and the worst setup path at
-0.31 ns against -1.18 ns, because the crossbar meets four banks in one
place.

Note that 64% and a ratio near 3:2 fit together geometrically, but neither
arrangement routes cleanly at 64%. Each bank sends about 150 wires along its
channel to the band, and the band is also where the capture buffers and the
directory must stand, because no row has room for them. The first full pass
therefore routes with global-routing overflow and leaves router violations in
the band and at the channels' mouths (run record). Utilization takes
precedence over the ratio and over routing margin, so the outline stays at
64%, and the closing work must make this outline route.

Test
----

The block has full scan with 16 chains: 14 in the core domain, one in the AXI
domain and one in the panel domain, so no chain crosses a clock. No chain ends
on a synchronizer's first stage. Every clock gate's test enable is
``scan_en``, so every gated register shifts. In ``test_mode`` every reset
synchronizer passes its port straight through.

ECOs
----

Both ECOs follow netlist freeze. Each is a script on the routed base database
that changes only what it must, legalizes and routes only what it touched,
and writes a database of its own. The second starts from the database of the
first, so its database carries both, and it is the one delivered for the
revised top-level floorplan. The base database stays as the flow builds it.

Each ECO keeps the clock tree (no clock buffer or clock net added, removed,
resized or moved), the SRAMs, the outline and every pin that it does not
move. It may add, resize or move at most 3,000 instances against the
database it starts from, fill cells aside. A new flop would join an existing
clock leaf and an existing scan chain, and neither ECO adds one. Each ECO
netlist must be proved equivalent to the frozen RTL, and to the netlist of its
start, since neither ECO changes the function.

The clock nets keep their wires as well. The router rips up and routes again
wires near the cells that it places, whatever their wire type or don't-touch
setting, so an ECO holds them in two steps. While it legalizes its cells,
every Metal1 and Metal2 shape of a clock net, grown by 0.3 um, is a placement
blockage, so no new or resized cell lands on a clock wire or has its pins
under one, and every cell of the start stays locked. While it routes, every
clock net is a special net whose wires are fixed shapes, and its cells are
locked. Each net gets its own wire back before the rows are filled again. ``make eco-clock-wires`` compares
every clock net of each ECO's DEF with its start's, connections and wires,
and fails on any difference.

First ECO
   The capture and descriptor budget (``cap_*`` and ``dsc_*``, inputs and
   outputs) rises from 5.8 ns to 6.85 ns, 65% of the 10.526 ns core period,
   which leaves 3.4 ns inside the block (see Sizes and budgets). The ECO
   times its start on the extracted wires at the new budget and repairs only
   the paths that miss, by sizing and buffering, without touching the clock
   network. Where no path misses, the ECO is the constraint change alone.
   Hold is not affected, because the minimum delays stay at 0.

Second ECO
   The scanout bus (``so_data[17:0]``, ``so_de``, ``so_hsync`` and
   ``so_vsync``, 21 outputs) moves to the east edge, next to the timing
   generator. ``clk_panel`` and ``rst_panel_n`` stay on the south edge. The
   outputs keep their budget of 40% of the panel period.

Scanout pins after the second ECO
`````````````````````````````````

The pins are placed on the east edge in the order of the table, from south to
north, on Metal3 with the layer's least pin shape (0.72 x 0.20 um), one pitch
of 2.52 um (six Metal3 tracks) apart, against the die's east edge. The bus is
centred on the median height (placed origin) of the timing generator's
registers that drive it, found by tracing each output back through its
buffers, and the first pin is put on the first Metal3 track at or above the
centre less ten pitches. The bus is kept inside the
core's height. Each pin gets its own ``sg13g2_buf_4`` port buffer at the
core's east edge, driven by the output buffer that the pin had before, so
every output still leaves the block through a buffer beside its pin.

.. list-table::
   :header-rows: 1

   * - Pins, south to north
     - Height above the first pin (um)
     - Height on the base layout (um)
   * - ``so_data[0]`` to ``so_data[17]``
     - 2.52 n for ``so_data[n]``
     - 18.90 + 2.52 n
   * - ``so_de``
     - 45.36
     - 64.26
   * - ``so_hsync``
     - 47.88
     - 66.78
   * - ``so_vsync``
     - 50.40
     - 69.30

On the base layout of release 2.0 (3,160 x 1,977 um) the registers' median
height is 30.24 um, so the centre less ten pitches falls below the core, and
the bus starts on the first Metal3 track at the core's south edge and spans
18.90 um to 69.30 um at x = 3,159.64 um, east of scanout buffer 1, as on
release 1.0. On release 1.1 the median was 56.70 um and the bus spanned
31.50 um to 81.90 um. Because the positions follow from the outline and the placed
registers, the same rule places the bus on another floorplan.
The layer, the pitch, the order and the port buffer are set in one place at
the top of the second ECO's script.

Scanout restart fix in the two-slice layout
```````````````````````````````````````````

The two-slice layout is placed and routed from the RTL of its freeze, in
which the timing generator's output stages were not yet cleared while it is
stopped (specification, Scanout). The fix then goes into the routed database
by a functional ECO, so that the layout keeps the placement, clock tree and
routing that its freeze gave. The band of that layout routes with overflow
(see Two-slice floorplan), and a layout built afresh from a netlist that
differs in a few panel-domain cells places the slices and the crossbar
differently and may route worse.

``eco/restart_frozen.patch`` gives back the timing generator of the freeze on
a copy of ``rtl/``, and the flow synthesizes and lays out that copy.
``eco/restart.tcl`` then works on the routed database:

1. It puts an ``sg13g2_and2_1`` beside each of the 19 stage registers
   (``de_pipe``, ``hsync_pipe``, ``vsync_pipe``, ``shown_pipe`` and
   ``read_pipe``), between the register's data and its D pin, with the
   ``running`` register as the second input.
2. It repairs slew, load and fanout, then setup and hold, on the extracted
   wires of the routed database, with the clock network held. A driver that
   detailed routing gave a longer wire than global routing planned is sized
   up or buffered here.
3. It legalizes the new and resized cells, with every other cell locked,
   routes the nets that they touch, and repairs antennas for up to three
   rounds. The ECO fails if the router leaves more violations than the start
   had, or if an antenna fault remains.

The result is compared with the synthesized present RTL, and it keeps the
start's ports, pins, outline and the clock tree's cells and connections, which
the sign-off command's frozen-item check compares with the routed database of
the freeze. It does not yet keep the clock nets' wires, against the rule
above. Held, they leave the router the layer's own spacing beside the tree's
upper nets, whose non-default rule asks for about twice that, and the ECO's
589 nets through the crowded band then raise ``clk_core``'s insertion delay
from 3.157 ns to 3.373 ns. So this ECO routes as before, and the router moves
the wires of some clock nets. ``make BLOCK=psr_engine_s2 eco-clock-wires``
lists them, and the miss stands in the pending list until the band routes
with room.

The freeze's layout and this ECO are built on the platform's via resistance
of 2 ohms a cut on Via1 to Via4, as the freeze was, and do not split slow
clock nets after routing. With the technology LEF's 20 ohms, the ECO's setup
repair adds 866 buffers and resizes a flip-flop on the frozen tree, and the
ECO stops. The final extraction, the own checks and the views of this layout
take the LEF's values, like those of the four-slice block.

Revision 2 in metal
```````````````````

From release 2.0 on, revision 2 is part of the RTL and the bench, and the
layouts are built with it from the source. This section describes how release
1.2 made it in metal on the release 1.1 databases.

Release 1.2 answers SLVERR (2'b10) to an AXI4-Lite access of an unmapped word
address and reads ``ID`` as 0x50535202, as the interface specification states
in its section AXI4-Lite. The base layers of release 1.1 are kept: the change
is made in Metal1 to Metal5 and their vias alone, on both databases that ship,
the base and the database after both ECOs. No cell is added, moved, resized or
removed, fill and decaps included. The RTL, the reference model and the bench
of the change are a patch in ``eco/rev2/`` that make applies to a copy of
``rtl/`` and ``tb/`` in the build folder, so ``make`` still builds the
release 1.1 databases, and the change starts from them.

The revised RTL adds two registers of the AXI domain, ``write_error`` and
``read_error``. Each is cleared by the domain's synchronous reset, loads the
unmapped decode of its address with the transfer (``do_write`` or the read
address acceptance) and holds it while the response waits, and drives bit 1 of
``s_axi_bresp`` or ``s_axi_rresp``. Bit 0 of both stays tied low. A word
address is unmapped when bits 9:4 of the word index are not all zero, or bits
3:2 are both one and bits 1:0 not both zero (indices 13 to 15). ``ID`` changes
in bits 1:0 only, so the patch clears bit 0 and sets bit 1 of the read data
register's next value when the read of index 0 is accepted.

The make stage ``rev2`` builds the change on each database in four steps.

1. The revised RTL is synthesized as the base was and compared with the
   release 1.1 netlist register by register. The points that differ must be
   exactly the two response bits, the next values of ``s_axi_rdata[0]`` and
   ``s_axi_rdata[1]``, and the two new registers (``eco/rev2/changes.txt``).
2. The patch logic (``eco/rev2/slverr_patch.sv``) reads 20 taps, each given
   as a function of the release 1.1 registers and ports
   (``eco/rev2/taps.txt``). The tap finder simulates the database's netlist
   on random patterns with every register and SRAM output free and the scan
   controls at 0, takes the nets whose value equals a tap's or its
   complement, and proves the nearest one over every value of the free nets
   that it and the tap read. A register pin's tap is that pin's own net, so a
   hold buffer ahead of the pin stays in the path.
3. The patch is mapped onto the masters of the spare gates. The o21ai is
   left out of the mapping because with it the patch needs nine NAND2 and the
   two clusters under the AXI4-Lite pins hold eight.
4. Each cell of the patch goes to the free spare of its master nearest to
   the points it connects to, the spare flip-flops of ``clk_axi`` nearest to
   the two response port buffers take ``write_error`` and ``read_error``, and
   those buffers move from the tie that held them low to the flip-flops'
   outputs. The nets whose pins changed are routed again, globally and in
   detail, on Metal1 to Metal5.

The spares in use are the same on both databases (build ``build12``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Cluster 43 (y 1,818 um)
     - Cluster 44 (y 1,920 um)
     - Left free in the two clusters
   * - ``sg13g2_nand2_1``
     - 7
     - 3
     - 4
     - 1
   * - ``sg13g2_nor2_1``
     - 8
     - 4
     - 4
     - 0
   * - ``sg13g2_inv_1``
     - 5
     - 2
     - 3
     - 3
   * - ``sg13g2_a21oi_1``
     - 3
     - 1
     - 2
     - 1
   * - ``sg13g2_sdfrbpq_1`` (``clk_axi``)
     - 2
     - 0
     - 2
     - 2
   * - ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_buf_2``
     - 0
     - 0
     - 0
     - 4 each

The farthest spare in use lies 164 um from a cell that the patch serves.
73 pin connections change on 52 nets, each listed with its pins in the
stage's ``*.nets.txt``, and every spare in use, with its function pins, in
``*.spares.txt``. Both spare flip-flops keep their clock leaf, their scan
enable and their place on chain 14. In shift they pass the chain's data as
before. In capture they take the response bits that the patch gives them, so
a test pattern now sees the unmapped decode at their ``D``.

A later change near the AXI4-Lite registers finds one NAND2 and no NOR2
left in the two clusters. The next ones in bank6's channel are in cluster 42
at y 1,217 um, 600 um south, beyond the 230 um that a spare drives alone.
