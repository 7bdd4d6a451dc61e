=============
Design review
=============

The architecture plan was reviewed against the requirements before design work began. Each row
below is a fault shown with a concrete failing case, the change made to the plan, and the test or
run that covers it. Runs of the top-level testbench are named by their plusarg (``test=workload``
and so on), and runs of the slice testbench as slice runs. The Murphi models are run by
``make model``. Rows C2 to C4 and S1 were found later, by the models and by the first synthesis.
Rows V1 to V9, in the second table, come from a later independent review of the plan as built,
made from the Specification and the Interface. Where a row names slice-vt-1 or top-route-10,
the release run release-1 rebuilt that database byte for byte and gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - With buckets of one 8-entry chunk split at the median, 64 tiles of 13 entries need 192
       chunks of 128, so early flushes start with the store only 55 to 75% full.
     - Serious
     - A bucket is a chain of chunks. A chunk is allocated only when a bucket starts or a chunk
       splits, and an early flush happens only when no chunk is free.
     - ``test=order`` and the slice runs ``order`` and ``random`` (seeds 1 and 2), checked for
       exact order. Murphi operations model.
   * - R2
     - A crowded 2x2 area drawn back to front shifts header slots on every split and flushes
       early, so the intake falls to about one insert a cycle.
     - Serious
     - A new key beyond every entry of a full chunk starts a new chunk, the closing chunk goes to
       a write-back register in the split cycle, and the slot order is kept in flops so a cut
       moves no header.
     - ``test=workload``, 600 back-to-back 2x2 primitives in depth order, figure
       ``inserts_per_cycle`` with a goal of 4.0. It measured 3.66 with a single write-back
       register, a figure that no run record keeps, and measures 4.00 with the write-back queue
       in the sign-off bench of top-route-10 (see C2 and V2).
   * - R3
     - A miss with a full store closes a buffer that needs a chunk, the flush frees the chunk the
       miss is about to open, and two buckets end up sharing it.
     - Serious
     - A chunk keeps its number while open, so a close never allocates. The flush victim is the
       farthest bucket of the tile that needs the chunk.
     - Murphi operations model (no loss, no duplicate, no deadlock at a full store).
       ``test=store`` (misses with the store full) and the slice run ``store``.
   * - R4
     - An early flush of the farthest closed bucket skips a farther open one, so the blender
       gets nearer entries before farther ones already binned.
     - Serious
     - The victim is the tile's farthest bucket, open or closed, and its range joins the next
       nearer bucket.
     - ``test=store`` (store full with the tile's farthest bucket open) and the slice run
       ``store``.
   * - R5
     - An early-flush burst without ``last`` keeps the collect grant forever, and with ``last``
       it ends a list under a tag the blender never issued.
     - Moderate
     - Flush beats carry the reserved tag 127 and end with ``last``. Resolve tags are 0 to 126.
     - ``test=store`` (a flush burst of one slice while another slice resolves) and the slice
       run ``store``.
   * - R6
     - Counters on ``pclk`` count 64 to 200 events on consecutive ``gpu_clk`` cycles as 3 to 10,
       and events of eight slices in one cycle merge.
     - Moderate
     - The counters run on ``gpu_clk`` and add every source each cycle. Only the value crosses to
       ``pclk``, held steady, when a read asks for it.
     - ``test=events``, bursts of format errors and drops on consecutive cycles and early
       flushes of eight slices on adjacent cycles, read back over APB.
   * - R7
     - A synchronous reset on every flop puts a gate before about 4,100 top data flops, 1,026 of
       them on the fabric bus that no logic may touch.
     - Moderate
     - Only control state is reset. Data registers and the fabric data flops take no reset.
     - Cell count by unit from the first synthesis. ``make fabric-stages`` traces every fabric
       bit on the final top from its west port through both stages to its east port and passes
       only buffers, scan-in loads and the reset gate of the valid bit. On top-route-10 it finds
       513 of 513 bits in order and no other cell; ``make fabric-stages-test`` shows it failing on
       a gate in a data bit, two crossed bits and a gate behind the east valid flop.
   * - R8
     - Found while the specification was written. With "lowest key at or below the new key"
       as the chunk rule, a full chunk [9, 8, 7, 5a, 5b, 5c, 5d, 5e] that takes 5f splits into
       [9, 8, 7, 5a, 5b] and [5c, 5d, 5e, 5f], and a later 5g lands in the first chunk, so equal
       keys leave out of acceptance order.
     - Moderate
     - A key goes to the first chunk, and the first bucket, whose lowest key or split key is
       strictly below it, else to the last chunk or the nearest bucket.
     - ``test=order``, ``test=random`` (seeds 1 to 3) and the slice run ``order``, checked for
       stable order of equal keys.
   * - C2
     - Found by the Murphi insert pipeline model. Two buckets that split in consecutive cycles
       meet a write-back register that still drains the first closing chunk.
     - Serious
     - First, a split waited until the single write-back register was empty or in its last drain
       cycle, which cost a cycle and held the workload run at 3.66. That stall is replaced by the
       write-back queue of ``OPEN_BUFFERS``/2 + 1 slots, and a split waits only for a full queue.
     - Murphi insert pipeline model, for the single register with the stall, which it still
       models. ``test=workload`` (4.00 inserts a cycle in the sign-off bench of top-route-10),
       ``test=store``, ``test=random`` and the slice runs ``store`` and ``random`` for the queue.
   * - C3
     - Found by the Murphi insert pipeline model. After an early flush, the buffer of the new
       farthest bucket keeps the upper bound of the flushed bucket, so a later insert above it
       misses and opens the chunk a second time.
     - Serious
     - After an early flush, the buffer that holds the first chunk of the new farthest bucket
       drops its upper bound.
     - Murphi operations model (cover of an early flush that widens an open chunk, and the
       buffer tag invariant, which fails on a copy without the widening). The flush-range phase
       of the slice run ``boundary`` makes the sequence at full size and checks that 7 inserts,
       6 of them above the flushed range, hit in 7 cycles. It passes in the sign-off of
       slice-vt-1. ``test=store``, ``test=random`` and the slice runs ``store`` and ``random``
       flush early with buckets open.
   * - C4
     - Found by the Murphi insert pipeline model. A miss starts a bank read during a drain of
       the write-back register and reads a bank that the drain holds.
     - Serious
     - Every bank read waits until the write-back register is empty.
     - Murphi insert pipeline model. ``test=store``, ``test=random`` and the slice runs
       ``store`` and ``random`` make misses and splits, but no run is known to reach this
       sequence (Bucket store models, section Counterexamples).
   * - S1
     - Found at the first synthesis. The slice needs 39,204 cells at ``OPEN_BUFFERS`` = 2
       against the plan of about 23,000, because the chunk table and the tile state are flops
       with several ports.
     - Serious
     - ``OPEN_BUFFERS`` is 2, the value nearest the plan. This does not meet the plan, and the
       fault stays open (see V9 for the whole block).
     - Synthesis cell count in the runs table. Not met.

The main sums of the plan (die and channels, slice area at 50% utilization, spine tracks, pin
counts per edge, port and boundary budgets, the one-cycle SRAM read and compare paths and the IR
split) are derived in the Specification, section Floorplan, and the credit loops in its section
Throughput and latency. They rest on the planned cell count, which S1 shows to be low. RTL
freeze is declared, but the sums were not derived again from the frozen netlist. The
Specification still derives them from 23,000 cells a slice and gives the built figures beside
them.

On the frozen netlist the slice started placement at 49.93% utilization (slice-place-6). The
column and outer channels are 7.020 um wide in the outline fixed at RTL freeze, and the global
routing of top-route-10 ended with no overflow.

Review of the plan as built
===========================

Each row gives the failing case that the review showed, the change made since, the test or run that
covers it, and whether the fault is closed. Where no run covers a case, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 26 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - V1
     - A bucket has only one open chunk, so a hit needs the key to fall in that chunk. With chunks
       {1000..996} and {10, 9, 8, 7} in one bucket, the keys 999, 5, 998, 4 and so on alternate
       between them, and every insert is a miss that first closes the other chunk. A replay of the
       insert rules with random keys over one 2x2 block gave 42 hits in 299 inserts at
       ``OPEN_BUFFERS`` = 2 and 69 at 4 and 6, about 0.05 inserts a cycle per slice, against the
       requirement that back-to-back inserts to a crowded bucket never stall. The replay is not
       kept in the repository or in any run record, so it cannot be run again.
     - Serious
     - None. A fix needs an open buffer that takes any key in its bucket's range, which is not
       built. The miss is stated in the Specification, section Inserts, and the architecture's
       intent that a crowded bucket's rate rises with ``OPEN_BUFFERS`` is not met.
     - Bench run ``test=unsorted``: 300 back-to-back 2x2 primitives with random keys over one 2x2
       block give 0.140 inserts a cycle for the block (0.035 a slice) at ``OPEN_BUFFERS`` = 2, in
       the sign-off bench of top-route-10.
     - Open
   * - V2
     - With a single write-back register, two tiles of one slice that split in consecutive cycles
       make the second split wait a cycle, which bounds the rate near 3.76 and gave 3.66 in the
       workload run. The figure counts from the first to the last accepted primitive, so the
       command FIFO and port register could hide about 9 lost cycles per slice.
     - Moderate
     - The write-back queue of ``OPEN_BUFFERS``/2 + 1 slots takes both closing chunks. The
       measuring window is unchanged and is stated in the Specification, section Inserts.
     - ``test=workload``, 4.00 inserts a cycle (600 primitives in 600 cycles) in the sign-off
       bench of top-route-10.
     - Closed
   * - V3
     - Nothing was specified for a cut in progress. A median split that makes 5 chunks starts a
       cut, three hits fill the open chunk again and a second split links a new third chunk. A cut
       that takes the first three chunks after that moves an old chunk into the nearer bucket
       while the split key stays, and a later key leaves ahead of farther ones. A miss or resolve
       of the tile during the cut could read headers not yet written.
     - Serious
     - The cut is fixed in the cycle of its split, with the buffers of the first three chunks
       moved to the farther bucket. A split in that farther bucket waits until the cut engine has
       taken the lowest key, a second cut waits in a request register, and every command other
       than a hit waits until no cut is in progress. A second cut of the same tile in the next
       cycle takes the tile entry from its registers. The rules are in the Specification,
       section Pipeline hazards, and the resolve latency now assumes no cut in progress.
     - The slice run ``order`` (rising keys in one tile, which split the farther bucket of a cut).
       No bench run cuts two buckets of one tile in consecutive cycles. Both Murphi models reach
       a cut scaled to a chain of 3 chunks (Bucket store models, section Results), but neither
       has a cut in progress.
     - Closed in the RTL, open for the models
   * - V4
     - The key-range table gave the last chunk of a bucket the range above its lowest key. A tile
       with split keys 100 and 0 whose farther bucket holds {200, 150} places key 120 in that
       chunk by rules 2 and 3, but the table puts it in no chunk.
     - Minor
     - The last chunk's lower bound is its bucket's split key (none for the nearest bucket), and
       the first chunk's upper bound is its bucket's upper bound.
     - The testbenches' reference model places keys by rules 2 and 3, so every bench run checks
       the rules. No run checks the one-cycle hit for a key between a split key and the lowest
       key.
     - Closed
   * - V5
     - The resolve's stream multiplexer read the write-back register while the hazard table said
       that no read bypasses it, so a model could not follow both.
     - Minor
     - One rule. Every bank read waits until the write-back queue is empty. A resolve or an early
       flush moves an open chunk into the head slot of the empty queue and streams it from there,
       and that chunk is never drained to the banks.
     - None yet that targets a resolve right after a split of the same tile.
     - Closed
   * - V6
     - The parity count was stated both as once for each bank read and as exactly once for a
       closed chunk resolved without being opened again. A chain walk over a corrupted last entry
       would count 2 by the first rule and 1 by the second.
     - Minor
     - The reads of a chain walk and of a cut are not checked, as built, so the count of exactly
       one holds. The Specification, section Parity, and the Interface, section SRAM words, state
       it.
     - The parity runs of both testbenches check the count for entries of closed chunks that
       are resolved or flushed once. No run is known to walk over a corrupted entry.
     - Closed
   * - V7
     - ``gpu_rst_n`` and ``presetn`` reach ready and valid outputs through the synchronizer's
       asynchronous clear and an AND gate, against the statement that no input reaches an output
       combinationally. A ``gpu_rst_n`` after beat 4 of a 10-beat burst drops ``list_valid`` and
       the burst never gets ``last``.
     - Minor
     - The Interface states the exception, the cut burst and the transfer lost at an edge close to
       the reset. ``fab_out_valid`` now comes straight from its flop and falls at the first
       ``fab_clk`` edge of a fabric reset.
     - ``test=reset`` applies each reset in mid-traffic. None yet checks a cut burst or the first
       edge of a fabric reset, and no port-timing check of the reset-to-output arcs has been
       made.
     - Closed in the text
   * - V8
     - The APB text gave 1 wait state for every error. A read of ``INSERTS`` with ``gpu_rst_n``
       falling 2 cycles into it ends with an error after 4 to 5 wait states.
     - Minor
     - The 1-wait-state rule is limited to errors decoded in the ``pclk`` domain, and the 16th
       cycle bounds the rest.
     - ``test=reset`` applies ``gpu_rst_n`` in each cycle of an APB read and write and checks
       that no access hangs. None yet checks the wait-state count.
     - Closed
   * - V9
     - The whole-block cell count was given only as the plan of 195,000. At 34,525 cells per slice
       and 16,100 in the top, the block needs 8 x 34,525 + 16,100, about 292,000.
     - Minor
     - The Specification, sections Cell count and Sizes, states the measured total (344,184 at
       synthesis, 377,053 placed) and the causes of the miss.
     - Synthesis and placed counts of the sign-off runs of slice-vt-1 and top-route-10.
     - Open, plan missed

Second review of the plan
=========================

A second reading of the plan against the requirements gave seven more cases. Each row names
the test, check or model run that covers it, and says where that work is not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 26 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - W1
     - A tile's only chunk is full with keys 8 to 1, then keys 400, 399 and on downwards arrive.
       If a key in the gap below a closed full chunk belonged to that chunk, each key would
       reopen it and start a one-entry chunk, and the store would fill after about 135 entries.
     - Serious if present
     - None needed. Rule 5 of the insert rules links the new chunk right after the full one and
       rule 3 gives the gap to that new chunk, so later keys hit it. The stream takes 80 chunks
       and 79 splits, and its mirror (1000 to 993, then 600 upwards) 99 chunks and 98 splits.
     - Slice run ``test=boundary``: split count, no early flush, no partial beat, exact order.
     - Closed, not present
   * - W2
     - Primitives with one key (coplanar layers, or depths that differ only in the 8 dropped
       bits) could leave in a different order in neighbouring tiles if a split or a cut put
       equal keys on both sides of a boundary.
     - Moderate if present
     - None needed. Rules 2 and 3 compare with "strictly lower than", so equal keys leave in
       the order accepted, across median splits, cuts and every chunk and bucket boundary.
     - Slice run ``test=boundary`` (70 equal keys through three cuts); top run ``test=order``
       (equal keys across a tile boundary).
     - Closed, not present
   * - W3
     - With one write-back register, open buffers that fill together close in consecutive
       cycles and lose a cycle each, which bounds the rate below 4.0 inserts a cycle.
     - Moderate if present
     - None needed. The write-back queue of ``OPEN_BUFFERS``/2 + 1 slots takes every close of
       both buffers on consecutive inserts.
     - Slice run ``test=rotation``: 320 inserts in 320 cycles a round, no cycle without a
       credit, 1.0 inserts a cycle (sign-off of slice-vt-1). Top run ``test=workload`` rotation
       phase, 4.00 inserts a cycle (sign-off of top-route-10).
     - Closed, not present
   * - W4
     - P1 covers the whole window and holds the expansion unit for 128 cycles, P2 waits in the
       clip register and P3 in the front register. A ``WINDOW_ORIGIN`` write that completes
       meanwhile moved P3, accepted before the write, to the new origin, so it landed in the
       wrong tiles or was dropped.
     - Moderate
     - Each primitive carries the origin in force when it was accepted, and the expansion unit
       clips with that copy. The write takes effect at one ``gpu_clk`` edge and waits for no
       primitive. Passing the write through the command stream was not taken, because it
       would hold ``apb_pready`` for up to 256 blocks, and without bound while credits are held.
     - Top run ``test=apb``, origin phase: one primitive a cycle through the write, the switch
       edge and the completion in the 5th cycle of the access.
     - Closed
   * - W5
     - The Murphi operations model had 4 chunks in all, and a cut needs 5 in one bucket, so no
       modelled tile ever had a second bucket, and bucket choice, slot order, a cut with open
       chunks and the join of a flushed range went unchecked.
     - Moderate
     - The cut length is a constant of the model, scaled so that a split that leaves 3 chunks
       cuts them into 2 and 1. Covers show that several buckets, a cut with open chunks and an
       early flush followed by the join of its range are reached, and ``make model`` fails on a
       cover never hit.
     - ``make model`` (operations model). What the models still leave out is listed in Bucket
       store models.
     - Closed for the operations model
   * - W6
     - The SRAMs' 3 mW is counted only in the slice's IR analysis, so the top mesh could meet
       its 2.0% while loaded by little more than its own cells.
     - Moderate if present
     - None needed in the design. The top's analysis draws each slice's power from the slice's
       own sign-off run, its SRAMs included, which the Specification now states.
     - The top's sign-off IR check of top-route-10: 1.58% on ``VDD`` and 1.75% on ``VSS``
       against 2.0%, with each slice counted at the 33.74 mW of slice-vt-1, of which its five
       SRAMs are 26.58 mW.
     - Closed
   * - W7
     - Counterexample C5 of the operations model of W5: a cut while another buffer holds one of
       the chunks that go to the farther bucket leaves that buffer on the nearer bucket's slot,
       and its later close rewrites the nearer bucket's header.
     - None for the design
     - None in the RTL. The slice never has two open buffers in one bucket, because a miss into
       a bucket closes the bucket's open buffer first, so the splitting buffer is the only one
       that a cut can move. The model's miss rule lacked that close, and the Specification,
       section Pipeline hazards, now states the consequence for a cut.
     - ``make model``: both models now close first and check at most one open buffer a
       bucket, which a copy of each without the close fails. Slice run ``test=boundary``, cut
       phase. A one-buffer-per-bucket checker bound into a copy of the slice testbench passed
       every run at 2 and 4 buffers and failed on a copy of the RTL without the close. Neither
       the checker nor the copies are kept in the repository or in any run record, so that
       check cannot be run again.
     - Closed, not present
