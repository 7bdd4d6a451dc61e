==================================
Transparency binner specification
==================================

Design
======

The transparency binner (``tbin_top``) sorts the translucent primitives of one half of the
shader array into per-tile lists and hands each list to the blender in depth order, farthest
first. The GPU contains two of these blocks. You feed it primitives on the intake port, each
with an ID, a screen bounding box and its nearest depth. When the blender needs a tile, you send
a resolve request for it, and the block streams that tile's list on the sorted-list port.

A primitive passes through the block as follows. The front registers it and forms its 24-bit
depth key. The expansion unit clips the box to the bin window of 32 x 16 tiles (1024 x 512
pixels), walks the covered tiles in 2x2 blocks and computes a 4x4 subtile mask for each tile.
The tiles are interleaved over eight slices so that the four tiles of any 2x2 block belong to four
different slices. The distribution unit therefore sends a whole block, up to four inserts, in one
cycle. Each slice keeps the lists of its 64 tiles in a bucket store of flops and five 256x64
SRAMs. A resolve travels in the same command stream as the inserts, reaches the one slice that
owns the tile, and that slice streams the tile's entries back to the collect unit, which
arbitrates between the slices onto the 80-bit list output.

The top also carries the L2 fabric's 512-bit return bus with its valid bit from the west edge to
the east edge through two register stages on ``fab_clk``. No other logic of the block touches it.

The ports and registers are specified in the Interface.

Top units
=========

The top contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Unit
     - Function
     - Clock
   * - ``tbin_front``
     - Intake and resolve input registers and the front register, key forming and format
       checks. Stores with each primitive the window origin in force when it is accepted. Holds a
       resolve until every earlier primitive has left, and merges both into one in-order command
       stream.
     - ``gpu_clk``
   * - ``tbin_expand``
     - Clips the box to the window with the origin stored beside it (clip register), steps over
       it in 2x2 tile blocks (block register, one block a cycle) and forms the masks.
     - ``gpu_clk``
   * - ``tbin_distribute``
     - Issues a block (up to four inserts) or one resolve to the target slices. Keeps one credit
       counter per slice and a drop register beside each slice, clock-gated per slice.
     - ``gpu_clk``
   * - ``tbin_collect``
     - One return FIFO of 4 beats per slice with credits, an 8-to-1 round-robin arbiter that
       holds its grant until a beat with ``last``, and the list output register with one spare
       entry, so ``list_ready`` drives no further logic.
     - ``gpu_clk``
   * - ``tbin_events``
     - Event counters. Adds the pulses of the front, the expansion unit and the eight slices in
       every cycle.
     - ``gpu_clk``
   * - ``tbin_apb``
     - APB slave. Carries register reads and writes to the ``gpu_clk`` domain through a
       request and acknowledge handshake that holds the value steady while it crosses.
     - ``pclk``
   * - ``tbin_fabric_pipe``
     - Two stages of 513 flops, west and east, with no logic between them. The kit's flops
       have only an inverted output, so the east stage holds the inverted value and no inverter
       sits between the stages.
     - ``fab_clk``

A block is issued only when every slice it targets has a command credit, so a slice that stalls stops the intake only once its command FIFO is full.

Slice units
===========

``tbin_slice`` is one hardened partition, placed eight times. Its only parameter is
``OPEN_BUFFERS``, the number of open-bucket buffers (2 to 6, default 2), which the top never
overrides.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``tbin_slice_command``
     - Port register, command FIFO of 8 entries and the execute register, which the FIFO
       bypasses when it is empty. A command credit returns when a command enters the execute
       register, so the FIFO holds 8 commands behind it.
   * - ``tbin_bucket_buffers``
     - ``OPEN_BUFFERS`` buffers of 8 entries in flops, each holding one open chunk with its tile,
       bucket, chunk number and key range. The compare array (16 entry comparators at 2 buffers)
       and the write-back queue of ``OPEN_BUFFERS``/2 + 1 chunk slots (2 at the default).
   * - ``tbin_bucket_manager``
     - Header SRAM, per-tile state (bucket count, slot order, partial flag), chunk table (next
       chunk, entry count), free-chunk bitmap, round-robin pointer and the sequencer for miss,
       split, early flush and resolve. The cut engine with its request register of one entry and
       its own read port on the chunk table.
   * - ``tbin_entry_store``
     - Four entry SRAMs. A chunk of 8 entries is striped 2 per bank, so it is written or read
       in 2 cycles. Parity generation and check.
   * - ``tbin_slice_output``
     - List output register and the credit counter toward ``tbin_collect``.

Bucket store
============

Organization
------------

A slice owns 64 tiles. Each tile has up to four buckets, and each bucket is a chain of chunks.
A chunk holds up to 8 entries of key, primitive ID and mask, sorted by descending key. The store
has 128 chunks (1,024 entries). A chunk keeps its number from the moment it is allocated until a
resolve or an early flush frees it, whether it is open in a buffer or closed in the entry SRAMs.
Closing a buffer therefore never needs a free chunk.

A tile's buckets are ordered by key, farthest first, and this order is kept in the per-tile slot
order in flops. Each bucket has a split key in its header. Within a bucket, the chunks form a
chain from the farthest to the nearest. The last chunk of a chain points to itself, which marks
the end of the chain.

Key ranges
----------

Every key of a tile belongs to exactly one bucket and, within it, to exactly one chunk. A range
excludes its lower bound and includes its upper bound, and the table follows rules 2 and 3 below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Range of
     - Lower bound (excluded)
     - Upper bound (included)
   * - Bucket
     - Its split key. The nearest bucket keeps split key 0 and has no lower bound, so key 0
       lands there.
     - The split key of the next farther bucket. The farthest bucket has no upper bound.
   * - Chunk
     - Its lowest key. The last chunk of a bucket takes the bucket's lower bound instead.
     - The lowest key of the chunk before it. The first chunk of a bucket takes the bucket's
       upper bound instead.

For example, a tile with split keys 100 and 0 whose farther bucket holds the single chunk
{200, 150} places key 120 in that chunk, whose range is (100, no bound].

Insert
------

You can predict every beat from the following rules. Timing never changes them, because
``OPEN_BUFFERS``, the least-recently-used choice, the write-back queue and the cut engine decide
only how long an insert takes.

1. A tile without a bucket starts bucket 0 with split key 0 and one chunk that holds the new
   entry.
2. The insert goes to the first bucket, counted from the farthest, whose split key is strictly
   lower than the new key. If there is none, it goes to the nearest bucket.
3. Within that bucket, it goes to the first chunk, counted from the farthest, whose lowest key is
   strictly lower than the new key. If there is none, it goes to the last chunk.
4. In a chunk with fewer than 8 entries, the new entry is placed after every entry whose key is
   greater than or equal to its own.
5. A full chunk is split (one ``event_split``). If the new key is lower than every entry, the
   chunk stays as it is and a new chunk that holds only the new entry is linked right after
   it. Otherwise the nine entries are sorted as in rule 4, the farther 5 stay in the chunk and
   the nearer 4 move to a new chunk linked right after it.
