Segment protocol models
=======================

Segments of the compressed store pass between four owners: the free list, the
chain that a merge is building, the committed chain of a line (named by its
directory entry), and a retired chain that waits in the deferred-free queue
until scanout has left its line. A directory entry holds the head segment, the
first overflow segment of each slice and a valid bit. An invalid entry is a
blank line with no segments, and after reset every line is blank and every
segment is free.

The merge of line y reads the directory entry of y when the line starts,
allocates a new head and then overflow segments as the encoders need them,
and commits when every slice is done. The commit writes the new entry and
places the old chain, tagged with y, in the deferred-free queue. The next job
can read the directory before the current commit, except that a job for the
line in the slices waits until that commit has been written. Scanout reads the
entry of its line, is busy on that line from the cycle of the read until the
line is decoded, and reads every segment of the chain that it found. A retired
chain tagged y returns to the free list in a cycle in which scanout is not
busy on y.

Two Murphi models check this protocol with Rumur before the allocator RTL is
written. The message model (``model/segments.m``) treats allocate, commit,
retire, free, scanout read and scanout done as messages to the owner of each
segment, and a message that the owner does not expect in its state is an
error. The cycle model (``model/merge_pipeline.m``) steps the merge pipeline
and the scanout reader one clock at a time, with the directory, link table,
free list and deferred-free queue as tables.

Running the models
------------------

You need the Debian package ``rumur``. Run both models with::

   make -C model

Each model is preprocessed, translated to C, compiled with ``-O2 -mcx16`` and
run on four threads with a limit of 300 s. The run prints the states explored
and the verdict, and a counterexample, a time-out or a missing tool fails the
make. To see a broken protocol caught, run::

   make -C model bad

This builds both models with ``-DFREE_IGNORES_SCANOUT``, so that the deferred
free no longer waits for scanout, and prints the counterexample of each. It
exits with an error because the models fail. You can run any other variant by
hand, for example ``model/check.sh merge_pipeline -DNO_INTERLOCK``.

Sizes
-----

Both models use the smallest size at which requests collide.

========================================  =============  ===========
Parameter                                 Message model  Cycle model
========================================  =============  ===========
Lines                                     2              2
Slices sharing a head segment             2              2
Segments in the store                     6              5
Overflow segments per slice, at most      2              1
Deferred-free queue depth                 2              2
========================================  =============  ===========

The cycle model was first run with 6 segments. It passed with 2,039,787 states
but took 452 s, so it was cut down to 5 segments. At 5 segments a line still
takes up to 3 segments, so a line being rebuilt already fails unless the other
line is small, and the queue and the scanout hold retired chains against it.

What the models check
---------------------

Both models check the same four properties.

Ownership
   Every segment is held by exactly one table (free list, chain being built,
   directory entry or deferred-free queue), and that table agrees with the
   state that the messages gave its owner. A segment is never freed twice,
   and never allocated while it is owned or while scanout still has to read
   it.

Data
   The chain that scanout finds at its directory read is wholly committed to
   its line. In the cycle model scanout then walks every slice through the
   live link table, and every segment that it reads must belong to that
   chain, must not be free or in a chain being built, and must not have been
   read before. When scanout ends, no segment of its chain is left unread.

Order
   The entry that the merge in the slices read, and the entry that the
   waiting job read, must still be the current entry of their line, so a
   line changes only at its own commit and no update is lost. Commits and
   failed lines must end in the order in which the jobs were accepted.

Progress
   No state is stuck, and from every state the merge, the queue and scanout
   can all drain. The message model also checks that a successful commit can
   always be reached unless every segment is committed to a line.

Results
-------

The protocol as specified passes both models. Run times were measured on
four threads of a shared 15-core machine and vary by about 10%.

==================================================  ==========  ======  ==============
Run                                                 States      Time    Verdict
==================================================  ==========  ======  ==============
``segments``                                        772,025     74 s    pass
``merge_pipeline``                                  817,879     121 s   pass
``segments -DFREE_IGNORES_SCANOUT``                 5,126       < 1 s   counterexample
``merge_pipeline -DFREE_IGNORES_SCANOUT``           1,867       < 1 s   counterexample
``segments -DNO_INTERLOCK``                         1,558       < 1 s   counterexample
``merge_pipeline -DNO_INTERLOCK``                   279         < 1 s   counterexample
``merge_pipeline -DBUSY_FROM_NEXT_CYCLE``           713,551     111 s   pass
``merge_pipeline -DCOMMIT_BEFORE_SCANOUT``          818,487     121 s   pass
==================================================  ==========  ======  ==============

