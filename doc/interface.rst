PSR frame engine interface
==========================

This is what you see at the ports and registers of ``psr_engine``. The
behaviour behind it (code format, store, merge, scanout and panel timing) is
in the PSR frame engine specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 95 MHz
   * - ``rst_core_n``
     - in
     - 1
     - core
     - core reset, active low
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI4-Lite clock, the core clock divided by two, edges aligned
   * - ``rst_axi_n``
     - in
     - 1
     - axi
     - AXI reset, active low
   * - ``clk_panel``
     - in
     - 1
     -
     - panel pixel clock, 33.3 MHz, asynchronous
   * - ``rst_panel_n``
     - in
     - 1
     - panel
     - panel reset, active low. A line fill in progress stops, and the new
       frame's first line is served at once
   * - ``cap_valid``, ``cap_ready``
     - in, out
     - 1, 1
     - core
     - capture stream handshake, a beat moves in a cycle where both are high
   * - ``cap_data``
     - in
     - 36
     - core
     - two pixels, the left one in bits 17:0
   * - ``cap_vsync``
     - in
     - 1
     - core
     - one-cycle pulse at the source's vertical sync
   * - ``cap_psr``
     - in
     - 1
     - core
     - high while the source is in self refresh
   * - ``dsc_valid``, ``dsc_ready``
     - in, out
     - 1, 1
     - core
     - descriptor handshake
   * - ``dsc_data``
     - in
     - 64
     - core
     - rectangle descriptor
   * - ``s_axi_*``
     - 
     - 
     - axi
     - AXI4-Lite slave with 12-bit addresses and 32-bit data
   * - ``irq``
     - out
     - 1
     - axi
     - interrupt, high while an enabled status bit is set
   * - ``so_data``
     - out
     - 18
     - panel
     - pixel, black outside the active area
   * - ``so_de``, ``so_hsync``, ``so_vsync``
     - out
     - 1 each
     - panel
     - data enable and syncs, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - 
     - scan chains, chain 14 in the AXI domain, chain 15 in the panel
       domain, the others in the core domain

The capture and descriptor inputs are registered at the pin. ``cap_ready``,
``dsc_ready`` and every other output come from flip-flops. The valid/ready
channels follow the usual rules: once valid is high it stays high, with its
data unchanged, until the transfer.

AXI4-Lite
---------

The slave takes one write and one read at a time. It accepts the write
address and the write data independently, writes the register when it holds
both, and answers on the B channel in the cycle after it has accepted both.
It answers a read on
the R channel in the cycle after it accepts the address. An access to a
listed register answers OKAY (2'b00), read-only registers included, and a
write to a read-only register has no effect. An access whose word address
(bits 11:2) names no register, offsets 0x034 to 0xFFC, answers SLVERR (2'b10)
on B or R. Such a read returns zero and such a write has no effect. Bit 0 of
``s_axi_bresp`` and ``s_axi_rresp`` is always 0. ``s_axi_awprot`` and
``s_axi_arprot`` are ignored. ``s_axi_wstrb`` selects the bytes written, also
for write-one-to-clear bits. The address bits 1:0 are ignored, and the
response does not depend on ``s_axi_wstrb``.

The response of a write is taken from the address of that write, whether
the address came before the data, with it or after it. A read and a write
accepted in the same cycle answer independently.

Release 1.1 and earlier answered OKAY at every address and read ``ID`` as
0x50535201. Release 1.2 makes the change above in metal and vias alone, on
the base layers of release 1.1.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x50535202
     - block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0: ``SO_EN``, scanout enable. ``SO_EN`` may be set again by the
       write after the one that clears it, and a new frame starts.
   * - 0x008
     - ``STATUS``
     - W1C, RO
     - 0
     - 0: ``STORE_ERR``, 1: ``DSC_ERR``, 2: ``UNDERRUN`` (sticky, write one
       to clear); 8: ``INIT_BUSY``, 9: ``PSR`` (read only)
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0
     - 2:0, one enable for each sticky bit of ``STATUS``
   * - 0x010
     - ``FAIL_LINE``
     - RO
     - 0
     - 8:0 first failed line, 24:16 last failed line
   * - 0x014
     - ``FREE_COUNT``
     - RO
     - 1792
     - 10:0 free segments
   * - 0x018
     - ``MERGE_COUNT``
     - RO
     - 0
     - 31:0 lines committed (a failed line is not counted), wrapping
   * - 0x01C
     - ``SO_LATENCY``
     - RO
     - 0
     - 7:0 core cycles from the synchronized line request to the first
       scanout buffer write, for the most recent request (4 for a blank
       line; 0 after a core reset until the next fill)
   * - 0x020
     - ``H_TOTAL``
     - RW
     - 1056
     - 10:0 pixel clocks per line
   * - 0x024
     - ``H_SYNC``
     - RW
     - 840, 968
     - 10:0 ``H_SYNC_START``, 26:16 ``H_SYNC_END``
   * - 0x028
     - ``V_TOTAL``
     - RW
     - 525
     - 9:0 lines per frame
   * - 0x02C
     - ``V_SYNC``
     - RW
     - 490, 492
     - 9:0 ``V_SYNC_START``, 25:16 ``V_SYNC_END``
   * - 0x030
     - ``CONFIG``
     - RO
     - 4, or 2 in the two-slice build
     - 2:0 ``SLICES``

Unlisted bits read as zero. ``H_TOTAL`` must be at least 808, ``V_TOTAL`` at
least 482, and the sync ranges must lie inside the totals. Change the timing
registers only while ``SO_EN`` is low, because the panel clock domain reads
them without synchronization. ``FREE_COUNT``, ``SO_LATENCY``, ``INIT_BUSY``
and ``PSR`` are read from the core domain in the same cycle. ``FAIL_LINE``
is read only while ``STORE_ERR`` is set, and its first field is taken at the
first failure after ``STORE_ERR`` was clear. Clearing ``STORE_ERR`` leaves
``FAIL_LINE`` as it is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read accepted in the same cycle, one register
     - the read returns the value from before the write
   * - ``STATUS`` bit written one while its event sets it
     - the bit stays set
   * - Two updates of the same pixel
     - the later descriptor wins
   * - Directory commit and scanout directory read in the same cycle
     - the read goes first, and scanout shows the whole old line
   * - Commit while scanout decodes that line
     - scanout shows the whole old line, and the old segments are freed
       after scanout leaves the line
   * - Two merges of one line in a row
     - the second merge's directory read waits for the first commit, so the
       second merge starts from the first one's result
   * - Requests of several slices at one bank in one cycle
     - served one at a time, in a fixed order that rotates after each grant,
       so every request is served within ``3 SLICES`` grants (twelve at four
       slices, six at two)
   * - Link table requests in one cycle
     - served one at a time, the allocator's own accesses first. Each slice
       has three ports, in the order merge decoder, scanout decoder and
       encoder, and the slices follow each other from slice 0. The first
       requesting port after the one granted last is served, wrapping from
       the last port to the first. After reset the search starts at slice 0's
       merge decoder, and an allocator access leaves it where it was
   * - Allocation when no segment is free
     - the line fails, as described under Storage error, unless a retired
       line is being freed or an older line is still being merged, in which
       case the allocation waits
   * - Descriptor while the queue holds four
     - ``dsc_ready`` stays low until one is taken
   * - Line request while the core is in reset or clearing the directory
     - answered after the directory is clear, and shown black if late
   * - Panel reset, or a frame start at enable or at a source vertical
       sync, while the core fills a line
     - the fill stops and writes nothing more, no acknowledge is given, and
       the first line of the new frame is requested and served at once