6. If a split leaves the bucket with 5 or more chunks and the tile has fewer than 4 buckets, the
   bucket is cut in two. The farther bucket takes the first 3 chunks of the chain as it stands
   after that split and gets the lowest key of its third chunk as split key. The nearer bucket
   keeps the rest of the chain and the old split key. A cut writes two headers and the slot order
   and moves no entry.

A chain grows beyond 5 chunks only in a tile with 4 buckets, and it is cut at the next split
after an early flush has taken one of them.

Rules 2 and 3 compare with "strictly lower than". An entry whose key equals a chunk or bucket
boundary therefore goes to the nearer side, after the equal entries that are already there, so
entries with equal keys leave in the order in which they were accepted. With "lower than or
equal", a median split can leave equal keys on both sides of a boundary, and a later equal key
then lands ahead of older ones.

A chunk is allocated only when a bucket starts (rule 1) or a chunk splits (rule 5).

Early flush
-----------

When a chunk must be allocated and none is free, the entry store is full and the slice flushes
one bucket early (one ``event_early_flush``).

* The victim is the farthest bucket of the tile that needs the chunk. If that tile has no
  bucket, the victim is the farthest bucket of the first tile with a bucket found by searching the
  64 tiles upward from a round-robin pointer.
* The pointer resets to 0. After every early flush, including a flush of the inserting tile's own
  bucket, it moves to the victim tile plus 1 (modulo 64).
* The victim's entries leave as one burst, farthest first, with tag 127, ``partial`` set and
  ``last`` on the final beat. Closed chunks are read from the entry SRAMs, and open chunks are
  streamed through the write-back queue as in a resolve.
* The victim's chunks are freed and its key range joins the next nearer bucket, which then has no
  upper bound. A tile whose only bucket is flushed becomes empty.
* The victim tile's partial flag is set.
* The insert is then retried from rule 1. It may find the tile empty and start bucket 0, or land
  in the next nearer bucket.

A split that finds no free chunk is not counted, and the retried insert counts its own split if
it makes one. Exact order holds for a tile until its slice's store fills, which is the partial
order that the blender accepts.

Resolve
-------

A resolve streams the tile's buckets from the farthest to the nearest, each chain in order and
each chunk from its first entry. A closed chunk is read from the entry SRAMs once the write-back
queue is empty. An open chunk is moved from its buffer into the head slot of the empty queue and
streamed from there, and it is never written to the banks. Every beat carries the
resolve's tag and the tile's partial flag, and the final beat carries ``last``. The slice then
frees every chunk of the tile and clears its partial flag, so the tile is empty. An empty tile
resolves to the single beat given in the Interface, section List, and its partial flag is
cleared as well. A resolve with tag 127 is executed as given.

Stored words
------------

A header word holds a bucket's split key, its first chunk and its chain length, with two bits of
even parity. The header of slot ``q`` of local tile ``l`` is at address ``{l, q}``. The
architecture's header format also has an 11-bit entry count. The slice does not keep it, because
no operation reads it, and the field reads 0. The chunk table in flops keeps each chunk's entry
count instead.

An entry word holds the key, primitive ID and mask with two bits of even parity. Entry ``e`` of
chunk ``c`` is in entry SRAM ``e[1:0]`` at address ``{c, e[2]}``, so each bank holds 2 entries of
a chunk and a chunk is written or read in 2 cycles. No table of lowest keys is kept in flops.
When a miss walks a chain, it reads each chunk's last entry from the banks to learn the chunk's
lowest key. The cut engine reads the last entry of the third chunk in the same way, or takes the
lower bound of the buffer that holds it when that chunk is open. The bit positions of both words
are given in the Interface, section SRAM words.

Pipeline hazards
----------------

The insert pipeline reads the bucket state and writes it back later, and the rules below keep it
consistent. The Murphi insert pipeline model found the rules on bank reads and on the range after
an early flush, as recorded in Bucket store models, section Counterexamples. It models a single
write-back register and no cut in progress, so the rules on the write-back queue and the cut
engine are checked only by the testbenches.

A closing chunk (the half that a split moves out, or a buffer closed by a miss) goes to the tail
slot of the write-back queue in the cycle of the split or the close. The queue drains from its head
slot, one chunk in two cycles, and holds every bank while it drains. A cut is recorded in the split
cycle. The buffer that splits is then the only open buffer of its bucket, because a miss into a
bucket closes the bucket's open buffer before it opens another of its chunks. When the chunk that
this buffer keeps is one of the first three, the buffer takes the farther bucket's slot and a chain
length of 3. Otherwise it keeps its slot, and its chain position and the chain length after the
split are reduced by 3. The tile, the two slots and the chain length go to the cut engine, or to
the cut request register while the engine is busy. The engine takes a queued request in the last
cycle of the cut before it. It walks the chain on its own chunk-table read port, takes the lowest
key of the third chunk and writes the two headers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Hazard
     - Rule as built
   * - Closing chunk against a full queue
     - A split or a close waits until the queue has a free slot, or its head is in its last drain
       cycle. The queue has ``OPEN_BUFFERS``/2 + 1 slots. A search over every stream of hits that
       starts from an empty queue found 2, 3 and 4 slots to be the least that never stall at
       ``OPEN_BUFFERS`` 2, 4 and 6. That search is not kept in the repository or in any run
       record, so it cannot be run again. A queue left partly full by a miss is not covered by it.
   * - Bank read against the queue
     - Every bank read (a miss fill, a chain walk, the cut engine's read and a streamed closed
       chunk) waits until the whole queue is empty. No read bypasses a queued chunk.
   * - Stream of an open chunk
     - A resolve or an early flush moves an open chunk into the head slot of the empty queue, and
       the output reads it there. The chunk does not join the drain, because the stream frees it.
       This is the only case in which the output reads the queue.
   * - Split against a pending cut
     - A split waits while its chunk belongs to the farther bucket of a cut that is in the request
       register or still walking its chain. Such a split would add a chunk among the first three
       chunks or change the lowest key that the cut takes. A split in the nearer bucket links
       after chunk 4 and goes ahead.
   * - Cut against a busy cut engine
     - A split that starts a cut waits while the engine is busy and the request register is full.
       The engine takes the queued request in its last cycle, which frees the register.
   * - Other commands during a cut
     - A miss, the first insert to an empty tile, a resolve and an early flush start only when the
       cut engine and its request register are empty, so none of them reads a header or slot order
       that a cut has not yet written. Hits go on beside the cut.
   * - Tile entry after a cut
     - The tile's bucket count and slot order are written one cycle after the cut. A second cut of
       the same tile in that cycle takes the entry from the registers that hold it (bypass).
   * - Range after an early flush
     - After an early flush, the buffer that holds the first chunk of the new farthest bucket of
       the tile drops its upper bound. Without this, the buffer keeps the bound of the flushed
       bucket, an insert above it misses, and the chunk would be opened a second time.