Most of each passing run is spent on the progress check, which Rumur proves
after the search on one thread. A run that stops at a counterexample explores
a number of states that depends on the thread schedule, so its count differs
between runs.

The two counterexamples show that the scanout guard on the deferred free and
the interlock on the directory read are both required. The last two runs show
the margin of the rules that remain. Scanout may count as busy only from the
cycle after its directory read, and a commit may even take the directory port
ahead of a scanout read in the same cycle, without a fault. A retired chain is
never in the directory, so a scanout read that comes after the commit cannot
find it. Only a scanout that read the entry before the commit can hold a
retired chain, and then the commit comes at least one cycle after the read and
the deferred free at least one cycle after the commit. The stated rule
therefore has at least one cycle of margin, and the RTL should keep it.

Decisions
---------

The following rules were needed to write the cycle model. The specification
must state them, and the allocator RTL must follow them.

* The directory port serves a scanout read first, then a commit write, then
  the directory read of the waiting job. A failed line writes no entry, so it
  does not wait for the port.
* A commit stalls on a full deferred-free queue only when the old line is
  valid. A failed line and a line that was blank never stall.
* The allocator grants one segment a cycle. When both slices ask in the same
  cycle, the lower slice is served first and the other keeps its request.
* An allocation sees the free list as it was at the start of the cycle. A
  segment freed in the same cycle can be allocated from the next cycle, so
  there is no bypass from the deferred free to the allocator.
* A line fails at its first allocation that finds the free list empty. It
  then allocates nothing more, its slices run to the end of the line, and its
  new segments return to the free list in the cycle that would have been its
  commit, which also sets the storage error.
* The deferred-free queue frees its oldest entry only, one entry a cycle,
  with all of its segments in that cycle. An entry whose line scanout is on
  holds back the entries behind it.
* A job enters the slices in the cycle after the previous job leaves them, and
  the waiting job compares its line with the line in the slices until that
  commit has been written.
* A directory read returns its data in the next cycle, and the data is the
  entry as it stood in the cycle of the read.

What the models leave out
-------------------------

* Bank and link-table port contention. Scanout slices may stall for any
  number of cycles, and the link table is read and written as if it had
  enough ports. The cycle model reads a next-segment entry in the same cycle
  as its segment.
* The order of the free list. Allocation takes any free segment, so every
  order is covered, including the one that the RTL will use.
* The merge decoders' reads of the old chain. They are covered by the order
  check, which keeps the old entry current until the merge commits.
* Pixel content and code lengths. A slice asks for an overflow segment or
  finishes at any cycle, up to the chain bound above, so the cycle model
  never builds an overflow chain longer than one segment.
* The clock crossing of the scanout request, panel timing and line order.
  Scanout asks for either line at any cycle in which it is idle.
* The failed-line registers, the interrupt and resets during operation.

Directed tests
--------------

Each counterexample becomes a directed test in the top-level testbench.

``segments_free_waits_for_scanout``
   From the ``FREE_IGNORES_SCANOUT`` counterexample. After reset, write line
   y with content that takes the head and at least one overflow segment in
   the first slice. Then send a one-line update of y and time it so that the
   scanout request for y arrives in the cycle that the last slice finishes,
   so that the commit follows the scanout directory read by one cycle. The
   free-segment count must not rise by the old chain of y until scanout has
   finished decoding y, the panel must show line y wholly old in that frame
   and wholly new in the next, and the storage error must stay clear. Repeat
   with the request one cycle earlier and one cycle later.

``segments_same_line_back_to_back``
   From the ``NO_INTERLOCK`` counterexample. Send two one-line updates of the
   same line y back to back, so that the second descriptor is waiting while
   the first is in the slices, with the first update taking more segments
   than the second. Line y must show the second update applied on top of the
   first, the free-segment count must never exceed 1,792 and must return to
   1,792 less the segments of the stored frame once scanout has passed y, and
   the storage error must stay clear.