With ``OPEN_BUFFERS`` = 2, no chunk ever waits for a full queue in the first drain cycle of its
head, so the value that the queue's ready signal takes in that state never shows at the ports. The
queue holds two chunks with its head in the first drain cycle only after chunks enter in two
consecutive cycles, the first of them the first drain cycle of the head at that time, and a chunk
waits there only if a third follows at once. A chunk enters only from a split or from a close by a miss. Each buffer
splits at most once in four of its inserts, because a split leaves it 1, 4 or 5 entries, and a
close comes with no insert in the cycle before it or in the two after it. A search over every
sequence of splits and closes that these rules allow found that the queue never reaches the
state. That search is not kept in the repository or in any run record, so it cannot be run again.

Parity
------

Entry and header words carry two bits of even parity. Parity is written when a chunk is written to
the banks or a header is written. It is checked and counted on ``event_parity`` as follows, and the
word is used and delivered as stored.

* Every header read is checked, including the reads that a close or a cut makes inside the
  slice.
* Entries are checked when a chunk opens (the entries it holds) and when a resolve or an early
  flush streams a closed chunk from the banks.
* The single-entry reads of a chain walk and of the cut engine, which only take a chunk's lowest
  key, are not checked.
* Beats streamed from the write-back queue are not checked, because an open chunk never passed
  through an SRAM.

A corrupted entry is therefore counted once each time its chunk opens or is streamed from the
banks, and that number depends on timing. A walk or a cut that reads it adds nothing. An entry in a
closed chunk that is resolved or flushed without being opened again is counted exactly once, and a
test that predicts the count must use such entries.

Throughput and latency
======================

Each figure from here on names the run that made it. The release run, release-1, rebuilt the
databases of slice-vt-1 and top-route-10 byte for byte, so a figure that names one of those runs is
also the release's figure.

Inserts
-------

An insert into an open chunk (a hit) completes in one cycle, including a split of either kind,
because the closing half moves to the write-back queue in the same cycle and drains to the banks
behind later hits. Cuts and header writes run beside the hits. A stream of primitives in depth
order (keys descending) over open buckets keeps hitting the last chunk of its bucket, so every
slice takes one insert a cycle and the four slices of a 2x2 block take the whole block every
cycle. The goal is four inserts a cycle, measured by the bench figure ``inserts_per_cycle`` over
at least 500 back-to-back primitives.

The workload run of the top-level testbench (``test=workload``) sends 600 back-to-back 2x2
primitives in depth order, alternating between two 2x2 blocks of tiles, so the two buckets of a
slice split in consecutive cycles. In the sign-off bench of top-route-10 it measures 4.00 inserts a
cycle (600 primitives accepted in 600 cycles), which meets the goal. The run counts from the first
to the last accepted primitive. The command FIFO of 8 entries and the port register of each slice
can hold up to 9 commands that have been accepted but not yet executed, so this window would hide up
to about 9 lost cycles per slice.

A hit still waits in the following cases:

* a split in the farther bucket of a cut that is queued or still walking, which happens with
  rising keys in a tile, where the open chunk sits at the far end of its chain;
* a split that starts a third cut while the cut engine is busy and its request register is full,
  which needs several buckets of one slice to reach 5 chunks together;
* a split that finds no free chunk, which causes an early flush by rule.

The first insert to an empty tile is a miss and takes one extra cycle.

A bucket has at most one open chunk, so keys in random order within a crowded bucket miss on nearly
every insert. Such a key falls in a closed chunk of its bucket, and the miss scans the tile's
headers, closes the bucket's open chunk, walks the chain to the chunk that covers the key (3 cycles
a chunk) and opens it. The unsorted run of the top-level testbench (``test=unsorted``) sends 300
back-to-back 2x2 primitives with random keys over one 2x2 block of tiles, once for each half of the
slices. In the sign-off bench of top-route-10 it measures 0.140 inserts a cycle for the block, that
is 0.035 a slice or about 29 cycles an insert. The run counts from the first accepted primitive to
the first beat of a resolve queued behind the last, and each tile then holds 54 chunks in 4 buckets.
You therefore get the goal of four inserts a cycle only for keys that arrive in depth order, and
unsorted keys within one crowded bucket run at about a thirtieth of it. More buffers help such keys
only by keeping the other buckets of the tile open, because a bucket never has more than one open
chunk. The run is made only at the built ``OPEN_BUFFERS`` of 2. Misses spread over several buckets
or tiles gain more from more buffers.

A primitive accepted at edge E0 is in the front register after E0, the clip register after E1,
the block register after E2 and the distribute drop register after E3. The slice samples it at
E4 and executes it two edges later, after its port and execute registers.

The other cases take the following number of ``gpu_clk`` cycles in the slice's execute stage, at
every ``OPEN_BUFFERS``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Cycles
   * - Hit, with or without a split of either kind
     - 1
   * - First insert to an empty tile
     - 2, the entry placed in the second
   * - Miss into the farthest bucket, whose chain is one chunk, with a free buffer
     - 7, then the hit
   * - Each further header scanned, and each chunk whose lowest key the walk reads (every chunk
       before the target, and the target unless it ends its chain)
     - 3 more
   * - Closing a buffer first
     - 3 more, and the command then starts again: 4 more for a first insert, 6 more for a miss
       into the farthest bucket, 3 more for each further header scanned
   * - Resolve, slice port register to slice ``list_valid``
     - 5 (4 for an empty tile)
   * - Resolve, further beats
     - 1 a beat within a chunk, about 3 more for each further bucket

A miss into a bucket that has another chunk open closes that buffer first. A miss, a resolve and
the first insert to an empty tile also wait until no cut is in progress (see Pipeline hazards).

Resolve latency
---------------

The first beat of a resolve leaves the list port at most 10 ``gpu_clk`` cycles after the cycle in
which the resolve is accepted (``resolve_valid`` and ``resolve_ready`` both high), when no other
command is pending, the slice's write-back queue is empty, no cut is in progress in the slice and
``list_ready`` is high. The architecture planned 8 register stages. As built there are 10, so the
first beat is valid in cycle 10 (cycle 9 for an empty tile), which meets the limit with no cycle
to spare. In the sign-off bench of top-route-10 the latency run (``test=latency``) measures 10
cycles, and 9 for an empty tile.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Cycle
     - Register loaded at its end
     - Work in the cycle
   * - 0
     - Front register
     - Resolve accepted at the port.
   * - 1
     - Distribute drop register
     - Issue decision and target slice. A resolve skips the expansion unit and issues once the
       intake buffer and the expansion unit are empty.
   * - 2
     - Slice port register
     - Wire from the drop register to the slice pin.
   * - 3
     - Slice execute register
     - Bypass of the empty command FIFO. Added by the slice.
   * - 4
     - Header SRAM output
     - Header read of the farthest bucket from the slot order. Skipped for an empty tile.
   * - 5
     - Sequencer register
     - First chunk taken from the header word. Added by the slice.
   * - 6
     - Entry SRAM output, beat stage register
     - Entry bank read and list credit taken.
   * - 7
     - Slice list register
     - Stream multiplexer from the SRAM output or the head slot of the write-back queue.
   * - 8
     - Collect FIFO entry
     - Wire from the slice pin to the central units.
   * - 9
     - List output register
     - Arbiter grant into the two-entry output buffer.
   * - 10
     - None
     - First beat valid on ``list_valid``.

The slice accounts for cycles 2 to 7. Against the plan it adds the execute register, because
the command FIFO is bypassed into a register rather than around it, and the sequencer register,
because the first chunk number is taken from the header word into a register before the bank
read.

Credit loops
------------

A credit loop runs at full rate only if the number of credits is at least the number of cycles
from spending a credit to spending it again. The figures below are counted from the registers of
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Loop
     - Stages
     - Cycles
     - Credits
   * - Command, per slice
     - Drop register, slice port register, execute register and credit pulse, credit register
       beside the slice, credit counter
     - 5
     - 8
   * - List return, per slice
     - Beat stage register, slice list register, collect FIFO entry, pop and credit register,
       slice credit register, slice credit counter
     - 6
     - 4

The command loop has three credits to spare. The list loop is short of two, so a single slice
that streams alone reaches the list port at 4 beats in 6 cycles. Beats of different slices do
not overlap on the port, because the grant is held until ``last``. No bench run measures the
rate of a lone slice's burst.

Ordering
========

The outcome of every case where two requests meet is stated in the Interface, section Ordering
and collisions. The design holds those outcomes as follows.

* The front is the only place where primitives and resolves are ordered. A primitive and a
  resolve accepted in the same cycle are taken primitive first, and ``intake_ready`` stays low
  while a resolve waits, so no later primitive overtakes it.
* The distribution unit issues a resolve only after the expansion unit has sent every block of
  the primitives before it. Each slice executes its commands in FIFO order, so a resolve sees every
  earlier insert to its tile. A closing chunk that is still queued for write-back reaches the
  banks first, because the resolve reads a closed chunk only once the queue is empty.
* An early flush happens inside the insert that needs the chunk. Its burst therefore leaves
  between the bursts of the commands before and after that insert, and one slice never mixes two
  bursts.
* ``tbin_collect`` grants the slices in round-robin order among those with a waiting beat and
  holds the grant until a beat with ``last``. The order between bursts of different slices is
  free.
* A write of ``WINDOW_ORIGIN`` loads the origin register of ``tbin_registers`` at the end of the
  first cycle in which the synchronized request is seen, which is the 3rd or 4th ``gpu_clk`` edge
  after ``tbin_apb`` raises the request. The front stores the origin register beside every
  primitive that it accepts, in both entries of the intake buffer, and the expansion unit clips
  with that stored copy. A primitive accepted in the cycle of the write therefore takes the old
  value, a primitive that waits behind a primitive covering the whole window keeps the origin of
  its own acceptance, and the clip register holds clipped coordinates, so no later stage needs the
  origin. The write waits for nothing in the command stream. Passing it through the stream instead
  would hold ``apb_pready`` until the primitives ahead of it had left the intake buffer, which
  takes up to two whole-window primitives (256 blocks) and has no bound while the slices hold back
  their credits. The stored copy costs 64 flops.

Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Period
     - Setup uncertainty
     - Serves
   * - ``gpu_clk``
     - 1.25 ns
     - 37.5 ps
     - Everything except the fabric stages and the APB slave.
   * - ``fab_clk``
     - 1.0 ns
     - 30 ps
     - The two fabric stages.
   * - ``pclk``
     - 10.0 ns
     - 300 ps
     - The APB slave.

The three clocks are asynchronous to each other, and no clock of the block is divided. Hold
uncertainty is 8 ps on every clock. In the ``shift`` mode every clock runs at 10.0 ns with 300 ps
of setup uncertainty. ``scan_en`` is 0 in ``func`` and free in ``shift``, so that mode times the
shift paths, the capture paths at 10 ns and ``scan_en`` itself. Setup is signed off at SS (0.63 V, 100 C) with 5% OCV,
and hold at SS and FF, in both modes.

Data crosses between domains only in ``tbin_apb``, through ``tbin_sync`` on a four-phase
request and acknowledge handshake, with the data held steady in a register while it crosses.
``CONTROL``, ``WINDOW_ORIGIN`` and the counters cross this way. ``STATUS`` is served in the
``pclk`` domain. Its two levels reach ``pclk`` through ``tbin_sync``.

* ``GPU_READY`` is 1 while the ``gpu_clk`` domain is out of reset.
* ``BUSY`` is 1 while any stage of the top holds a primitive, command or beat, or while any slice
  has work left. A slice has work left while the commands sent to it plus its early flushes,
  less the inserts it has executed and the bursts that have ended, are not zero.

Both levels lag the ``gpu_clk`` domain by 2 to 3 ``pclk`` cycles.

Resets
------

Every reset is active low, asserted asynchronously and released through ``tbin_reset_sync`` in
its own domain after two clock edges. Control state (valid bits, pointers, credits, counters,
per-tile state, the free-chunk bitmap) takes a synchronous reset from the synchronizer output,
because the ASAP7 scan flops have no asynchronous reset. Data registers take no reset. In the
fabric stages only the two valid flops are reset. Each slice receives ``rst_n`` from a register
driven by the top's ``gpu_clk`` reset synchronizer, and each slice registers it again at its
port, so the slices enter and leave reset two cycles after the top. The header and entry SRAMs are not cleared, because the per-tile state
marks every tile empty.

The ready and valid outputs of the ``gpu_clk`` and ``pclk`` domains must not wait for a clock
edge when a reset is asserted. ``intake_ready``, ``resolve_ready``, ``list_valid`` and
``apb_pready`` are therefore each the AND of their register with the asynchronously asserted
synchronizer output, and they fall as soon as the reset input falls. These are the only
combinational paths from an input to an output of the block. ``fab_out_valid`` comes straight
from the east valid flop, because the fabric reset synchronizer sits at the west edge and a gate
at the east port would put a path across the die. It falls at the first ``fab_clk`` edge of a
fabric reset.

The clock of a domain must run while its reset is low. ``pclk`` and ``fab_clk`` may stop between
transfers. The resets may be asserted and released
in any order. The table gives each reset's minimum length and what it does when it is asserted
alone.

.. list-table::
   :header-rows: 1
   :widths: 13 17 30 40

   * - Reset
     - Minimum low time
     - Reason
     - Effect when asserted alone
   * - ``gpu_rst_n``
     - 32 ``gpu_clk`` cycles and 4 ``pclk`` periods (40 ns)
     - Two synchronizer edges, the slice reset and port registers and one edge of synchronous
       reset. The APB side must see ``GPU_READY`` fall and drop its request before the
       ``gpu_clk`` side leaves reset.
     - ``intake_ready``, ``resolve_ready`` and ``list_valid`` fall at once, and a list burst in
       progress ends without a beat with ``last``. Every binned entry, credit, FIFO and event
       counter clears, every tile is empty with its partial flag clear and the window origin
       returns to 0. The slices follow two cycles later. ``intake_ready`` and
       ``resolve_ready`` rise 3 edges after the release. APB accesses to ``gpu_clk`` registers
       complete with an error and no effect. The fabric stages and the APB slave are not
       affected.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - Two synchronizer edges and one edge that clears both valid flops.
     - ``fab_out_valid`` falls at the first ``fab_clk`` edge, so the beat in the east stage can
       still be seen at that edge, and the beat in the west stage is lost. ``fab_in_valid`` is
       ignored until 2 edges after the release. Nothing else changes.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Two synchronizer edges and one edge that clears the APB slave and its handshake state.
     - ``apb_pready`` falls at once and the slave clears its half of the handshake. The
       ``gpu_clk`` domain keeps binning and the window origin keeps its value. A write to a
       ``gpu_clk`` register in flight may or may not take effect. An access in the first cycle
       after the release is held for about 2 ``pclk`` cycles and then served normally.
   * - ``rst_n`` (slice alone)
     - 4 ``gpu_clk`` cycles
     - The port register and one edge of synchronous reset on every control flop, with margin.
     - Every tile of the slice is empty, the command FIFO is empty, the slice holds 4 list
       credits and the round-robin pointer is 0.

The reset run of the top-level testbench (``test=reset``) applies each top reset alone at its
minimum length in mid-traffic, all three together, ``gpu_rst_n`` for 400 ns with APB accesses
inside it, and ``gpu_rst_n`` and ``presetn`` in each of the 7 cycles of an APB read and of an
APB write. The slice testbench resets the slice for 32 cycles only, so the slice's own minimum
of 4 cycles is not tested.

The Interface, section Resets at the ports, gives the cycle from which each port accepts
transfers again.

Test
====

The design has full scan. Every flop except those of the reset synchronizers is a scan flop.
Chains hold at most 400 flops and each chain stays in one clock domain. The project's own scan
script builds the chains after synthesis, because OpenROAD's ``scan_replace`` fails on ASAP7.
The chain ports are declared in the RTL with their outputs tied low, and the scan script connects
them.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Level
     - Chains
     - Ports
     - Flops as built
   * - Each slice
     - 20
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 5,654 flops in 20 chains of 282 or 283 (slice-vt-1).
   * - Top, own logic
     - 16
     - ``scan_in[175:160]``, ``scan_out[175:160]``
     - ``gpu_clk`` 4,160 flops in 12 chains of 346 or 347, ``fab_clk`` 1,026 in 3 chains of 342,
       ``pclk`` 78 in 1 (top-route-10). No chain is spare.

The chain lengths are those that the scan script wrote for the databases of slice-vt-1 and
top-route-10. The longest chain holds 347 flops, within the limit of 400.

Every clock gate is a ``tbin_clock_gate``
(ICG cell) with ``scan_en`` on its test enable, so every gated clock runs during shift. Clock
gates are used on register banks of 16 bits or more that share one load enable. A shift
simulation through every chain and a four-state simulation in which no control output is unknown
after reset are part of the sign-off scripts.

Cell count
==========

The architecture plans about 23,000 cells per slice and 195,000 for the whole block, and sets
``OPEN_BUFFERS`` after the first synthesis to the value that comes nearest. The first synthesis
(run slice-synth-1 in the runs table) gives the following counts from the ORFS flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``OPEN_BUFFERS``
     - Cells per slice
     - Against the plan
   * - 2
     - 39,204
     - 1.70 times
   * - 4
     - 43,879
     - 1.91 times
   * - 6
     - 47,762
     - 2.08 times

``OPEN_BUFFERS`` is therefore 2. No value reaches the plan. The bucket manager alone is about
24,000 cells, because the chunk table of 128 entries and the state of 64 tiles are kept in flops
and each has several read and write ports. Each further pair of buffers adds only about 2,000 to
2,300 cells.

The frozen RTL at ``OPEN_BUFFERS`` = 2 gives the counts below, taken from the sign-off runs that
each row names. Placed counts are logic cells after the ECO, with buffers and clock-tree cells and
without taps, decap and fill.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Synthesis
     - Placed and routed
     - Plan
   * - Slice
     - 40,995 (slice-vt-1)
     - 43,183 (slice-vt-1)
     - 23,000
   * - Top's own logic
     - 16,224 (top-route-10)
     - 31,589 (top-route-10)
     - 11,000
   * - Whole block
     - 344,184
     - 377,053
     - 195,000

The block is therefore about 1.8 times the plan at synthesis and 1.9 times as placed. The slice
misses because the bucket manager keeps the chunk table of 128 entries and the state of 64 tiles in
flops, each with several read and write ports, and because the write-back queue, the cut request
register and the cut engine's own read port came after the plan. The top's own logic grows by about
15,400 cells from synthesis to routing in top-route-10, mostly repeaters on the wires that run along
the 587 um spine and across it to the slice pins, and hold buffers. The slice also places 2,118 taps
(slice-vt-1) and the top 2,708 (top-route-10). The size is not padded or cut to meet the plan.


Floorplan
=========

Outline
-------

The die is a rectangle of 2:1 with two rows of four slices on either side of a horizontal spine
that holds the top logic. The south row is the north row mirrored about the x axis, so every slice
has its pins on the spine edge. Slices 0 to 3 sit in the north row and slices 4 to 7 in the south
row, from west to east, so slice ``k`` and slice ``k+4`` face each other across the spine.

The RTL is frozen at the commit named in Vimba-TBIN transparency binner, section RTL freeze, and the
outline is fixed with it. The slice is 137.970 x 114.210 um, which gave 49.93% utilization at start
for the frozen netlist in run slice-place-6. The die is 586.980 x 287.280 um (2.04:1, 168,628 um²),
with column and outer channels of 7.020 um, edge channels of 4.32 um and a spine of 50.220 um
from y = 118.530 to 168.750 um. ``scripts/top_outline.tcl`` holds every placed top to these
figures. A later RTL change needs a reason from a report, a review or a failing test.

The figures derived below come from the planned 23,000 cells at ``OPEN_BUFFERS`` = 4. They show
the method and the margins of the channels and the spine. The frozen netlist has 40,995 cells a
slice (slice-vt-1), so the slice and the die are larger than these estimates, and every channel
stays at 7.020 um, within the 12 um limit.

The slice outline follows from its cell area at 50% utilization. Utilization is standard-cell area
after scan insertion over core area less the SRAMs and their halos. The cell area is estimated
from the storage of the slice at ``OPEN_BUFFERS`` = 4 and the ASAP7 cell sizes (scan flop
``SDFHx1`` 1.35 x 0.27 um, 0.3645 um², and 0.070 um² taken as the mean of the other cells).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Storage (estimate)
     - Flops
   * - Buffer entries, 4 x 8 x 62 bits
     - 1,984
   * - Buffer tags, 4 x 68 bits
     - 272
   * - Write-back register (the plan's single register)
     - 508
   * - Command FIFO and port register
     - 630
   * - Per-tile state, 64 x 12 bits
     - 768
   * - Chunk table, 128 x 11 bits
     - 1,408
   * - Free-chunk bitmap
     - 128
   * - List output register, credits, events
     - 88
   * - Sequencer and SRAM interface
     - 300
   * - Total
     - 6,086

The table is the plan's storage. The slice as built has 5,654 flops at ``OPEN_BUFFERS`` = 2 in
slice-vt-1, against 5,130 in run slice-place-5 before the write-back queue was added. With
23,000 cells in all, the other cells number 16,914. The cell area is 6,086 x 0.3645 +
16,914 x 0.070 = 2,218 + 1,184 = 3,402 um² (estimate), so 50% utilization needs 6,805 um² of
placeable area.

The five SRAMs measure 16.72 x 42.0 um each and keep a halo of 2 um. The outer two stand flush
with the core's sides and the header SRAM abuts entry SRAM 2 (see SRAM placement), so the row
holds six halo widths and blocks (5 x 16.72 + 6 x 2.0) x (42.0 + 2.0 + 0.048) = 4,211 um², where
the 0.048 um puts the row's lower edge on the M4 pitch. The core therefore needs 6,805 + 4,211 =
11,016 um². It keeps a width-to-height ratio of 114 to 94, which leaves column channels of about
7 um in a die of 2:1, so its width is the square root of
11,016 x 114 / 94, which is 115.58 um, rounded up to 2,141 sites (115.61 um), and its height is
11,016 / 115.61 = 95.28 um, rounded up to 353 rows (95.31 um). A margin of 1.08 um around the core
holds the edge pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice figure
     - Sum
     - Result (estimate)
   * - Core
     - 2,141 sites by 353 rows
     - 115.61 x 95.31 um
   * - Outline
     - core + 2 x 1.08
     - 117.77 x 97.47 um
   * - Utilization
     - 3,402 / (11,019 - 4,211)
     - 50.0%

On the frozen netlist, run slice-place-6 started placement at 49.93% utilization (about
5,495 um² of cells over 11,006.5 um² of placeable area). The routed slice of slice-vt-1 has
5,827 um² of cells after the ECO and the VT swap, which is 52.9% of the same area.

The die is twice as wide as it is high. Its height is two slices, the spine of 50 um and two edge
channels of 4.32 um, rounded up to whole rows. The column channels then take what the width
leaves, and they must come out between 4 and 12 um.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Die figure
     - Sum
     - Result (estimate)
   * - Height
     - 2 x 97.47 + 50 + 2 x 4.32 = 253.58, to 940 rows
     - 253.8 um
   * - Width
     - 2 x 253.8
     - 507.6 um
   * - Column channels
     - (507.6 - 4 x 117.77) / 5 = 7.30, to the site grid
     - 7.29 um
   * - Outer channels
     - (507.6 - 4 x 117.77 - 3 x 7.29) / 2
     - 7.32 um
   * - Spine
     - 253.8 - 2 x 97.47 - 2 x 4.32
     - 50.22 um

Every channel is within the 12 um limit. The channel between slices 1 and 2 carries north-edge
signals beside the M7 routes over the north row, and its 7.29 um offer 202 M3, 151 M5 and 85
unreserved M7 tracks. The edge channels keep the slices clear of the die edge and its pins.

SRAM placement
--------------

The five SRAMs of a slice stand in one row along its outer edge (the edge away from the spine),
unrotated, so the row is 42 um tall. The SRAM pins are on one long side (M4), so the macros face
each other in pairs across shared pin channels. From west to east (north row, before mirroring)
the order is entry SRAM 0 with pins east, entry SRAM 1 with pins west, the header SRAM with pins
west, entry SRAM 2 with pins east and entry SRAM 3 with pins west. The header SRAM faces its own
channel against the back of entry SRAM 1, and its back abuts the back of entry SRAM 2. The
open-bucket buffers and the compare array sit at the centre of the slice, and the command and list
registers along the spine edge.

The row starts from pin channels of 10 um for each pair and 7 um for the header, 110.6 um in
all, and the 5.01 um that the core width leaves over are shared among them in the ratio 10 to 7.
The pair channels come to 11.86 um and the header channel to 8.30 um (estimate). A pair channel
offers 329 M3 and 247 M5 tracks for the 278 signal pins of its two SRAMs. Wires may also rise to
M5 and M6 and cross the SRAMs, which block only M1 to M4.

Spine
-----

The spine runs the full width of the die and carries the horizontal traffic between the central
units and the slices. Slices block M1 to M6, so this traffic uses M4 and M6 inside the spine. The
worst cut is beside the central units, where the two western columns' signals and the fabric bus
pass.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires across the cut beside the central units
     - Count
   * - Fabric bus, data and valid
     - 513
   * - Command, four lanes of 69 bits and four valid bits
     - 280
   * - List return from four slices, 77 bits and valid
     - 312
   * - Command and list credits, four slices
     - 8
   * - Events, four slices of 6 bits
     - 24
   * - Slice resets
     - 4
   * - Total
     - 1,141

A spine of height S offers S / 0.048 M4 tracks and S / 0.064 M6 tracks, 36.5 tracks per um. To keep
the load at or below 65%, S must be at least 1,141 / (0.65 x 36.5) = 48.1 um. The spine of
50.22 um gives 1,046 + 784 = 1,830 tracks and a load of 62.3%. The cell area of the top (about
11,000 cells) uses well under a fifth of the spine's area, so routing sets its height. The
central units sit in the middle of the spine under the north port field. Each fabric stage is
fenced in a region 30 um wide at its own end of the spine, from x = 7.02 to 37.02 um in the west
and from 549.96 to 579.96 um in the east, so the port wires stay short and the one register hop
between the stages spans the spine.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 12 38 15 35

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - Intake, resolve, sorted list, APB, ``gpu_clk``, ``pclk``, ``gpu_rst_n``, ``presetn``
     - 315
     - M7 at 0.128 um, in three fields from x = 244.6 to 342.3 um above slices 1 and 2 (intake
       and resolve, then clocks, resets and APB, then the sorted list).
   * - West
     - ``fab_in_valid``, ``fab_in_data``, ``fab_clk``, ``fab_rst_n``
     - 515
     - Fabric bus in bit order within the spine's height, 271 pins on M4 and 242 on M6, clear
       of the spine's M6 power straps. ``fab_rst_n`` on M4, and ``fab_clk`` on M6 just above the bus.
   * - East
     - ``fab_out_valid``, ``fab_out_data``
     - 513
     - As on the west edge, at the same heights.
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 353
     - M7 at 0.128 um, all in one field from x = 271.0 to 316.0 um under the centre.

The M7 pins use every second track of the 0.064 um grid, at offsets 0.016 and 0.144 um in each
period of 0.256 um, so no pin lands on a reserved track. The 315 north pins then take about
40 um. On the side edges the fabric bus uses every third M4 track and every other M6 track, and
leaves out a band of 0.272 um on either side of each M6 power strap of the spine, because a pin
on a strap can never be routed. The 19 strap bands in the spine leave 655 places, and the bus
takes the lowest 513, from y = 118.8 to 157.8 um, so each bit leaves the east edge at the
height where it enters the west edge. The figures are those of the pin order of top-route-10.
The north signals reach the spine on M7 over the north row, which routes only up to M6.

Layers and reserved tracks
--------------------------

Slices route signals on M1 to M6. The top routes on M1 to M7, and M8 and M9 carry power only.
Every fourth M7 track over the whole outline is reserved for chip-level routes. The top's M7
tracks are made as three grids of pitch 0.256 um at offsets 0.016, 0.080 and 0.144 um, leaving
the grid at 0.208 um empty, and no M7 power shape or via pad sits on a reserved track. Clock
trunks from the root to the last-level buffers run on M6 and M7 at the top and on M5 and M6 in a
slice. Each level's flow routes its trunk alone before every other net, with the layers below the
trunk's blocked outside windows round its pins, and holds that wire fixed through the ECO
(slice-route-11, clean-3). Later passes route again, alone and with windows round their own pins
only, the trunk nets whose wire still leaves those layers beyond pin access (slice-route-12,
trunk-probe-5). At the top, ``fab_clk`` has its pin on M6, so that its trunk
starts on its own layers.

Clock gates and cells with four or more inputs get one site (0.054 um) of placement padding on
each side. About one cell in ten is of this kind, so padding adds about 1,700 x 2 x 0.0146 =
50 um² per slice (estimate), under 1% of the 6,808 um² of placeable area.

Clock tree
----------

``gpu_clk`` enters at the middle of the north edge and runs as an M7 trunk down to the spine,
then as a balanced M6 tree along the spine to the top's registers and the eight slice clock pins.
The slices are identical and mirrored, so their own trees match, and the top balances its
registers against the slice insertion delay. The tree builder balances the top's clock gates on
estimated wires, so after routing the top's ECO delays each clock gate whose earliest register
arrives more than 75 ps before the latest top register, with delay buffers beside the gate
(23 in top-route-10). Skew across the hierarchy, registers and SRAM clock pins included, must
stay within 100 ps at every corner. ``fab_clk`` enters at the west edge and reaches only the two
fabric stages. ``pclk`` enters at the north edge with the APB ports.

On the extracted top-route-10 with slice-vt-1, the project's hierarchy skew script measures a
``gpu_clk`` skew of 74.2 ps at SS and 58.6 ps at FF, against the limit of 100 ps.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. The outside part is the
specification's limit, and the inside part is what remains of the period after the setup
uncertainty. Setup is checked at SS with 5% OCV, and hold at SS and FF with a minimum outside
delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - Path
     - Outside
     - Inside at SS
     - Distance inside
   * - Intake and resolve, both directions
     - 45%, 562.5 ps
     - 650 ps
     - 127 um, north pins to the front
   * - Sorted list, both directions
     - 40%, 500 ps
     - 712.5 ps
     - 127 um, collect to north pins
   * - Fabric input to west stage
     - 50%, 500 ps
     - 470 ps
     - Up to 37 um
   * - West stage to east stage
     - None
     - 970 ps
     - 513 to 573 um, fence to fence
   * - East stage to fabric output
     - 50%, 500 ps
     - 470 ps
     - Up to 37 um
   * - APB, both directions
     - 50%, 5 ns
     - 4.7 ns
     - 127 um
   * - Top register to slice pin, and slice pin to top register
     - Slice side 35%
     - 812.5 ps for the top
     - Up to 190 um for the list return
   * - Slice pin to slice register, and slice register to slice pin
     - Top side 65%
     - 400 ps for the slice
     - Pin to its port register

Every slice port is registered inside the slice, and the top drives and samples the slice pins
from registers, so a boundary path is one register-to-register wire. The slice is built with an
input and output delay of 65% of the period at its pins, with a minimum of 0. The top's flat
timing script checks the boundary paths across both levels, hold at FF included, because the skew
of up to 100 ps between a top register and a slice register counts fully against a short
boundary path.

The flat timing script on the extracted final databases of clean-5 gives the worst slack below.
It reports the whole design and the paths across the slice pins, and gives no separate figure for
the port paths, which count in the whole-design figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mode, check and corner
     - Whole design
     - Across the slice pins
   * - ``func``, setup at SS
     - +35.6 ps
     - +412.8 ps
   * - ``func``, hold at SS
     - +7.6 ps
     - +42.2 ps
   * - ``func``, hold at FF
     - +3.7 ps
     - +3.7 ps
   * - ``shift``, setup at SS
     - +763.6 ps
     - +763.6 ps
   * - ``shift``, hold at SS
     - +7.6 ps
     - +42.2 ps
   * - ``shift``, hold at FF
     - +3.7 ps
     - +3.7 ps

The SRAM model is typical only (0.7 V, 25 C, 218 ps clock to output, 50 ps setup), so figures on
SRAM paths are estimates at SS and FF.

The resets reach four outputs without a clock edge, through the synchronizer's asynchronous clear
and an AND gate (see Resets). Each reset is bounded by one period of its domain, 10 ns in
``shift``, and a path to an output also gives up the output's delay outside. ``scan_en`` reaches
every scan-enable and clock-gate test-enable pin with no register on the way, and must settle
within the 10 ns shift period after the tester's 5 ns. These bounds hold at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Path
     - Bound in ``func``
     - Bound in ``shift``
   * - ``gpu_rst_n`` to ``intake_ready`` and ``resolve_ready``
     - 687.5 ps
     - 5 ns
   * - ``gpu_rst_n`` to ``list_valid``
     - 750 ps
     - 5 ns
   * - ``presetn`` to ``apb_pready``
     - 5 ns
     - 5 ns
   * - ``scan_en`` to every scan-enable pin, setup
     - Held at 0
     - 4.7 ns

Insert compare array
--------------------

The one-cycle insert fans the new key out to 8 entry comparators in each buffer, two range
comparators per buffer and one tile comparator of 6 bits per buffer. At ``OPEN_BUFFERS`` = 2
these are 16, 4 and 2. The estimate below is for the plan of 4 buffers (32, 8 and 4), so it
holds with margin at 2. The path runs from the execute register to the buffer entry flops.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step (estimate)
     - Gate levels
     - Delay at SS
   * - Clock to output, key fan-out to 44 comparators
     - 3
     - 130 ps
   * - Range and entry compares, in parallel
     - 6
     - 150 ps
   * - Hit buffer select and insert position
     - 4
     - 100 ps
   * - Select fan-out to 8 x 62 bits and shift multiplexers
     - 5
     - 130 ps
   * - Split choice toward the write-back queue
     - 2
     - 50 ps
   * - Setup
     - 
     - 30 ps
   * - Total
     - 20
     - 590 ps

Against 1,212.5 ps after setup uncertainty, less 5% OCV (about 60 ps), the estimate leaves about
560 ps for wire and placement. The array is placed as one cluster at the centre of the slice to
keep the fan-out wires short.

The slack of the insert path on its own was not measured, so this estimate has no measured
counterpart. Every path of the routed slice of slice-vt-1 meets setup at SS with at least
+11.8 ps (sign-off, worst path in the bucket manager), the insert path included.

IR drop
-------

The static IR limit of 2.5% per rail is shared between the levels, because their drops add. A
slice gets 0.5% and the top 2.0%, which are 3.15 mV and 12.6 mV of 0.63 V. The slice's grid is
short and dense (M1 and M2 rails, M5 and M6 straps, each cell a few um from a via stack), while
the top carries the whole block's current up to 35 um from a bump through M8 and M9, so the top
gets four times the slice's share. For the analysis the requirements count 3 mW for every SRAM,
which is 15 mW or 23.8 mA per slice and 120 mW or 190 mA for the 40 SRAMs at 0.63 V. Sign-off
adds these 3 mW, which the slice's limits set, to the power that the SRAM's own typical Liberty
model gives on the bench activity, about 2.3 mW at TT. In slice-vt-1 each SRAM therefore counts
about 5.3 mW, and the five SRAMs count 26.58 mW of the slice's 33.74 mW, which is more SRAM
current than the requirements ask for. The logic current comes from the activity of the bench
run that sign-off uses for power (see Power).

The top's analysis loads its mesh with the slices as well as its own cells. Each slice draws its
power from the slice's own sign-off run, its five SRAMs included, at its supply pins, which is
the sign-off default for a hardened block, so the drop in the top mesh from the slice current is
part of the top's 2.0%. In top-route-10 each slice counts 33.74 mW, the figure of slice-vt-1.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - Slice
     - 0.5%
     - 0.40% (2.8 mV)
     - 0.46% (3.22 mV)
     - slice-vt-1 sign-off
   * - Top
     - 2.0%
     - 1.58% (11.1 mV)
     - 1.75% (12.27 mV)
     - top-route-10 sign-off

Sign-off states the drop as a share of the TT supply of 0.7 V. Against 0.63 V, as above, the
slice's ``VSS`` drop of 3.22 mV is 0.51%, just over the slice's share of 3.15 mV, while the two
levels together stay within 2.5% on each rail (2.20% on ``VDD`` and 2.46% on ``VSS``). All these
figures are estimates, because the SRAM power rests on a typical-only model.

Power
=====

The top's grid is an M8 and M9 mesh fed by flip-chip bumps on a 50 um pitch for each rail, with
the two rails offset by 25 um in x and y. Its M8 straps lie over the slices' M6 straps and reach
them through via stacks whose M7 pads avoid the reserved tracks. A slice's grid is M1 and M2
rails with M5 and M6 straps, and the SRAMs are joined from M5. In the spine the standard-cell
rows get M1 and M2 rails with M5 straps and via stacks to M8. The spine also has a ``VDD`` and a
``VSS`` strap on M6 every 5.4 um, half a pitch apart, so the spine's horizontal signals on M6 run
between them (see Pin edges). The top's M7 straps are one track wide and lie between the reserved
tracks.

Dynamic power is reduced by clock gating on the wide register banks. Leakage is bounded by the
SLVT share, at most 25% of the cells at each level, while LVT is free. The VT stage of each
level swaps SLVT cells with setup slack back to LVT when the share passes 24.5%, and
``make final-rules`` counts it on both final databases: 15.45% in the slice and 14.76% at the top
in clean-5. Sign-off takes the power
at TT on the routed netlist, with the activity of one bench run and without glitches. The slice
uses ``test=order`` and the top ``test=workload``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Level
     - Power at TT
     - Activity
     - Run
   * - Slice
     - 33.74 mW, of which the SRAMs 26.58 mW
     - ``test=order``
     - slice-vt-1 sign-off
   * - Top, eight slices included
     - 288.01 mW, of which the slices 269.94 mW
     - ``test=workload``
     - top-route-10 sign-off

Power at SS was not measured. The figures are estimates, because the SRAM power rests on a
typical-only model.

Model checking
==============

The bucket store is a cache of bucket state in front of SRAM with ordering rules, so two Murphi
models check it, at two tiles, two buffers, chunks of two entries and four chunks. One model
covers the operations (insert, miss, split, cut, close, early flush and resolve, with output
back-pressure), with the slot order and the buffer tags that decide a hit. The other follows the
insert pipeline cycle by cycle. Both check order, that no entry is lost or duplicated, and freedom
from deadlock, at a full store too. ``make model`` runs them and fails on an error, on a search that runs
past 300 s, and on a cover that is never hit. Their results, what they leave out and their
counterexamples are given in Bucket store models. The rules that the counterexamples led to are
stated in section Pipeline hazards and in the insert rules above.

Both models keep at most one open chunk a bucket, as the slice does. A miss into a bucket whose open
buffer holds another of its chunks closes that buffer first and then opens the chunk, and an
invariant checks the rule in every state. The first operations model with buffer tags lacked that
close, opened a second chunk of one bucket, and so reported a cut that leaves another buffer on the
nearer bucket's slot (counterexample C5). The slice cannot reach that state, and the model now
retags only the buffer that splits, as the slice does.

The operations model scales rule 6 to a chain that a split leaves at 3 chunks, cut into 2 and 1 in a
tile of fewer than 3 buckets. Its covers show that it reaches three buckets in a tile, cuts that leave
the splitting buffer in either new bucket, a miss that closes its bucket's open chunk beside a free
buffer, and an early flush whose range joins the next nearer bucket and widens its open chunk,
followed by the retried insert in that range. It does not reach a tile with every bucket and a chain
past the cut length. Nor does it reach a cut beside an open chunk of another bucket of the same tile,
which the cut-buffer phase of the slice run ``boundary`` makes at full size. The pipeline model has
two buckets a tile and reaches an early flush and the range join after it, but never with the first
chunk of the nearer bucket open, so only the operations model exercises the range rule on an open
chunk. The pipeline model still has the single write-back register of the plan, with the split that waits for it, and it
does not model the write-back queue, the cut request register or the split guard of a pending cut.
Both models take a cut whole in the cycle of its split, so no model has a cut in progress.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Size
     - Value
     - Note
   * - ``OPEN_BUFFERS``
     - 2
     - 2 to 6, nearest the cell plan at the first synthesis
   * - Tiles per slice, buckets per tile
     - 64, 4
     -
   * - Chunks per slice, entries per chunk
     - 128, 8
     -
   * - Chunks in a bucket before a cut
     - 5
     - 3 farther, 2 nearer
   * - Split of a full chunk
     - 5 and 4
     - or the full chunk and 1
   * - Slice command FIFO
     - 8
     - command credits per slice
   * - Collect return FIFO
     - 4
     - list credits per slice
   * - Resolve tags
     - 0 to 126
     - 127 marks early-flush beats
   * - Resolve to first beat
     - 10 cycles
     - limit 10, measured by ``test=latency`` in top-route-10's sign-off bench
   * - Event counters
     - 32 bits
     - wrap
   * - Write-back queue slots
     - 2
     - ``OPEN_BUFFERS``/2 + 1
   * - Cut request register
     - 1
     - cut requests waiting for the cut engine
   * - Cells per slice
     - 40,995
     - Synthesis of run slice-vt-1, and 43,183 placed. Plan 23,000, missed.
   * - Cells of the top's own logic, whole block
     - 16,224, 344,184
     - Synthesis of run top-route-10, and 8 x 40,995 + 16,224. 377,053 placed
       (8 x 43,183 + 31,589). Plan 11,000 and 195,000, missed.
   * - Slice outline
     - 137.970 x 114.210 um
     - fixed at RTL freeze
   * - Die
     - 586.980 x 287.280 um
     - fixed at RTL freeze
